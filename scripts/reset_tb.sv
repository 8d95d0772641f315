// Reset of the fundao_qm netlist from an unknown state, in four states
`timescale 1ns / 1ps

module reset_tb;

  localparam real CORE_PERIOD = 0.8138;
  localparam int  RESET_CYCLES = 16;
  localparam int  IDLE_CYCLES = 600;

  logic clk = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [23:0] scan_in = '0;
  wire  [23:0] scan_out;

  // Idle inputs: no transfer offered, every response taken
  logic [127:0] ing_tdata = '0;
  logic [15:0]  ing_tkeep = '0;
  logic         ing_tlast = 1'b0;
  logic [9:0]   ing_tuser = '0;
  logic         ing_tvalid = 1'b0;
  logic [63:0]  grt_data = '0;
  logic         grt_valid = 1'b0;
  logic [31:0]  fb_data = '0;
  logic         fb_valid = 1'b0;
  logic         eg_tready = 1'b1;
  logic [15:0]  cfg_awaddr = '0;
  logic         cfg_awvalid = 1'b0;
  logic [31:0]  cfg_wdata = '0;
  logic [3:0]   cfg_wstrb = '0;
  logic         cfg_wvalid = 1'b0;
  logic         cfg_bready = 1'b1;
  logic [15:0]  cfg_araddr = '0;
  logic         cfg_arvalid = 1'b0;
  logic         cfg_rready = 1'b1;

  wire ing_tready, grt_ready, fb_ready;
  wire [127:0] eg_tdata;
  wire [15:0] eg_tkeep, eg_tuser;
  wire eg_tlast, eg_tvalid;
  wire cfg_awready, cfg_wready, cfg_bvalid, cfg_arready, cfg_rvalid, cfg_irq;
  wire [1:0] cfg_bresp, cfg_rresp;
  wire [31:0] cfg_rdata;

  fundao_qm dut (.*);

  // clk_cfg rises on every other rising edge of clk
  always #(CORE_PERIOD / 2) begin
    clk = ~clk;
    if (clk) begin
      clk_cfg = ~clk_cfg;
    end
  end

  // Ports under test
  // Control outputs must be known in every cycle. A data output is checked
  // only in cycles where the valid that qualifies it is high.
  localparam int PORTS = 17;
  string names [PORTS] = '{
    "ing_tready", "grt_ready", "fb_ready", "eg_tvalid", "cfg_awready", "cfg_wready",
    "cfg_bvalid", "cfg_arready", "cfg_rvalid", "cfg_irq",
    "eg_tdata", "eg_tkeep", "eg_tlast", "eg_tuser", "cfg_bresp", "cfg_rdata", "cfg_rresp"
  };
  logic unknown [PORTS];
  int   first_unknown [PORTS];

  always_comb begin
    unknown[0]  = $isunknown(ing_tready);
    unknown[1]  = $isunknown(grt_ready);
    unknown[2]  = $isunknown(fb_ready);
    unknown[3]  = $isunknown(eg_tvalid);
    unknown[4]  = $isunknown(cfg_awready);
    unknown[5]  = $isunknown(cfg_wready);
    unknown[6]  = $isunknown(cfg_bvalid);
    unknown[7]  = $isunknown(cfg_arready);
    unknown[8]  = $isunknown(cfg_rvalid);
    unknown[9]  = $isunknown(cfg_irq);
    unknown[10] = eg_tvalid !== 1'b0 && $isunknown(eg_tdata);
    unknown[11] = eg_tvalid !== 1'b0 && $isunknown(eg_tkeep);
    unknown[12] = eg_tvalid !== 1'b0 && $isunknown(eg_tlast);
    unknown[13] = eg_tvalid !== 1'b0 && $isunknown(eg_tuser);
    unknown[14] = cfg_bvalid !== 1'b0 && $isunknown(cfg_bresp);
    unknown[15] = cfg_rvalid !== 1'b0 && $isunknown(cfg_rdata);
    unknown[16] = cfg_rvalid !== 1'b0 && $isunknown(cfg_rresp);
  end

  // Reset and idle
  // Both resets are low from power-up for their minimum lengths, 16 clk
  // cycles and 8 clk_cfg cycles, and rise together at a falling edge of clk.
  // Cycle 0 is the first rising edge of clk after the release.
  initial begin
    int failures;
    int ready_cycle;
    int unknown_at_start;

    for (int port = 0; port < PORTS; port++) begin
      first_unknown[port] = -1;
    end
    ready_cycle = -1;

    // A run that does not start unknown proves nothing, so the control ports
    // are read once before the first clock edge.
    #(CORE_PERIOD / 4);
    unknown_at_start = 0;
    for (int port = 0; port < 10; port++) begin
      unknown_at_start += unknown[port];
    end
    $display("power-up: %0d of 10 control ports unknown before the first clock edge", unknown_at_start);

    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    $display("resets released at %0.3f ns after %0d clk cycles", $realtime, RESET_CYCLES);

    for (int cycle = 0; cycle < IDLE_CYCLES; cycle++) begin
      @(posedge clk);
      #(CORE_PERIOD / 4);
      for (int port = 0; port < PORTS; port++) begin
        if (unknown[port] && first_unknown[port] < 0) begin
          first_unknown[port] = cycle;
          $display("%s is unknown at cycle %0d", names[port], cycle);
        end
      end
      if (ready_cycle < 0 && ing_tready === 1'b1 && grt_ready === 1'b1 && fb_ready === 1'b1) begin
        ready_cycle = cycle;
      end
    end

    failures = 0;
    for (int port = 0; port < PORTS; port++) begin
      $display("%s: %s", names[port],
               first_unknown[port] < 0 ? "known" : $sformatf("unknown from cycle %0d", first_unknown[port]));
      if (first_unknown[port] >= 0) begin
        failures++;
      end
    end
    $display("readies ing_tready, grt_ready and fb_ready all high from cycle %s",
             ready_cycle < 0 ? "(never)" : $sformatf("%0d", ready_cycle));
    $display("scan_out (not checked) at the end: %b", scan_out);
    if (unknown_at_start == 0) begin
      $error("reset result: the netlist did not start from an unknown state");
    end else if (failures != 0) begin
      $error("reset result: %0d ports unknown after reset", failures);
    end else begin
      $display("reset result: all %0d ports known for %0d cycles after reset", PORTS, IDLE_CYCLES);
    end
    $finish;
  end

endmodule
