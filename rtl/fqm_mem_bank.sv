// One data bank: the 256 x 256 macro with its access registers, BIST collar
// and clock gates. The crossbar hands us a granted access in the request cycle,
// and we register it here so that every macro input is one mux away from a
// flop. The write data comes from the crossbar's copy of the writers' data
// registers for this bank row. Read data is registered once, right at the
// macro pins, and the crossbar and the BIST compare both take it from there.
module fqm_mem_bank
  import fqm_pkg::*;
#(
  parameter int NUM_WRITERS = 5
) (
  input  logic                                  clk,
  input  logic                                  core_rst,
  input  logic                                  scan_en,

  // Granted access, loaded at the grant edge
  input  logic                                  req_valid,
  input  logic                                  req_write,
  input  logic [7:0]                            req_row,
  input  logic [NUM_WRITERS-1:0]                req_writer,
  input  logic [NUM_WRITERS-1:0][CELL_BITS-1:0] write_data,
  output logic [CELL_BITS-1:0]                  read_data,

  // BIST
  input  logic                                  bist_sel,
  input  bist_cmd_t                             bist_cmd,
  output logic                                  bist_fail,
  output logic [10:0]                           bist_fail_addr
);

  // The write data selects are kept once for each 64-bit slice of wd_in, so
  // that no select flop drives more than 64 mux gates and each copy can sit
  // beside its slice of the pins.
  localparam int SLICES     = 4;
  localparam int SLICE_BITS = CELL_BITS / SLICES;

  // Functional access registers
  logic                               ce_q;
  logic                               we_q;
  logic [7:0]                         row_q;
  logic [SLICES-1:0][NUM_WRITERS-1:0] writer_q;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      ce_q     <= 1'b0;
      we_q     <= 1'b0;
      writer_q <= '0;
    end else begin
      ce_q     <= req_valid;
      we_q     <= req_valid & req_write;
      for (int k = 0; k < SLICES; k++) begin
        writer_q[k] <= bist_sel ? '0 : req_writer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (req_valid) begin
      row_q <= req_row;
    end
  end

  // Collar command copy
  // The pattern arm of the write data mux has its own select flops, so that
  // bist_sel_q drives only the control and address muxes and not 256 pins.
  logic              bist_sel_q;
  logic [SLICES-1:0] pattern_q;
  bist_cmd_t         cmd_q;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      bist_sel_q <= 1'b0;
      pattern_q  <= '0;
      cmd_q      <= '0;
    end else begin
      bist_sel_q <= bist_sel;
      pattern_q  <= {SLICES{bist_sel & bist_cmd.bg}};
      cmd_q      <= bist_cmd;
    end
  end

  // Macro input muxes
  logic                 ram_ce;
  logic                 ram_we;
  logic [7:0]           ram_addr;
  logic [CELL_BITS-1:0] ram_wd;
  logic [CELL_BITS-1:0] ram_rd;

  assign ram_ce   = bist_sel_q ? cmd_q.valid : ce_q;
  assign ram_we   = bist_sel_q ? cmd_q.write : we_q;
  assign ram_addr = bist_sel_q ? cmd_q.addr[7:0] : row_q;

  // The writer arms are held off while bist_sel is set to keep the mux one-hot.
  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      ram_wd[k*SLICE_BITS +: SLICE_BITS] = {SLICE_BITS{pattern_q[k]}};
      for (int w = 0; w < NUM_WRITERS; w++) begin
        ram_wd[k*SLICE_BITS +: SLICE_BITS] = ram_wd[k*SLICE_BITS +: SLICE_BITS]
          | ({SLICE_BITS{writer_q[k][w]}} & write_data[w][k*SLICE_BITS +: SLICE_BITS]);
      end
    end
  end

  // Clock gate for the macro
  logic gclk;

  fqm_clkgate u_clkgate (
    .clk     (clk),
    .en      (ce_q | bist_sel_q),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  fakeram7_256x256 u_ram (
    .clk     (gclk),
    .ce_in   (ram_ce),
    .we_in   (ram_we),
    .addr_in (ram_addr),
    .wd_in   (ram_wd),
    .rd_out  (ram_rd)
  );

  // Read data register
  // Every rd_out pin drives one flop here and nothing else, so the layout can
  // place the flop beside the pin. Its clock gate opens only in the cycle
  // after the macro samples a read, functional or BIST, because rd_out
  // changes only then.
  logic                 read_q;
  logic                 read_gclk;
  logic [CELL_BITS-1:0] read_data_q;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      read_q <= 1'b0;
    end else begin
      read_q <= ram_ce & ~ram_we;
    end
  end

  fqm_clkgate u_read_clkgate (
    .clk     (clk),
    .en      (read_q),
    .test_en (scan_en),
    .gclk    (read_gclk)
  );

  always_ff @(posedge read_gclk) begin
    read_data_q <= ram_rd;
  end

  assign read_data = read_data_q;

  // Read comparator
  // We reduce each 64-bit word of read_data_q to a flag in the cycle after
  // it loads, and OR the flags into the sticky result one cycle later. A word
  // is checked for any one or any zero, so the background bit selects among
  // four flags instead of entering 256 XORs.
  localparam int CHECK_WORDS = 4;
  localparam int WORD_BITS   = CELL_BITS / CHECK_WORDS;

  logic                   sample_q;
  logic                   sample_bg_q;
  logic [7:0]             sample_row_q;
  logic                   check_q;
  logic                   check_bg_q;
  logic [7:0]             check_row_q;
  logic [CHECK_WORDS-1:0] word_fail;
  logic [CHECK_WORDS-1:0] word_fail_q;
  logic [7:0]             fail_candidate_q;
  logic                   clear;
  logic                   mismatch;

  assign clear = bist_sel & ~bist_sel_q;

  // Compare pipeline
  always_ff @(posedge clk) begin
    if (core_rst) begin
      sample_q <= 1'b0;
    end else begin
      sample_q <= bist_sel_q & cmd_q.valid & ~cmd_q.write;
    end
  end

  always_ff @(posedge clk) begin
    sample_bg_q  <= cmd_q.bg;
    sample_row_q <= cmd_q.addr[7:0];
  end

  // A compare still in flight as bist_sel rises belongs to the previous run,
  // so it is dropped together with the result.
  always_ff @(posedge clk) begin
    if (core_rst || clear) begin
      check_q <= 1'b0;
    end else begin
      check_q <= sample_q;
    end
  end

  always_ff @(posedge clk) begin
    check_bg_q  <= sample_bg_q;
    check_row_q <= sample_row_q;
  end

  always_comb begin
    for (int w = 0; w < CHECK_WORDS; w++) begin
      if (check_bg_q) begin
        word_fail[w] = ~&read_data_q[w*WORD_BITS +: WORD_BITS];
      end else begin
        word_fail[w] = |read_data_q[w*WORD_BITS +: WORD_BITS];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst || clear) begin
      word_fail_q <= '0;
    end else begin
      word_fail_q <= {CHECK_WORDS{check_q}} & word_fail;
    end
  end

  always_ff @(posedge clk) begin
    fail_candidate_q <= check_row_q;
  end

  assign mismatch = |word_fail_q;

  // Sticky result, cleared as bist_sel rises
  logic [7:0] fail_row_q;

  always_ff @(posedge clk) begin
    if (core_rst || clear) begin
      bist_fail  <= 1'b0;
      fail_row_q <= '0;
    end else if (mismatch) begin
      bist_fail <= 1'b1;
      if (!bist_fail) begin
        fail_row_q <= fail_candidate_q;
      end
    end
  end

  assign bist_fail_addr = {3'b000, fail_row_q};

endmodule
