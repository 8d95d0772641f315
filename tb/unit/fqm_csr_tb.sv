// Unit testbench of fqm_csr with the reset block and the mode sequence
module fqm_csr_tb;
  import fqm_pkg::*;

  localparam int NE = 4;
  localparam int TIMEOUT = 20000;

  localparam logic [15:0] A_ID              = 16'h0000;
  localparam logic [15:0] A_STATUS          = 16'h0004;
  localparam logic [15:0] A_RESERVE_FLOOR   = 16'h0010;
  localparam logic [15:0] A_MAX_BLOCK       = 16'h0014;
  localparam logic [15:0] A_QUEUE_LIMIT     = 16'h0018;
  localparam logic [15:0] A_FREE_COUNT      = 16'h001c;
  localparam logic [15:0] A_ERR_STATUS      = 16'h0020;
  localparam logic [15:0] A_IRQ_MASK        = 16'h0024;
  localparam logic [15:0] A_ERR_INJECT      = 16'h0028;
  localparam logic [15:0] A_ERR_COUNT0      = 16'h0040;
  localparam logic [15:0] A_QSTAT_SEL       = 16'h0080;
  localparam logic [15:0] A_QSTAT_VALID     = 16'h0084;
  localparam logic [15:0] A_QSTAT_HEAD_TAIL = 16'h0088;
  localparam logic [15:0] A_QSTAT_BYTES     = 16'h008c;
  localparam logic [15:0] A_QSTAT_DROPS     = 16'h0090;
  localparam logic [15:0] A_BIST_CTRL       = 16'h0100;
  localparam logic [15:0] A_BIST_STATUS     = 16'h0104;
  localparam logic [15:0] A_BIST_CYCLES     = 16'h0108;
  localparam logic [15:0] A_BIST_FAIL_LO    = 16'h010c;
  localparam logic [15:0] A_BIST_FAIL_HI    = 16'h0110;
  localparam logic [15:0] A_BIST_FAIL_ADDR0 = 16'h0200;

  localparam int OKAY    = 0;
  localparam int SLVERR  = 2;
  localparam int NO_RESP = -1;

  // Clocks: clk_cfg rises with every other clk rising edge
  logic clk;
  logic clk_cfg;

  initial begin
    clk = 1'b0;
    forever begin
      #407 clk = 1'b1;
      #407 clk = 1'b0;
    end
  end

  initial begin
    clk_cfg = 1'b0;
    #407;
    forever begin
      clk_cfg = 1'b1;
      #814 clk_cfg = 1'b0;
      #814;
    end
  end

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

  // Resets
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic core_hold;
  logic core_rst;
  logic cfg_hold;
  logic cfg_rst;

  fqm_clkrst u_clkrst (
    .clk       (clk),
    .clk_cfg   (clk_cfg),
    .rst_n     (rst_n),
    .cfg_rst_n (cfg_rst_n),
    .test_mode (1'b0),
    .core_hold (core_hold),
    .core_rst  (core_rst),
    .cfg_hold  (cfg_hold),
    .cfg_rst   (cfg_rst)
  );

  // Mode sequence with an initialization model
  logic            bist_start;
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
  int              link_count;

  fqm_mbist u_mbist (
    .clk            (clk),
    .core_rst       (core_rst),
    .bist_start     (bist_start),
    .idle           (1'b1),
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

  always @(posedge clk) begin
    if (core_rst) begin
      init_done_link <= 1'b0;
      link_count     <= 0;
    end else if (init_start) begin
      init_done_link <= 1'b0;
      link_count     <= 256;
    end else if (link_count > 0) begin
      link_count <= link_count - 1;
      init_done_link <= link_count == 1;
    end
  end

  assign init_done_desc = init_done_link;

  // Descriptor unit stub for status reads
  logic             qs_valid;
  logic [QID_W-1:0] qs_qid;
  logic             qs_ready;
  logic             qs_resp_valid;
  desc_t            qs_resp;
  logic [3:0]       qs_delay;
  logic [2:0]       qs_pipe;
  logic [QID_W-1:0] qs_pipe_qid [3];
  int               qs_requests = 0;

  function automatic desc_t desc_of(input logic [QID_W-1:0] qid);
    desc_t d;
    d.parity       = 1'b0;
    d.drops        = 16'(qid) ^ 16'h5a5a;
    d.bytes        = 17'(qid) * 17'd37;
    d.nonempty     = qid[0];
    d.tail_fill_m1 = qid[4:0];
    d.tail         = 12'(qid) + 12'd1;
    d.head         = 12'(qid) ^ 12'hf0f;
    return d;
  endfunction

  assign qs_ready = qs_delay == 4'd0;

  always @(posedge clk) begin
    if (core_rst) begin
      qs_delay      <= 4'd3;
      qs_pipe       <= '0;
      qs_resp_valid <= 1'b0;
    end else begin
      if (qs_valid && qs_ready) begin
        qs_delay <= 4'($urandom_range(0, 6));
        qs_requests <= qs_requests + 1;
      end else if (qs_valid && qs_delay != 0) begin
        qs_delay <= qs_delay - 4'd1;
      end
      qs_pipe        <= {qs_pipe[1:0], qs_valid && qs_ready};
      qs_pipe_qid[0] <= qs_qid;
      qs_pipe_qid[1] <= qs_pipe_qid[0];
      qs_pipe_qid[2] <= qs_pipe_qid[1];
      qs_resp_valid  <= qs_pipe[2];
      qs_resp        <= desc_of(qs_pipe_qid[2]);
    end
  end

  // Other status inputs
  logic [NUM_MACROS-1:0]       bist_fail;
  logic [NUM_MACROS-1:0][10:0] bist_fail_addr;
  logic [COUNT_W-1:0]          free_count;
  logic [NUM_ERRS-1:0]         err_event = '0;

  assign free_count = 13'd4000;

  for (genvar m = 0; m < NUM_MACROS; m++) begin : g_fail
    assign bist_fail_addr[m] = 11'(m * 37 + 5);
  end

  // Device under test
  logic [15:0]            cfg_awaddr = '0;
  logic                   cfg_awvalid = 1'b0;
  logic                   cfg_awready;
  logic [31:0]            cfg_wdata = '0;
  logic [3:0]             cfg_wstrb = '0;
  logic                   cfg_wvalid = 1'b0;
  logic                   cfg_wready;
  logic [1:0]             cfg_bresp;
  logic                   cfg_bvalid;
  logic                   cfg_bready = 1'b0;
  logic [15:0]            cfg_araddr = '0;
  logic                   cfg_arvalid = 1'b0;
  logic                   cfg_arready;
  logic [31:0]            cfg_rdata;
  logic [1:0]             cfg_rresp;
  logic                   cfg_rvalid;
  logic                   cfg_rready = 1'b0;
  logic                   cfg_irq;
  logic [COUNT_W-1:0]     reserve_floor;
  logic [BLOCK_LEN_W-1:0] max_block;
  logic [QBYTES_W-1:0]    queue_limit;
  logic [2:0]             err_inject;

  fqm_csr #(
    .NUM_ENGINES (NE)
  ) u_dut (
    .clk            (clk),
    .clk_cfg        (clk_cfg),
    .core_rst       (core_rst),
    .core_hold      (core_hold),
    .cfg_rst        (cfg_rst),
    .cfg_hold       (cfg_hold),
    .cfg_awaddr     (cfg_awaddr),
    .cfg_awvalid    (cfg_awvalid),
    .cfg_awready    (cfg_awready),
    .cfg_wdata      (cfg_wdata),
    .cfg_wstrb      (cfg_wstrb),
    .cfg_wvalid     (cfg_wvalid),
    .cfg_wready     (cfg_wready),
    .cfg_bresp      (cfg_bresp),
    .cfg_bvalid     (cfg_bvalid),
    .cfg_bready     (cfg_bready),
    .cfg_araddr     (cfg_araddr),
    .cfg_arvalid    (cfg_arvalid),
    .cfg_arready    (cfg_arready),
    .cfg_rdata      (cfg_rdata),
    .cfg_rresp      (cfg_rresp),
    .cfg_rvalid     (cfg_rvalid),
    .cfg_rready     (cfg_rready),
    .cfg_irq        (cfg_irq),
    .reserve_floor  (reserve_floor),
    .max_block      (max_block),
    .queue_limit    (queue_limit),
    .err_inject     (err_inject),
    .bist_start     (bist_start),
    .init_done      (init_done),
    .traffic_en     (traffic_en),
    .bist_busy      (bist_busy),
    .bist_done      (bist_done),
    .bist_cycles    (bist_cycles),
    .bist_fail      (bist_fail),
    .bist_fail_addr (bist_fail_addr),
    .free_count     (free_count),
    .err_event      (err_event),
    .qs_valid       (qs_valid),
    .qs_qid         (qs_qid),
    .qs_ready       (qs_ready),
    .qs_resp_valid  (qs_resp_valid),
    .qs_resp        (qs_resp)
  );

  // Monitors
  function automatic bit bist_address(input logic [15:0] addr);
    return addr < 16'h0008 || (addr >= 16'h0100 && addr < 16'h0400);
  endfunction

  int core_rst_run = 0;
  int closed_run = 0;
  int early_ready = 0;
  int closed_ready = 0;
  int inject_pulses [3] = '{0, 0, 0};
  int bist_start_pulses = 0;
  int stray_response = 0;
  bit expect_no_response = 1'b0;

  always @(posedge clk) begin
    core_rst_run = core_rst ? core_rst_run + 1 : 0;
    closed_run = (core_rst || !traffic_en) ? closed_run + 1 : 0;
    for (int i = 0; i < 3; i++) begin
      if (!core_rst && err_inject[i] === 1'b1) inject_pulses[i]++;
    end
    if (!core_rst && bist_start === 1'b1) bist_start_pulses++;
  end

  // The readies come from flops loaded from status registered on clk, so
  // they may lag a core reset by up to four clk edges.
  always @(posedge clk_cfg) begin
    if (core_rst_run >= 4 && (cfg_awready === 1'b1 || cfg_arready === 1'b1)) early_ready++;
    if (closed_run >= 4 && ((cfg_awready === 1'b1 && !bist_address(cfg_awaddr)) || (cfg_arready === 1'b1 && !bist_address(cfg_araddr)))) begin
      closed_ready++;
      $display("[%0t] ready while closed: core_rst %b traffic_en %b init_done %b aw %b ar %b addr %h %h", $time, core_rst, traffic_en, init_done, cfg_awready, cfg_arready, cfg_awaddr, cfg_araddr);
    end
    if (expect_no_response && (cfg_bvalid === 1'b1 || cfg_rvalid === 1'b1)) begin
      stray_response++;
      $display("[%0t] stray response: cfg_rst %b bvalid %b rvalid %b", $time, cfg_rst, cfg_bvalid, cfg_rvalid);
    end
  end

  // AXI4-Lite master. Inputs change one time unit after a clk_cfg edge and
  // are sampled at the edge.
  task automatic axi_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           input int aw_delay, input int w_delay, input int b_delay, output int resp);
    int  cycles;
    int  b_wait;
    bit  aw_done;
    bit  w_done;
    cycles  = 0;
    b_wait  = 0;
    aw_done = 1'b0;
    w_done  = 1'b0;
    resp    = NO_RESP;
    cfg_awaddr = addr;
    cfg_wdata  = data;
    cfg_wstrb  = strb;
    while (cycles < TIMEOUT) begin
      cfg_awvalid = !aw_done && cycles >= aw_delay;
      cfg_wvalid  = !w_done && cycles >= w_delay;
      cfg_bready  = b_wait >= b_delay;
      @(posedge clk_cfg);
      if (cfg_awvalid && cfg_awready) aw_done = 1'b1;
      if (cfg_wvalid && cfg_wready) w_done = 1'b1;
      if (cfg_bvalid && cfg_bready) begin
        check(aw_done && w_done, "write response after both handshakes");
        resp = int'(cfg_bresp);
        break;
      end
      if (cfg_bvalid) b_wait++;
      if (!cfg_rst_n) break;
      cycles++;
      #1;
    end
    #1;
    cfg_awvalid = 1'b0;
    cfg_wvalid  = 1'b0;
    cfg_bready  = 1'b0;
  endtask

  task automatic axi_read(input logic [15:0] addr, input int r_delay, output logic [31:0] data, output int resp);
    int cycles;
    int r_wait;
    bit ar_done;
    cycles  = 0;
    r_wait  = 0;
    ar_done = 1'b0;
    resp    = NO_RESP;
    data    = 'x;
    cfg_araddr = addr;
    while (cycles < TIMEOUT) begin
      cfg_arvalid = !ar_done;
      cfg_rready  = r_wait >= r_delay;
      @(posedge clk_cfg);
      if (cfg_arvalid && cfg_arready) ar_done = 1'b1;
      if (cfg_rvalid && cfg_rready) begin
        resp = int'(cfg_rresp);
        data = cfg_rdata;
        break;
      end
      if (cfg_rvalid) r_wait++;
      if (!cfg_rst_n) break;
      cycles++;
      #1;
    end
    #1;
    cfg_arvalid = 1'b0;
    cfg_rready  = 1'b0;
  endtask

  task automatic write_ok(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hf);
    int resp;
    axi_write(addr, data, strb, 0, 0, 0, resp);
    check(resp == OKAY, $sformatf("write 0x%04h OKAY (%0d)", addr, resp));
  endtask

  task automatic read_expect(input logic [15:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    int resp;
    axi_read(addr, 0, data, resp);
    check(resp == OKAY && data === expected, $sformatf("%s: read 0x%04h = 0x%08h (%0d), expected 0x%08h", what, addr, data, resp, expected));
  endtask

  task automatic read_value(input logic [15:0] addr, output logic [31:0] data);
    int resp;
    axi_read(addr, 0, data, resp);
    check(resp == OKAY, $sformatf("read 0x%04h OKAY", addr));
  endtask

  task automatic cfg_cycles(input int n);
    repeat (n) @(posedge clk_cfg);
    #1;
  endtask

  task automatic wait_traffic();
    int n;
    n = 0;
    while (traffic_en !== 1'b1 && n < 5000) begin
      @(posedge clk);
      n++;
    end
    check(traffic_en === 1'b1, "traffic_en after initialization");
    cfg_cycles(1);
  endtask

  task automatic pulse_errors(input logic [NUM_ERRS-1:0] bits, input int times);
    repeat (times) begin
      @(posedge clk);
      #1 err_event = bits;
      @(posedge clk);
      #1 err_event = '0;
    end
  endtask

  // Reset pins are asynchronous: assert them away from any clock edge.
  task automatic pulse_rst_n(input int clk_cycles);
    #123 rst_n = 1'b0;
    repeat (clk_cycles) @(posedge clk);
    #200 rst_n = 1'b1;
  endtask

  task automatic pulse_cfg_rst_n(input int cfg_cycles_low);
    #301 cfg_rst_n = 1'b0;
    repeat (cfg_cycles_low) @(posedge clk_cfg);
    #500 cfg_rst_n = 1'b1;
  endtask

  initial begin
    logic [31:0] data;
    
    int          resp;
    int          count;
    int          okay_count;
    int          error_count;
    int          none_count;

    bist_fail = '0;

    // Power-up: both resets, then an access before initialization ends
    repeat (5) @(posedge clk);
    #100 rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    @(negedge core_rst);
    check(traffic_en === 1'b0, "traffic_en low after reset");
    begin
      int cycles_to_ready;
      cycles_to_ready = 0;
      #1;
      cfg_araddr  = A_ID;
      cfg_arvalid = 1'b1;
      cfg_rready  = 1'b1;
      while (cycles_to_ready < 2000) begin
        @(posedge clk_cfg);
        if (cfg_arready === 1'b1) break;
        cycles_to_ready++;
      end
      check(init_done === 1'b1, "arready only after initialization");
      check(cycles_to_ready > 128, $sformatf("ID waited %0d cfg cycles for initialization", cycles_to_ready));
      #1 cfg_arvalid = 1'b0;
      count = 0;
      while (count < 10) begin
        @(posedge clk_cfg);
        if (cfg_rvalid === 1'b1) break;
        count++;
      end
      check(cfg_rvalid === 1'b1 && cfg_rdata === 32'h46514d31 && cfg_rresp == 2'b00, "ID after reset");
      #1 cfg_rready = 1'b0;
    end
    wait_traffic();

    // Reset values
    read_expect(A_ID, 32'h46514d31, "ID");
    read_expect(A_STATUS, 32'h3, "STATUS after initialization");
    read_expect(A_RESERVE_FLOOR, NE * 256, "RESERVE_FLOOR reset");
    read_expect(A_MAX_BLOCK, 8192, "MAX_BLOCK reset");
    read_expect(A_QUEUE_LIMIT, 16384, "QUEUE_LIMIT reset");
    read_expect(A_FREE_COUNT, 4000, "FREE_COUNT");
    read_expect(A_ERR_STATUS, 0, "ERR_STATUS reset");
    read_expect(A_IRQ_MASK, 0, "IRQ_MASK reset");
    read_expect(A_BIST_STATUS, 0, "BIST_STATUS reset");
    check(int'(reserve_floor) == NE * 256 && int'(max_block) == 8192 && int'(queue_limit) == 16384, "configuration outputs at reset");

    // Byte strobes
    write_ok(A_RESERVE_FLOOR, 32'h0000_1234, 4'b0001);
    read_expect(A_RESERVE_FLOOR, 32'h0434, "RESERVE_FLOOR low byte");
    write_ok(A_RESERVE_FLOOR, 32'hffff_1fff, 4'b0010);
    read_expect(A_RESERVE_FLOOR, 32'h1f34, "RESERVE_FLOOR high byte");
    check(reserve_floor == 13'h1f34, "reserve_floor output");
    write_ok(A_QUEUE_LIMIT, 32'h0001_ffff);
    read_expect(A_QUEUE_LIMIT, 32'h1ffff, "QUEUE_LIMIT 17 bits");
    write_ok(A_QUEUE_LIMIT, 32'h0000_0000, 4'b0100);
    read_expect(A_QUEUE_LIMIT, 32'h0ffff, "QUEUE_LIMIT byte 2");
    write_ok(A_QUEUE_LIMIT, 32'h0000_0000, 4'b0000);
    read_expect(A_QUEUE_LIMIT, 32'h0ffff, "no strobe, no change");

    // MAX_BLOCK clipping
    write_ok(A_MAX_BLOCK, 16384);
    read_expect(A_MAX_BLOCK, 16384, "MAX_BLOCK at the limit");
    write_ok(A_MAX_BLOCK, 16385);
    read_expect(A_MAX_BLOCK, 16384, "MAX_BLOCK clipped");
    write_ok(A_MAX_BLOCK, 32'h0001_0000);
    read_expect(A_MAX_BLOCK, 16384, "MAX_BLOCK upper bits clipped");
    write_ok(A_MAX_BLOCK, 100);
    write_ok(A_MAX_BLOCK, 32'h0000_7f00, 4'b0010);
    read_expect(A_MAX_BLOCK, 16384, "MAX_BLOCK clipped after merge");
    write_ok(A_MAX_BLOCK, 1500);
    read_expect(A_MAX_BLOCK, 1500, "MAX_BLOCK");
    check(max_block == 1500, "max_block output");

    // Unmapped addresses and read-only registers
    axi_write(16'h0030, 1, 4'hf, 0, 0, 0, resp);
    check(resp == SLVERR, "unmapped write gives SLVERR");
    axi_read(16'h0030, 0, data, resp);
    check(resp == SLVERR, "unmapped read gives SLVERR");
    axi_read(16'h8000, 0, data, resp);
    check(resp == SLVERR, "read above the map gives SLVERR");
    axi_read(16'h006c, 0, data, resp);
    check(resp == SLVERR, "read after the last error counter gives SLVERR");
    axi_read(A_BIST_FAIL_ADDR0 + 16'(4 * NUM_MACROS), 0, data, resp);
    check(resp == SLVERR, "read after the last fail address gives SLVERR");
    write_ok(A_ID, 0);
    read_expect(A_ID, 32'h46514d31, "ID is read-only");
    write_ok(A_FREE_COUNT, 0);
    read_expect(A_FREE_COUNT, 4000, "FREE_COUNT is read-only");

    // Handshake orders and back-pressure
    axi_write(A_RESERVE_FLOOR, 32'h111, 4'hf, 0, 5, 3, resp);
    check(resp == OKAY, "address before data");
    read_expect(A_RESERVE_FLOOR, 32'h111, "address before data");
    axi_write(A_RESERVE_FLOOR, 32'h222, 4'hf, 6, 0, 0, resp);
    check(resp == OKAY, "data before address");
    read_expect(A_RESERVE_FLOOR, 32'h222, "data before address");
    axi_read(A_RESERVE_FLOOR, 7, data, resp);
    check(resp == OKAY && data == 32'h222, "read with rready late");
    fork
      axi_write(A_QUEUE_LIMIT, 32'h3333, 4'hf, 0, 0, 0, resp);
      begin
        logic [31:0] d2;
        int r2;
        axi_read(A_RESERVE_FLOOR, 0, d2, r2);
        check(r2 == OKAY && d2 == 32'h222, "read beside a write");
      end
    join
    check(resp == OKAY, "write beside a read");
    read_expect(A_QUEUE_LIMIT, 32'h3333, "write beside a read");

    // Error status and counters
    pulse_errors(11'b000_0000_0101, 3);
    pulse_errors(11'b100_0000_0000, 1);
    cfg_cycles(2);
    read_expect(A_ERR_STATUS, 32'h405, "ERR_STATUS sticky");
    read_expect(A_ERR_COUNT0 + 0, 3, "ERR_COUNT_0");
    read_expect(A_ERR_COUNT0 + 8, 3, "ERR_COUNT_2");
    read_expect(A_ERR_COUNT0 + 40, 1, "ERR_COUNT_10");
    read_expect(A_ERR_COUNT0 + 4, 0, "ERR_COUNT_1");
    write_ok(A_ERR_STATUS, 32'h001);
    read_expect(A_ERR_STATUS, 32'h404, "ERR_STATUS write 1 to clear");
    write_ok(A_ERR_STATUS, 32'hfff, 4'b0010);
    read_expect(A_ERR_STATUS, 32'h004, "ERR_STATUS clear by byte");
    write_ok(A_ERR_COUNT0 + 8, 0);
    read_expect(A_ERR_COUNT0 + 8, 0, "ERR_COUNT_2 cleared");
    read_expect(A_ERR_COUNT0 + 0, 3, "ERR_COUNT_0 kept");
    @(posedge clk);
    #1 err_event[1] = 1'b1;
    repeat (65540) @(posedge clk);
    #1 err_event[1] = 1'b0;
    cfg_cycles(2);
    read_expect(A_ERR_COUNT0 + 4, 32'hffff, "ERR_COUNT_1 saturates");
    write_ok(A_ERR_STATUS, 32'h7ff);
    read_expect(A_ERR_STATUS, 0, "ERR_STATUS all clear");

    // Interrupt
    check(cfg_irq === 1'b0, "irq low");
    write_ok(A_IRQ_MASK, 32'hffff_ffff);
    read_expect(A_IRQ_MASK, 32'h0001_07ff, "IRQ_MASK bits");
    write_ok(A_IRQ_MASK, 32'h0000_0008);
    pulse_errors(11'b000_0000_0100, 1);
    cfg_cycles(3);
    check(cfg_irq === 1'b0, "masked error gives no irq");
    pulse_errors(11'b000_0000_1000, 1);
    cfg_cycles(3);
    check(cfg_irq === 1'b1, "unmasked error raises irq");
    write_ok(A_ERR_STATUS, 32'h008);
    cfg_cycles(3);
    check(cfg_irq === 1'b0, "clear lowers irq");
    write_ok(A_ERR_STATUS, 32'h7ff);

    // Error injection pulses
    write_ok(A_ERR_INJECT, 32'h5);
    write_ok(A_ERR_INJECT, 32'h2);
    write_ok(A_ERR_INJECT, 32'h7, 4'b0000);
    cfg_cycles(2);
    check(inject_pulses[0] == 1 && inject_pulses[1] == 1 && inject_pulses[2] == 1,
          $sformatf("err_inject pulses %0d %0d %0d", inject_pulses[0], inject_pulses[1], inject_pulses[2]));
    read_expect(A_ERR_INJECT, 0, "ERR_INJECT reads 0");

    // Queue status
    count = qs_requests;
    write_ok(A_QSTAT_SEL, 32'h123);
    do read_value(A_QSTAT_VALID, data); while (data[0] !== 1'b1);
    read_expect(A_QSTAT_SEL, 32'h123, "QSTAT_SEL");
    read_expect(A_QSTAT_VALID, {30'd0, desc_of(10'h123).nonempty, 1'b1}, "QSTAT_VALID");
    read_expect(A_QSTAT_HEAD_TAIL, {4'd0, desc_of(10'h123).tail, 4'd0, desc_of(10'h123).head}, "QSTAT_HEAD_TAIL");
    read_expect(A_QSTAT_BYTES, {3'd0, desc_of(10'h123).tail_fill_m1, 7'd0, desc_of(10'h123).bytes}, "QSTAT_BYTES");
    read_expect(A_QSTAT_DROPS, {16'd0, desc_of(10'h123).drops}, "QSTAT_DROPS");
    write_ok(A_QSTAT_SEL, 32'h2aa);
    write_ok(A_QSTAT_SEL, 32'h0de);
    do read_value(A_QSTAT_VALID, data); while (data[0] !== 1'b1);
    read_expect(A_QSTAT_HEAD_TAIL, {4'd0, desc_of(10'h0de).tail, 4'd0, desc_of(10'h0de).head}, "newest selection wins");
    check(qs_requests - count >= 2 && qs_requests - count <= 3, $sformatf("status requests %0d", qs_requests - count));

    // BIST: registers stay open, the others wait
    bist_fail = 42'h200_0000_0001 | (42'h1 << 33);
    count = bist_start_pulses;
    write_ok(A_BIST_CTRL, 32'h1);
    cfg_cycles(4);
    check(bist_start_pulses == count + 1, "BIST_CTRL pulses bist_start");
    check(traffic_en === 1'b0, "traffic_en low in BIST");
    read_expect(A_ID, 32'h46514d31, "ID during BIST");
    read_value(A_BIST_STATUS, data);
    check(data[1:0] == 2'b00 || data[1:0] == 2'b01, "BIST_STATUS busy, not done");
    read_value(A_STATUS, data);
    check(data[1] == 1'b0 && data[0] == 1'b1, "STATUS during BIST");
    read_expect(A_BIST_FAIL_ADDR0 + 4 * 7, 7 * 37 + 5, "BIST_FAIL_ADDR_7 during BIST");
    
    axi_write(A_RESERVE_FLOOR, 32'h155, 4'hf, 0, 0, 0, resp);
    check(resp == OKAY && bist_done === 1'b1, "configuration write waits for the end of BIST");
    read_expect(A_RESERVE_FLOOR, 32'h155, "write after BIST");
    read_expect(A_BIST_STATUS, 32'h2, "BIST_STATUS done, failed");
    read_expect(A_BIST_CYCLES, 32'(bist_cycles), "BIST_CYCLES");
    check(bist_cycles > 20000 && bist_cycles < 40000, $sformatf("bist_cycles %0d", bist_cycles));
    read_expect(A_BIST_FAIL_LO, 32'h0000_0001, "BIST_FAIL_LO");
    read_expect(A_BIST_FAIL_HI, 32'h0000_0202, "BIST_FAIL_HI");
    for (int m = 0; m < NUM_MACROS; m++) begin
      read_expect(A_BIST_FAIL_ADDR0 + 16'(4 * m), 32'(m * 37 + 5), $sformatf("BIST_FAIL_ADDR_%0d", m));
    end
    bist_fail = '0;
    read_expect(A_BIST_STATUS, 32'h6, "BIST_STATUS pass");
    write_ok(A_IRQ_MASK, 32'h0001_0000);
    cfg_cycles(3);
    check(cfg_irq === 1'b1, "bist_done raises irq when unmasked");
    write_ok(A_IRQ_MASK, 32'h0);

    // AXI4-Lite reset alone, in each clk cycle of a write
    okay_count = 0;
    none_count = 0;
    for (int offset = 0; offset < 12; offset++) begin
      write_ok(A_QUEUE_LIMIT, 32'h100);
      fork
        begin
          repeat (offset) @(posedge clk);
          pulse_cfg_rst_n(2);
        end
        axi_write(A_QUEUE_LIMIT, 32'h200 + offset, 4'hf, 0, 0, 0, resp);
        begin
          @(posedge cfg_rst);
          @(posedge clk_cfg);
          #1 expect_no_response = 1'b1;
        end
      join
      if (resp == OKAY) okay_count++;
      if (resp == NO_RESP) none_count++;
      @(negedge cfg_rst);
      expect_no_response = 1'b0;
      // access in the first cycle after the reset ends
      #1;
      axi_read(A_QUEUE_LIMIT, 0, data, resp);
      check(resp == OKAY, $sformatf("read right after cfg reset (offset %0d)", offset));
      check(data == 32'h100 || data == 32'h200 + offset, $sformatf("QUEUE_LIMIT kept or written (offset %0d): 0x%0h", offset, data));
    end
    check(stray_response == 0, "no response after an AXI4-Lite reset");
    check(none_count > 0 && okay_count > 0, $sformatf("AXI4-Lite reset cut %0d writes, %0d completed", none_count, okay_count));
    check(traffic_en === 1'b1, "core unaffected by AXI4-Lite reset");

    // AXI4-Lite reset while idle, then a write in its first cycle
    pulse_cfg_rst_n(2);
    @(negedge cfg_rst);
    #1;
    axi_write(A_RESERVE_FLOOR, 32'h0bb, 4'hf, 0, 0, 0, resp);
    check(resp == OKAY, "write in the first cycle after cfg reset");
    read_expect(A_RESERVE_FLOOR, 32'h0bb, "write after cfg reset");

    // Core reset alone, in each clk cycle of a read
    okay_count = 0;
    error_count = 0;
    for (int offset = 0; offset < 12; offset++) begin
      fork
        begin
          repeat (offset) @(posedge clk);
          pulse_rst_n(2);
        end
        axi_read(A_ID, 0, data, resp);
      join
      check(resp == SLVERR || (resp == OKAY && data == 32'h46514d31), $sformatf("read across a core reset (offset %0d): %0d 0x%08h", offset, resp, data));
      if (resp == OKAY) okay_count++;
      if (resp == SLVERR) error_count++;
      wait_traffic();
    end
    check(okay_count > 0 && error_count > 0, $sformatf("core reset: %0d reads completed, %0d refused", okay_count, error_count));

    // Core reset alone, in each half clk cycle of a write, at two lengths
    for (int offset = 0; offset < 32; offset++) begin
      write_ok(A_QUEUE_LIMIT, 32'h4444);
      fork
        begin
          repeat (offset % 16) #407;
          pulse_rst_n(2 + offset / 16);
        end
        axi_write(A_QUEUE_LIMIT, 32'h5555, 4'hf, 0, 0, 0, resp);
      join
      check(resp == SLVERR || resp == OKAY, $sformatf("write across a core reset ends (offset %0d)", offset));
      wait_traffic();
      read_expect(A_QUEUE_LIMIT, 16384, $sformatf("QUEUE_LIMIT reset by the core reset (offset %0d)", offset));
    end
    check(early_ready == 0, $sformatf("no ready during core reset (%0d)", early_ready));
    check(closed_ready == 0, $sformatf("no ready while traffic is off (%0d)", closed_ready));

    // Core reset, then a write issued in the first cycle after it ends
    pulse_rst_n(2);
    @(negedge core_rst);
    #1;
    axi_write(A_MAX_BLOCK, 32'd2000, 4'hf, 0, 0, 0, resp);
    check(resp == OKAY && traffic_en === 1'b1, "write after core reset waits for initialization");
    read_expect(A_MAX_BLOCK, 2000, "write after core reset");
    read_expect(A_RESERVE_FLOOR, NE * 256, "core reset restores RESERVE_FLOOR");

    // Both resets together
    fork
      pulse_rst_n(2);
      pulse_cfg_rst_n(2);
    join
    wait_traffic();
    read_expect(A_MAX_BLOCK, 8192, "both resets");
    check(cfg_irq === 1'b0, "irq low after both resets");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
