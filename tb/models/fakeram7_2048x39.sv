// Simulation model of the fakeram7_2048x39 macro
module fakeram7_2048x39 (
  output logic [38:0] rd_out,
  input  logic [10:0] addr_in,
  input  logic        we_in,
  input  logic [38:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  localparam int ROWS = 2048;

  logic [38:0] mem [ROWS];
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
      if ((name == "fakeram7_2048x39") || (name == "all")) begin
        stuck_row = 5;
      end
    end
    if ($value$plusargs("mem_fault_at=%s", list)) begin
      stuck_row = fault_row(list, $sformatf("%m"), stuck_row);
    end
    for (int r = 0; r < ROWS; r++) begin
      mem[r] = 'x;
    end
    rd_out = 'x;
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
  function automatic logic [38:0] faulty(input logic [10:0] addr, input logic [38:0] data);
    logic [38:0] result;
    result = data;
    if (stuck_row >= 0 && addr == stuck_row) begin
      result[0] = 1'b1;
    end
    return result;
  endfunction

  // An unknown enable, write enable or address while the macro may be
  // enabled leaves the whole array unknown, as the kit's own model does.
  always @(posedge clk) begin
    if ($isunknown(ce_in) || (ce_in && ($isunknown(we_in) || $isunknown(addr_in)))) begin
      for (int r = 0; r < ROWS; r++) begin
        mem[r] <= 'x;
      end
      rd_out <= 'x;
    end else if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end else begin
        rd_out <= faulty(addr_in, mem[addr_in]);
      end
    end
  end

endmodule
