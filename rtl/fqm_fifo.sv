// Small shift-register FIFO whose head entry is a flop
module fqm_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2
) (
  input  logic                       clk,
  input  logic                       core_rst,
  input  logic                       clear,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,
  output logic                       head_valid,
  output logic [WIDTH-1:0]           head_data,
  output logic [$clog2(DEPTH+1)-1:0] count,
  output logic                       full
);

  // The caller never pops an empty FIFO and never pushes a full one
  // unless it pops in the same cycle.
  logic [DEPTH-1:0]            valid_q;
  logic [DEPTH-1:0][WIDTH-1:0] data_q;
  logic [DEPTH-1:0]            valid_shifted;
  logic [DEPTH-1:0]            load;

  always_comb begin
    valid_shifted = pop ? (valid_q >> 1) : valid_q;
    for (int i = 0; i < DEPTH; i++) begin
      if (i == 0) begin
        load[i] = push & ~valid_shifted[0];
      end else begin
        load[i] = push & ~valid_shifted[i] & valid_shifted[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst | clear) begin
      valid_q <= '0;
    end else begin
      valid_q <= valid_shifted | load;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (load[i]) begin
        data_q[i] <= push_data;
      end else if (pop && i < DEPTH - 1) begin
        data_q[i] <= data_q[(i < DEPTH - 1) ? i + 1 : i];
      end
    end
  end

  // Occupancy
  always_comb begin
    count = '0;
    for (int i = 0; i < DEPTH; i++) begin
      count = count + ($clog2(DEPTH+1))'(valid_q[i]);
    end
  end

  assign head_valid = valid_q[0];
  assign head_data  = data_q[0];
  assign full       = valid_q[DEPTH-1];

endmodule
