// Byte aligner of the assembly engine: items of 1 to 32 bytes in, 32-byte cells out
module fqm_asm_align
  import fqm_pkg::*;
(
  input  logic                 clk,
  input  logic                 core_rst,

  input  logic                 item_valid,
  input  logic [CELL_BITS-1:0] item_data,
  input  logic [4:0]           item_bytes_m1,
  output logic                 item_take,

  input  logic                 cell_room,
  output logic                 cell_valid,
  output logic [CELL_BITS-1:0] cell_data
);

  logic [CELL_BITS-1:0]   acc_q;
  logic [4:0]             fill_q;
  logic [CELL_BYTES-1:0]  keep_q;

  logic [5:0]             total;
  logic                   emit;
  logic [2*CELL_BITS-1:0] shifted;
  logic [CELL_BITS-1:0]   acc_kept;
  logic [2*CELL_BITS-1:0] merged;

  assign total = 6'(fill_q) + 6'(item_bytes_m1) + 6'd1;
  assign emit  = total[5];

  // Item placed at byte fill_q, one mux level per bit of the fill
  always_comb begin
    shifted = {{CELL_BITS{1'b0}}, item_data};
    for (int k = 0; k < 5; k++) begin
      if (fill_q[k]) begin
        shifted = shifted << (8 * (1 << k));
      end
    end
  end

  // Bytes below the fill, kept as a mask beside fill_q
  always_comb begin
    for (int i = 0; i < CELL_BYTES; i++) begin
      acc_kept[8*i +: 8] = keep_q[i] ? acc_q[8*i +: 8] : 8'h00;
    end
  end

  assign merged     = shifted | {{CELL_BITS{1'b0}}, acc_kept};
  assign item_take  = item_valid & (~emit | cell_room);
  assign cell_valid = item_take & emit;
  assign cell_data  = merged[CELL_BITS-1:0];

  always_ff @(posedge clk) begin
    if (core_rst) begin
      fill_q <= '0;
      keep_q <= '0;
    end else if (item_take) begin
      fill_q <= total[4:0];
      for (int i = 0; i < CELL_BYTES; i++) begin
        keep_q[i] <= 5'(i) < total[4:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (item_take) begin
      acc_q <= emit ? merged[2*CELL_BITS-1:CELL_BITS] : merged[CELL_BITS-1:0];
    end
  end

endmodule
