// One descriptor table: the 128 x 64 register file with its BIST collar and
// clock gate. Read data leaves straight from the macro pins and holds until
// the next read, because fqm_desc registers the table it selects.
module fqm_mem_desc
  import fqm_pkg::*;
(
  input  logic        clk,
  input  logic        core_rst,
  input  logic        scan_en,

  // Functional access
  input  logic        rd_en,
  input  logic [6:0]  rd_row,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic [6:0]  wr_row,
  input  logic [63:0] wr_data,

  // BIST
  input  logic        bist_sel,
  input  bist_cmd_t   bist_cmd,
  output logic        bist_fail,
  output logic [10:0] bist_fail_addr
);

  // Collar command copy
  logic       bist_sel_q;
  logic       cmd_valid_q;
  logic       cmd_write_q;
  logic       cmd_bg_q;
  logic [6:0] cmd_row_q;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      bist_sel_q  <= 1'b0;
      cmd_valid_q <= 1'b0;
      cmd_write_q <= 1'b0;
      cmd_bg_q    <= 1'b0;
      cmd_row_q   <= '0;
    end else begin
      bist_sel_q  <= bist_sel;
      cmd_valid_q <= bist_cmd.valid;
      cmd_write_q <= bist_cmd.write;
      cmd_bg_q    <= bist_cmd.bg;
      cmd_row_q   <= bist_cmd.addr[6:0];
    end
  end

  // Macro input muxes
  logic        ram_ren;
  logic        ram_wen;
  logic [6:0]  ram_raddr;
  logic [6:0]  ram_waddr;
  logic [63:0] ram_wdata;
  logic [63:0] ram_wmask;

  assign ram_ren   = bist_sel_q ? (cmd_valid_q & ~cmd_write_q) : rd_en;
  assign ram_wen   = bist_sel_q ? (cmd_valid_q & cmd_write_q) : wr_en;
  assign ram_raddr = bist_sel_q ? cmd_row_q : rd_row;
  assign ram_waddr = bist_sel_q ? cmd_row_q : wr_row;
  assign ram_wdata = bist_sel_q ? {64{cmd_bg_q}} : wr_data;
  assign ram_wmask = '1;

  // Macro and its clock gate
  logic gclk;

  fqm_clkgate u_clkgate (
    .clk     (clk),
    .en      (rd_en | wr_en | bist_sel_q),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  fakeregfile_128x64 u_ram (
    .rdata_out (rd_data),
    .raddr_in  (ram_raddr),
    .waddr_in  (ram_waddr),
    .wdata_in  (ram_wdata),
    .wmask_in  (ram_wmask),
    .wen_in    (ram_wen),
    .ren_in    (ram_ren),
    .wclk      (gclk),
    .rclk      (gclk)
  );

  // Read comparator, on the macro pins one cycle behind the command
  logic       check_q;
  logic       check_bg_q;
  logic [6:0] check_row_q;
  logic       mismatch;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      check_q <= 1'b0;
    end else begin
      check_q <= bist_sel_q & cmd_valid_q & ~cmd_write_q;
    end
  end

  always_ff @(posedge clk) begin
    check_bg_q  <= cmd_bg_q;
    check_row_q <= cmd_row_q;
  end

  assign mismatch = check_q & (rd_data != {64{check_bg_q}});

  // Sticky result, cleared as bist_sel rises
  logic [6:0] fail_row_q;

  always_ff @(posedge clk) begin
    if (core_rst || (bist_sel && !bist_sel_q)) begin
      bist_fail  <= 1'b0;
      fail_row_q <= '0;
    end else if (mismatch) begin
      bist_fail <= 1'b1;
      if (!bist_fail) begin
        fail_row_q <= check_row_q;
      end
    end
  end

  assign bist_fail_addr = {4'b0000, fail_row_q};

endmodule
