// Test helpers and the runs selected by +test

  // Helpers. Tasks wait for the falling edge of clk, where the drivers and
  // monitors of the rising edge have all run.
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic void subcase(string name);
    $display("[%0d] ---- %s", cycle, name);
  endfunction

  task automatic wait_ready(int limit, string what);
    longint start = cycle;
    while (!(ing_tready && grt_ready && fb_ready)) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: readies not all high within %0d cycles", what, limit));
        return;
      end
    end
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    wait_cycles(20);
    @(negedge clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    @(negedge clk);
    wait_ready(300, "power-up");
    wait_cycles(4);
    begin
      logic [31:0] floor_value;
      reg_read(REG_RESERVE_FLOOR, floor_value);
      if (floor_value % 256 != 0 || floor_value < 256 || floor_value > 5 * 256) begin
        fail($sformatf("RESERVE_FLOOR resets to %0d, not 256 times an engine count of 1 to 5", floor_value));
      end else begin
        reset_floor = floor_value;
        num_engines = floor_value / 256;
      end
      model.reserve_floor = reset_floor;
      note($sformatf("%0d engines", num_engines));
    end
  endtask

  // Written as separate tests because Verilator 5.046 dropped the handle
  // comparisons from the same condition written as one expression.
  function automatic bit traffic_busy(bit with_ingress);
    if (with_ingress && ing_busy()) return 1'b1;
    if (grt_queue.size() != 0) return 1'b1;
    if (grt_current != null) return 1'b1;
    if (fb_queue.size() != 0) return 1'b1;
    if (fb_current != null) return 1'b1;
    if (outstanding_blocks() != 0) return 1'b1;
    if (overtaken_waiting() != 0 && eg_tvalid) return 1'b1;
    return eg_mon_active;
  endfunction

  // Waits until every driver is empty and every accepted grant has left
  task automatic wait_idle(int limit = 60000, string what = "", bit with_ingress = 1'b1);
    longint start = cycle;
    longint last_progress = cycle;
    longint beats = ing_beats_total + eg_blocks_total + grt_accepted + fb_accepted;
    while (traffic_busy(with_ingress)) begin
      @(negedge clk);
      if (ing_beats_total + eg_blocks_total + grt_accepted + fb_accepted != beats) begin
        beats = ing_beats_total + eg_blocks_total + grt_accepted + fb_accepted;
        last_progress = cycle;
      end
      if (cycle - last_progress > 5000 || cycle - start > limit) begin
        fail($sformatf("%s: traffic stuck (ingress %b, %0d grants queued, %0d feedback queued, %0d blocks outstanding, egress %b)",
                       what, ing_busy(), grt_queue.size(), fb_queue.size(), outstanding_blocks(), eg_mon_active));
        return;
      end
    end
    wait_cycles(100);
    settle_overtaken();
  endtask

  // Waits for ingress to stall with ing_tvalid high
  task automatic wait_ingress_stall(int quiet = 40, int limit = 40000);
    longint start = cycle;
    int     stalled = 0;
    while (stalled < quiet) begin
      @(negedge clk);
      stalled = (ing_tvalid && !ing_tready) ? stalled + 1 : 0;
      if (cycle - start > limit) begin
        fail("ingress never stalled at the reserve floor");
        return;
      end
    end
  endtask

  function automatic int free_pid(int ue);
    for (int h = 0; h < 16; h++)
      if (!pid_busy[ue * 16 + h] && !model.owned[ue * 16 + h]) return ue * 16 + h;
    return -1;
  endfunction

  task automatic set_floor(int cells);
    reg_write(REG_RESERVE_FLOOR, cells);
    model.reserve_floor = cells;
  endtask

  task automatic set_max_block(int bytes);
    reg_write(REG_MAX_BLOCK, bytes);
    model.max_block = bytes;
  endtask

  task automatic set_queue_limit(int bytes);
    reg_write(REG_QUEUE_LIMIT, bytes);
    model.queue_limit = bytes;
  endtask

  task automatic ack_all(string what = "ack all");
    int count = 0;
    for (int p = 0; p < NUM_PROCS; p++)
      if (model.owned[p]) begin
        send_fb(p, 1'b1);
        count++;
      end
    if (count > 0) wait_idle(60000, what, 1'b0);
  endtask

  // Grants every UE until its queues are empty, then frees every block.
  // Grants are sized to the free pool, because a grant that the pool
  // cannot cover waits for ever once nothing else frees cells.
  task automatic drain_all(string what = "drain");
    for (int round = 0; round < 60; round++) begin
      int          granted = 0;
      int          sizes[256];
      int          taken = model.pdus_out + model.pdus_dropped;
      logic [31:0] free_cells;
      int          budget;
      if (model.total_queued_bytes() == 0 && model.ue_block_bytes_all() == 0) break;
      reg_read(REG_FREE_COUNT, free_cells);
      budget = int'(free_cells) - 8;
      for (int ue = 0; ue < 256; ue++) begin
        int bytes = model.ue_block_bytes(ue);
        int pid;
        sizes[ue] = 0;
        if (bytes == 0) continue;
        pid = free_pid(ue);
        if (pid < 0) continue;
        sizes[ue] = (bytes > model.max_block) ? model.max_block : bytes;
        if (block_cells(sizes[ue]) > budget) begin
          sizes[ue] = budget * 32;
          if (sizes[ue] < 64) begin
            sizes[ue] = 0;
            continue;
          end
        end
        budget -= block_cells(sizes[ue]);
        void'(grant_new(pid, sizes[ue]));
        granted++;
      end
      if (granted == 0) begin
        if (model.total_queued_bytes() > 0 && free_cells < 72)
          fail($sformatf("%s: %0d free cells, too few for any grant", what, free_cells));
        ack_all(what);
        if (granted == 0 && free_cells < 72) break;
        continue;
      end
      wait_idle(100000, what, 1'b0);
      for (int ue = 0; ue < 256; ue++)
        if (sizes[ue] > 0 && sizes[ue] >= model.ue_block_bytes(ue)) model.drop_unresolved(ue);
      ack_all(what);
      if (model.pdus_out + model.pdus_dropped == taken) begin
        fail($sformatf("%s: grants for every queued UE took no PDU", what));
        break;
      end
    end
    delivered.delete();
    for (int q = 0; q < NUM_QUEUES; q++)
      if (model.queues[q].pdus.size() != 0)
        fail($sformatf("%s: queue %0d still holds %0d PDUs", what, q, model.queues[q].pdus.size()));
  endtask

  task automatic check_free(string what);
    logic [31:0] value;
    int          low;
    int          high;
    reg_read(REG_FREE_COUNT, value);
    model.cells_in_use(low, high);
    if (value > NUM_CELLS - low || value < NUM_CELLS - high)
      fail($sformatf("%s: FREE_COUNT %0d, expected %0d to %0d", what, value, NUM_CELLS - high, NUM_CELLS - low));
    else
      note($sformatf("%s: FREE_COUNT %0d", what, value));
  endtask

  // Ingress stalls exactly at the floor, with a PDU part taken
  task automatic check_floor(string what);
    logic [31:0] value;
    reg_read(REG_FREE_COUNT, value);
    if (value != model.reserve_floor)
      fail($sformatf("%s: FREE_COUNT %0d with ingress stalled, RESERVE_FLOOR %0d", what, value,
                     model.reserve_floor));
    else
      note($sformatf("%s: FREE_COUNT %0d, at the floor", what, value));
  endtask

  task automatic check_errors(string what);
    logic [31:0] status;
    reg_read(REG_ERR_STATUS, status);
    for (int k = 0; k < NUM_ERRS; k++) begin
      logic [31:0] count;
      reg_read(REG_ERR_COUNT0 + 4 * k, count);
      count &= 32'hFFFF;
      if (count < model.err_min[k] || count > model.err_max[k])
        fail($sformatf("%s: ERR_COUNT %s is %0d, expected %0d to %0d", what, error_name(k), count,
                       model.err_min[k], model.err_max[k]));
      if (model.err_min[k] > 0 && !status[k])
        fail($sformatf("%s: ERR_STATUS.%s clear after %0d events", what, error_name(k), model.err_min[k]));
      if (model.err_max[k] == 0 && status[k])
        fail($sformatf("%s: ERR_STATUS.%s set with no event", what, error_name(k)));
    end
  endtask

  task automatic queue_status(int qid, output logic [31:0] bytes, output logic [31:0] drops);
    logic [31:0] valid;
    int          tries = 0;
    reg_write(REG_QSTAT_SEL, qid);
    do begin
      reg_read(REG_QSTAT_VALID, valid);
      tries++;
    end while (!valid[0] && tries < 20);
    if (!valid[0]) fail($sformatf("QSTAT_VALID never set for queue %0d", qid));
    reg_read(REG_QSTAT_BYTES, bytes);
    reg_read(REG_QSTAT_DROPS, drops);
    bytes &= 32'h1FFFF;
    drops &= 32'hFFFF;
  endtask

  task automatic check_queue(int qid, string what);
    logic [31:0] bytes;
    logic [31:0] drops;
    fqm_queue    queue = model.queues[qid];
    queue_status(qid, bytes, drops);
    if (bytes < queue.bytes || bytes > queue.bytes + queue.maybe_bytes)
      fail($sformatf("%s: queue %0d QSTAT_BYTES %0d, expected %0d", what, qid, bytes, queue.bytes));
    if (drops < queue.drops || drops > queue.drops + queue.maybe_drops)
      fail($sformatf("%s: queue %0d QSTAT_DROPS %0d, expected %0d", what, qid, drops, queue.drops));
  endtask

  // Ends a run: every PDU delivered, every cell back, counters right
  task automatic settle(string what);
    ing_auto = 1'b0;
    wait_idle(100000, what, 1'b0);
    for (int round = 0; round < 4 && (ing_busy() || model.total_queued_bytes() > 0); round++) begin
      drain_all(what);
      wait_idle(20000, what);
    end
    drain_all(what);
    wait_idle(60000, what);
    check_free(what);
    check_errors(what);
  endtask

  // Waits until the grant with this tag has left egress or was dropped
  task automatic wait_block(int tag, int limit = 20000, output grant_rec rec);
    longint start = cycle;
    rec = null;
    while (!done_by_tag.exists(tag)) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("block with tag %0d not seen within %0d cycles", tag, limit));
        return;
      end
    end
    rec = done_by_tag[tag];
  endtask

  task automatic wait_tag(int tag, int limit = 20000);
    grant_rec rec;
    wait_block(tag, limit, rec);
  endtask

  // Scheduler: new grants, feedback and retransmissions
  class timed_event;
    longint due;
    int     pid;
    int     kind;
  endclass

  localparam int EVENT_ACK  = 0;
  localparam int EVENT_NACK = 1;
  localparam int EVENT_RETX = 2;

  timed_event sched_events[$];
  bit         sched_on;
  bit         sched_new_on;
  bit         sched_fb_on;
  int         sched_ues[$];
  int         sched_target = 4;
  int         sched_big_percent = 70;
  int         sched_ack_percent = 80;
  int         sched_delay_min = 20;
  int         sched_delay_max = 150;
  int         sched_pending[256];
  int         nack_count[NUM_PROCS];

  function automatic void sched_add(longint due, int pid, int kind);
    timed_event event_item = new();
    event_item.due = due;
    event_item.pid = pid;
    event_item.kind = kind;
    sched_events.push_back(event_item);
  endfunction

  function automatic void sched_issue_new();
    int best = -1;
    int best_bytes = -1;
    int pid;
    int size;
    foreach (sched_ues[i]) begin
      int ue = sched_ues[i];
      int bytes = model.ue_block_bytes(ue);
      if (sched_pending[ue] == 0 && free_pid(ue) >= 0 && bytes > best_bytes) begin
        best = ue;
        best_bytes = bytes;
      end
    end
    if (best < 0) return;
    pid = free_pid(best);
    if ($urandom_range(99, 0) < sched_big_percent) begin
      size = (best_bytes < 8192) ? 8192 : best_bytes;
      if (size > model.max_block) size = model.max_block;
    end else begin
      size = $urandom_range(2048, 64);
    end
    void'(grant_new(pid, size));
    sched_pending[best]++;
  endfunction

  task automatic scheduler();
    while (sched_on) begin
      @(negedge clk);
      while (delivered.size() > 0) begin
        grant_rec rec = delivered.pop_front();
        int       delay = $urandom_range(sched_delay_max, sched_delay_min);
        if (!rec.retx && sched_pending[rec.ue] > 0) sched_pending[rec.ue]--;
        if (nack_count[rec.pid] < 3 && $urandom_range(99, 0) >= sched_ack_percent) begin
          sched_add(cycle + delay, rec.pid, EVENT_NACK);
          sched_add(cycle + delay + $urandom_range(40, 5), rec.pid, EVENT_RETX);
          nack_count[rec.pid]++;
        end else begin
          sched_add(cycle + delay, rec.pid, EVENT_ACK);
          nack_count[rec.pid] = 0;
        end
      end
      if (sched_fb_on) begin
        for (int i = 0; i < sched_events.size(); i++) begin
          if (sched_events[i].due <= cycle) begin
            case (sched_events[i].kind)
              EVENT_ACK:  send_fb(sched_events[i].pid, 1'b1);
              EVENT_NACK: send_fb(sched_events[i].pid, 1'b0);
              default:    void'(grant_retx(sched_events[i].pid));
            endcase
            sched_events.delete(i);
            i--;
          end
        end
      end
      if (sched_new_on && outstanding_new() + grt_queue.size() < sched_target) sched_issue_new();
    end
  endtask

  task automatic start_scheduler(int first_ue, int ue_count);
    sched_ues.delete();
    for (int u = 0; u < ue_count; u++) sched_ues.push_back(first_ue + u);
    foreach (sched_pending[u]) sched_pending[u] = 0;
    sched_events.delete();
    sched_on = 1'b1;
    sched_new_on = 1'b1;
    sched_fb_on = 1'b1;
    fork
      scheduler();
    join_none
  endtask

  task automatic stop_scheduler(string what);
    longint start = cycle;
    sched_new_on = 1'b0;
    sched_fb_on = 1'b1;
    while (outstanding_blocks() > 0 || sched_events.size() > 0 || delivered.size() > 0 ||
           grt_queue.size() > 0 || fb_queue.size() > 0) begin
      @(negedge clk);
      if (cycle - start > 60000) begin
        fail($sformatf("%s: scheduler did not wind down", what));
        break;
      end
    end
    sched_on = 1'b0;
    @(negedge clk);
  endtask

  // Lowest FREE_COUNT seen while a rate window is open
  int  pool_low;
  bit  pool_watch;

  task automatic watch_pool();
    logic [31:0] value;
    pool_low = NUM_CELLS;
    while (pool_watch) begin
      reg_read(REG_FREE_COUNT, value);
      if (value < pool_low) pool_low = value;
      wait_cycles(50);
    end
  endtask

  function automatic void start_pool_watch();
    pool_watch = 1'b1;
    fork
      watch_pool();
    join_none
  endfunction

  function automatic void set_ingress(int first_ue, int ue_count, int size);
    ing_auto_ues.delete();
    for (int u = 0; u < ue_count; u++) ing_auto_ues.push_back(first_ue + u);
    ing_auto_size = size;
    ing_auto = 1'b1;
  endfunction

  // Holds fb_valid high over a burst of NACKs to owned processes
  task automatic feedback_burst(int count, output real rate);
    int     owned_list[$];
    longint accepted0;
    longint valid0;
    for (int p = 0; p < NUM_PROCS; p++) if (model.owned[p]) owned_list.push_back(p);
    if (owned_list.size() == 0) owned_list.push_back(NUM_PROCS - 1);
    sched_fb_on = 1'b0;
    while (fb_queue.size() > 0 || fb_current != null) @(negedge clk);
    @(negedge clk);
    accepted0 = fb_accepted;
    valid0 = fb_valid_cycles;
    for (int i = 0; i < count; i++) send_fb(owned_list[i % owned_list.size()], 1'b0);
    while (fb_queue.size() > 0 || fb_current != null) @(negedge clk);
    @(negedge clk);
    rate = real'(fb_accepted - accepted0) / real'(fb_valid_cycles - valid0);
    sched_fb_on = 1'b1;
  endtask

  // Runs

  // Rates at the workload mix, or at 40-byte PDUs
  task automatic test_workload(bit short40);
    string  suffix = short40 ? "40" : "";
    longint t0;
    longint beats0;
    longint valid0;
    longint bytes0;
    longint ready0;
    longint stalls0;
    real    ingress_rate;
    real    egress_rate;
    real    feedback_rate;
    real    assembly_rate = 1.0e9;
    real    built_rate;
    longint starved0;
    longint inside0;
    longint waiting0;

    subcase(short40 ? "40-byte PDUs" : "workload mix 40 to 1,500 bytes");
    set_max_block(12288);
    set_ingress(0, 6, short40 ? 40 : 0);
    start_scheduler(0, 6);
    wait_cycles(2000);

    // Ingress and egress windows
    t0 = cycle;
    beats0 = ing_beats_total;
    valid0 = ing_valid_cycles;
    bytes0 = eg_bytes_total;
    ready0 = eg_ready_cycles;
    stalls0 = ing_stall_cycles;
    starved0 = eg_starved;
    inside0 = eg_starved_inside;
    waiting0 = eg_starved_waiting;
    start_pool_watch();
    wait_cycles(6000);
    pool_watch = 1'b0;
    note($sformatf("window: eg_tvalid low in %0d of %0d cycles with eg_tready high, %0d inside a block, %0d between blocks with a new grant outstanding",
                   eg_starved - starved0, eg_ready_cycles - ready0, eg_starved_inside - inside0,
                   eg_starved_waiting - waiting0));
    note($sformatf("window of %0d cycles: ingress stalled %0d cycles, FREE_COUNT at least %0d (floor %0d)",
                   cycle - t0, ing_stall_cycles - stalls0, pool_low, model.reserve_floor));
    ingress_rate = 16.0 * real'(ing_beats_total - beats0) / real'(ing_valid_cycles - valid0);
    egress_rate = real'(eg_bytes_total - bytes0) / real'(eg_ready_cycles - ready0);
    if (ing_valid_cycles - valid0 != cycle - t0) note("ing_tvalid was not held high over the window");
    figure($sformatf("ingress%s_bytes_per_cycle", suffix), ingress_rate);
    figure($sformatf("egress%s_bytes_per_cycle", suffix), egress_rate);
    note($sformatf("ingress stalled %0d cycles in total so far", ing_stall_cycles));

    // Feedback burst
    feedback_burst(1100, feedback_rate);
    figure($sformatf("feedback%s_per_cycle", suffix), feedback_rate);

    // Assembly: large blocks of queued PDUs that find egress idle and an
    // engine free, with the rest of the block quiet
    ing_auto = 1'b0;
    stop_scheduler("before the assembly samples");
    drain_all("before the assembly samples");
    for (int sample = 0; sample < 3; sample++) begin
      int ue = 8 + sample;
      while (model.ue_block_bytes(ue) + ing_queue.size() * 1600 < model.max_block + 1500) begin
        send_pdu(ue * 4 + $urandom_range(3, 0), short40 ? 40 : workload_sizes[$urandom_range(5, 0)]);
        if (ing_queue.size() > 8) wait_cycles(100);
      end
    end
    wait_idle(20000, "assembly fill");
    for (int sample = 0; sample < 3; sample++) begin
      int       ue = 8 + sample;
      int       tag;
      grant_rec rec;
      wait_cycles(50);
      tag = grant_new(ue * 16, model.max_block);
      wait_block(tag, 20000, rec);
      if (rec != null) begin
        real rate = real'(rec.size) / real'(rec.first_cycle - rec.cycle);
        note($sformatf("assembly sample %0d: %0d bytes in %0d cycles", sample, rec.size,
                       rec.first_cycle - rec.cycle));
        if (rate < assembly_rate) assembly_rate = rate;
      end
      wait_idle(20000, "assembly sample");
    end
    figure($sformatf("assembly%s_bytes_per_cycle", suffix), assembly_rate);

    subcase("egress over blocks already built");
    egress_over_built(short40, built_rate);
    figure($sformatf("egress%s_built_bytes_per_cycle", suffix), built_rate);
    settle("workload end");
  endtask

  // Egress alone: eg_tready stays low while six blocks of the run's PDUs are
  // built and queued for egress, then stays high. The rate runs from the
  // first beat to the last.
  task automatic egress_over_built(bit short40, output real rate);
    int     tags[$];
    longint bytes0;
    longint start;
    longint first;
    longint idle = 0;
    ing_auto = 1'b0;

    // The window leaves queues full, and at five engines the pool above the
    // reserve floor holds little more than the six blocks. Each PDU is
    // accepted before the next is counted, so no UE is overfilled and
    // ingress never waits at the floor with no grant to come.
    wait_idle(20000, "built blocks drain", 1'b0);
    drain_all("built blocks drain");
    wait_idle(20000, "built blocks drain");

    for (int sample = 0; sample < 6; sample++) begin
      int ue = 12 + sample;
      while (model.ue_block_bytes(ue) < 4096 + 1500) begin
        send_pdu(ue * 4 + $urandom_range(3, 0), short40 ? 40 : workload_sizes[$urandom_range(5, 0)]);
        while (ing_queue.size() > 0) wait_cycles(10);
      end
    end
    wait_idle(20000, "built blocks fill");
    eg_ready_percent = 0;
    for (int sample = 0; sample < 6; sample++) tags.push_back(grant_new((12 + sample) * 16, 4096));
    wait_cycles(4000);
    @(negedge clk);
    eg_ready_percent = 100;
    bytes0 = eg_bytes_total;
    start = cycle;
    while (eg_bytes_total == bytes0 && cycle - start < 100) @(negedge clk);
    first = cycle;
    while (!done_by_tag.exists(tags[5]) && cycle - start < 5000) begin
      @(negedge clk);
      if (!eg_tvalid) idle++;
    end
    if (!done_by_tag.exists(tags[5])) fail("blocks already built did not leave egress");
    rate = real'(eg_bytes_total - bytes0) / real'(cycle - first + 1);
    note($sformatf("egress over built blocks: %0d bytes in %0d cycles, eg_tvalid low in %0d of them",
                   eg_bytes_total - bytes0, cycle - first + 1, idle));
    wait_idle(20000, "built blocks");
  endtask

  // Retransmission latency and ACK to allocation
  task automatic test_latency();
    int     pids[$];
    longint worst = 0;

    subcase("retransmission latency");
    for (int i = 0; i < 8; i++) begin
      int pid = (10 + i) * 16 + i;
      pids.push_back(pid);
      send_pdu((10 + i) * 4 + (i & 3), 100 + 37 * i);
    end
    wait_idle(20000, "latency fill");
    foreach (pids[i]) void'(grant_new(pids[i], 256 + 16 * i));
    wait_idle(20000, "latency blocks");
    foreach (pids[i]) begin
      int tag;
      wait_cycles(30);
      tag = grant_retx(pids[i]);
      wait_tag(tag);
      wait_cycles(10);
    end
    foreach (retx_latencies[i]) if (retx_latencies[i] > worst) worst = retx_latencies[i];
    note($sformatf("%0d retransmission samples", retx_latencies.size()));
    figure("retx_latency_cycles", worst);
    if (worst > 9) fail($sformatf("retransmission latency %0d cycles, limit 9", worst));
    ack_all();

    subcase("ACK to allocation");
    begin
      int     owners[$];
      int     low;
      int     high;
      int     free_now;
      longint worst_ack = 0;
      for (int i = 0; i < 8; i++) begin
        owners.push_back(30 * 16 + i);
        void'(grant_new(30 * 16 + i, 512));
      end
      wait_idle(20000, "ack blocks");
      model.cells_in_use(low, high);
      free_now = NUM_CELLS - low;
      set_floor(free_now - 40);
      set_ingress(40, 8, 1000);
      wait_ingress_stall();
      check_floor("at the floor");
      ack_restarts(owners, worst_ack);
      figure("ack_to_alloc_cycles", worst_ack);
      if (worst_ack > 6) fail($sformatf("ACK to allocation %0d cycles, limit 6", worst_ack));
      ing_auto = 1'b0;
      set_floor(reset_floor);
    end

    // With the floor at 0 the lists run dry and ingress takes every cell.
    // The interface bounds ACK to allocation only with the pool at a floor,
    // so the restart is only required to happen and its time is printed.
    subcase("ingress at a floor of 0");
    begin
      int          owners[$];
      int          reserve[$];
      longint      worst_empty = 0;
      logic [31:0] value;
      for (int i = 0; i < 4; i++) begin
        owners.push_back(32 * 16 + i);
        void'(grant_new(32 * 16 + i, 512));
        reserve.push_back(33 * 16 + i);
        void'(grant_new(33 * 16 + i, 2048));
      end
      wait_idle(20000, "floor 0 blocks");
      set_floor(0);
      set_ingress(48, 8, 1000);
      wait_ingress_stall();
      reg_read(REG_FREE_COUNT, value);
      if (value != 0)
        fail($sformatf("floor 0: ingress stalled with FREE_COUNT %0d, expected 0", value));
      else
        note($sformatf("floor 0: ingress stalled with FREE_COUNT %0d", value));
      ack_restarts(owners, worst_empty);
      note($sformatf("floor 0: next ingress beat at most %0d cycles after an ACK", worst_empty));
      ing_auto = 1'b0;
      foreach (reserve[i]) send_fb(reserve[i], 1'b1);
      wait_idle(5000, "floor 0");
      set_floor(reset_floor);
    end
    settle("latency end");
  endtask

  // Each ACK frees a block while ingress waits at the floor
  task automatic ack_restarts(int owners[$], output longint worst);
    worst = 0;
    foreach (owners[i]) begin
      longint fb0 = fb_accepted;
      longint resume0 = ing_resume_cycle;
      longint latency;
      send_fb(owners[i], 1'b1);
      while (fb_accepted == fb0) @(negedge clk);
      while (ing_resume_cycle == resume0 && cycle - fb_last_accept < 200) @(negedge clk);
      latency = ing_resume_cycle - fb_last_accept;
      if (fb_accepted != fb0 + 1 || ing_resume_cycle == resume0) begin
        fail($sformatf("ACK of process %0d did not restart ingress", owners[i]));
        continue;
      end
      note($sformatf("ACK of process %0d: next ingress beat %0d cycles later", owners[i], latency));
      if (latency > worst) worst = latency;
      wait_ingress_stall();
    end
  endtask

  // BIST with traffic around it
  function automatic bit bist_done_seen();
    return !bist_requested;
  endfunction

  task automatic start_bist();
    bist_requested = 1'b1;
    reg_write(REG_BIST_CTRL, 32'h1);
  endtask

  task automatic finish_bist(longint start, output logic [31:0] status, output logic [31:0] cycles);
    logic [31:0] state;
    logic [31:0] data;
    do begin
      reg_read(REG_BIST_STATUS, status);
      if (!status[BIST_STATUS_DONE]) wait_cycles(400);
    end while (!status[BIST_STATUS_DONE] && cycle - start < 60000);
    if (!status[BIST_STATUS_DONE]) fail("BIST never finished");
    for (int k = 0; k < 2; k++) begin
      if (k == 1) begin
        while (bist_requested && cycle - start < 62000) @(negedge clk);
        if (bist_requested) fail("readies never came back after BIST");
      end
      reg_read(k == 0 ? REG_BIST_CYCLES : REG_STATUS, data);
      if (k == 0) cycles = data;
      else state = data;
    end
    if (state[3:0] != 4'b1011)
      fail($sformatf("STATUS 0x%08x after BIST, expected init_done, traffic_en and bist_done alone", state));
  endtask

  task automatic run_bist(output logic [31:0] status, output logic [31:0] cycles);
    longint start = cycle;
    start_bist();
    wait_cycles(400);
    finish_bist(start, status, cycles);
  endtask

  // While BIST runs, ID, STATUS and 0x0100 to 0x03FF answer at once, and
  // every other register waits for bist_done
  task automatic bist_access(int addr, bit write, logic [31:0] data, logic [1:0] expected, bit open,
                             output logic [31:0] read_data);
    logic [1:0] resp;
    bit         done;
    if (write) axi_write(16'(addr), data, 4'hF, resp, done);
    else axi_read(16'(addr), read_data, resp, done);
    if (!done || resp != expected)
      fail($sformatf("%s of 0x%04x %s BIST answered %0d, expected %0d", write ? "write" : "read", addr,
                     open ? "during" : "after", resp, expected));
    if (open && bist_done_seen())
      fail($sformatf("%s of 0x%04x waited for the end of BIST", write ? "write" : "read", addr));
    if (!open && !bist_done_seen())
      fail($sformatf("%s of 0x%04x went through during BIST", write ? "write" : "read", addr));
  endtask

  // Accesses in the BIST window, in order. The ninth is repeated until the
  // march has started.
  int          open_addr[10]  = '{REG_ID, REG_STATUS, REG_BIST_FAIL_ADDR0 + 4 * 41, 16'h0114, 16'h03FC, 16'h03FC,
                                  REG_BIST_STATUS, REG_BIST_CTRL, REG_BIST_STATUS, REG_STATUS};
  bit          open_write[10] = '{0, 0, 0, 0, 0, 1, 1, 1, 0, 0};
  logic [1:0]  open_resp[10]  = '{RESP_OKAY, RESP_OKAY, RESP_OKAY, RESP_SLVERR, RESP_SLVERR, RESP_SLVERR,
                                  RESP_OKAY, RESP_OKAY, RESP_OKAY, RESP_OKAY};

  task automatic bist_open_checks();
    logic [31:0] data;
    longint      start = cycle;
    for (int i = 0; i < 10; i++) begin
      bist_access(open_addr[i], open_write[i], '1, open_resp[i], 1'b1, data);
      case (i)
        0: if (data !== ID_VALUE) fail($sformatf("ID reads 0x%08x during BIST", data));
        1: if (data[3:0] != 4'b0001 && data[3:0] != 4'b0101)
             fail($sformatf("STATUS 0x%08x during BIST, expected init_done and no traffic_en", data));
        8: if (!data[BIST_STATUS_BUSY] && !data[BIST_STATUS_DONE] && cycle - start < 10000) i--;
           else if (data[2:0] != 3'b001)
             fail($sformatf("BIST_STATUS 0x%08x during BIST, expected busy alone", data));
        9: if (data[3:0] != 4'b0101)
             fail($sformatf("STATUS 0x%08x during the march, expected init_done and bist_busy", data));
        default: ;
      endcase
    end
  endtask

  task automatic check_bist_pass(logic [31:0] status, logic [31:0] cycles);
    logic [31:0] fail_lo;
    logic [31:0] fail_hi;
    reg_read(REG_BIST_FAIL_LO, fail_lo);
    reg_read(REG_BIST_FAIL_HI, fail_hi);
    if (status[2:0] != 3'b110) fail($sformatf("BIST_STATUS 0x%08x, expected done and pass without busy", status));
    if (fail_lo != 0 || fail_hi[9:0] != 0)
      fail($sformatf("BIST failing macros 0x%03x%08x", fail_hi[9:0], fail_lo));
    if (cycles >= 40000) fail($sformatf("BIST_CYCLES %0d, budget 40,000", cycles));
  endtask

  task automatic bist_closed_pair(int read_addr, logic [1:0] read_resp, int write_addr, logic [31:0] data,
                                  logic [1:0] write_resp);
    logic [31:0] read_data[2];
    fork
      bist_access(read_addr, 1'b0, 0, read_resp, 1'b0, read_data[0]);
      bist_access(write_addr, 1'b1, data, write_resp, 1'b0, read_data[1]);
    join
  endtask

  // Fills the pool to the floor and drains it again
  task automatic full_pool_pass(int first_ue, string what);
    int low;
    int high;
    int slack;
    set_ingress(first_ue, 8, 0);
    wait_ingress_stall();
    ing_auto = 1'b0;
    check_floor($sformatf("%s at the floor", what));
    model.cells_in_use(low, high);
    // The model counts a PDU's cells once its last beat is accepted, but the
    // two-beat ingress buffer may still hold that beat and the one before,
    // whose cell enqueue may not take at the floor. That leaves one cell.
    slack = (ing_beats_total - ing_last_tlast_beat < 2) ? 1 : 0;
    if (low > NUM_CELLS - model.reserve_floor + slack)
      fail($sformatf("%s: %0d cells queued with the floor at %0d", what, low, model.reserve_floor));
    settle(what);
  endtask

  task automatic test_bist();
    logic [31:0] status;
    logic [31:0] cycles;
    int          kept_pid = 200 * 16 + 3;
    int          tag;

    subcase("BIST started with ingress, grants and feedback active");
    send_pdu(200 * 4, 300);
    wait_idle(10000, "bist owner");
    tag = grant_new(kept_pid, 400);
    wait_tag(tag);
    set_ingress(0, 4, 0);
    start_scheduler(0, 4);
    wait_cycles(3000);
    reg_write(REG_IRQ_MASK, 1 << IRQ_MASK_BIST_DONE);
    begin
      longint start = cycle;
      start_bist();
      bist_open_checks();
      bist_closed_pair(REG_MAX_BLOCK, RESP_OKAY, REG_QUEUE_LIMIT, 12345, RESP_OKAY);
      model.queue_limit = 12345;
      finish_bist(start, status, cycles);
    end
    figure("bist_cycles", cycles);
    check_bist_pass(status, cycles);
    reg_expect(REG_QUEUE_LIMIT, 12345, '1, "after BIST: ");
    wait_cycles(8);
    if (!cfg_irq) fail("cfg_irq low after BIST with bist_mask set");
    reg_write(REG_IRQ_MASK, 0);
    set_queue_limit(RESET_QUEUE_LIMIT);
    sched_events.delete();
    ing_auto = 1'b0;
    stop_scheduler("after BIST");
    wait_idle(20000, "after BIST");

    subcase("process owned before BIST is unowned after it");
    if (model.owned[kept_pid]) fail("model still owns a process across BIST");
    send_fb(kept_pid, 1'b1);
    tag = grant_retx(kept_pid);
    wait_idle(5000, "unowned after BIST");
    check_errors("after BIST");
    check_free("after BIST");

    subcase("full pool after BIST");
    full_pool_pass(8, "after BIST");

    // The collars take over from whatever the datapath left in row 0, and
    // the flush must clear the free queues' positions too
    subcase("second BIST with row 0 of every memory in use and frees queued before it");
    for (int q = 0; q < 8; q++) send_pdu(q, 60 + 10 * q);
    wait_idle(5000, "row 0");
    tag = grant_new(0, 64);
    wait_tag(tag);
    tag = grant_new(1, 64);
    wait_tag(tag);
    for (int phase = 0; phase < 2; phase++) begin
      for (int t = 0; t < 2; t++)
        free_queue_ring(t, '{1951 + 10 * phase, 1952 + 10 * phase, 1953 + 10 * phase}, 1,
                        phase ? "after the second BIST" : "before the second BIST");
      if (phase == 0) begin
        run_bist(status, cycles);
        check_bist_pass(status, cycles);
      end
    end
    settle("after the second BIST");
  endtask

  task automatic test_bist_fault();
    logic [31:0] status;
    logic [31:0] cycles;
    logic [31:0] fail_lo;
    logic [31:0] fail_hi;
    string       fault;

    subcase("BIST with a stuck bit at row 5 of every macro");
    if (!$value$plusargs("mem_fault=%s", fault)) note("no +mem_fault given");
    begin
      longint start = cycle;
      start_bist();
      bist_closed_pair(16'h0500, RESP_SLVERR, 16'h0400, 32'h1, RESP_SLVERR);
      finish_bist(start, status, cycles);
    end
    figure("bist_fault_cycles", cycles);
    if (cycles < BIST_FIXED_CYCLES + 257 || cycles > BIST_FIXED_CYCLES + 264)
      fail($sformatf("BIST_CYCLES %0d from an idle datapath, expected %0d plus 257 to 264 cycles of initialization",
                     cycles, BIST_FIXED_CYCLES));
    reg_read(REG_BIST_FAIL_LO, fail_lo);
    reg_read(REG_BIST_FAIL_HI, fail_hi);
    if (status[2:0] != 3'b010)
      fail($sformatf("BIST_STATUS 0x%08x, expected done alone", status));
    if (fail_lo != 32'hFFFF_FFFF || fail_hi[9:0] != 10'h3FF)
      fail($sformatf("BIST failing macros 0x%03x%08x, expected all 42", fail_hi[9:0], fail_lo));
    for (int m = 0; m < NUM_MACROS; m++)
      reg_expect(REG_BIST_FAIL_ADDR0 + 4 * m, 5, 32'h7FF, $sformatf("macro %0d: ", m));
  endtask

  // Resets
  // Reset pins change at the falling edge of clk. Phase 1 drops rst_n in
  // the cycle that starts with a clk_cfg edge.
  task automatic core_reset(int length, bit with_cfg = 1'b0, bit phase = 1'b1);
    @(posedge clk);
    while (clk_cfg != phase) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    if (with_cfg) cfg_rst_n = 1'b0;
    wait_cycles(length);
    @(negedge clk);
    rst_n = 1'b1;
    if (with_cfg) cfg_rst_n = 1'b1;
  endtask

  task automatic cfg_reset(int cfg_cycles);
    cfg_tick();
    cfg_rst_n = 1'b0;
    repeat (cfg_cycles) cfg_tick();
    cfg_rst_n = 1'b1;
  endtask

  task automatic first_read(int addr, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] data;
    logic [1:0]  resp;
    bit          done;
    axi_read(addr, data, resp, done, 1'b1);
    if (!done || resp != RESP_OKAY || (data & mask) != (expected & mask))
      fail($sformatf("%s: read of %s gave resp %0d data 0x%08x, expected 0x%08x", what, reg_name(addr),
                     resp, data, expected));
  endtask

  task automatic clear_drivers();
    ing_queue.delete();
    grt_queue.delete();
    fb_queue.delete();
    ing_auto = 1'b0;
    sched_events.delete();
  endtask

  task automatic check_after_core_reset(string what);
    longint start = cycle;
    while ((core_reset_window || core_ready_cycle < 0) && cycle - start < 2000) @(negedge clk);
    if (core_ready_cycle < 0) fail($sformatf("%s: readies never came back", what));
    else if (core_ready_cycle - core_release_cycle > 300)
      fail($sformatf("%s: readies back %0d cycles after rst_n rose, limit 300", what,
                     core_ready_cycle - core_release_cycle));
    else
      note($sformatf("%s: readies back %0d cycles after rst_n rose", what, core_ready_cycle - core_release_cycle));
    reg_expect(REG_RESERVE_FLOOR, reset_floor, 32'h1FFF, {what, ": "});
    reg_expect(REG_MAX_BLOCK, RESET_MAX_BLOCK, 32'h7FFF, {what, ": "});
    reg_expect(REG_QUEUE_LIMIT, RESET_QUEUE_LIMIT, 32'h1FFFF, {what, ": "});
    reg_expect(REG_FREE_COUNT, NUM_CELLS, 32'h1FFF, {what, ": "});
    check_errors(what);
  endtask

  task automatic short_traffic(int first_ue, int length, string what);
    set_ingress(first_ue, 4, 0);
    start_scheduler(first_ue, 4);
    wait_cycles(length);
    ing_auto = 1'b0;
    stop_scheduler(what);
    settle(what);
  endtask

  task automatic test_resets();
    logic [31:0] data;
    logic [1:0]  resp;
    bit          done;

    subcase("rst_n alone in mid-traffic");
    set_queue_limit(20000);
    set_ingress(0, 4, 0);
    start_scheduler(0, 4);
    wait_cycles(2500);
    sched_on = 1'b0;
    clear_drivers();
    fork
      begin
        wait_cycles(2);
        axi_read(REG_FREE_COUNT, data, resp, done);
        if (!done || (resp != RESP_OKAY && resp != RESP_SLVERR))
          fail("AXI4-Lite read across a core reset got no proper response");
      end
      core_reset(16, 1'b0, 1'b1);
    join
    check_after_core_reset("after rst_n alone");
    wait_cycles(50);
    send_pdu(24 * 4 + 2, 90);
    push_grant(grant_word(25, 1, 1'b0, 128, 16'h7100));
    send_fb(26 * 16 + 7, 1'b1);
    core_reset(16, 1'b0, 1'b0);
    reg_expect(REG_ID, ID_VALUE, '1, "first read after rst_n: ");
    check_after_core_reset("after rst_n alone, other clk_cfg phase");
    wait_idle(5000, "first accesses after rst_n");
    settle("first accesses after rst_n");
    short_traffic(4, 1500, "traffic after rst_n");

    subcase("cfg_rst_n alone in mid-traffic");
    set_queue_limit(20000);
    set_ingress(8, 4, 0);
    start_scheduler(8, 4);
    wait_cycles(1000);
    fork
      begin
        axi_read(REG_FREE_COUNT, data, resp, done);
      end
      begin
        cfg_tick();
        cfg_reset(8);
        first_read(REG_QUEUE_LIMIT, 20000, 32'h1FFFF, "first access after cfg_rst_n");
      end
    join
    wait_cycles(1000);
    ing_auto = 1'b0;
    stop_scheduler("after cfg_rst_n");
    settle("after cfg_rst_n");

    subcase("cfg_rst_n in each cycle of a write and of a read");
    for (int offset = 0; offset < 16; offset++) begin
      int old_limit = 3000 + offset;
      bit is_write = (offset < 8);
      set_queue_limit(old_limit);
      fork
        begin
          if (is_write) axi_write(REG_QUEUE_LIMIT, 5000 + offset, 4'hF, resp, done);
          else axi_read(REG_ID, data, resp, done);
        end
        begin
          repeat (offset % 8) cfg_tick();
          cfg_reset(8);
        end
      join
      wait_cycles(8);
      reg_read(REG_QUEUE_LIMIT, data);
      if (is_write && data[16:0] != old_limit && data[16:0] != 5000 + offset)
        fail($sformatf("QUEUE_LIMIT %0d after a write cut by cfg_rst_n", data[16:0]));
      if (is_write && done && data[16:0] != 5000 + offset)
        fail("a write answered before cfg_rst_n did not take effect");
      model.queue_limit = data[16:0];
      reg_expect(REG_ID, ID_VALUE, '1, "after a transfer cut by cfg_rst_n: ");
    end
    set_queue_limit(RESET_QUEUE_LIMIT);

    subcase("rst_n in each cycle of an AXI4-Lite write");
    for (int offset = 0; offset < 6; offset++) begin
      fork
        begin
          axi_write(REG_QUEUE_LIMIT, 7000, 4'hF, resp, done);
          if (!done || (resp != RESP_OKAY && resp != RESP_SLVERR))
            fail($sformatf("write across rst_n (offset %0d) got no response", offset));
        end
        begin
          wait_cycles(offset);
          core_reset(16, 1'b0, offset[0]);
        end
      join
      check_after_core_reset($sformatf("rst_n at write offset %0d", offset));
    end

    subcase("both resets together at their minimum lengths, access in the first cycle after");
    set_ingress(12, 4, 0);
    start_scheduler(12, 4);
    wait_cycles(1500);
    sched_on = 1'b0;
    clear_drivers();
    send_pdu(20 * 4 + 1, 77);
    push_grant(grant_word(21, 2, 1'b0, 64, 16'h7000));
    send_fb(22 * 16 + 5, 1'b0);
    core_reset(16, 1'b1);
    first_read(REG_ID, ID_VALUE, '1, "first access after both resets");
    wait_idle(5000, "first accesses after reset");
    check_free("after both resets");
    settle("after both resets");

    // In test mode the core reset skips its delay flops, so pulses shorter
    // than the functional minimum still reset the block
    subcase("resets in test mode");
    @(negedge clk);
    test_mode = 1'b1;
    wait_cycles(8);
    send_pdu(23 * 4, 150);
    wait_idle(5000, "test mode");
    for (int phase = 0; phase < 3; phase++) begin
      if (phase == 2) begin
        @(negedge clk);
        test_mode = 1'b0;
        wait_cycles(8);
      end else begin
        core_reset(8, phase == 0);
        check_after_core_reset(phase ? "rst_n alone in test mode" : "both resets in test mode");
      end
      if (phase == 1) begin
        fork
          axi_read(REG_FREE_COUNT, data, resp, done);
          begin
            cfg_tick();
            cfg_reset(4);
            first_read(REG_QUEUE_LIMIT, RESET_QUEUE_LIMIT, 32'h1FFFF, "first access after cfg_rst_n in test mode");
          end
        join
      end else begin
        short_traffic(16 + 4 * phase, 800, phase ? "traffic after test mode" : "traffic in test mode");
      end
    end
  endtask

  // Error cases
  int counter_aliases[3] = '{16'h0400, 16'h8000, 16'hFC00};

  task automatic test_errors();
    int tag;
    int pid;
    logic [31:0] data;
    logic [1:0]  resp;
    bit          done;

    subcase("full queue");
    begin
      int     qid = 30 * 4 + 2;
      longint stalls = ing_stall_cycles;
      set_queue_limit(3000);
      for (int i = 0; i < 10; i++) send_pdu(qid, 500);
      wait_idle(10000, "full queue");
      if (ing_stall_cycles != stalls) fail("ing_tready fell while one queue was full");
      check_queue(qid, "full queue");
      check_errors("full queue");
      drain_all("full queue");
      set_queue_limit(RESET_QUEUE_LIMIT);
    end

    subcase("pool at the reserve floor, grants still complete");
    set_floor(3500);
    set_ingress(40, 8, 1000);
    wait_ingress_stall();
    ing_auto = 1'b0;
    check_floor("reserve floor");
    for (int ue = 40; ue < 48; ue++) begin
      int bytes = model.ue_block_bytes(ue);
      if (bytes > 0) void'(grant_new(free_pid(ue), bytes > model.max_block ? model.max_block : bytes));
    end
    wait_idle(40000, "grants below the floor", 1'b0);
    set_floor(reset_floor);
    settle("reserve floor");

    subcase("malformed and oversized grants");
    send_pdu(50 * 4, 200);
    wait_idle(5000, "grant errors");
    pid = 50 * 16;
    push_grant(grant_word(50, 0, 1'b0, model.max_block + 1, new_tag()));
    push_grant(grant_word(50, 0, 1'b0, 0, new_tag()));
    push_grant(grant_word(50, 0, 1'b0, 300, new_tag()) | (64'h1 << 13));
    push_grant(grant_word(50, 0, 1'b0, 300, new_tag()) | (64'h1 << 63));
    push_grant(grant_word(50, 0, 1'b1, 300, new_tag()) | (64'h1 << 15));
    push_grant(grant_word(50, 0, 1'b1, 300, new_tag()));
    wait_idle(5000, "grant errors");
    tag = grant_new(pid, model.max_block);
    wait_tag(tag);
    push_grant(grant_word(50, 0, 1'b1, 0, new_tag()));
    push_grant(grant_word(50, 0, 1'b1, 16'hFFFF, new_tag()));
    wait_idle(5000, "retransmission with odd sizes");
    check_errors("grant errors");

    subcase("feedback errors");
    send_fb(51 * 16 + 4, 1'b1);
    send_fb(51 * 16 + 5, 1'b0);
    push_fb(fb_word(pid, 1'b1) | (32'h1 << 13));
    push_fb(fb_word(pid, 1'b1) | (32'h1 << 31));
    wait_idle(5000, "feedback errors");
    if (!model.owned[pid]) fail("model lost the process to a malformed ACK");
    tag = grant_retx(pid);
    wait_tag(tag);
    send_fb(pid, 1'b1);
    wait_idle(5000, "feedback errors");
    tag = grant_retx(pid);
    wait_idle(5000, "retransmission after ACK");
    check_errors("feedback errors");

    subcase("ingress keep errors and PDU lengths");
    begin
      ing_item item = make_pdu(52 * 4 + 1, 80);
      item.bad_keep_beat = 2;
      ing_queue.push_back(item);
      item = make_pdu(52 * 4 + 1, 37);
      item.empty_last = 1'b1;
      ing_queue.push_back(item);
      send_pdu(52 * 4 + 1, 2100);
      send_pdu(52 * 4 + 1, 2048);
      send_pdu(52 * 4 + 1, MAX_PDU);
      send_pdu(52 * 4 + 1, 1);
      wait_idle(10000, "ingress errors");
      check_queue(52 * 4 + 1, "ingress errors");
      check_errors("ingress errors");
      drain_all("ingress errors");
    end

    subcase("parity error injection");
    for (int kind = 0; kind < 3; kind++) begin
      int ue = 60 + kind;
      int error_kind = (kind == INJECT_LINK) ? ERR_LINK_PARITY :
                       (kind == INJECT_HARQ) ? ERR_HARQ_PARITY : ERR_DESC_PARITY;
      reg_write(REG_ERR_INJECT, 32'h1 << kind);
      model.err_min[error_kind] += 1;
      model.err_max[error_kind] += 1000;
      send_pdu(ue * 4, 100);
      send_pdu(ue * 4, 300);
      wait_idle(5000, "parity");
      tag = grant_new(ue * 16, 600);
      wait_tag(tag);
      tag = grant_retx(ue * 16);
      wait_tag(tag);
      send_pdu(ue * 4, 50);
      wait_idle(5000, "parity");
      drain_all("parity");
    end
    check_errors("parity");

    subcase("AXI4-Lite unmapped addresses and byte strobes");
    for (int i = 0; i < 3; i++) begin
      int addr = (i == 0) ? 16'h0FFC : (i == 1) ? 16'h7FF0 : 16'hFFFC;
      axi_read(addr, data, resp, done);
      if (!done || resp != RESP_SLVERR) fail($sformatf("read of unmapped 0x%04x answered %0d", addr, resp));
      axi_write(addr, 32'h1234_5678, 4'hF, resp, done);
      if (!done || resp != RESP_SLVERR) fail($sformatf("write to unmapped 0x%04x answered %0d", addr, resp));
    end
    reg_write(REG_QUEUE_LIMIT, 32'h0001_2345);
    reg_write(REG_QUEUE_LIMIT, 32'h0000_00AB, 4'b0001);
    reg_expect(REG_QUEUE_LIMIT, 32'h0001_23AB, 32'h1FFFF, "after a write of byte 0: ");
    reg_write(REG_QUEUE_LIMIT, 32'h00FF_CD00, 4'b0010);
    reg_expect(REG_QUEUE_LIMIT, 32'h0001_CDAB, 32'h1FFFF, "after a write of byte 1: ");
    reg_write(REG_QUEUE_LIMIT, 32'h0000_0000, 4'b0000);
    reg_expect(REG_QUEUE_LIMIT, 32'h0001_CDAB, 32'h1FFFF, "after a write with no strobe: ");
    set_queue_limit(RESET_QUEUE_LIMIT);

    // Writes everywhere else, aliases of the counters in the upper pages
    // included, must leave every counter as it was
    subcase("each error counter cleared by its own write alone");
    begin
      logic [31:0] counts[NUM_ERRS];
      int          targets[$];
      for (int k = 0; k < NUM_ERRS; k++) begin
        reg_read(REG_ERR_COUNT0 + 4 * k, counts[k]);
        counts[k] &= 32'hFFFF;
        if (counts[k] == 0) fail($sformatf("no %s event before the counter clears", error_name(k)));
      end
      for (int addr = 0; addr < 16'h0400; addr += 4)
        if (addr < REG_ERR_COUNT0 || addr >= REG_ERR_COUNT0 + 4 * NUM_ERRS) targets.push_back(addr);
      for (int k = 0; k < NUM_ERRS; k++)
        foreach (counter_aliases[i]) targets.push_back(REG_ERR_COUNT0 + 4 * k + counter_aliases[i]);
      foreach (targets[i]) begin
        logic [31:0] data = '1;
        case (targets[i])
          REG_RESERVE_FLOOR, REG_MAX_BLOCK, REG_QUEUE_LIMIT, REG_IRQ_MASK, REG_QSTAT_SEL: reg_read(targets[i], data);
          REG_ERR_STATUS, REG_ERR_INJECT, REG_BIST_CTRL: data = '0;
          default: ;
        endcase
        axi_write(16'(targets[i]), data, 4'hF, resp, done);
        if (!done || (targets[i] >= 16'h0400 && resp != RESP_SLVERR))
          fail($sformatf("write to 0x%04x answered %0d", targets[i], resp));
      end

      // Step -1 checks the writes above, step k clears counter k after a
      // write to it with no strobe
      for (int step = -1; step < NUM_ERRS; step++) begin
        if (step >= 0) begin
          for (int strobe = 0; strobe < 2; strobe++) begin
            axi_write(16'(REG_ERR_COUNT0 + 4 * step), '1, strobe ? 4'b0100 : 4'b0000, resp, done);
            if (!done || resp != RESP_OKAY) fail($sformatf("write to ERR_COUNT_%0d answered %0d", step, resp));
            if (!strobe) reg_expect(REG_ERR_COUNT0 + 4 * step, counts[step], 32'hFFFF, "after a write with no strobe: ");
          end
          counts[step] = 0;
        end
        for (int j = 0; j < NUM_ERRS; j++)
          reg_expect(REG_ERR_COUNT0 + 4 * j, counts[j], 32'hFFFF,
                     (step < 0) ? "after writes to every other address: " : $sformatf("after clearing ERR_COUNT_%0d: ", step));
      end
      foreach (model.err_min[k]) begin
        model.err_min[k] = 0;
        model.err_max[k] = 0;
      end
      reg_write(REG_ERR_STATUS, (1 << NUM_ERRS) - 1);
      reg_expect(REG_ERR_STATUS, 0, '1, "after clearing every bit: ");
    end
    settle("errors end");
  endtask

  // Review cases
  task automatic test_review();
    int tag;

    subcase("O1: PDU arriving around the drain of its queue");
    for (int offset = -8; offset <= 24; offset++) begin
      int      ue = 60 + (offset & 3);
      int      pid = free_pid(ue);
      ing_item item;
      if (pid < 0) begin
        ack_all("O1");
        pid = free_pid(ue);
      end
      send_pdu(ue * 4, 10 + (offset & 15));
      wait_idle(5000, "O1 setup");
      @(negedge clk);
      item = make_pdu(ue * 4, 12);
      item.gap = 10 + offset;
      ing_queue.push_back(item);
      void'(grant_new(pid, 64, 18));
      wait_idle(5000, "O1");
    end
    drain_all("O1");
    wait_idle(5000, "O1");
    check_free("O1 end");
    if (model.pdus_in != model.pdus_out) fail($sformatf("O1: %0d PDUs in, %0d out", model.pdus_in, model.pdus_out));

    subcase("O2: back-to-back new grants for one UE");
    for (int i = 0; i < 40; i++) send_pdu(70 * 4 + (i % 4), $urandom_range(300, 100));
    wait_idle(10000, "O2 setup");
    @(negedge clk);
    for (int h = 0; h < 4; h++) void'(grant_new(70 * 16 + h, 1000));
    wait_idle(10000, "O2");
    settle("O2");

    subcase("O3: pool filled with no grants, then more grant bytes than queued");
    set_floor(2048);
    set_ingress(80, 6, 0);
    wait_ingress_stall();
    ing_auto = 1'b0;
    check_floor("O3 at the floor");
    note($sformatf("O3: %0d bytes queued", model.total_queued_bytes()));
    for (int ue = 80; ue < 86; ue++) begin
      void'(grant_new(ue * 16, 8192));
      void'(grant_new(ue * 16 + 1, 4096));
    end
    wait_idle(60000, "O3 egress progress", 1'b0);
    set_floor(reset_floor);
    settle("O3");

    subcase("O4: one PDU in 16 for a UE that is never granted");
    begin
      longint beats0;
      longint valid0;
      longint stalls0;
      real    rate;
      for (int i = 0; i < model.queue_limit / 1500; i++) send_pdu(90 * 4, 1500);
      wait_idle(10000, "O4 fill");
      set_ingress(91, 6, 0);
      ing_auto_odd_ue = 90;
      ing_auto_odd_every = 16;
      start_scheduler(91, 6);
      wait_cycles(1500);
      beats0 = ing_beats_total;
      valid0 = ing_valid_cycles;
      stalls0 = ing_stall_cycles;
      start_pool_watch();
      wait_cycles(3000);
      pool_watch = 1'b0;
      rate = 16.0 * real'(ing_beats_total - beats0) / real'(ing_valid_cycles - valid0);
      note($sformatf("O4: ingress stalled %0d cycles, FREE_COUNT at least %0d (floor %0d)",
                     ing_stall_cycles - stalls0, pool_low, model.reserve_floor));
      figure("review_o4_ingress_bytes_per_cycle", rate);
      if (rate < 15.84) fail($sformatf("O4: ingress %0.3f bytes per cycle with one queue full", rate));
      ing_auto = 1'b0;
      ing_auto_odd_ue = -1;
      stop_scheduler("O4");
      wait_idle(20000, "O4");
      for (int b = 0; b < 4; b++) check_queue(90 * 4 + b, "O4");
      check_errors("O4");
      settle("O4");
    end

    subcase("O6: four NACKs then a new grant, and no feedback then a new grant");
    begin
      int first = 100 * 16;
      int second = 100 * 16 + 1;
      send_pdu(100 * 4, 200);
      wait_idle(5000, "O6");
      tag = grant_new(first, 300);
      wait_tag(tag);
      for (int i = 0; i < 4; i++) begin
        send_fb(first, 1'b0);
        wait_cycles(20);
        tag = grant_retx(first);
        wait_tag(tag);
      end
      send_pdu(100 * 4 + 2, 500);
      wait_idle(5000, "O6");
      tag = grant_new(first, 700);
      wait_tag(tag);
      tag = grant_new(second, 100);
      wait_tag(tag);
      tag = grant_new(second, 200);
      wait_tag(tag);
      wait_idle(5000, "O6");
      settle("O6");
    end

    subcase("O7: ACKs around the take of the last free cells");
    begin
      int     owners[$];
      longint ack_cycle;
      longint span;
      set_floor(16);
      for (int i = 0; i < 12; i++) begin
        owners.push_back(110 * 16 + i);
        void'(grant_new(110 * 16 + i, 1024));
      end
      wait_idle(20000, "O7 blocks");
      set_ingress(111, 8, 1000);
      wait_ingress_stall();
      check_floor("O7 pool at the floor");

      // First ACK measures how long ingress takes to use up a block
      begin
        longint fb0 = fb_accepted;
        send_fb(owners[0], 1'b1);
        while (fb_accepted == fb0) @(negedge clk);
        wait_ingress_stall(20);
        ack_cycle = fb_last_accept;
        span = ing_last_accept - ack_cycle;
        note($sformatf("O7: a freed block lasts ingress %0d cycles", span));
      end
      // The first ACK of the sweep follows the calibration one late, so the
      // sweep starts one point early.
      for (int offset = -4; offset <= 3; offset++) begin
        longint fb0 = fb_accepted;
        longint gap;
        @(negedge clk);
        gap = ack_cycle + span + offset - cycle - 1;
        send_fb(owners[offset + 5], 1'b1, (gap > 0) ? gap : 0);
        while (fb_accepted == fb0) @(negedge clk);
        note($sformatf("O7: ACK %0d cycles after the previous one, %0d from the last take of its cells",
                       fb_last_accept - ack_cycle, fb_last_accept - ack_cycle - span));
        ack_cycle = fb_last_accept;
      end
      wait_ingress_stall(20);
      ing_auto = 1'b0;
      for (int i = 9; i < owners.size(); i++) send_fb(owners[i], 1'b1);
      set_floor(reset_floor);
      settle("O7");
    end

    subcase("second review 1: ACK or new grant while the retransmission is sent");
    begin
      int first = 120 * 16;
      int second = 120 * 16 + 1;
      int third = 120 * 16 + 2;
      for (int i = 0; i < 6; i++) send_pdu(120 * 4 + (i & 1), 500);
      wait_idle(5000, "second review 1");
      tag = grant_new(first, 2000);
      wait_tag(tag);
      tag = grant_new(second, 1500);
      wait_tag(tag);
      tag = grant_new(third, 800);
      wait_tag(tag);

      eg_ready_percent = 30;
      send_fb(first, 1'b0);
      tag = grant_retx(first);
      while (!(eg_mon_active && eg_mon_tag == tag)) @(negedge clk);
      send_fb(first, 1'b1);
      wait_tag(tag);

      send_pdu(120 * 4 + 3, 222);
      wait_idle(5000, "second review 1");
      tag = grant_retx(second);
      while (!(eg_mon_active && eg_mon_tag == tag)) @(negedge clk);
      void'(grant_new(second, 400));
      wait_idle(10000, "second review 1");

      eg_ready_percent = 0;
      tag = grant_retx(third);
      while (!eg_tvalid) @(negedge clk);
      send_fb(third, 1'b1);
      wait_cycles(60);
      eg_ready_percent = 100;
      wait_idle(10000, "second review 1");
      settle("second review 1");
    end

    subcase("second review 2: retransmissions pass new grants waiting for cells");
    begin
      int owners[$];
      int waiting[$];
      set_floor(64);
      for (int i = 0; i < 8; i++) begin
        owners.push_back(130 * 16 + i);
        void'(grant_new(130 * 16 + i, 2048));
      end
      wait_idle(20000, "second review 2");
      foreach (owners[i]) send_fb(owners[i], 1'b0);
      set_ingress(131, 8, 1000);
      wait_ingress_stall();
      ing_auto = 1'b0;
      check_floor("second review 2 at the floor");
      for (int i = 0; i < 4; i++) waiting.push_back(grant_new((139 + i) * 16, 8192));
      wait_cycles(200);
      foreach (owners[i]) begin
        tag = grant_retx(owners[i]);
        wait_tag(tag, 3000);
      end
      foreach (waiting[i])
        if (!sb_by_tag.exists(waiting[i])) fail("second review 2: a new grant went out without cells");
      foreach (owners[i]) send_fb(owners[i], 1'b1);
      begin
        longint start = cycle;
        while (sb_by_tag.size() > 0 && cycle - start < 30000) begin
          @(negedge clk);
          while (delivered.size() > 0) begin
            grant_rec rec = delivered.pop_front();
            if (!rec.retx) send_fb(rec.pid, 1'b1);
          end
        end
        if (sb_by_tag.size() > 0) fail("second review 2: waiting new grants never proceeded");
      end
      wait_idle(10000, "second review 2");
      set_floor(reset_floor);
      settle("second review 2");
    end

    subcase("second review 3: every queue drained gives back its cells");
    for (int bearer = 0; bearer < 4; bearer++) begin
      int remaining = 256;
      for (int ue = 0; ue < 256; ue++) send_pdu(ue * 4 + bearer, 20);
      wait_idle(20000, "second review 3 ingress");
      delivered.delete();
      for (int ue = 0; ue < 256; ue++) void'(grant_new(ue * 16 + bearer, 32));
      while (remaining > 0) begin
        longint start = cycle;
        @(negedge clk);
        while (delivered.size() > 0) begin
          grant_rec rec = delivered.pop_front();
          send_fb(rec.pid, 1'b1);
          remaining--;
        end
        if (cycle - start > 20000) begin
          fail("second review 3: blocks stopped");
          break;
        end
      end
      wait_idle(20000, "second review 3");
    end
    reg_expect(REG_FREE_COUNT, NUM_CELLS, 32'h1FFF, "second review 3: ");
    if (!ing_tready) fail("second review 3: ing_tready low at the end");
    if (model.pdus_in != model.pdus_out) fail("second review 3: PDUs missing");

    subcase("second review 4: BIST with a process owned and a PDU half accepted");
    begin
      logic [31:0] status;
      logic [31:0] cycles;
      int          owner = 140 * 16;
      ing_item     item;
      int          discarded;
      send_pdu(140 * 4, 600);
      wait_idle(5000, "second review 4");
      tag = grant_new(owner, 700);
      wait_tag(tag);
      item = make_pdu(141 * 4, 2000);
      item.beat_gap = 3;
      ing_queue.push_back(item);
      while (!(ing_current != null && ing_beat > 20)) @(negedge clk);
      discarded = ing_discarded_beats;
      run_bist(status, cycles);
      check_bist_pass(status, cycles);
      wait_idle(10000, "second review 4 cut PDU");
      if (ing_discarded_beats == discarded) fail("second review 4: no beat of the cut PDU was discarded");
      send_fb(owner, 1'b1);
      wait_idle(5000, "second review 4");
      check_errors("second review 4");
      full_pool_pass(150, "second review 4");
    end
  endtask

  // One HARQ table under an ACK burst while engines write into it
  task automatic test_feedback_burst();
    int     owners[$];
    int     spare[$];
    longint accepted0;
    longint valid0;
    longint bytes0;
    longint t0;
    int     block_bytes = 0;
    real    rate;
    real    assembly = 1.0e9;
    int     burst_tag = -1;

    subcase("1,500 processes of table 0 owned");
    for (int ue = 0; ue < 188 && owners.size() < 1500; ue++)
      for (int h = 0; h < 16 && owners.size() < 1500; h += 2) owners.push_back(ue * 16 + h);
    for (int ue = 188; ue < 256; ue++)
      for (int h = 0; h < 16; h += 2) spare.push_back(ue * 16 + h);
    t0 = cycle;
    foreach (owners[i]) void'(grant_new(owners[i], 32));
    wait_idle(80000, "table 0 fill");
    note($sformatf("1,500 blocks of 32 bytes took %0d cycles", cycle - t0));
    delivered.delete();

    // The assembly rate is the specification's: block size over the cycles
    // from grant to first beat, for blocks of MAX_BLOCK bytes that find
    // egress idle, so one such grant is outstanding at a time.
    subcase("ACK burst with MAX_BLOCK blocks finishing into table 0");
    @(negedge clk);
    accepted0 = fb_accepted;
    valid0 = fb_valid_cycles;
    bytes0 = eg_bytes_total;
    t0 = cycle;
    foreach (owners[i]) send_fb(owners[i], 1'b1);
    while (cycle - t0 < 2000) begin
      @(negedge clk);
      while (delivered.size() > 0) begin
        grant_rec rec = delivered.pop_front();
        if (rec.first_cycle >= t0 && !rec.retx) block_bytes += rec.size;
        if (rec.cycle >= t0 && !rec.retx && rec.size == model.max_block) begin
          real block_rate = real'(rec.size) / real'(rec.first_cycle - rec.cycle);
          note($sformatf("burst block %0d bytes in %0d cycles", rec.size, rec.first_cycle - rec.cycle));
          if (block_rate < assembly) assembly = block_rate;
        end
        if (rec.tag == burst_tag) burst_tag = -1;
        send_fb(rec.pid, 1'b1);
      end
      if (burst_tag < 0 && grt_queue.size() == 0 && !eg_mon_active && spare.size() > 0) begin
        int index = $urandom_range(spare.size() - 1, 0);
        int pid = spare[index];
        if (!pid_busy[pid] && !model.owned[pid] && model.pending_new[pid >> 4] == 0) begin
          burst_tag = grant_new(pid, model.max_block);
          spare.delete(index);
          spare.push_back(pid);
        end
      end
      if (fb_queue.size() < 4) begin
        for (int p = 0; p < NUM_PROCS && fb_queue.size() < 8; p += 2)
          if (model.owned[p]) send_fb(p, 1'b0);
      end
    end
    rate = real'(fb_accepted - accepted0) / real'(fb_valid_cycles - valid0);
    figure("feedback_burst_per_cycle", rate);
    if (rate < 0.99) fail($sformatf("feedback %0.3f per cycle over the burst", rate));
    figure("feedback_burst_block_bytes_per_cycle", real'(block_bytes) / 2000.0);
    if (assembly > 1.0e8) fail("no block was built during the ACK burst");
    figure("feedback_burst_assembly_bytes_per_cycle", assembly);
    if (assembly < 15.84)
      fail($sformatf("blocks into the ACKed table were assembled at %0.3f bytes per cycle during the burst", assembly));
    figure("feedback_burst_egress_bytes_per_cycle", real'(eg_bytes_total - bytes0) / 2000.0);
    while (fb_queue.size() > 0) void'(fb_queue.pop_back());
    wait_idle(60000, "after the burst");
    settle("feedback burst");
  endtask

  // Registers
  task automatic expect_unchanged(int addr, logic [31:0] mask);
    logic [31:0] old_value;
    logic [31:0] after;
    logic [1:0]  resp;
    bit          done;
    reg_read(addr, old_value);
    axi_write(16'(addr), ~old_value, 4'hF, resp, done);
    if (!done || resp != RESP_OKAY)
      fail($sformatf("write to read-only %s answered %0d, expected OKAY", reg_name(addr), resp));
    reg_read(addr, after);
    if ((after & mask) != (old_value & mask))
      fail($sformatf("read-only %s changed from 0x%08x to 0x%08x by a write", reg_name(addr), old_value, after));
  endtask

  task automatic check_rw(int addr, logic [31:0] mask, int reset_value);
    logic [31:0] patterns[4] = '{32'hFFFF_FFFF, 32'h5555_5555, 32'hAAAA_AAAA, 32'h0000_0001};
    foreach (patterns[i]) begin
      reg_write(addr, patterns[i]);
      reg_expect(addr, patterns[i] & mask, '1, "read back: ");
    end
    reg_write(addr, reset_value);
  endtask

  task automatic test_csr();
    logic [31:0] data;
    int          ro_regs[$];

    subcase("reset values");
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_STATUS, (1 << STATUS_INIT_DONE) | (1 << STATUS_TRAFFIC_EN), 32'hF);
    reg_expect(REG_CONFIG, num_engines);
    reg_expect(REG_RESERVE_FLOOR, reset_floor);
    reg_expect(REG_MAX_BLOCK, RESET_MAX_BLOCK);
    reg_expect(REG_QUEUE_LIMIT, RESET_QUEUE_LIMIT);
    reg_expect(REG_FREE_COUNT, NUM_CELLS);
    reg_expect(REG_ERR_STATUS, 0);
    reg_expect(REG_IRQ_MASK, 0);
    reg_expect(REG_ERR_INJECT, 0);
    for (int k = 0; k < NUM_ERRS; k++) reg_expect(REG_ERR_COUNT0 + 4 * k, 0);
    reg_expect(REG_BIST_STATUS, 0);
    reg_expect(REG_BIST_CYCLES, 0);
    reg_expect(REG_BIST_FAIL_LO, 0);
    reg_expect(REG_BIST_FAIL_HI, 0);
    for (int m = 0; m < NUM_MACROS; m++) reg_expect(REG_BIST_FAIL_ADDR0 + 4 * m, 0);

    subcase("read and write");
    check_rw(REG_RESERVE_FLOOR, 32'h1FFF, reset_floor);
    check_rw(REG_QUEUE_LIMIT, 32'h1FFFF, RESET_QUEUE_LIMIT);
    check_rw(REG_IRQ_MASK, (1 << IRQ_MASK_BIST_DONE) | ((1 << NUM_ERRS) - 1), 0);
    reg_write(REG_MAX_BLOCK, 12345);
    reg_expect(REG_MAX_BLOCK, 12345);
    reg_write(REG_MAX_BLOCK, 16384);
    reg_expect(REG_MAX_BLOCK, 16384);
    reg_write(REG_MAX_BLOCK, 32'h7FFF);
    reg_expect(REG_MAX_BLOCK, 16384, '1, "clipped: ");
    reg_write(REG_MAX_BLOCK, 32'h0001_0000);
    reg_expect(REG_MAX_BLOCK, 16384, '1, "after writing 0x10000: ");
    reg_write(REG_MAX_BLOCK, 32'h0000_0011, 4'b0001);
    reg_expect(REG_MAX_BLOCK, 16384, '1, "after a byte write that exceeds the limit: ");
    reg_write(REG_MAX_BLOCK, 32'h0000_1000, 4'b0010);
    reg_expect(REG_MAX_BLOCK, 32'h1000, '1, "after a write of byte 1: ");
    reg_write(REG_MAX_BLOCK, RESET_MAX_BLOCK);
    reg_write(REG_QSTAT_SEL, 10'h2A5);
    reg_expect(REG_QSTAT_SEL, 10'h2A5, 32'h3FF);

    subcase("read-only registers ignore writes");
    ro_regs = '{REG_ID, REG_STATUS, REG_CONFIG, REG_FREE_COUNT, REG_QSTAT_VALID, REG_QSTAT_HEAD_TAIL, REG_QSTAT_BYTES,
                REG_QSTAT_DROPS, REG_BIST_STATUS, REG_BIST_CYCLES, REG_BIST_FAIL_LO, REG_BIST_FAIL_HI};
    for (int m = 0; m < NUM_MACROS; m++) ro_regs.push_back(REG_BIST_FAIL_ADDR0 + 4 * m);
    foreach (ro_regs[i]) expect_unchanged(ro_regs[i], '1);
    reg_expect(REG_RESERVE_FLOOR, reset_floor);
    reg_write(REG_ERR_INJECT, 0);
    reg_expect(REG_ERR_INJECT, 0, '1, "write-only: ");
    reg_expect(REG_BIST_CTRL, 0, '1, "write-only: ");
    reg_expect(REG_ID + 1, ID_VALUE, '1, "address bits 1:0 ignored: ");
    reg_expect(REG_ID + 3, ID_VALUE, '1, "address bits 1:0 ignored: ");

    subcase("error status, counters and interrupt");
    send_fb(77 * 16 + 1, 1'b1);
    send_fb(77 * 16 + 2, 1'b0);
    push_grant(grant_word(77, 3, 1'b0, 0, new_tag()));
    wait_idle(2000, "csr errors");
    check_errors("csr errors");
    if (cfg_irq) fail("cfg_irq high with IRQ_MASK 0");
    reg_write(REG_IRQ_MASK, 1 << ERR_GRANT_FORMAT);
    wait_cycles(8);
    if (!cfg_irq) fail("cfg_irq low with GRANT_FORMAT set and enabled");
    reg_write(REG_IRQ_MASK, 1 << ERR_ING_LONG);
    wait_cycles(8);
    if (cfg_irq) fail("cfg_irq high with only a clear error enabled");
    reg_write(REG_ERR_STATUS, 1 << ERR_FB_UNOWNED);
    reg_expect(REG_ERR_STATUS, 1 << ERR_GRANT_FORMAT, 32'h7FF, "after clearing FB_UNOWNED: ");
    reg_write(REG_IRQ_MASK, 1 << ERR_GRANT_FORMAT);
    reg_write(REG_ERR_STATUS, 32'h7FF);
    reg_expect(REG_ERR_STATUS, 0, 32'h7FF, "after clearing all: ");
    wait_cycles(8);
    if (cfg_irq) fail("cfg_irq high after ERR_STATUS was cleared");
    reg_write(REG_ERR_COUNT0 + 4 * ERR_FB_UNOWNED, 0);
    reg_expect(REG_ERR_COUNT0 + 4 * ERR_FB_UNOWNED, 0, '1, "after a write: ");
    reg_expect(REG_ERR_COUNT0 + 4 * ERR_GRANT_FORMAT, 1, 32'hFFFF, "untouched counter: ");
    model.err_min[ERR_FB_UNOWNED] = 0;
    model.err_max[ERR_FB_UNOWNED] = 0;
    reg_write(REG_IRQ_MASK, 0);
    reg_write(REG_ERR_COUNT0 + 4 * ERR_GRANT_FORMAT, 0);
    model.err_min[ERR_GRANT_FORMAT] = 0;
    model.err_max[ERR_GRANT_FORMAT] = 0;

    subcase("queue status");
    send_pdu(33 * 4 + 3, 345);
    send_pdu(33 * 4 + 3, 45);
    wait_idle(2000, "queue status");
    check_queue(33 * 4 + 3, "queue status");
    reg_expect(REG_QSTAT_VALID, 32'h3, 32'h3, "queue with PDUs: ");
    reg_expect(REG_QSTAT_BYTES, 32'h0000_0186 | (32'd14 << 24), 32'h1F01_FFFF, "two PDUs: ");
    check_queue(33 * 4 + 2, "queue status");
    reg_expect(REG_QSTAT_VALID, 32'h1, 32'h3, "empty queue: ");
    settle("csr end");
  endtask

  // Smallest cases, for bring-up
  task automatic test_smoke();
    int tag;
    subcase("one PDU, one grant");
    send_pdu(4, 100);
    wait_idle(5000, "smoke");
    tag = grant_new(16, 200);
    wait_tag(tag);
    subcase("two PDUs on one queue");
    send_pdu(8, 576);
    send_pdu(8, 1500);
    wait_idle(5000, "smoke");
    tag = grant_new(32, 2200);
    wait_tag(tag);
    subcase("PDUs on every bearer");
    for (int b = 0; b < 4; b++) send_pdu(12 + b, 40 + 100 * b);
    wait_idle(5000, "smoke");
    tag = grant_new(48, 1000);
    wait_tag(tag);
    ack_all();
    check_free("smoke");
    check_errors("smoke");
  endtask
