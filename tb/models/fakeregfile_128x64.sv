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
  bit          stuck;

  // Fault injection from the command line
  initial begin
    string name;
    stuck = 1'b0;
    if ($value$plusargs("mem_fault=%s", name)) begin
      stuck = (name == "fakeregfile_128x64") || (name == "all");
    end
    for (int r = 0; r < ROWS; r++) begin
      mem[r] = 'x;
    end
    rdata_out = 'x;
  end

  // Bit 0 of row 5 stuck at 1
  function automatic logic [63:0] faulty(input logic [6:0] addr, input logic [63:0] data);
    logic [63:0] result;
    result = data;
    if (stuck && addr == 7'd5) begin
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
