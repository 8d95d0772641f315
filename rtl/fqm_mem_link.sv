// One link memory: the 256 x 32 macro with its BIST collar, output register
// and clock gate. The link manager drives the functional access in the issue
// cycle, and rd_raw leaves the macro pins unregistered for the walkers, which
// register it.
module fqm_mem_link
  import fqm_pkg::*;
(
  input  logic        clk,
  input  logic        core_rst,
  input  logic        scan_en,

  // Functional access, sampled by the macro at the next edge. gate_en must
  // be high whenever ce is, and may be high without it.
  input  logic        gate_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rd_raw,
  output logic [31:0] rd_data,

  // BIST
  input  logic        bist_sel,
  input  bist_cmd_t   bist_cmd,
  output logic        bist_fail,
  output logic [10:0] bist_fail_addr
);

  // Collar command copy
  logic      bist_sel_q;
  bist_cmd_t cmd_q;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      bist_sel_q <= 1'b0;
      cmd_q      <= '0;
    end else begin
      bist_sel_q <= bist_sel;
      cmd_q      <= bist_cmd;
    end
  end

  // Macro input muxes
  logic        ram_ce;
  logic        ram_we;
  logic [7:0]  ram_addr;
  logic [31:0] ram_wd;

  assign ram_ce   = bist_sel_q ? cmd_q.valid : ce;
  assign ram_we   = bist_sel_q ? cmd_q.write : we;
  assign ram_addr = bist_sel_q ? cmd_q.addr[7:0] : addr;
  assign ram_wd   = bist_sel_q ? {32{cmd_q.bg}} : wdata;

  // Clock gate for the macro
  logic read_q;
  logic gclk;

  fqm_clkgate u_clkgate (
    .clk     (clk),
    .en      (gate_en | read_q | bist_sel_q),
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

  fakeram7_256x32 u_ram (
    .clk     (gclk),
    .ce_in   (ram_ce),
    .we_in   (ram_we),
    .addr_in (ram_addr),
    .wd_in   (ram_wd),
    .rd_out  (rd_raw)
  );

  // Output register
  always_ff @(posedge clk) begin
    if (core_rst) begin
      read_q <= 1'b0;
    end else begin
      read_q <= ram_ce & ~ram_we;
    end
  end

  always_ff @(posedge reg_gclk) begin
    if (read_q) begin
      rd_data <= rd_raw;
    end
  end

  // Read comparator, two stages behind the command
  logic       check_q;
  logic       check_bg_q;
  logic [7:0] check_row_q;
  logic       compare_q;
  logic       compare_bg_q;
  logic [7:0] compare_row_q;
  logic       mismatch;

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
    check_bg_q    <= cmd_q.bg;
    check_row_q   <= cmd_q.addr[7:0];
    compare_bg_q  <= check_bg_q;
    compare_row_q <= check_row_q;
  end

  assign mismatch = compare_q & (rd_data != {32{compare_bg_q}});

  // Sticky result, cleared as bist_sel rises
  always_ff @(posedge clk) begin
    if (core_rst || (bist_sel && !bist_sel_q)) begin
      bist_fail      <= 1'b0;
      bist_fail_addr <= '0;
    end else if (mismatch) begin
      bist_fail <= 1'b1;
      if (!bist_fail) begin
        bist_fail_addr <= {3'b000, compare_row_q};
      end
    end
  end

endmodule
