// Top-level self-checking testbench of fundao_qm
`timescale 1ns/1ps

module fundao_qm_tb;

  import fqm_pkg::*;
  import fqm_model::*;

  `include "fqm_tb_regs.svh"

  // Clocks
  real  period_ns = 0.8138;
  logic clk = 1'b0;
  logic clk_cfg = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      clk_cfg = ~clk_cfg;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  longint cycle = 0;
  longint cfg_cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge clk_cfg) cfg_cycle <= cfg_cycle + 1;

  // Design ports
  logic         rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic [127:0] ing_tdata = '0;
  logic [15:0]  ing_tkeep = '0;
  logic         ing_tlast = 1'b0;
  logic [9:0]   ing_tuser = '0;
  logic         ing_tvalid = 1'b0;
  logic         ing_tready;
  logic [63:0]  grt_data = '0;
  logic         grt_valid = 1'b0;
  logic         grt_ready;
  logic [31:0]  fb_data = '0;
  logic         fb_valid = 1'b0;
  logic         fb_ready;
  logic [127:0] eg_tdata;
  logic [15:0]  eg_tkeep;
  logic         eg_tlast;
  logic [15:0]  eg_tuser;
  logic         eg_tvalid;
  logic         eg_tready = 1'b0;
  logic [15:0]  cfg_awaddr = '0;
  logic         cfg_awvalid = 1'b0;
  logic         cfg_awready;
  logic [31:0]  cfg_wdata = '0;
  logic [3:0]   cfg_wstrb = '0;
  logic         cfg_wvalid = 1'b0;
  logic         cfg_wready;
  logic [1:0]   cfg_bresp;
  logic         cfg_bvalid;
  logic         cfg_bready = 1'b0;
  logic [15:0]  cfg_araddr = '0;
  logic         cfg_arvalid = 1'b0;
  logic         cfg_arready;
  logic [31:0]  cfg_rdata;
  logic [1:0]   cfg_rresp;
  logic         cfg_rvalid;
  logic         cfg_rready = 1'b0;
  logic         cfg_irq;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [23:0]  scan_in = '0;
  logic [23:0]  scan_out;

  fundao_qm dut (
    .clk         (clk),
    .clk_cfg     (clk_cfg),
    .rst_n       (rst_n),
    .cfg_rst_n   (cfg_rst_n),
    .ing_tdata   (ing_tdata),
    .ing_tkeep   (ing_tkeep),
    .ing_tlast   (ing_tlast),
    .ing_tuser   (ing_tuser),
    .ing_tvalid  (ing_tvalid),
    .ing_tready  (ing_tready),
    .grt_data    (grt_data),
    .grt_valid   (grt_valid),
    .grt_ready   (grt_ready),
    .fb_data     (fb_data),
    .fb_valid    (fb_valid),
    .fb_ready    (fb_ready),
    .eg_tdata    (eg_tdata),
    .eg_tkeep    (eg_tkeep),
    .eg_tlast    (eg_tlast),
    .eg_tuser    (eg_tuser),
    .eg_tvalid   (eg_tvalid),
    .eg_tready   (eg_tready),
    .cfg_awaddr  (cfg_awaddr),
    .cfg_awvalid (cfg_awvalid),
    .cfg_awready (cfg_awready),
    .cfg_wdata   (cfg_wdata),
    .cfg_wstrb   (cfg_wstrb),
    .cfg_wvalid  (cfg_wvalid),
    .cfg_wready  (cfg_wready),
    .cfg_bresp   (cfg_bresp),
    .cfg_bvalid  (cfg_bvalid),
    .cfg_bready  (cfg_bready),
    .cfg_araddr  (cfg_araddr),
    .cfg_arvalid (cfg_arvalid),
    .cfg_arready (cfg_arready),
    .cfg_rdata   (cfg_rdata),
    .cfg_rresp   (cfg_rresp),
    .cfg_rvalid  (cfg_rvalid),
    .cfg_rready  (cfg_rready),
    .cfg_irq     (cfg_irq),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  fqm_model model = new();

  // Failures
  int fail_count = 0;
  int fail_limit = 20;

  function automatic void fail(string msg);
    fail_count++;
    $display("[%0d] BENCH FAIL %s", cycle, msg);
    if (fail_count >= fail_limit) begin
      $display("BENCH FAIL: stopping after %0d failures", fail_count);
      $finish;
    end
  endfunction

  function automatic void note(string msg);
    $display("[%0d] %s", cycle, msg);
  endfunction

  function automatic void figure(string name, real value);
    $display("FIGURE %s %0.3f", name, value);
  endfunction

  // Reset state seen by drivers and monitors
  bit     core_reset_window = 1'b1;
  bit     cfg_reset_window = 1'b1;
  int     core_reset_edges = 0;
  int     cfg_reset_edges = 0;
  bit     x_check_core = 1'b0;
  bit     x_check_cfg = 1'b0;

  `include "fqm_tb_stream.svh"
  `include "fqm_tb_axi.svh"
  `include "fqm_tb_checks.svh"
  `include "fqm_tb_tests.svh"
  `include "fqm_tb_harq.svh"
  `include "fqm_tb_corners.svh"
  `include "fqm_tb_bist_wait.svh"
  `include "fqm_tb_short_stream.svh"
  `include "fqm_tb_reset_cut.svh"
  `include "fqm_tb_pool.svh"
  `include "fqm_tb_bearers.svh"
  `include "fqm_tb_lookahead.svh"
  `include "fqm_tb_egress.svh"
  `include "fqm_tb_ownership.svh"
  `include "fqm_tb_hidden.svh"
  `include "fqm_tb_ingress_sizes.svh"
  `include "fqm_tb_retx_wait.svh"

  // Watchdog
  longint watchdog_cycles = 400000;

  // Each test runs in a process of its own. The simulator builds one
  // function for each process, and a single process holding every test
  // was too large to compile in reasonable time.
  string test_name = "workload";
  bit    test_started = 1'b0;
  bit    test_claimed = 1'b0;
  bit    test_ended = 1'b0;

`define BENCH_TEST(NAME, BODY) \
  initial begin \
    wait (test_started); \
    if (test_name == NAME) begin \
      test_claimed = 1'b1; \
      BODY; \
      test_ended = 1'b1; \
    end \
  end

  `BENCH_TEST("workload", test_workload(0))
  `BENCH_TEST("short40", test_workload(1))
  `BENCH_TEST("latency", begin test_latency(); test_egress_new(); end)
  `BENCH_TEST("bist", begin test_bist(); test_bist_wait(); end)
  `BENCH_TEST("bist_fault", test_bist_fault())
  `BENCH_TEST("resets", begin test_resets(); test_reset_cut(); end)
  `BENCH_TEST("errors", test_errors())
  `BENCH_TEST("review", test_review())
  `BENCH_TEST("feedback_burst", test_feedback_burst())
  `BENCH_TEST("csr", test_csr())
  `BENCH_TEST("registers", begin test_csr(); test_errors(); end)
  `BENCH_TEST("harq", begin test_harq(); test_egress_retx(); test_ownership(); test_hidden(); test_retx_wait(); end)
  `BENCH_TEST("feedback_skid", begin test_feedback_skid(); test_feedback_burst(); end)
  `BENCH_TEST("corners", begin test_corners(); test_short_stream(); test_pool(); end)
  `BENCH_TEST("bist_wait", test_bist_wait())
  `BENCH_TEST("pool", test_pool())
  `BENCH_TEST("bearers", begin test_bearers(); test_lookahead(); test_ingress_sizes(); end)
  `BENCH_TEST("lookahead", test_lookahead())
  `BENCH_TEST("egress_new", test_egress_new())
  `BENCH_TEST("egress_retx", test_egress_retx())
  `BENCH_TEST("egress_rate", begin test_egress_new(); test_egress_retx(); end)
  `BENCH_TEST("ownership", test_ownership())
  `BENCH_TEST("smoke", test_smoke())
  `BENCH_TEST("short_stream", test_short_stream())
  `BENCH_TEST("reset_cut", test_reset_cut())
  `BENCH_TEST("hidden", test_hidden())
  `BENCH_TEST("ingress_sizes", test_ingress_sizes())
  `BENCH_TEST("retx_wait", test_retx_wait())

  initial begin
    int seed = 1;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    void'($value$plusargs("max_fails=%d", fail_limit));
    void'($urandom(seed));
    note($sformatf("test %s seed %0d period %0.4f ns", test_name, seed, period_ns));

    fork
      begin
        wait (cycle >= watchdog_cycles);
        fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    power_up();

    test_started = 1'b1;
    @(negedge clk);
    if (test_claimed) wait (test_ended);
    else fail($sformatf("unknown test %s", test_name));

    final_checks();
    $display("[%0d] %0d PDUs in, %0d out, %0d dropped, %0d new blocks, %0d retransmissions",
             cycle, model.pdus_in, model.pdus_out, model.pdus_dropped, model.blocks_new,
             model.blocks_retx);
    if (fail_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failures", fail_count);
    end
    $finish;
  end

endmodule
