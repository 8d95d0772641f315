// Unit testbench for fqm_xbar
module fqm_xbar_tb;
  import fqm_pkg::*;

  parameter int NUM_ENGINES = 4;

  localparam int NR = NUM_ENGINES + 1;
  localparam int NW = NUM_ENGINES + 1;
  localparam int NP = NR + NW;

  // Traffic phases
  localparam int IDLE     = 0;
  localparam int RANDOM   = 1;
  localparam int HOT      = 2;
  localparam int NEARBY   = 3;
  localparam int DISTINCT = 4;

  // A response is registered three edges after its grant edge and seen here
  // at the edge after that.
  localparam int SEEN_AFTER = 4;

  logic clk = 1'b0;
  logic core_rst = 1'b1;
  logic scan_en = 1'b0;

  logic [NR-1:0]                rd_req_valid = '0;
  ptr_t [NR-1:0]                rd_req_ptr;
  logic [NR-1:0]                rd_req_ready;
  logic [NR-1:0]                rd_resp_valid;
  logic [NR-1:0][CELL_BITS-1:0] rd_resp_data;
  logic [NW-1:0]                wr_req_valid = '0;
  ptr_t [NW-1:0]                wr_req_ptr;
  logic [NW-1:0][CELL_BITS-1:0] wr_req_data;
  logic [NW-1:0]                wr_req_ready;
  logic                         bist_sel = 1'b0;
  bist_cmd_t                    bist_cmd = '0;
  logic [NUM_BANKS-1:0]         bist_fail;
  logic [NUM_BANKS-1:0][10:0]   bist_fail_addr;

  always #1 clk = ~clk;

  fqm_xbar #(
    .NUM_READERS (NR),
    .NUM_WRITERS (NW)
  ) dut (
    .clk            (clk),
    .core_rst       (core_rst),
    .scan_en        (scan_en),
    .rd_req_valid   (rd_req_valid),
    .rd_req_ptr     (rd_req_ptr),
    .rd_req_ready   (rd_req_ready),
    .rd_resp_valid  (rd_resp_valid),
    .rd_resp_data   (rd_resp_data),
    .wr_req_valid   (wr_req_valid),
    .wr_req_ptr     (wr_req_ptr),
    .wr_req_data    (wr_req_data),
    .wr_req_ready   (wr_req_ready),
    .bist_sel       (bist_sel),
    .bist_cmd       (bist_cmd),
    .bist_fail      (bist_fail),
    .bist_fail_addr (bist_fail_addr)
  );

  // Results
  int passed = 0;
  int failed = 0;

  function automatic void check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL: %s", what);
      end
    end
  endfunction

  function automatic logic [CELL_BITS-1:0] random_cell();
    logic [CELL_BITS-1:0] value;
    for (int i = 0; i < CELL_BITS / 32; i++) begin
      value[i*32 +: 32] = $urandom;
    end
    return value;
  endfunction

  // Reference memory, and the expected responses by the cycle they are due
  localparam int SLOTS = 8;

  logic [CELL_BITS-1:0] cells [NUM_CELLS];
  int                   last_write [NUM_CELLS];
  logic                 due_valid [NR][SLOTS];
  ptr_t                 due_ptr [NR][SLOTS];
  logic [CELL_BITS-1:0] due_data [NR][SLOTS];

  int cycle = 0;
  int phase = IDLE;
  int phase_cycles = 0;
  int full_rate_cycles = 0;
  int adjacent_raw = 0;
  int wait_cycles [NP];
  int longest_wait [NP];
  int grants [NP];

  function automatic ptr_t pick_ptr(input int port);
    case (phase)
      HOT:      return {4'd3, 8'($urandom)};
      NEARBY:   return {(($urandom & 1) != 0) ? 4'd5 : 4'd9, 8'($urandom_range(0, 3))};
      DISTINCT: return {4'(port), 8'($urandom)};
      default:  return ptr_t'($urandom);
    endcase
  endfunction

  function automatic bit want_request();
    case (phase)
      IDLE:     return 1'b0;
      HOT:      return 1'b1;
      DISTINCT: return 1'b1;
      default:  return $urandom_range(0, 9) < 7;
    endcase
  endfunction

  // Scoreboard and request drivers
  always @(posedge clk) begin
    logic [NUM_BANKS-1:0] bank_busy;
    logic                 all_granted;

    cycle++;

    if (!core_rst) begin
      bank_busy   = '0;
      all_granted = 1'b1;

      // Grants: one per bank, and only to a valid port
      for (int p = 0; p < NP; p++) begin
        logic valid;
        logic ready;
        ptr_t ptr;

        valid = (p < NR) ? rd_req_valid[p] : wr_req_valid[p-NR];
        ready = (p < NR) ? rd_req_ready[p] : wr_req_ready[p-NR];
        ptr   = (p < NR) ? rd_req_ptr[p] : wr_req_ptr[p-NR];
        if (ready) begin
          check(valid, $sformatf("port %0d ready without valid at %0d", p, cycle));
          check(!bank_busy[ptr[11:8]], $sformatf("bank %0d granted twice at %0d", ptr[11:8], cycle));
          bank_busy[ptr[11:8]] = 1'b1;
        end
        if (valid && !ready) begin
          wait_cycles[p]++;
          all_granted = 1'b0;
        end else if (valid) begin
          grants[p]++;
          if (wait_cycles[p] > longest_wait[p]) begin
            longest_wait[p] = wait_cycles[p];
          end
          wait_cycles[p] = 0;
        end else begin
          all_granted = 1'b0;
        end
      end

      if (phase == DISTINCT) begin
        phase_cycles++;
        if (all_granted) begin
          full_rate_cycles++;
        end
      end

      // Reads see every write granted at an earlier edge
      for (int r = 0; r < NR; r++) begin
        if (rd_req_valid[r] && rd_req_ready[r]) begin
          due_valid[r][(cycle + SEEN_AFTER) % SLOTS] = 1'b1;
          due_ptr[r][(cycle + SEEN_AFTER) % SLOTS]   = rd_req_ptr[r];
          due_data[r][(cycle + SEEN_AFTER) % SLOTS]  = cells[rd_req_ptr[r]];
          if (last_write[rd_req_ptr[r]] == cycle - 1) begin
            adjacent_raw++;
          end
        end
      end

      for (int w = 0; w < NW; w++) begin
        if (wr_req_valid[w] && wr_req_ready[w]) begin
          cells[wr_req_ptr[w]]      = wr_req_data[w];
          last_write[wr_req_ptr[w]] = cycle;
        end
      end

      // Responses: exact latency, hence in order, and right data
      for (int r = 0; r < NR; r++) begin
        int slot;

        slot = cycle % SLOTS;
        check(rd_resp_valid[r] === due_valid[r][slot],
              $sformatf("reader %0d response %0b, expected %0b at %0d", r, rd_resp_valid[r], due_valid[r][slot], cycle));
        if (rd_resp_valid[r] && due_valid[r][slot]) begin
          check(rd_resp_data[r] === due_data[r][slot],
                $sformatf("reader %0d ptr %h data mismatch at %0d", r, due_ptr[r][slot], cycle));
        end
        due_valid[r][slot] = 1'b0;
      end

      // Next requests, payload held until the grant
      for (int r = 0; r < NR; r++) begin
        if (!rd_req_valid[r] || rd_req_ready[r]) begin
          if (want_request()) begin
            rd_req_valid[r] <= 1'b1;
            rd_req_ptr[r]   <= pick_ptr(r);
          end else begin
            rd_req_valid[r] <= 1'b0;
            rd_req_ptr[r]   <= ptr_t'($urandom);
          end
        end
      end

      for (int w = 0; w < NW; w++) begin
        if (!wr_req_valid[w] || wr_req_ready[w]) begin
          if (want_request()) begin
            wr_req_valid[w] <= 1'b1;
            wr_req_ptr[w]   <= pick_ptr(NR + w);
            wr_req_data[w]  <= random_cell();
          end else begin
            wr_req_valid[w] <= 1'b0;
            wr_req_ptr[w]   <= ptr_t'($urandom);
            wr_req_data[w]  <= 'x;
          end
        end
      end
    end
  end

  // Macro clock edges of bank 0, for the clock gate check
  int ram_clock_edges = 0;

  always @(posedge dut.g_bank[0].u_mem.u_ram.clk) begin
    ram_clock_edges++;
  end

  task automatic run_phase(input int which, input int cycles);
    phase = which;
    repeat (cycles) @(posedge clk);
    phase = IDLE;
    while ((rd_req_valid != '0) || (wr_req_valid != '0)) begin
      @(posedge clk);
    end
    repeat (SEEN_AFTER + 2) @(posedge clk);
  endtask

  // March C- as the BIST controller issues it, one operation a cycle
  task automatic bist_op(input logic write, input logic bg, input int row);
    @(negedge clk);
    bist_cmd = '{valid: 1'b1, write: write, bg: bg, addr: 11'(row)};
  endtask

  task automatic run_march();
    @(negedge clk);
    bist_sel = 1'b1;
    repeat (2) @(negedge clk);
    for (int a = 0; a < BANK_ROWS; a++) begin
      bist_op(1'b1, 1'b0, a);
    end
    for (int a = 0; a < BANK_ROWS; a++) begin
      bist_op(1'b0, 1'b0, a);
      bist_op(1'b1, 1'b1, a);
    end
    for (int a = 0; a < BANK_ROWS; a++) begin
      bist_op(1'b0, 1'b1, a);
      bist_op(1'b1, 1'b0, a);
    end
    for (int a = BANK_ROWS - 1; a >= 0; a--) begin
      bist_op(1'b0, 1'b0, a);
      bist_op(1'b1, 1'b1, a);
    end
    for (int a = BANK_ROWS - 1; a >= 0; a--) begin
      bist_op(1'b0, 1'b1, a);
      bist_op(1'b1, 1'b0, a);
    end
    for (int a = 0; a < BANK_ROWS; a++) begin
      bist_op(1'b0, 1'b0, a);
    end
    @(negedge clk);
    bist_cmd = '0;
    repeat (5) @(negedge clk);
    bist_sel = 1'b0;
    repeat (2) @(negedge clk);
  endtask

  // A fault run names the banks whose model has a stuck bit, and the first
  // row that the march finds failing there
  initial begin
    logic [NUM_BANKS-1:0] fault_banks;
    int                   fault_bank;
    int                   fault_row;
    bit                   faulty;
    int                   edges;

    fault_banks = '0;
    fault_row   = 0;
    if ($value$plusargs("fault_bank=%d", fault_bank)) begin
      fault_banks[fault_bank] = 1'b1;
    end
    void'($value$plusargs("fault_mask=%h", fault_banks));
    void'($value$plusargs("fault_row=%d", fault_row));
    faulty = fault_banks != '0;

    for (int c = 0; c < NUM_CELLS; c++) begin
      cells[c]      = '0;
      last_write[c] = -10;
    end
    for (int r = 0; r < NR; r++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        due_valid[r][slot] = 1'b0;
      end
    end
    for (int p = 0; p < NP; p++) begin
      wait_cycles[p]  = 0;
      longest_wait[p] = 0;
      grants[p]       = 0;
    end

    repeat (4) @(negedge clk);
    core_rst = 1'b0;
    repeat (2) @(negedge clk);

    // BIST first, which also leaves every cell zero
    run_march();
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (fault_banks[b]) begin
        check(bist_fail[b] === 1'b1, $sformatf("bank %0d fault not flagged", b));
        check(bist_fail_addr[b] === 11'(fault_row),
              $sformatf("bank %0d fail address %0d, expected %0d", b, bist_fail_addr[b], fault_row));
      end else begin
        check(bist_fail[b] === 1'b0, $sformatf("bank %0d failed BIST", b));
      end
    end

    // Results clear as bist_sel rises again
    bist_sel = 1'b1;
    @(negedge clk);
    check(bist_fail === '0, "BIST results not cleared on bist_sel");
    check(bist_fail_addr === '0, "BIST fail addresses not cleared on bist_sel");
    bist_sel = 1'b0;
    repeat (2) @(negedge clk);

    // The stuck cell would break the data checks, so a fault run ends here
    if (!faulty) begin
      run_phase(RANDOM, 3000);
      run_phase(HOT, 1500);
      // Enqueue's write (writer 0) leads each bank's rotation, so it waits a
      // cycle at most, and every other port at most two rounds of the others
      for (int p = 0; p < NP; p++) begin
        int bound;
        bound = (p == NR) ? 1 : 2 * (NP - 1);
        check(longest_wait[p] <= bound,
              $sformatf("port %0d waited %0d cycles, at most %0d allowed", p, longest_wait[p], bound));
        check(grants[p] > 1500 / NP / 2, $sformatf("port %0d got %0d grants", p, grants[p]));
      end
      run_phase(NEARBY, 2000);
      check(adjacent_raw > 50, $sformatf("only %0d reads right after a write", adjacent_raw));
      run_phase(DISTINCT, 500);
      check(full_rate_cycles >= phase_cycles - 2,
            $sformatf("full rate in %0d of %0d cycles", full_rate_cycles, phase_cycles));
      run_phase(RANDOM, 2000);

      // Idle bank clocks stop, and scan_en opens them
      @(negedge clk);
      edges = ram_clock_edges;
      repeat (20) @(negedge clk);
      check(ram_clock_edges == edges, $sformatf("bank 0 clock ran %0d edges while idle", ram_clock_edges - edges));
      scan_en = 1'b1;
      edges = ram_clock_edges;
      repeat (20) @(negedge clk);
      check(ram_clock_edges - edges == 20, $sformatf("bank 0 clock ran %0d of 20 edges in scan", ram_clock_edges - edges));
      scan_en = 1'b0;
      @(negedge clk);

      for (int r = 0; r < NR; r++) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          check(!due_valid[r][slot], $sformatf("reader %0d response outstanding", r));
        end
      end
      $display("adjacent read-after-write %0d, full-rate cycles %0d of %0d", adjacent_raw, full_rate_cycles, phase_cycles);
      for (int p = 0; p < NP; p++) begin
        $display("port %0d grants %0d longest wait %0d", p, grants[p], longest_wait[p]);
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("fqm_xbar_tb failed");
    end
    $finish;
  end

endmodule
