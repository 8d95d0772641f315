// Scan flush of every chain of the fundao_qm netlist
`timescale 1ns / 1ps

module scan_flush_tb;

  `include "scan_chains.svh"

  localparam real PERIOD = 10.0;
  localparam int  SHIFTS = 3 * LONGEST;

  logic clk = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Functional inputs held low
  logic [127:0] ing_tdata = '0;
  logic [15:0]  ing_tkeep = '0;
  logic         ing_tlast = 1'b0;
  logic [9:0]   ing_tuser = '0;
  logic         ing_tvalid = 1'b0;
  logic [63:0]  grt_data = '0;
  logic         grt_valid = 1'b0;
  logic [31:0]  fb_data = '0;
  logic         fb_valid = 1'b0;
  logic         eg_tready = 1'b0;
  logic [15:0]  cfg_awaddr = '0;
  logic         cfg_awvalid = 1'b0;
  logic [31:0]  cfg_wdata = '0;
  logic [3:0]   cfg_wstrb = '0;
  logic         cfg_wvalid = 1'b0;
  logic         cfg_bready = 1'b0;
  logic [15:0]  cfg_araddr = '0;
  logic         cfg_arvalid = 1'b0;
  logic         cfg_rready = 1'b0;

  wire ing_tready, grt_ready, fb_ready;
  wire [127:0] eg_tdata;
  wire [15:0] eg_tkeep, eg_tuser;
  wire eg_tlast, eg_tvalid;
  wire cfg_awready, cfg_wready, cfg_bvalid, cfg_arready, cfg_rvalid, cfg_irq;
  wire [1:0] cfg_bresp, cfg_rresp;
  wire [31:0] cfg_rdata;

  fundao_qm dut (.*);

  // One tester clock on both clock ports
  always #(PERIOD / 2) begin
    clk = ~clk;
    clk_cfg = ~clk_cfg;
  end

  // Pattern
  // Each chain gets its own PRBS-31 stream, whose period is far beyond the
  // 3 x 1,065 shifts of a run.
  bit [30:0] lfsr [CHAINS];
  bit        sent [CHAINS][SHIFTS];
  int        errors [CHAINS];
  int        first_error [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 31'h1234567 * (chain + 1) + 31'h55;
      errors[chain] = 0;
      first_error[chain] = -1;
    end
  end

  // Shift
  // scan_in changes and scan_out is read at the falling edge, half a period
  // from the shifting edge. A bit sent at cycle c comes out at cycle
  // c + LENGTH, inverted when the chain holds an odd number of inversions.
  initial begin
    int failed_chains;
    for (int cycle = 0; cycle < SHIFTS; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          logic expected;
          expected = sent[chain][cycle - LENGTH[chain]] ^ INVERT[chain];
          if (scan_out[chain] !== expected) begin
            if (errors[chain] == 0) begin
              first_error[chain] = cycle;
              $display("chain %0d: first mismatch at cycle %0d: expected %b (sent at cycle %0d), got %b",
                       chain, cycle, expected, cycle - LENGTH[chain], scan_out[chain]);
            end
            errors[chain]++;
          end
        end
        sent[chain][cycle] = lfsr[chain][30];
        scan_in[chain] = lfsr[chain][30];
        lfsr[chain] = {lfsr[chain][29:0], lfsr[chain][30] ^ lfsr[chain][27]};
      end
    end

    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d  length %4d  %s  compared %4d cycles  mismatches %4d  first at %0d",
               chain, LENGTH[chain], INVERT[chain] ? "inverted" : "true    ",
               SHIFTS - LENGTH[chain], errors[chain], first_error[chain]);
      if (errors[chain] != 0) begin
        failed_chains++;
      end
    end
    if (failed_chains != 0) begin
      $error("flush result: %0d of %0d chains mismatch", failed_chains, CHAINS);
    end else begin
      $display("flush result: %0d chains clean over %0d shifts", CHAINS, SHIFTS);
    end
    $finish;
  end

endmodule
