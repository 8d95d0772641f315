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
  bit          stuck;

  // Fault injection from the command line
  initial begin
    string name;
    stuck = 1'b0;
    if ($value$plusargs("mem_fault=%s", name)) begin
      stuck = (name == "fakeram7_2048x39") || (name == "all");
    end
    for (int r = 0; r < ROWS; r++) begin
      mem[r] = 'x;
    end
    rd_out = 'x;
  end

  // Bit 0 of row 5 stuck at 1
  function automatic logic [38:0] faulty(input logic [10:0] addr, input logic [38:0] data);
    logic [38:0] result;
    result = data;
    if (stuck && addr == 11'd5) begin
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
