// Simulation model of the fakeregfile_128x64 macro
module fakeregfile_128x64 (
  output logic [63:0] rdata_out,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic        wclk,
  input  logic        rclk
);

  localparam int ROWS = 128;

  logic [63:0] mem [ROWS];
  int          stuck_row;

  // Fault injection from the command line
  // +mem_fault=TYPE puts the stuck bit at row 5 of every macro of that type.
  // +mem_fault_at=PATH:ROW,... puts it at ROW of each instance whose
  // hierarchical name contains PATH (u_xbar.g_bank[3], for example).
  initial begin
    string name;
    string list;
    stuck_row = -1;
    if ($value$plusargs("mem_fault=%s", name)) begin
      if ((name == "fakeregfile_128x64") || (name == "all")) begin
        stuck_row = 5;
      end
    end
    if ($value$plusargs("mem_fault_at=%s", list)) begin
      stuck_row = fault_row(list, $sformatf("%m"), stuck_row);
    end
    for (int r = 0; r < ROWS; r++) begin
      mem[r] = 'x;
    end
    rdata_out = 'x;
  end

  // Row of the first entry of the list that names this instance
  function automatic int fault_row(string list, string scope, int row);
    int start;
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        string entry;
        int colon;
        entry = list.substr(start, i - 1);
        colon = -1;
        for (int k = entry.len() - 1; k >= 0 && colon < 0; k--) begin
          if (entry[k] == ":") begin
            colon = k;
          end
        end
        if (colon > 0 && contains(scope, entry.substr(0, colon - 1))) begin
          return entry.substr(colon + 1, entry.len() - 1).atoi();
        end
        start = i + 1;
      end
    end
    return row;
  endfunction

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Bit 0 of the stuck row reads as 1
  function automatic logic [63:0] faulty(input logic [6:0] addr, input logic [63:0] data);
    logic [63:0] result;
    result = data;
    if (stuck_row >= 0 && addr == stuck_row) begin
      result[0] = 1'b1;
    end
    return result;
  endfunction

  // Write port. An unknown enable or address corrupts the whole array.
  always @(posedge wclk) begin
    if ($isunknown(wen_in) || (wen_in && $isunknown(waddr_in))) begin
      for (int r = 0; r < ROWS; r++) begin
        mem[r] <= 'x;
      end
    end else if (wen_in) begin
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
    end
  end

  // Read port. Both ports update with nonblocking assignments, so a read
  // and a write of one row at the same edge return the old data.
  always @(posedge rclk) begin
    if ($isunknown(ren_in) || (ren_in && $isunknown(raddr_in))) begin
      rdata_out <= 'x;
    end else if (ren_in) begin
      rdata_out <= faulty(raddr_in, mem[raddr_in]);
    end
  end

endmodule
