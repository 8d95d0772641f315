// Pool reach and ingress beside busy engines

  // A run that found the block stuck ends with a core reset, so that the
  // cases after it start clean
  task automatic pool_restart(string what);
    sched_on = 1'b0;
    clear_drivers();
    core_reset(16);
    check_after_core_reset(what);
  endtask

  // Padding blocks of UEs with empty queues, one 256-cell block each, until
  // FREE_COUNT reads the given value
  task automatic pool_hold(int first_ue, int free_left, string what);
    logic [31:0] value;
    int          cells = NUM_CELLS - free_left;
    int          ue = first_ue;
    while (cells > 0) begin
      int size = (cells >= 256) ? 8192 : 32 * cells;
      void'(grant_new(ue * 16, size));
      cells -= size / 32;
      ue++;
      if (outstanding_new() >= 6) wait_idle(20000, what);
    end
    wait_idle(20000, what);
    reg_read(REG_FREE_COUNT, value);
    if (value != free_left) fail($sformatf("%s: FREE_COUNT %0d, expected %0d", what, value, free_left));
  endtask

  // Waits for every block of the list to leave egress
  task automatic pool_blocks(int tags[$], int limit, string what, output bit ok);
    longint start = cycle;
    ok = 1'b1;
    foreach (tags[i]) begin
      while (!done_by_tag.exists(tags[i]) && cycle - start < limit) @(negedge clk);
      if (!done_by_tag.exists(tags[i])) begin
        fail($sformatf("%s: block %0d of %0d not sent within %0d cycles", what, i + 1, tags.size(), limit));
        ok = 1'b0;
        return;
      end
    end
    note($sformatf("%s: %0d blocks sent in %0d cycles", what, tags.size(), cycle - start));
  endtask

  // Ingress fills the pool to the reset floor, then every engine gets a
  // 256-cell block for a UE with empty queues. The floor covers them all.
  task automatic pool_floor_blocks(output bit built);
    int          tags[$];
    logic [31:0] value;

    subcase("new grants with ingress stopped at the reset floor");
    set_ingress(64, 64, 2000);
    wait_ingress_stall();
    check_floor("ingress at the reset floor");
    ing_auto = 1'b0;
    for (int e = 0; e < num_engines; e++) tags.push_back(grant_new((200 + e) * 16, 8192));
    pool_blocks(tags, 2000 + 3000 * num_engines, "blocks at the floor", built);
    reg_read(REG_FREE_COUNT, value);
    if (!built) begin
      note($sformatf("blocks at the floor: FREE_COUNT %0d", value));
      pool_restart("blocks at the floor");
    end else if (value != reset_floor - 256 * num_engines) begin
      fail($sformatf("blocks at the floor: FREE_COUNT %0d once built, expected %0d", value,
                     reset_floor - 256 * num_engines));
    end
  endtask

  // Small padding blocks with 10 cells left. Ingress, still stopped at the
  // floor, keeps its cells, and each block is freed before the next.
  task automatic pool_last_cells(bit after_floor);
    int sizes[3] = '{320, 288, 256};

    subcase("padding blocks with FREE_COUNT at 10");
    if (after_floor) begin
      ack_all("blocks at the floor");
      for (int e = 0; e < num_engines; e++)
        void'(grant_new((210 + e) * 16, (e == num_engines - 1) ? 32 * 246 : 8192));
      wait_idle(20000, "hold the pool at 10 cells", 1'b0);
      reg_expect(REG_FREE_COUNT, 10, 32'h1FFF, "hold the pool at 10 cells: ");
    end else begin
      pool_hold(216, 10, "hold the pool at 10 cells");
    end
    foreach (sizes[i]) begin
      int          tags[$];
      int          pid = (240 + i) * 16;
      bit          ok;
      logic [31:0] value;
      tags.push_back(grant_new(pid, sizes[i]));
      pool_blocks(tags, 2000, $sformatf("%0d-cell block", sizes[i] / 32), ok);
      reg_read(REG_FREE_COUNT, value);
      if (!ok) begin
        note($sformatf("%0d-cell block: FREE_COUNT %0d", sizes[i] / 32, value));
        pool_restart("padding blocks");
        return;
      end
      if (value != 10 - sizes[i] / 32)
        fail($sformatf("%0d-cell block: FREE_COUNT %0d once sent, expected %0d", sizes[i] / 32, value,
                       10 - sizes[i] / 32));
      send_fb(pid, 1'b1);
      wait_idle(5000, "padding block ACK", 1'b0);
    end
    ack_all("padding blocks");
    set_floor(0);
    wait_idle(20000, "padding blocks");
    check_free("padding blocks");
    pool_restart("after the padding blocks");
  endtask

  // Ingress rate while every engine builds blocks of up to 4,096 bytes from
  // a backlog of other UEs' workload PDUs, every block ACKed. The floor is
  // lowered so that it never stops ingress.
  task automatic pool_ingress_rate(int size, string what);
    longint beats0;
    longint valid0;
    longint stalls0;
    longint t0;
    real    rate;

    subcase($sformatf("ingress beside %0d engines, %s", num_engines, what));
    set_floor(64);
    for (int u = 0; u < 2 * num_engines; u++) begin
      int ue = 140 + u;
      int queued = model.ue_block_bytes(ue);
      while (queued < 4096 + 1500) begin
        int length = workload_sizes[$urandom_range(5, 0)];
        send_pdu(ue * 4 + $urandom_range(3, 0), length);
        queued += length + 3;
        if (ing_queue.size() > 8) wait_cycles(100);
      end
    end
    wait_idle(20000, "backlog fill");

    set_ingress(180, 8, size);
    set_max_block(4096);
    sched_ack_percent = 100;
    sched_target = num_engines + 3;
    start_scheduler(140, 2 * num_engines);
    wait_cycles(300);
    t0 = cycle;
    beats0 = ing_beats_total;
    valid0 = ing_valid_cycles;
    stalls0 = ing_stall_cycles;
    start_pool_watch();
    wait_cycles(1024);
    pool_watch = 1'b0;
    rate = real'(ing_beats_total - beats0) / real'(ing_valid_cycles - valid0);
    note($sformatf("%s: %0d beats in %0d cycles with ing_tvalid high (%0d stalled), %0.3f beats a cycle, FREE_COUNT at least %0d (floor %0d)",
                   what, ing_beats_total - beats0, ing_valid_cycles - valid0, ing_stall_cycles - stalls0,
                   rate, pool_low, model.reserve_floor));
    if (ing_valid_cycles - valid0 != cycle - t0) note("ing_tvalid was not held high over the window");
    if (rate < 0.99) fail($sformatf("%s: ingress %0.3f beats a cycle beside busy engines, at least 0.99 expected", what, rate));
    ing_auto = 1'b0;
    stop_scheduler(what);
    sched_ack_percent = 80;
    sched_target = 4;
    set_max_block(RESET_MAX_BLOCK);
    set_floor(reset_floor);
    settle(what);
  endtask

  task automatic test_pool();
    bit built;
    pool_floor_blocks(built);
    pool_last_cells(built);
    pool_ingress_rate(40, "40-byte PDUs");
    pool_ingress_rate(0, "workload mix");
  endtask
