// Three-operand adder, modulo 2^WIDTH, built as a carry-save stage and a
// parallel-prefix carry tree. Written out in gates so that synthesis does not
// map it onto a ripple of full-adder cells, which was too slow for the pool
// counts of the link manager.
module fqm_sum3 #(
  parameter int WIDTH = 13
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic [WIDTH-1:0] c,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  // Carry-save stage
  logic [WIDTH-1:0] half;
  logic [WIDTH-1:0] carry;

  assign half  = a ^ b ^ c;
  assign carry = {((a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0])), 1'b0};

  // Generate and propagate, then the Kogge-Stone tree
  logic [LEVELS:0][WIDTH-1:0] gen;
  logic [LEVELS:0][WIDTH-1:0] prop;

  assign gen[0]  = half & carry;
  assign prop[0] = half ^ carry;

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int SPAN = 1 << l;

    assign gen[l+1][SPAN-1:0]  = gen[l][SPAN-1:0];
    assign prop[l+1][SPAN-1:0] = prop[l][SPAN-1:0];
    assign gen[l+1][WIDTH-1:SPAN]  = gen[l][WIDTH-1:SPAN] | (prop[l][WIDTH-1:SPAN] & gen[l][WIDTH-1-SPAN:0]);
    assign prop[l+1][WIDTH-1:SPAN] = prop[l][WIDTH-1:SPAN] & prop[l][WIDTH-1-SPAN:0];
  end

  assign sum = (half ^ carry) ^ {gen[LEVELS][WIDTH-2:0], 1'b0};

endmodule
