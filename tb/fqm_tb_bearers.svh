// Assembly and egress rates with 40-byte PDUs spread over bearers

  // Queues the PDUs of one UE, each on a bearer drawn at random
  task automatic fill_bearers(int ue, int bytes, int length);
    int queued = model.ue_block_bytes(ue);
    while (queued < bytes) begin
      send_pdu(ue * 4 + $urandom_range(3, 0), length);
      queued += length + 2;
    end
  endtask

  // One new grant on an idle block, from the edge that accepts it to the
  // edge that accepts its first beat
  task automatic bearer_assembly(int ue, int length, int size, string what);
    int       tag;
    grant_rec rec;
    fill_bearers(ue, size + 1500, length);
    wait_idle(40000, what);
    wait_cycles(50);
    tag = grant_new(ue * 16, size);
    wait_block(tag, 20000, rec);
    if (rec != null) begin
      real rate = real'(rec.size) / real'(rec.first_cycle - rec.cycle);
      note($sformatf("%s: %0d bytes in %0d cycles", what, rec.size, rec.first_cycle - rec.cycle));
      figure($sformatf("bearers_assembly%0d_bytes_per_cycle", length), rate);
      if (rate < 16.0)
        fail($sformatf("%s: assembly at %0.2f bytes a cycle, limit 16", what, rate));
    end
    wait_idle(20000, what);
  endtask

  function automatic bit tags_done(int tags[$]);
    foreach (tags[i]) if (!done_by_tag.exists(tags[i])) return 1'b0;
    return 1'b1;
  endfunction

  // A slot's four grants presented together. With the blocks built at 16
  // bytes a cycle each one is ready before egress has sent the one ahead,
  // so egress sends a beat in every cycle from the first beat to the last.
  task automatic bearer_slot(int first_ue, string what);
    int     tags[$];
    longint bytes0;
    longint start;
    longint first;
    int     idle = 0;
    for (int u = 0; u < 4; u++) fill_bearers(first_ue + u, 8192 + 1500, 40);
    wait_idle(40000, what);
    wait_cycles(50);
    eg_ready_percent = 100;
    for (int u = 0; u < 4; u++) tags.push_back(grant_new((first_ue + u) * 16, 8192));
    bytes0 = eg_bytes_total;
    start = cycle;
    while (eg_bytes_total == bytes0 && cycle - start < 5000) @(negedge clk);
    first = cycle - 1;
    while (!tags_done(tags) && cycle - start < 10000) begin
      @(negedge clk);
      if (!eg_tvalid) idle++;
    end
    if (!tags_done(tags)) begin
      fail($sformatf("%s: the four blocks did not leave egress", what));
    end else begin
      real beats = real'(eg_bytes_total - bytes0) / 16.0;
      real rate = beats / real'(cycle - first);
      note($sformatf("%s: first beat %0d cycles after the first grant, %0.0f beats in %0d cycles, eg_tvalid low in %0d",
                     what, first - start, beats, cycle - first, idle));
      figure("bearers_slot_beats_per_cycle", rate);
      if (rate < 0.99)
        fail($sformatf("%s: egress waited for blocks, %0.3f beats a cycle", what, rate));
    end
    wait_idle(20000, what);
  endtask

  // 40-byte PDUs at full ingress over eight UEs, with grants of 4,096 bytes
  // for the UEs that hold enough and every block ACKed
  bit bearer_grants_on;
  int bearer_pending[256];

  task automatic bearer_grants(int first_ue, int ue_count);
    while (bearer_grants_on) begin
      @(negedge clk);
      while (delivered.size() > 0) begin
        grant_rec rec = delivered.pop_front();
        if (!rec.retx && bearer_pending[rec.ue] > 0) bearer_pending[rec.ue]--;
        send_fb(rec.pid, 1'b1);
      end
      if (outstanding_new() + grt_queue.size() < 4) begin
        for (int u = 0; u < ue_count; u++) begin
          int ue = first_ue + (u + int'(cycle)) % ue_count;
          int pid = free_pid(ue);
          if (bearer_pending[ue] == 0 && pid >= 0 && model.ue_block_bytes(ue) >= 4096) begin
            void'(grant_new(pid, 4096));
            bearer_pending[ue]++;
            break;
          end
        end
      end
    end
  endtask

  task automatic bearer_load(int first_ue, string what);
    longint bytes0;
    longint ready0;
    real    rate;
    foreach (bearer_pending[u]) bearer_pending[u] = 0;
    eg_ready_percent = 100;
    set_ingress(first_ue, 8, 40);
    bearer_grants_on = 1'b1;
    fork
      bearer_grants(first_ue, 8);
    join_none
    wait_cycles(2000);
    bytes0 = eg_bytes_total;
    ready0 = eg_ready_cycles;
    wait_cycles(6000);
    rate = real'(eg_bytes_total - bytes0) / real'(eg_ready_cycles - ready0);
    note($sformatf("%s: %0d bytes at egress in %0d cycles", what, eg_bytes_total - bytes0, eg_ready_cycles - ready0));
    figure("bearers_load_egress_bytes_per_cycle", rate);
    if (rate < 11.9)
      fail($sformatf("%s: egress at %0.2f bytes a cycle, limit 11.9", what, rate));
    ing_auto = 1'b0;
    wait_idle(40000, what);
    bearer_grants_on = 1'b0;
    @(negedge clk);
    ack_all(what);
  endtask

  task automatic test_bearers();
    subcase("assembly of 40-byte PDUs over four bearers");
    bearer_assembly(20, 40, 8192, "four bearers, 40 bytes");
    subcase("assembly of 120-byte PDUs over four bearers");
    bearer_assembly(21, 120, 8192, "four bearers, 120 bytes");
    subcase("a slot's four grants");
    bearer_slot(24, "slot");
    subcase("egress under full ingress");
    bearer_load(40, "full ingress");
    settle("bearers end");
  endtask
