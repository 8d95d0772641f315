// Unit testbench of fqm_mbist with macro models and simple collars
module fqm_mbist_tb;
  import fqm_pkg::*;

  localparam int LINK_INIT_CYCLES = 258;
  localparam int DESC_INIT_CYCLES = 130;
  localparam int COPIES = 2;

  // The model's link init_done is high from the cycle that comes
  // LINK_INIT_CYCLES + 1 after the init_start cycle. With idle high the
  // controller adds 20,510 cycles to that.
  localparam int BASE_CYCLES = 20510 + LINK_INIT_CYCLES + 1;

  logic clk = 1'b0;
  always #407 clk = ~clk;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $error("%s", what);
    end
  endtask

  // Device under test
  logic            core_rst = 1'b1;
  logic            bist_start = 1'b0;
  logic            idle = 1'b1;
  logic            traffic_en;
  logic            flush;
  logic            init_start;
  logic            init_done_link;
  logic            init_done_desc;
  logic            init_done;
  logic            bist_busy;
  logic            bist_done;
  logic [15:0]     bist_cycles;
  logic            bist_sel;
  bist_cmd_t [3:0] bist_cmd;

  fqm_mbist u_dut (
    .clk            (clk),
    .core_rst       (core_rst),
    .bist_start     (bist_start),
    .idle           (idle),
    .traffic_en     (traffic_en),
    .flush          (flush),
    .init_start     (init_start),
    .init_done_link (init_done_link),
    .init_done_desc (init_done_desc),
    .init_done      (init_done),
    .bist_busy      (bist_busy),
    .bist_done      (bist_done),
    .bist_cycles    (bist_cycles),
    .bist_sel       (bist_sel),
    .bist_cmd       (bist_cmd)
  );

  // Initialization model of the link manager and descriptor unit
  int link_count;
  int desc_count;

  always @(posedge clk) begin
    if (core_rst) begin
      init_done_link <= 1'b0;
      init_done_desc <= 1'b0;
      link_count     <= 0;
      desc_count     <= 0;
    end else if (init_start) begin
      init_done_link <= 1'b0;
      init_done_desc <= 1'b0;
      link_count     <= LINK_INIT_CYCLES;
      desc_count     <= DESC_INIT_CYCLES;
    end else begin
      if (link_count > 0) begin
        link_count <= link_count - 1;
        if (link_count == 1) begin
          init_done_link <= 1'b1;
        end
      end
      if (desc_count > 0) begin
        desc_count <= desc_count - 1;
        if (desc_count == 1) begin
          init_done_desc <= 1'b1;
        end
      end
    end
  end

  // Collars and macros, two copies of each type
  string fault_name;
  int    fault_type;

  logic [3:0][COPIES-1:0]       fail;
  logic [3:0][COPIES-1:0][10:0] fail_addr;
  int                           compares [4][COPIES];

  for (genvar t = 0; t < 4; t++) begin : g_type
    localparam int WIDTH = (t == 0) ? 256 : (t == 1) ? 32 : (t == 2) ? 64 : 39;
    localparam int AW    = (t == 3) ? 11 : (t == 2) ? 7 : 8;

    for (genvar c = 0; c < COPIES; c++) begin : g_copy
      bist_cmd_t        cmd_q;
      logic             sel_q;
      logic             sel_prev;
      logic             read1;
      logic             read2;
      logic             bg1;
      logic             bg2;
      logic [10:0]      addr1;
      logic [10:0]      addr2;
      logic [WIDTH-1:0] rdata;
      logic [WIDTH-1:0] out_q;

      always @(posedge clk) begin
        cmd_q    <= bist_cmd[t];
        sel_q    <= bist_sel;
        sel_prev <= sel_q;
        read1    <= sel_q && cmd_q.valid && !cmd_q.write;
        bg1      <= cmd_q.bg;
        addr1    <= cmd_q.addr;
        read2    <= read1;
        bg2      <= bg1;
        addr2    <= addr1;
        if (read1) begin
          out_q <= rdata;
        end
        if (sel_q && !sel_prev) begin
          fail[t][c]      <= 1'b0;
          fail_addr[t][c] <= '0;
          compares[t][c]  <= 0;
        end else if (read2 && sel_q) begin
          compares[t][c] <= compares[t][c] + 1;
          if (out_q !== {WIDTH{bg2}}) begin
            fail[t][c] <= 1'b1;
            if (!fail[t][c]) begin
              fail_addr[t][c] <= addr2;
            end
          end
        end
      end

      if (t == 2) begin : g_rf
        fakeregfile_128x64 u_ram (
          .rdata_out (rdata),
          .raddr_in  (cmd_q.addr[AW-1:0]),
          .waddr_in  (cmd_q.addr[AW-1:0]),
          .wdata_in  ({WIDTH{cmd_q.bg}}),
          .wmask_in  ({WIDTH{1'b1}}),
          .wen_in    (sel_q && cmd_q.valid && cmd_q.write),
          .ren_in    (sel_q && cmd_q.valid && !cmd_q.write),
          .wclk      (clk),
          .rclk      (clk)
        );
      end else begin : g_ram
        logic             ce;
        logic             we;
        logic [AW-1:0]    addr;
        logic [WIDTH-1:0] wd;

        assign ce   = sel_q && cmd_q.valid;
        assign we   = cmd_q.write;
        assign addr = cmd_q.addr[AW-1:0];
        assign wd   = {WIDTH{cmd_q.bg}};

        if (t == 0) begin : g_bank
          fakeram7_256x256 u_ram (.rd_out(rdata), .addr_in(addr), .we_in(we), .wd_in(wd), .clk(clk), .ce_in(ce));
        end else if (t == 1) begin : g_link
          fakeram7_256x32 u_ram (.rd_out(rdata), .addr_in(addr), .we_in(we), .wd_in(wd), .clk(clk), .ce_in(ce));
        end else begin : g_harq
          fakeram7_2048x39 u_ram (.rd_out(rdata), .addr_in(addr), .we_in(we), .wd_in(wd), .clk(clk), .ce_in(ce));
        end
      end
    end
  end

  // Reference March C- sequence per type
  typedef struct packed {
    logic        write;
    logic        bg;
    logic [10:0] addr;
  } op_t;

  op_t expected [4][$];
  int  next_op [4];
  int  extra_ops [4];
  int  wrong_ops [4];

  function automatic int rows_of(input int t);
    return (t == 3) ? 2048 : (t == 2) ? 128 : 256;
  endfunction

  task automatic build_expected();
    for (int t = 0; t < 4; t++) begin
      int n = rows_of(t);
      expected[t].delete();
      for (int a = 0; a < n; a++) expected[t].push_back('{1'b1, 1'b0, 11'(a)});
      for (int a = 0; a < n; a++) begin
        expected[t].push_back('{1'b0, 1'b0, 11'(a)});
        expected[t].push_back('{1'b1, 1'b1, 11'(a)});
      end
      for (int a = 0; a < n; a++) begin
        expected[t].push_back('{1'b0, 1'b1, 11'(a)});
        expected[t].push_back('{1'b1, 1'b0, 11'(a)});
      end
      for (int a = n - 1; a >= 0; a--) begin
        expected[t].push_back('{1'b0, 1'b0, 11'(a)});
        expected[t].push_back('{1'b1, 1'b1, 11'(a)});
      end
      for (int a = n - 1; a >= 0; a--) begin
        expected[t].push_back('{1'b0, 1'b1, 11'(a)});
        expected[t].push_back('{1'b1, 1'b0, 11'(a)});
      end
      for (int a = 0; a < n; a++) expected[t].push_back('{1'b0, 1'b0, 11'(a)});
    end
  endtask

  always @(posedge clk) begin
    for (int t = 0; t < 4; t++) begin
      if (!core_rst && bist_cmd[t].valid === 1'b1) begin
        if (next_op[t] >= expected[t].size()) begin
          extra_ops[t]++;
        end else begin
          if ({bist_cmd[t].write, bist_cmd[t].bg, bist_cmd[t].addr} !== expected[t][next_op[t]]) begin
            wrong_ops[t]++;
          end
          next_op[t]++;
        end
        if (bist_sel !== 1'b1) begin
          wrong_ops[t]++;
        end
      end
    end
  end

  // Event counters
  int cycle;
  int start_cycle;
  int done_cycle;
  int flush_count;
  int init_start_count;
  int traffic_while_busy;
  int init_done_drops;
  logic bist_done_prev;

  // Monitors sample at the rising edge, so they see the values of the
  // cycle that ends there.
  always @(posedge clk) begin
    cycle++;
    if (!core_rst) begin
      if (flush === 1'b1) flush_count++;
      if (init_start === 1'b1) init_start_count++;
      if (bist_busy === 1'b1 && traffic_en === 1'b1) traffic_while_busy++;
      if (bist_start === 1'b1 && traffic_en === 1'b1 && start_cycle < 0) start_cycle = cycle;
      if (bist_done === 1'b1 && bist_done_prev !== 1'b1) done_cycle = cycle;
    end
    bist_done_prev = bist_done;
  end

  task automatic clear_counts();
    for (int t = 0; t < 4; t++) begin
      next_op[t]   = 0;
      extra_ops[t] = 0;
      wrong_ops[t] = 0;
    end
    flush_count        = 0;
    init_start_count   = 0;
    traffic_while_busy = 0;
    start_cycle        = -1;
    done_cycle         = -1;
  endtask

  task automatic reset_core(input int cycles);
    @(negedge clk);
    core_rst = 1'b1;
    repeat (cycles) @(negedge clk);
    core_rst = 1'b0;
  endtask

  task automatic wait_traffic(input int limit, output int waited);
    waited = 0;
    while (traffic_en !== 1'b1 && waited < limit) begin
      @(negedge clk);
      waited++;
    end
  endtask

  // One BIST run: pulse the start and wait for done
  task automatic run_bist(input int idle_low_cycles, input int restart_at, output int measured);
    int limit;
    clear_counts();
    @(negedge clk);
    bist_start = 1'b1;
    @(negedge clk);
    bist_start = 1'b0;
    if (idle_low_cycles > 0) begin
      idle = 1'b0;
      repeat (idle_low_cycles / 2) @(negedge clk);
      idle = 1'b1;
      @(negedge clk);
      idle = 1'b0;
      repeat (idle_low_cycles - idle_low_cycles / 2 - 1) @(negedge clk);
      idle = 1'b1;
    end
    check(traffic_en === 1'b0, "traffic_en falls after the start");
    limit = 0;
    while (bist_done !== 1'b1 && limit < 45000) begin
      bist_start = (limit == restart_at);
      @(negedge clk);
      check_steady();
      limit++;
    end
    bist_start = 1'b0;
    @(negedge clk);
    check(bist_done === 1'b1, "bist_done rises");
    measured = done_cycle - start_cycle;
    check(int'(bist_cycles) == measured, $sformatf("bist_cycles %0d matches the measured %0d", bist_cycles, measured));
    check(measured < 40000, "under 40,000 cycles");
    check(traffic_en === 1'b1, "traffic_en back at done");
    check(bist_busy === 1'b0, "bist_busy low at done");
    check(bist_sel === 1'b0, "bist_sel low at done");
    check(flush_count == 1, $sformatf("one flush pulse (%0d)", flush_count));
    check(init_start_count == 1, $sformatf("one init_start pulse (%0d)", init_start_count));
    check(traffic_while_busy == 0, "traffic_en low while busy");
    for (int t = 0; t < 4; t++) begin
      check(next_op[t] == 10 * rows_of(t), $sformatf("type %0d issued %0d operations", t, next_op[t]));
      check(extra_ops[t] == 0 && wrong_ops[t] == 0, $sformatf("type %0d sequence (%0d wrong, %0d extra)", t, wrong_ops[t], extra_ops[t]));
      for (int c = 0; c < COPIES; c++) begin
        check(compares[t][c] == 5 * rows_of(t), $sformatf("type %0d copy %0d compared %0d reads", t, c, compares[t][c]));
      end
    end
  endtask

  // Outputs that must hold through the whole run
  task automatic check_steady();
    if (init_done !== 1'b1) init_done_drops++;
  endtask

  task automatic check_results();
    for (int t = 0; t < 4; t++) begin
      for (int c = 0; c < COPIES; c++) begin
        if (t == fault_type) begin
          check(fail[t][c] === 1'b1, $sformatf("type %0d copy %0d fails", t, c));
          check(fail_addr[t][c] === 11'd5, $sformatf("type %0d copy %0d first fail at row %0d", t, c, fail_addr[t][c]));
        end else begin
          check(fail[t][c] === 1'b0, $sformatf("type %0d copy %0d passes", t, c));
        end
      end
    end
  endtask

  initial begin
    int waited;
    int measured;

    fault_type = -1;
    if ($value$plusargs("mem_fault=%s", fault_name)) begin
      case (fault_name)
        "fakeram7_256x256":   fault_type = 0;
        "fakeram7_256x32":    fault_type = 1;
        "fakeregfile_128x64": fault_type = 2;
        "fakeram7_2048x39":   fault_type = 3;
        default:              fault_type = -1;
      endcase
    end
    build_expected();
    clear_counts();
    cycle = 0;
    init_done_drops = 0;

    // Reset and first initialization
    reset_core(3);
    check(traffic_en === 1'b0 && init_done === 1'b0, "traffic_en and init_done low after reset");
    wait_traffic(1000, waited);
    check(traffic_en === 1'b1 && init_done === 1'b1, "initialized after reset");
    check(waited >= LINK_INIT_CYCLES && waited < LINK_INIT_CYCLES + 10, $sformatf("reset initialization took %0d cycles", waited));
    check(init_start_count == 1, "init_start pulsed once after reset");
    check(bist_done === 1'b0 && bist_busy === 1'b0 && bist_sel === 1'b0, "BIST idle after reset");

    // Full run, idle high throughout
    run_bist(0, -1, measured);
    $display("bist_cycles with idle high: %0d", measured);
    check(measured == BASE_CYCLES, $sformatf("exact count %0d, expected %0d", measured, BASE_CYCLES));
    check(init_done_drops == 0, "init_done held through BIST");
    check_results();

    // A start while busy is ignored, and idle low delays the select. The
    // controller registers idle, so the quiet count restarts one edge late.
    run_bist(40, 9000, measured);
    $display("bist_cycles with idle low for 40 cycles: %0d", measured);
    check(measured == BASE_CYCLES + 41, $sformatf("idle low delays the select by 41 cycles (%0d)", measured));
    check_results();

    // Core reset in the middle of a march
    @(negedge clk);
    bist_start = 1'b1;
    @(negedge clk);
    bist_start = 1'b0;
    repeat (5000) @(negedge clk);
    check(bist_sel === 1'b1 && bist_busy === 1'b1, "march running before the reset");
    reset_core(2);
    check(bist_sel === 1'b0 && bist_busy === 1'b0 && bist_done === 1'b0 && traffic_en === 1'b0 && init_done === 1'b0, "reset clears the sequence");
    for (int t = 0; t < 4; t++) begin
      check(bist_cmd[t].valid === 1'b0, $sformatf("reset stops type %0d", t));
    end
    wait_traffic(1000, waited);
    check(traffic_en === 1'b1, "initialized after the reset in BIST");

    // Another full run after that reset
    init_done_drops = 0;
    run_bist(0, -1, measured);
    check(measured == BASE_CYCLES, $sformatf("exact count after reset %0d", measured));
    check_results();

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
