// Full BIST run on the fundao_qm netlist, started and read over AXI4-Lite
`timescale 1ns / 1ps

module bist_tb;

  localparam real CORE_PERIOD  = 0.8138;
  localparam int  RESET_CYCLES = 16;
  localparam int  MACROS       = 42;
  localparam int  BUDGET       = 40000;
  localparam int  TIMEOUT      = 60000;
  localparam int  POLL_CYCLES  = 512;

  localparam logic [15:0] REG_STATUS         = 16'h0004;
  localparam logic [15:0] REG_IRQ_MASK       = 16'h0024;
  localparam logic [15:0] REG_BIST_CTRL      = 16'h0100;
  localparam logic [15:0] REG_BIST_STATUS    = 16'h0104;
  localparam logic [15:0] REG_BIST_CYCLES    = 16'h0108;
  localparam logic [15:0] REG_BIST_FAIL_LO   = 16'h010C;
  localparam logic [15:0] REG_BIST_FAIL_HI   = 16'h0110;
  localparam logic [15:0] REG_BIST_FAIL_ADDR = 16'h0200;

  logic clk = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [23:0] scan_in = '0;
  wire  [23:0] scan_out;

  // Traffic ports idle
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

  // clk_cfg rises on every other rising edge of clk
  always #(CORE_PERIOD / 2) begin
    clk = ~clk;
    if (clk) begin
      clk_cfg = ~clk_cfg;
    end
  end

  longint cycle = 0;
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  int errors = 0;

  task automatic error(string text);
    errors++;
    $display("error: %s", text);
  endtask

  // AXI4-Lite master
  // Inputs change and outputs are read at the falling edge of clk after a
  // clk_cfg edge, half a core period away from any edge the port samples.
  task automatic cfg_tick();
    @(posedge clk_cfg);
    @(negedge clk);
  endtask

  task automatic reg_write(logic [15:0] addr, logic [31:0] data);
    bit aw_done = 1'b0;
    bit w_done = 1'b0;
    int waited = 0;

    cfg_tick();
    cfg_awaddr = addr;
    cfg_awvalid = 1'b1;
    cfg_wdata = data;
    cfg_wstrb = 4'hF;
    cfg_wvalid = 1'b1;
    while (!(aw_done && w_done)) begin
      bit aw_now = cfg_awvalid && cfg_awready === 1'b1;
      bit w_now = cfg_wvalid && cfg_wready === 1'b1;
      cfg_tick();
      if (aw_now) begin
        aw_done = 1'b1;
        cfg_awvalid = 1'b0;
      end
      if (w_now) begin
        w_done = 1'b1;
        cfg_wvalid = 1'b0;
      end
      if (++waited > TIMEOUT) begin
        $fatal(1, "time-out: write of 0x%04x not accepted", addr);
      end
    end

    cfg_bready = 1'b1;
    waited = 0;
    while (cfg_bvalid !== 1'b1) begin
      cfg_tick();
      if (++waited > TIMEOUT) begin
        $fatal(1, "time-out: write of 0x%04x got no response", addr);
      end
    end
    if (cfg_bresp !== 2'b00) begin
      error($sformatf("write of 0x%04x answered %b", addr, cfg_bresp));
    end
    cfg_tick();
    cfg_bready = 1'b0;
  endtask

  task automatic reg_read(logic [15:0] addr, output logic [31:0] data);
    int waited = 0;

    cfg_tick();
    cfg_araddr = addr;
    cfg_arvalid = 1'b1;
    while (!(cfg_arvalid && cfg_arready === 1'b1)) begin
      cfg_tick();
      if (++waited > TIMEOUT) begin
        $fatal(1, "time-out: read of 0x%04x not accepted", addr);
      end
    end
    cfg_tick();
    cfg_arvalid = 1'b0;

    cfg_rready = 1'b1;
    waited = 0;
    while (cfg_rvalid !== 1'b1) begin
      cfg_tick();
      if (++waited > TIMEOUT) begin
        $fatal(1, "time-out: read of 0x%04x got no response", addr);
      end
    end
    data = cfg_rdata;
    if (cfg_rresp !== 2'b00) begin
      error($sformatf("read of 0x%04x answered %b", addr, cfg_rresp));
    end
    if ($isunknown(data)) begin
      error($sformatf("read of 0x%04x returned unknown bits %h", addr, data));
    end
    cfg_tick();
    cfg_rready = 1'b0;
  endtask

  // Expected failures
  // +expect_fail=MACRO:ROW,... names each macro (register map numbering)
  // that must fail, with the row of its first failing read.
  bit expected [MACROS];
  int expected_row [MACROS];

  function automatic void read_expectation();
    string list;
    int start;
    for (int macro = 0; macro < MACROS; macro++) begin
      expected[macro] = 1'b0;
      expected_row[macro] = -1;
    end
    if (!$value$plusargs("expect_fail=%s", list)) begin
      return;
    end
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        string entry;
        int colon;
        int macro;
        entry = list.substr(start, i - 1);
        colon = -1;
        for (int k = 0; k < entry.len() && colon < 0; k++) begin
          if (entry[k] == ":") begin
            colon = k;
          end
        end
        if (colon <= 0) begin
          $fatal(1, "+expect_fail entry '%s' is not MACRO:ROW", entry);
        end
        macro = entry.substr(0, colon - 1).atoi();
        if (macro < 0 || macro >= MACROS) begin
          $fatal(1, "+expect_fail names macro %0d, outside 0 to %0d", macro, MACROS - 1);
        end
        expected[macro] = 1'b1;
        expected_row[macro] = entry.substr(colon + 1, entry.len() - 1).atoi();
        start = i + 1;
      end
    end
  endfunction

  // Interrupt watch
  // IRQ_MASK.bist_mask makes cfg_irq follow bist_done, which times the run
  // at the port to the core cycle.
  longint start_cycle = -1;
  longint irq_cycle = -1;
  always @(posedge clk) begin
    if (start_cycle >= 0 && irq_cycle < 0 && cfg_irq === 1'b1) begin
      irq_cycle = cycle;
    end
  end

  function automatic string macro_name(int macro);
    if (macro < 16) return $sformatf("data bank %0d", macro);
    if (macro < 32) return $sformatf("link memory %0d", macro - 16);
    if (macro < 40) return $sformatf("descriptor table %0d", macro - 32);
    return $sformatf("HARQ table %0d", macro - 40);
  endfunction

  initial begin
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] cycles;
    logic [63:0] flags;
    int waited;
    int failing;
    int expected_count;

    read_expectation();
    expected_count = 0;
    for (int macro = 0; macro < MACROS; macro++) begin
      if (expected[macro]) begin
        expected_count++;
        $display("expected: %s (macro %0d) failing at row %0d", macro_name(macro), macro, expected_row[macro]);
      end
    end
    if (expected_count == 0) begin
      $display("expected: every macro passes");
    end

    // Reset, then wait for the first initialization
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    waited = 0;
    do begin
      reg_read(REG_STATUS, status);
      if (++waited > 100) begin
        $fatal(1, "time-out: traffic_en not high after reset (STATUS 0x%08x)", status);
      end
    end while (status[1] !== 1'b1);
    $display("core initialized at cycle %0d, STATUS 0x%08x", cycle, status);

    // Start
    reg_write(REG_IRQ_MASK, 32'h0001_0000);
    start_cycle = cycle;
    reg_write(REG_BIST_CTRL, 32'h1);
    $display("BIST_CTRL written at cycle %0d", start_cycle);

    // Poll
    do begin
      repeat (POLL_CYCLES) @(posedge clk);
      reg_read(REG_BIST_STATUS, status);
      if (cycle - start_cycle > TIMEOUT) begin
        $fatal(1, "time-out: BIST_STATUS 0x%08x after %0d cycles", status, cycle - start_cycle);
      end
    end while (status[1] !== 1'b1);

    // Results
    reg_read(REG_BIST_CYCLES, cycles);
    reg_read(REG_BIST_FAIL_LO, data);
    flags[31:0] = data;
    reg_read(REG_BIST_FAIL_HI, data);
    flags[63:32] = data;
    $display("BIST_STATUS 0x%08x (busy %b, done %b, pass %b)", status, status[0], status[1], status[2]);
    $display("BIST_CYCLES %0d", cycles[15:0]);
    $display("cfg_irq high %0d core cycles after the start was written", irq_cycle - start_cycle);
    $display("BIST_FAIL_HI 0x%08x BIST_FAIL_LO 0x%08x", flags[63:32], flags[31:0]);

    failing = 0;
    for (int macro = 0; macro < MACROS; macro++) begin
      if (flags[macro]) begin
        failing++;
        reg_read(REG_BIST_FAIL_ADDR + 16'(4 * macro), data);
        $display("failing: %s (macro %0d) at row %0d", macro_name(macro), macro, data[10:0]);
        if (!expected[macro]) begin
          error($sformatf("%s (macro %0d) fails, but is not expected to", macro_name(macro), macro));
        end else if (data[10:0] != expected_row[macro]) begin
          error($sformatf("%s (macro %0d) fails at row %0d, expected %0d", macro_name(macro), macro, data[10:0],
                          expected_row[macro]));
        end
      end else if (expected[macro]) begin
        error($sformatf("%s (macro %0d) passes, expected a fail at row %0d", macro_name(macro), macro,
                        expected_row[macro]));
      end
    end
    if (flags[63:MACROS] != 0) begin
      error($sformatf("BIST_FAIL_HI has bits above macro 41: 0x%08x", flags[63:32]));
    end

    if (status[0] !== 1'b0) begin
      error("BIST_STATUS.busy still set after done");
    end
    if (status[2] !== (expected_count == 0)) begin
      error($sformatf("BIST_STATUS.pass is %b with %0d macros expected to fail", status[2], expected_count));
    end
    if (cycles[15:0] >= BUDGET) begin
      error($sformatf("BIST_CYCLES %0d, budget %0d", cycles[15:0], BUDGET));
    end
    if (irq_cycle < 0) begin
      error("cfg_irq never rose");
    end else if (irq_cycle - start_cycle >= BUDGET) begin
      error($sformatf("cfg_irq after %0d cycles, budget %0d", irq_cycle - start_cycle, BUDGET));
    end

    // Back in traffic
    waited = 0;
    do begin
      reg_read(REG_STATUS, status);
      if (++waited > 100) begin
        $fatal(1, "time-out: traffic_en not back after BIST (STATUS 0x%08x)", status);
      end
    end while (status[1] !== 1'b1);
    if (status[3:0] != 4'b1011) begin
      error($sformatf("STATUS 0x%08x after BIST, expected init_done, traffic_en and bist_done alone", status));
    end

    if (errors != 0) begin
      $error("bist result: %0d errors, %0d macros failing, BIST_CYCLES %0d", errors, failing, cycles[15:0]);
    end else begin
      $display("bist result: pass, %0d of %0d macros failing as expected, BIST_CYCLES %0d, budget %0d",
               failing, MACROS, cycles[15:0], BUDGET);
    end
    $finish;
  end

endmodule
