// Unit testbench of fqm_linkmgr
module fqm_linkmgr_tb;
  import fqm_pkg::*;

  parameter int NE = 4;

  localparam int NR  = NE + 1;
  localparam int NA  = NE + 1;
  localparam int NLW = NE + 2;
  localparam int NS  = NE + 2;

  logic clk = 1'b0;
  logic core_rst;

  always #1 clk = ~clk;

  // DUT ports
  logic                       init_start;
  logic                       init_done;
  logic [COUNT_W-1:0]         free_count;
  logic [NA-1:0]              alloc_valid;
  ptr_t [NA-1:0]              alloc_ptr;
  logic [NA-1:0]              alloc_take;
  logic [NR-1:0]              walk_start;
  ptr_t [NR-1:0]              walk_first;
  ptr_t [NR-1:0]              walk_last;
  logic [NR-1:0]              walk_stop;
  logic [NR-1:0]              walk_valid;
  ptr_t [NR-1:0]              walk_ptr;
  link_t [NR-1:0]             walk_link;
  logic [NR-1:0]              walk_ready;
  logic [NLW-1:0]             lw_valid;
  ptr_t [NLW-1:0]             lw_ptr;
  link_t [NLW-1:0]            lw_data;
  logic [NLW-1:0]             lw_ready;
  logic [NS-1:0]              sp_valid;
  ptr_t [NS-1:0]              sp_head;
  ptr_t [NS-1:0]              sp_tail;
  logic [NS-1:0][COUNT_W-1:0] sp_count;
  logic [NS-1:0]              sp_ready;
  logic                       err_inject;
  logic                       parity_err;
  logic                       bist_sel;
  bist_cmd_t                  bist_cmd;
  logic [15:0]                bist_fail;
  logic [15:0][10:0]          bist_fail_addr;

  fqm_linkmgr #(
    .NUM_ENGINES (NE)
  ) dut (
    .clk            (clk),
    .core_rst       (core_rst),
    .scan_en        (1'b0),
    .init_start     (init_start),
    .init_done      (init_done),
    .free_count     (free_count),
    .alloc_valid    (alloc_valid),
    .alloc_ptr      (alloc_ptr),
    .alloc_take     (alloc_take),
    .walk_start     (walk_start),
    .walk_first     (walk_first),
    .walk_last      (walk_last),
    .walk_stop      (walk_stop),
    .walk_valid     (walk_valid),
    .walk_ptr       (walk_ptr),
    .walk_link      (walk_link),
    .walk_ready     (walk_ready),
    .lw_valid       (lw_valid),
    .lw_ptr         (lw_ptr),
    .lw_data        (lw_data),
    .lw_ready       (lw_ready),
    .sp_valid       (sp_valid),
    .sp_head        (sp_head),
    .sp_tail        (sp_tail),
    .sp_count       (sp_count),
    .sp_ready       (sp_ready),
    .err_inject     (err_inject),
    .parity_err     (parity_err),
    .bist_sel       (bist_sel),
    .bist_cmd       (bist_cmd),
    .bist_fail      (bist_fail),
    .bist_fail_addr (bist_fail_addr)
  );

  // Results
  int passed = 0;
  int failed = 0;

  function automatic void check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at %0t: %s", $time, what);
    end
  endfunction

  // Model of cell ownership
  typedef struct {
    ptr_t ptr;
    link_t data;
    int chain;
  } lw_item_t;

  typedef struct {
    ptr_t head;
    ptr_t tail;
    int count;
  } sp_item_t;

  typedef struct {
    ptr_t  ptr;
    link_t link;
    bit    has_alt;
    link_t alt;
  } entry_t;

  bit       allocated [NUM_CELLS];
  int       n_alloc = 0;
  ptr_t     pool [$];
  link_t    written [NUM_CELLS];
  int       take_pct [NA];
  int       ready_pct [NR];
  int       walk_done_at [NR];
  int       next_chain = 0;

  // Port queues and chains kept in plain arrays, because arrays of dynamic
  // queues indexed in a loop lose entries in Verilator
  localparam int QMAX   = 4096;
  localparam int MAXCH  = 4096;
  localparam int MAXLEN = 64;

  lw_item_t lw_buf [NLW][QMAX];
  int       lw_rd [NLW];
  int       lw_wr [NLW];
  sp_item_t sp_buf [NS][QMAX];
  int       sp_rd [NS];
  int       sp_wr [NS];
  entry_t   exp_buf [NR][QMAX];
  int       exp_rd [NR];
  int       exp_wr [NR];
  int       delivered_at [NR][MAXLEN];
  int       delivered_n [NR];
  ptr_t     chain_cell [MAXCH][MAXLEN];
  int       chain_len [MAXCH];
  bit       chain_live [MAXCH];
  int       chain_lw_left [MAXCH];

  function automatic int lw_count(input int w);
    return lw_wr[w] - lw_rd[w];
  endfunction

  function automatic void lw_push(input int w, input lw_item_t item);
    lw_buf[w][lw_wr[w] % QMAX] = item;
    lw_wr[w]++;
  endfunction

  function automatic int sp_count_of(input int s);
    return sp_wr[s] - sp_rd[s];
  endfunction

  function automatic void sp_push(input int s, input sp_item_t item);
    sp_buf[s][sp_wr[s] % QMAX] = item;
    sp_wr[s]++;
  endfunction

  function automatic int exp_count(input int r);
    return exp_wr[r] - exp_rd[r];
  endfunction

  function automatic void exp_push(input int r, input entry_t e);
    exp_buf[r][exp_wr[r] % QMAX] = e;
    exp_wr[r]++;
  endfunction

  function automatic int chain_new();
    int id;
    id = next_chain++;
    chain_len[id]  = 0;
    chain_live[id] = 1'b1;
    return id;
  endfunction

  function automatic void chain_add(input int id, input ptr_t p);
    chain_cell[id][chain_len[id]] = p;
    chain_len[id]++;
  endfunction

  function automatic ptr_t chain_tail(input int id);
    return chain_cell[id][chain_len[id] - 1];
  endfunction
  int       cycle = 0;
  // A splice reaches free_count one edge after its acceptance, except on
  // the fast path
  int       splice_lag = 0;
  bit       auto_splice = 1'b0;
  bit       parity_expected = 1'b0;
  int       parity_seen = 0;
  int       lw_wait [NLW];
  int       sp_wait [NS];
  int       pop_wait [NUM_LISTS];
  int       max_lw_wait = 0;
  int       max_sp_wait = 0;
  int       max_pop_wait = 0;
  int       meet_count = 0;
  int       fast_count = 0;
  int       kill_count = 0;
  bit       burst_watch = 1'b0;
  int       burst_valid = 0;
  int       burst_accepted = 0;
  bit       start_pulse [NR];
  bit       stop_pulse [NR];
  ptr_t     start_first [NR];
  ptr_t     start_last [NR];

  // Walk-after-write sweep: the cycle in which b's write was accepted and
  // the last cycle in which a walk read of b was issued
  ptr_t b_watch = '1;
  int   b_accept_cycle = 1 << 30;
  int   b_read_cycle = -1;
  int   sweep_new = 0;

  function automatic bit same_link(input link_t x, input link_t y);
    return x.next == y.next && x.fill_m1 == y.fill_m1 && x.eop == y.eop && x.eob == y.eob;
  endfunction

  always @(posedge clk) begin
    if (b_watch != '1) begin
      if (lw_valid[0] && lw_ready[0] && lw_ptr[0] == b_watch) b_accept_cycle = cycle;
      if (dut.mem_ce[b_watch[11:8]] && !dut.mem_we[b_watch[11:8]] && dut.mem_addr[b_watch[11:8]] == b_watch[7:0]) b_read_cycle = cycle;
    end
  end

  // A chain linked in allocation order, as the writers link theirs. Each
  // cell that allocator 1 takes is linked behind the one before it by link
  // writer 1, so every hint the link manager stores is right.
  bit order_mode = 1'b0;
  int order_id;
  int order_n;

  function automatic void order_take(input ptr_t p);
    lw_item_t item;
    item.chain = order_id;
    if (chain_len[order_id] > 0) begin
      item.ptr  = chain_tail(order_id);
      item.data = random_link(p, 1'b0);
      lw_push(1, item);
    end
    chain_add(order_id, p);
    if (chain_len[order_id] == order_n) begin
      item.ptr    = p;
      item.data   = random_link(12'h000, 1'b1);
      lw_push(1, item);
      order_mode  = 1'b0;
      take_pct[1] = 0;
    end
  endfunction

  // Directed meeting of a splice and the pop of a list's last cell. With
  // every prefetch FIFO full, allocator 0 takes cells until a refill comes
  // from the list that the next splice will go to.
  bit   meet_mode = 1'b0;
  bit   meet_armed = 1'b0;
  int   meet_chain = -1;

  // Drive on the falling edge
  always @(negedge clk) begin
    if (meet_mode && meet_armed && meet_chain >= 0) begin
      sp_item_t sp;
      sp.head  = chain_cell[meet_chain][0];
      sp.tail  = sp.head;
      sp.count = 1;
      sp_push(0, sp);
      meet_chain = -1;
    end
    for (int a = 0; a < NA; a++) begin
      alloc_take[a] = alloc_valid[a] && ($urandom_range(99) < take_pct[a]);
    end
    if (meet_mode && !meet_armed) begin
      if (dut.fifo_take[dut.list_sel_q]) begin
        meet_armed = 1'b1;
      end else begin
        alloc_take[0] = alloc_valid[0];
      end
    end
    for (int w = 0; w < NLW; w++) begin
      lw_valid[w] = lw_count(w) > 0;
      lw_ptr[w]   = lw_valid[w] ? lw_buf[w][lw_rd[w] % QMAX].ptr : '0;
      lw_data[w]  = lw_valid[w] ? lw_buf[w][lw_rd[w] % QMAX].data : '0;
    end
    for (int s = 0; s < NS; s++) begin
      sp_valid[s] = sp_count_of(s) > 0;
      sp_head[s]  = sp_valid[s] ? sp_buf[s][sp_rd[s] % QMAX].head : '0;
      sp_tail[s]  = sp_valid[s] ? sp_buf[s][sp_rd[s] % QMAX].tail : '0;
      sp_count[s] = sp_valid[s] ? COUNT_W'(sp_buf[s][sp_rd[s] % QMAX].count) : '0;
    end
    for (int r = 0; r < NR; r++) begin
      walk_ready[r] = $urandom_range(99) < ready_pct[r];
      walk_start[r] = start_pulse[r];
      walk_stop[r]  = stop_pulse[r];
      walk_first[r] = start_first[r];
      walk_last[r]  = start_last[r];
      start_pulse[r] = 1'b0;
      stop_pulse[r]  = 1'b0;
    end
    if (init_done && !core_rst) begin
      check(free_count == COUNT_W'(NUM_CELLS - n_alloc - splice_lag), $sformatf("free_count %0d, model %0d", free_count, NUM_CELLS - n_alloc - splice_lag));
    end
  end

  // Check on the rising edge
  always @(posedge clk) begin
    cycle++;
    splice_lag = 0;
    if (!core_rst) begin
      for (int a = 0; a < NA; a++) begin
        if (alloc_valid[a] && alloc_take[a]) begin
          check(!allocated[alloc_ptr[a]], $sformatf("cell %03h handed out twice", alloc_ptr[a]));
          allocated[alloc_ptr[a]] = 1'b1;
          n_alloc++;
          if (order_mode && a == 1) begin
            order_take(alloc_ptr[a]);
          end else begin
            pool.push_back(alloc_ptr[a]);
          end
        end
      end

      for (int w = 0; w < NLW; w++) begin
        if (lw_valid[w] && lw_ready[w]) begin
          lw_item_t item;
          item = lw_buf[w][lw_rd[w] % QMAX];
          lw_rd[w]++;
          check(allocated[item.ptr], "link write to a free cell");
          written[item.ptr] = item.data;
          if (item.chain >= 0) begin
            chain_lw_left[item.chain]--;
            if (chain_lw_left[item.chain] == 0 && auto_splice) begin
              sp_item_t sp;
              sp.head  = chain_cell[item.chain][0];
              sp.tail  = chain_tail(item.chain);
              sp.count = chain_len[item.chain];
              sp_push($urandom_range(NS - 1), sp);
            end
          end
          lw_wait[w] = 0;
        end else if (lw_valid[w]) begin
          lw_wait[w]++;
          if (lw_wait[w] > max_lw_wait) max_lw_wait = lw_wait[w];
        end
      end

      for (int s = 0; s < NS; s++) begin
        if (sp_valid[s] && sp_ready[s]) begin
          sp_item_t sp;
          int id;
          sp = sp_buf[s][sp_rd[s] % QMAX];
          sp_rd[s]++;
          if (!dut.splice_fast) splice_lag += sp.count;
          id = -1;
          for (int c = 0; c < next_chain; c++) begin
            if (chain_live[c] && chain_cell[c][0] == sp.head && chain_len[c] == sp.count) id = c;
          end
          check(id >= 0, "splice of an unknown chain");
          if (id >= 0) begin
            for (int i = 0; i < chain_len[id]; i++) begin
              check(allocated[chain_cell[id][i]], "splice of a free cell");
              allocated[chain_cell[id][i]] = 1'b0;
              n_alloc--;
            end
            chain_live[id] = 1'b0;
          end
          sp_wait[s] = 0;
        end else if (sp_valid[s]) begin
          sp_wait[s]++;
          if (sp_wait[s] > max_sp_wait) max_sp_wait = sp_wait[s];
        end
      end

      for (int r = 0; r < NR; r++) begin
        if (walk_valid[r] && walk_ready[r]) begin
          entry_t e;
          if (exp_count(r) == 0) begin
            check(1'b0, $sformatf("walker %0d delivered %03h unexpectedly", r, walk_ptr[r]));
          end else begin
            e = exp_buf[r][exp_rd[r] % QMAX];
            exp_rd[r]++;
            check(walk_ptr[r] == e.ptr, $sformatf("walker %0d cell %03h, expected %03h", r, walk_ptr[r], e.ptr));
            if (e.has_alt && (same_link(walk_link[r], e.alt) || b_read_cycle > b_accept_cycle)) begin
              e.link = e.alt;
              if (same_link(walk_link[r], e.alt)) sweep_new++;
            end
            check(same_link(walk_link[r], e.link), $sformatf("walker %0d entry of %03h", r, e.ptr));
            if (delivered_n[r] < MAXLEN) delivered_at[r][delivered_n[r]] = cycle;
            delivered_n[r]++;
            if (exp_count(r) == 0) walk_done_at[r] = cycle;
          end
        end
      end

      if (parity_err) begin
        parity_seen++;
        check(parity_expected, "parity error without injection");
      end

      for (int k = 0; k < NUM_LISTS; k++) begin
        if (dut.list_read_req[k] && !dut.list_read_grant[k]) begin
          pop_wait[k]++;
          if (pop_wait[k] > max_pop_wait) max_pop_wait = pop_wait[k];
        end else begin
          pop_wait[k] = 0;
        end
      end
      if (burst_watch && sp_valid[0]) begin
        burst_valid++;
        if (sp_ready[0]) burst_accepted++;
      end
      if (dut.splice_load && dut.list_pop_last[dut.list_sel_q]) meet_count++;
      if (dut.splice_fast) fast_count++;
      if (|walk_kill) kill_count++;
    end
  end

  // Walk reads dropped for a pending write
  logic [NR-1:0] walk_kill;

  for (genvar r = 0; r < NR; r++) begin : g_kill
    assign walk_kill[r] = dut.g_walker[r].u_walker.kill;
  end

  // Helpers
  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_writes_done(input int limit);
    int n;
    n = 0;
    while (n < limit) begin
      bit busy;
      busy = 1'b0;
      for (int w = 0; w < NLW; w++) if (lw_count(w) > 0) busy = 1'b1;
      for (int s = 0; s < NS; s++) if (sp_count_of(s) > 0) busy = 1'b1;
      if (!busy) break;
      @(posedge clk);
      n++;
    end
    check(n < limit, "writes and splices drained");
  endtask

  function automatic link_t random_link(input ptr_t next, input bit eob);
    link_t l;
    l = '0;
    l.next    = next;
    l.fill_m1 = 5'($urandom_range(31));
    l.eop     = 1'($urandom_range(1));
    l.eob     = eob;
    return l;
  endfunction

  // Take n cells from the pool and link them with random writers. The chain
  // ends with eob set when block is set.
  function automatic int build_chain(input int n, input bit block, input int writer);
    int id;
    id = chain_new();
    chain_lw_left[id] = n;
    for (int i = 0; i < n; i++) begin
      chain_add(id, pool.pop_front());
    end
    for (int i = 0; i < n; i++) begin
      lw_item_t item;
      ptr_t next;
      next       = (i + 1 < n) ? chain_cell[id][i + 1] : ptr_t'($urandom_range(4095));
      item.ptr   = chain_cell[id][i];
      item.data  = random_link(next, block && (i + 1 == n));
      item.chain = id;
      lw_push((writer >= 0) ? writer : $urandom_range(NLW - 1), item);
    end
    return id;
  endfunction

  function automatic void expect_walk(input int r, input int id, input int upto);
    for (int i = 0; i < upto; i++) begin
      entry_t e;
      e.ptr     = chain_cell[id][i];
      e.link    = written[e.ptr];
      e.has_alt = 1'b0;
      e.alt     = '0;
      exp_push(r, e);
    end
  endfunction

  task automatic start_walk(input int r, input ptr_t first, input ptr_t last, input bit stop);
    @(posedge clk);
    start_pulse[r] = 1'b1;
    stop_pulse[r]  = stop;
    start_first[r] = first;
    start_last[r]  = last;
  endtask

  task automatic wait_walks(input int limit);
    int n;
    n = 0;
    while (n < limit) begin
      bit busy;
      busy = 1'b0;
      for (int r = 0; r < NR; r++) if (exp_count(r) > 0) busy = 1'b1;
      if (!busy) break;
      @(posedge clk);
      n++;
    end
    check(n < limit, "walks finished");
  endtask

  task automatic splice_chain(input int id, input int src);
    sp_item_t sp;
    sp.head  = chain_cell[id][0];
    sp.tail  = chain_tail(id);
    sp.count = chain_len[id];
    sp_push(src, sp);
  endtask

  // Find a pooled cell in a given bank and take it out of the pool
  function automatic ptr_t pool_cell_in_bank(input int bank);
    foreach (pool[i]) begin
      if (pool[i][11:8] == 4'(bank)) begin
        ptr_t p;
        p = pool[i];
        pool.delete(i);
        return p;
      end
    end
    return '1;
  endfunction

  int   ids [$];
  int   id;
  int   t0;
  int   edge_cycle;
  ptr_t p;
  bit   ok;

  initial begin
    core_rst   = 1'b1;
    init_start = 1'b0;
    err_inject = 1'b0;
    bist_sel   = 1'b0;
    bist_cmd   = '0;
    for (int a = 0; a < NA; a++) take_pct[a] = 0;
    for (int r = 0; r < NR; r++) begin
      ready_pct[r]   = 100;
      start_pulse[r] = 1'b0;
      stop_pulse[r]  = 1'b0;
      start_first[r] = '0;
      start_last[r]  = '0;
    end
    for (int w = 0; w < NLW; w++) begin
      lw_wait[w] = 0;
      lw_rd[w]   = 0;
      lw_wr[w]   = 0;
    end
    for (int s = 0; s < NS; s++) begin
      sp_rd[s] = 0;
      sp_wr[s] = 0;
    end
    for (int r = 0; r < NR; r++) begin
      exp_rd[r]      = 0;
      exp_wr[r]      = 0;
      delivered_n[r] = 0;
    end
    for (int s = 0; s < NS; s++) sp_wait[s] = 0;
    for (int k = 0; k < NUM_LISTS; k++) pop_wait[k] = 0;
    wait_cycles(4);
    core_rst = 1'b0;
    wait_cycles(2);

    // Initialization
    @(negedge clk);
    init_start = 1'b1;
    @(negedge clk);
    init_start = 1'b0;
    t0 = cycle;
    while (!init_done && cycle - t0 < 400) @(posedge clk);
    check(init_done, "init_done rises");
    $display("init_done %0d cycles after init_start", cycle - t0);
    @(negedge clk);
    check(free_count == 13'd4096, "free_count 4096 after init");
    wait_cycles(10);

    // One allocator at full rate
    $display("phase at cycle %0d: %s", cycle, "one allocator");
    take_pct[0] = 100;
    wait_cycles(2);
    t0 = n_alloc;
    wait_cycles(200);
    check(n_alloc - t0 == 200, $sformatf("allocator 0 took %0d cells in 200 cycles", n_alloc - t0));

    // Every allocator at full rate until the pool is empty
    for (int a = 0; a < NA; a++) take_pct[a] = 100;
    t0 = cycle;
    while (n_alloc < NUM_CELLS && cycle - t0 < 3000) @(posedge clk);
    check(n_alloc == NUM_CELLS, $sformatf("all cells allocated (%0d)", n_alloc));
    $display("rest of the pool allocated in %0d cycles", cycle - t0);
    wait_cycles(5);
    @(negedge clk);
    check(free_count == 0 && alloc_valid == '0, "pool empty");
    for (int a = 0; a < NA; a++) take_pct[a] = 0;

    // Chains written by every link writer, then walked
    $display("phase at cycle %0d: %s", cycle, "chains and walks");
    for (int i = 0; i < 40; i++) ids.push_back(build_chain($urandom_range(1, 16), 1'(i % 2), -1));
    wait_writes_done(2000);
    wait_cycles(4);
    for (int i = 0; i < 40; i += NR) begin
      for (int r = 0; r < NR && i + r < 40; r++) begin
        id = ids[i + r];
        ready_pct[r] = 60;
        if ((i + r) % 2 == 1) begin
          expect_walk(r, id, chain_len[id]);
          start_walk(r, chain_cell[id][0], 12'hfff, 1'b0);
        end else begin
          expect_walk(r, id, chain_len[id]);
          start_walk(r, chain_cell[id][0], chain_tail(id), 1'b0);
        end
      end
      wait_walks(500);
      wait_cycles(3);
    end
    for (int r = 0; r < NR; r++) ready_pct[r] = 100;

    // A walk that ends at walk_last in the middle of a chain
    id = build_chain(10, 1'b0, 0);
    wait_writes_done(200);
    wait_cycles(2);
    expect_walk(NR - 1, id, 4);
    start_walk(NR - 1, chain_cell[id][0], chain_cell[id][3], 1'b0);
    wait_walks(200);
    wait_cycles(10);
    check(!walk_valid[NR - 1], "walk ends at walk_last");

    // Walker rate with no other traffic, on forty cells linked in the order
    // allocator 1 hands them out. The cells come back on every list, and
    // the other offers and spares keep some of them.
    for (int i = 0; i < NUM_LISTS; i++) ids.push_back(build_chain(8, 1'b0, -1));
    wait_writes_done(400);
    for (int i = 0; i < NUM_LISTS; i++) splice_chain(ids.pop_back(), i % NS);
    wait_writes_done(100);
    wait_cycles(20);
    id = chain_new();
    order_id = id;
    order_n  = 40;
    chain_lw_left[id] = 40;
    order_mode  = 1'b1;
    take_pct[1] = 100;
    t0 = cycle;
    while (order_mode && cycle - t0 < 400) @(posedge clk);
    check(!order_mode, "forty cells taken by allocator 1");
    for (int a = 0; a < NA; a++) take_pct[a] = 100;
    t0 = cycle;
    while (n_alloc < NUM_CELLS && cycle - t0 < 200) @(posedge clk);
    for (int a = 0; a < NA; a++) take_pct[a] = 0;
    check(n_alloc == NUM_CELLS, "pool empty again after the ordered chain");
    wait_writes_done(400);
    wait_cycles(2);
    for (int r = 0; r < NR; r++) begin
      delivered_n[r] = 0;
      expect_walk(r, id, 40);
      start_walk(r, chain_cell[id][0], 12'hfff, 1'b0);
      wait_walks(200);
      // The second cell is read from the first entry's next pointer, and
      // from the third on every read starts from a hint
      ok = delivered_n[r] == 40 && delivered_at[r][1] == delivered_at[r][0] + 2;
      for (int i = 2; i < 40; i++) begin
        if (delivered_at[r][i] != delivered_at[r][i - 1] + 1) ok = 1'b0;
      end
      check(ok, $sformatf("walker %0d delivers one entry a cycle from the second on", r));
      wait_cycles(3);
    end

    // Five walkers at once on one chain
    for (int r = 0; r < NR; r++) begin
      expect_walk(r, id, 40);
      ready_pct[r] = 80;
    end
    @(posedge clk);
    for (int r = 0; r < NR; r++) begin
      start_pulse[r] = 1'b1;
      start_first[r] = chain_cell[id][0];
      start_last[r]  = 12'hfff;
    end
    wait_walks(600);
    for (int r = 0; r < NR; r++) ready_pct[r] = 100;
    wait_cycles(3);

    // Stop and restart in one cycle, with the old walk still fetching
    ready_pct[NR - 1] = 0;
    start_walk(NR - 1, chain_cell[id][0], 12'hfff, 1'b0);
    wait_cycles(12);
    check(walk_valid[NR - 1], "stalled walker holds entries");
    exp_rd[NR - 1] = exp_wr[NR - 1];
    expect_walk(NR - 1, ids[0], chain_len[ids[0]]);
    start_walk(NR - 1, chain_cell[ids[0]][0], chain_tail(ids[0]), 1'b1);
    @(posedge clk);
    ready_pct[NR - 1] = 100;
    wait_walks(200);
    wait_cycles(6);
    check(!walk_valid[NR - 1], "no entry of the stopped walk");

    // A walk that ends at walk_last inside the ordered chain, where the read
    // after the last cell is already guessed when the last one is issued
    expect_walk(0, id, 9);
    start_walk(0, chain_cell[id][0], chain_cell[id][8], 1'b0);
    wait_walks(200);
    wait_cycles(10);
    check(!walk_valid[0], "walk ends at walk_last inside a hinted chain");

    // Walks started right after a link write. Walkers 2 to 4 keep bank 1
    // busy with a chain of their own, and writers 1 to 5 keep its write queue
    // full, so that walker 0 can read b while b's write is still queued.
    begin
      ptr_t     a;
      ptr_t     b;
      ptr_t     c;
      ptr_t     flood [$];
      int       hog;
      int       abc;
      lw_item_t item;
      hog = chain_new();
      for (int i = 0; i < 24; i++) chain_add(hog, pool_cell_in_bank(1));
      chain_lw_left[hog] = 24;
      for (int i = 0; i < 24; i++) begin
        item.chain = hog;
        item.ptr   = chain_cell[hog][i];
        item.data  = random_link((i < 23) ? chain_cell[hog][i + 1] : 12'h000, i == 23);
        lw_push(1, item);
      end
      for (int i = 0; i < 20; i++) flood.push_back(pool_cell_in_bank(1));
      a = pool_cell_in_bank(0);
      b = pool_cell_in_bank(1);
      c = pool_cell_in_bank(2);
      abc = chain_new();
      chain_add(abc, a);
      chain_add(abc, b);
      chain_add(abc, c);
      chain_lw_left[abc] = 3;
      item.chain = abc;
      item.ptr = a; item.data = random_link(b, 1'b0); lw_push(0, item);
      item.ptr = b; item.data = random_link(c, 1'b0); lw_push(0, item);
      item.ptr = c; item.data = random_link(a, 1'b1); lw_push(0, item);
      wait_writes_done(300);
      wait_cycles(3);
      for (int trial = 0; trial < 8; trial++) begin
        for (int r = 2; r < NR; r++) begin
          if (exp_count(r) == 0) begin
            expect_walk(r, hog, 24);
            start_pulse[r] = 1'b1;
            start_first[r] = chain_cell[hog][0];
            start_last[r]  = 12'hfff;
          end
        end
        for (int w = 1; w < NLW; w++) begin
          for (int i = 0; i < 3; i++) begin
            item.chain = -1;
            item.ptr   = flood[$urandom_range(flood.size() - 1)];
            item.data  = random_link(item.ptr, 1'b0);
            lw_push(w, item);
          end
        end
        wait_cycles(2 + trial % 3);
        item.chain = -1;
        item.ptr   = b;
        item.data  = random_link(c, 1'b0);
        lw_push(0, item);
        @(posedge clk);
        while (!(lw_valid[0] && lw_ready[0])) @(posedge clk);
        // the write was accepted at this edge, so the walk must return it
        start_pulse[0] = 1'b1;
        start_first[0] = a;
        start_last[0]  = 12'hfff;
        begin
          entry_t e;
          e.ptr = a; e.link = written[a]; exp_push(0, e);
          e.ptr = b; e.link = item.data;  exp_push(0, e);
          e.ptr = c; e.link = written[c]; exp_push(0, e);
        end
        // b's write and walker 0's read of b wait their turns at bank 1
        wait_cycles(3);
        t0 = cycle;
        while (exp_count(0) > 0 && cycle - t0 < 100) @(posedge clk);
        check(exp_count(0) == 0, "walk after a write finished");
      end
      wait_walks(600);
      wait_writes_done(600);
      foreach (flood[i]) pool.push_back(flood[i]);
    end

    // Sweep a link write of b across the moment a walk reaches it. An entry
    // read after the write's lw_ready cycle must be the new one.
    begin
      int       sweep;
      ptr_t     b;
      link_t    old_link;
      lw_item_t item;
      sweep = chain_new();
      for (int i = 0; i < 10; i++) chain_add(sweep, pool_cell_in_bank(2 + i % 3));
      b = pool_cell_in_bank(1);
      chain_add(sweep, b);
      chain_add(sweep, pool_cell_in_bank(6));
      chain_lw_left[sweep] = 12;
      for (int i = 0; i < 12; i++) begin
        item.chain = sweep;
        item.ptr   = chain_cell[sweep][i];
        item.data  = random_link((i < 11) ? chain_cell[sweep][i + 1] : 12'h000, i == 11);
        lw_push(1, item);
      end
      wait_writes_done(300);
      wait_cycles(3);
      kill_count = 0;
      for (int d = 0; d < 32; d++) begin
        old_link = written[b];
        item.chain = -1;
        item.ptr   = b;
        item.data  = random_link(chain_cell[sweep][11], 1'b0);
        for (int i = 0; i < 12; i++) begin
          entry_t e;
          e.ptr     = chain_cell[sweep][i];
          e.link    = (i == 10) ? old_link : written[e.ptr];
          e.has_alt = i == 10;
          e.alt     = item.data;
          exp_push(0, e);
        end
        b_watch        = b;
        b_accept_cycle = 1 << 30;
        b_read_cycle   = -1;
        start_walk(0, chain_cell[sweep][0], 12'hfff, 1'b0);
        wait_cycles(d);
        lw_push(0, item);
        wait_walks(100);
        wait_writes_done(100);
        b_watch = '1;
        written[b] = item.data;
        wait_cycles(3);
      end
      $display("sweep: %0d walks returned the new entry, %0d reads repeated after meeting a queued write", sweep_new, kill_count);
      check(kill_count > 0, "a walk read met a queued write to its row");
    end

    // Parity injection on the next link write, seen by a walk
    begin
      lw_item_t item;
      wait_cycles(5);
      @(negedge clk);
      err_inject = 1'b1;
      @(negedge clk);
      err_inject = 1'b0;
      id = build_chain(1, 1'b1, 2);
      wait_writes_done(100);
      wait_cycles(3);
      parity_expected = 1'b1;
      parity_seen = 0;
      expect_walk(0, id, 1);
      start_walk(0, chain_cell[id][0], 12'hfff, 1'b0);
      wait_walks(50);
      wait_cycles(5);
      check(parity_seen == 1, $sformatf("one parity error pulse (%0d)", parity_seen));
      parity_expected = 1'b0;
      // rewrite it with good parity
      item.chain = -1;
      item.ptr   = chain_cell[id][0];
      item.data  = written[item.ptr];
      lw_push(2, item);
      wait_writes_done(100);
    end

    // Fast path: with the pool empty, a splice goes straight to an offer
    $display("phase at cycle %0d: %s", cycle, "fast path");
    wait_cycles(5);
    @(negedge clk);
    check(free_count == 0 && alloc_valid == '0, "pool still empty");
    begin
      int   fid;
      int   n;
      ptr_t head;
      fid = -1;
      for (int c = 0; c < next_chain; c++) if (fid < 0 && chain_live[c] && chain_len[c] >= 3) fid = c;
      head = chain_cell[fid][0];
      n    = chain_len[fid];
      fast_count = 0;
      splice_chain(fid, NS - 1);
      @(posedge clk);
      while (!sp_valid[NS - 1]) @(posedge clk);
      check(sp_ready[NS - 1], "splice accepted in its first cycle");
      check(alloc_valid == '0, "no offer before the splice edge");
      @(negedge clk);
      check($countones(alloc_valid) == 1, "offer valid in the cycle after the splice edge");
      check(free_count == 13'(n), "free_count counts the splice at the same edge");
      for (int a = 0; a < NA; a++) begin
        if (alloc_valid[a]) begin
          check(alloc_ptr[a] == head, "offer holds the spliced head");
        end
      end
      check(fast_count == 1, "fast path taken");
    end

    // Splice everything back while allocating at a low rate, so that lists
    $display("phase at cycle %0d: %s", cycle, "splice back");
    // run down to one cell while splices arrive
    for (int a = 0; a < NA; a++) take_pct[a] = 20;
    begin
      int left [$];
      for (int c = 0; c < next_chain; c++) if (chain_live[c]) left.push_back(c);
      left.shuffle();
      foreach (left[i]) begin
        splice_chain(left[i], $urandom_range(NS - 1));
        if (i % 4 == 3) wait_cycles($urandom_range(1, 6));
      end
    end
    wait_writes_done(2000);

    // Random load: allocation, chains written and spliced back, and walks
    $display("phase at cycle %0d: %s", cycle, "random load");
    // of long-lived chains
    auto_splice = 1'b1;
    for (int a = 0; a < NA; a++) take_pct[a] = 70;
    for (int r = 0; r < NR; r++) ready_pct[r] = 90;
    begin
      int keep [NR];
      wait_cycles(100);
      for (int r = 0; r < NR; r++) begin
        auto_splice = 1'b0;
        keep[r] = build_chain(12, 1'b1, r);
      end
      wait_writes_done(500);
      auto_splice = 1'b1;
      t0 = cycle;
      while (cycle - t0 < 4000) begin
        if (pool.size() >= 16 && $urandom_range(3) == 0) begin
          id = build_chain($urandom_range(1, 8), 1'($urandom_range(1)), -1);
        end
        for (int r = 0; r < NR; r++) begin
          if (exp_count(r) == 0 && $urandom_range(7) == 0) begin
            expect_walk(r, keep[r], 12);
            start_pulse[r] = 1'b1;
            start_first[r] = chain_cell[keep[r]][0];
            start_last[r]  = 12'hfff;
          end
        end
        @(posedge clk);
      end
      for (int a = 0; a < NA; a++) take_pct[a] = 0;
      wait_walks(500);
      wait_writes_done(3000);
      for (int r = 0; r < NR; r++) splice_chain(keep[r], r);
      wait_writes_done(500);
    end
    auto_splice = 1'b0;
    $display("max waits under load: link write %0d, splice %0d, pop %0d cycles", max_lw_wait, max_sp_wait, max_pop_wait);
    $display("splices meeting the pop of a list's last cell: %0d", meet_count);
    check(max_lw_wait <= 16, "link writes served within 16 cycles");
    check(max_pop_wait <= 16, "pops served within 16 cycles");

    // Splice burst on port 0 while the allocators pop, as under an ACK burst
    $display("phase at cycle %0d: %s", cycle, "splice burst");
    begin
      int burst [$];
      int n;
      n = (pool.size() >= 1600) ? 800 : pool.size() / 2;
      for (int i = 0; i < n; i++) burst.push_back(build_chain(2, 1'b0, i % NLW));
      wait_writes_done(3000);
      wait_cycles(4);
      for (int a = 0; a < NA; a++) take_pct[a] = 30;
      burst_valid    = 0;
      burst_accepted = 0;
      burst_watch    = 1'b1;
      foreach (burst[i]) splice_chain(burst[i], 0);
      wait_writes_done(3000);
      burst_watch = 1'b0;
      for (int a = 0; a < NA; a++) take_pct[a] = 0;
      wait_cycles(2);
      $display("splice burst: %0d splices accepted in %0d cycles", burst_accepted, burst_valid);
      check(n >= 400, $sformatf("splice burst of %0d chains", n));
      check(burst_accepted == burst_valid, "one splice accepted every cycle of the burst");
    end

    // Return the pool cells still held by the bench, then allocate all again
    $display("phase at cycle %0d: %s", cycle, "return and reallocate");
    begin
      int n;
      while (pool.size() > 0) begin
        n = (pool.size() > 8) ? 8 : pool.size();
        id = chain_new();
        for (int i = 0; i < n; i++) chain_add(id, pool.pop_front());
        chain_lw_left[id] = n;
        for (int i = 0; i < n; i++) begin
          lw_item_t item;
          item.chain = -1;
          item.ptr   = chain_cell[id][i];
          item.data  = random_link((i + 1 < n) ? chain_cell[id][i + 1] : 12'h000, 1'b0);
          lw_push(i % NLW, item);
        end
      end
      wait_writes_done(3000);
      for (int c = 0; c < next_chain; c++) if (chain_live[c]) splice_chain(c, c % NS);
      wait_writes_done(3000);
    end
    wait_cycles(20);
    check(n_alloc == 0, $sformatf("every cell back in the pool (%0d held)", n_alloc));
    @(negedge clk);
    check(free_count == 13'd4096, "free_count 4096 after returns");
    pool.delete();
    for (int a = 0; a < NA; a++) take_pct[a] = 100;
    t0 = cycle;
    while (n_alloc < NUM_CELLS && cycle - t0 < 4000) @(posedge clk);
    check(n_alloc == NUM_CELLS, $sformatf("all 4096 cells allocated again (%0d)", n_alloc));
    wait_cycles(5);
    for (int a = 0; a < NA; a++) take_pct[a] = 0;

    // Fill the offers and FIFOs and leave one cell on every list
    $display("phase at cycle %0d: splice meeting the pop of a last cell", cycle);
    begin
      int meets_before;
      bit ready;
      // The offers and spares are filled first, so that each list then keeps
      // exactly one of the five cells spliced to it
      for (int i = 0; i < 2 * NA + 4 * NUM_LISTS + NUM_LISTS; i++) begin
        id = chain_new();
        chain_add(id, pool.pop_front());
        splice_chain(id, i % NS);
        wait_cycles((i == 2 * NA - 1) ? 20 : 1);
      end
      wait_writes_done(500);
      wait_cycles(20);
      ready = alloc_valid == '1 && dut.fifo_valid == '1;
      for (int k = 0; k < NUM_LISTS; k++) begin
        if (dut.list_empty[k]) ready = 1'b0;
      end
      check(ready, $sformatf("offers and FIFOs full with cells left on every list (offers %b, FIFOs %b, empty lists %b)", alloc_valid, dut.fifo_valid, dut.list_empty));
      meets_before     = meet_count;
      meet_chain = chain_new();
      chain_add(meet_chain, pool.pop_front());
      meet_mode  = 1'b1;
      t0 = cycle;
      while (meet_count == meets_before && cycle - t0 < 100) @(posedge clk);
      meet_mode = 1'b0;
      wait_writes_done(100);
      check(meet_count == meets_before + 1, "a splice met the pop of a list's last cell");
    end
    $display("splices meeting the pop of a list's last cell: %0d", meet_count);

    // Everything out once more
    for (int a = 0; a < NA; a++) take_pct[a] = 100;
    t0 = cycle;
    while (n_alloc < NUM_CELLS && cycle - t0 < 1000) @(posedge clk);
    check(n_alloc == NUM_CELLS, $sformatf("all cells allocated after the meeting (%0d)", n_alloc));
    wait_cycles(5);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $error("fqm_linkmgr_tb failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #400000;
    $display("FAIL: watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $error("fqm_linkmgr_tb timed out");
    $finish;
  end

endmodule
