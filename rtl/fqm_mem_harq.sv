// One HARQ table: the 2048 x 39 macro with its BIST collar, output register
// and clock gate. The caller presents the access combinationally in the cycle
// before the macro edge, so ce, we, addr and wdata go through the collar mux
// straight to the pins.
module fqm_mem_harq
  import fqm_pkg::*;
(
  input  logic        clk,
  input  logic        core_rst,
  input  logic        scan_en,

  // Functional access
  input  logic        ce,
  input  logic        we,
  input  logic [10:0] addr,
  input  logic [38:0] wdata,
  output logic [38:0] rdata,

  // BIST
  input  logic        bist_sel,
  input  bist_cmd_t   bist_cmd,
  output logic        bist_fail,
  output logic [10:0] bist_fail_addr
);

  // Collar command copy. The select is kept in three flops, one each for
  // the control, address and data pins, because the pins are spread along
  // the macro edge and one flop could not reach them all in time.
  logic      bist_sel_q;
  logic      sel_ctl_q;
  logic      sel_addr_q;
  logic      sel_data_q;
  bist_cmd_t cmd_q;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      bist_sel_q <= 1'b0;
      sel_ctl_q  <= 1'b0;
      sel_addr_q <= 1'b0;
      sel_data_q <= 1'b0;
      cmd_q      <= '0;
    end else begin
      bist_sel_q <= bist_sel;
      sel_ctl_q  <= bist_sel;
      sel_addr_q <= bist_sel;
      sel_data_q <= bist_sel;
      cmd_q      <= bist_cmd;
    end
  end

  // Macro input muxes
  logic        ram_ce;
  logic        ram_we;
  logic [10:0] ram_addr;
  logic [38:0] ram_wd;
  logic [38:0] ram_rd;

  assign ram_ce   = sel_ctl_q ? cmd_q.valid : ce;
  assign ram_we   = sel_ctl_q ? cmd_q.write : we;
  assign ram_addr = sel_addr_q ? cmd_q.addr : addr;
  assign ram_wd   = sel_data_q ? {39{cmd_q.bg}} : wdata;

  // Clock gate for the macro
  logic read_q;
  logic gclk;

  fqm_clkgate u_clkgate (
    .clk     (clk),
    .en      (ce | read_q | bist_sel_q),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // The output register has a gate of its own, so that the macro's gate
  // drives the macro alone and can be moved up the clock tree.
  logic reg_gclk;

  fqm_clkgate u_reg_clkgate (
    .clk     (clk),
    .en      (read_q),
    .test_en (scan_en),
    .gclk    (reg_gclk)
  );

  fakeram7_2048x39 u_ram (
    .clk     (gclk),
    .ce_in   (ram_ce),
    .we_in   (ram_we),
    .addr_in (ram_addr),
    .wd_in   (ram_wd),
    .rd_out  (ram_rd)
  );

  // Output register, loaded in the cycle after a read
  always_ff @(posedge clk) begin
    if (core_rst) begin
      read_q <= 1'b0;
    end else begin
      read_q <= ram_ce & ~ram_we;
    end
  end

  always_ff @(posedge reg_gclk) begin
    if (read_q) begin
      rdata <= ram_rd;
    end
  end

  // Read comparator, two stages behind the command, and its result a third
  logic        check_q;
  logic        check_bg_q;
  logic [10:0] check_addr_q;
  logic        compare_q;
  logic        compare_bg_q;
  logic [10:0] compare_addr_q;
  logic        mismatch;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      check_q   <= 1'b0;
      compare_q <= 1'b0;
    end else begin
      check_q   <= bist_sel_q & cmd_q.valid & ~cmd_q.write;
      compare_q <= check_q;
    end
  end

  always_ff @(posedge clk) begin
    check_bg_q     <= cmd_q.bg;
    check_addr_q   <= cmd_q.addr;
    compare_bg_q   <= check_bg_q;
    compare_addr_q <= check_addr_q;
  end

  // The compare is registered once before the sticky result, because the
  // output register sits with the unit's logic and the result with the
  // collar. A flag still in flight as bist_sel rises belongs to the previous
  // run and is dropped with the result. The clear is taken from the collar's
  // own copies of bist_sel, one edge after the select rises, which is still
  // well before the first read of the march is compared.
  logic        bist_sel_q2;
  logic        clear;
  logic [10:0] mismatch_addr_q;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      bist_sel_q2 <= 1'b0;
    end else begin
      bist_sel_q2 <= bist_sel_q;
    end
  end

  assign clear = bist_sel_q & ~bist_sel_q2;

  always_ff @(posedge clk) begin
    if (core_rst || clear) begin
      mismatch <= 1'b0;
    end else begin
      mismatch <= compare_q & (rdata != {39{compare_bg_q}});
    end
  end

  always_ff @(posedge clk) begin
    mismatch_addr_q <= compare_addr_q;
  end

  // Sticky result, cleared as bist_sel rises
  always_ff @(posedge clk) begin
    if (core_rst || clear) begin
      bist_fail      <= 1'b0;
      bist_fail_addr <= '0;
    end else if (mismatch) begin
      bist_fail <= 1'b1;
      if (!bist_fail) begin
        bist_fail_addr <= mismatch_addr_q;
      end
    end
  end

endmodule
