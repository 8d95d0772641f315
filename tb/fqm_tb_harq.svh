// HARQ free queues, entry writes and feedback races

  // The holder's block must outlast what egress reads ahead while
  // eg_tready is low, so that egress still holds it.
  localparam int HOLD_BYTES = 320;
  localparam int HOLD_WAIT  = 70;

  // Retransmissions ahead of the one that the ACK may overtake. With
  // eg_tready low, egress and the HARQ unit's retransmission path take 17
  // retransmissions of 32-byte blocks, so one behind 17 or 18 waits in the
  // grant unit.
  int overtake_ahead[4] = '{0, 16, 17, 18};

  function automatic int table_pid(int table_index, int row);
    return row * 2 + table_index;
  endfunction

  // Egress holds the holder's retransmission, the holder's ACK waits at the
  // head of its table's free queue and the ACK of pid is queued behind it.
  // A new grant for pid then finishes while that free is still queued, so
  // its entry write must wait for it.
  task automatic held_free_step(int holder, int pid, bit check_hold, string what);
    int          retx_tag;
    int          block_tag;
    longint      fb0;
    logic [31:0] counts[2];

    eg_ready_percent = 0;
    retx_tag = grant_retx(holder);
    while (!(eg_tvalid && eg_tuser == 16'(retx_tag))) @(negedge clk);
    for (int k = 0; k < 2; k++) begin
      if (k == 1) begin
        fb0 = fb_accepted;
        send_fb(holder, 1'b1);
        send_fb(pid, 1'b1);
        while (fb_accepted < fb0 + 2) @(negedge clk);
        if (check_hold) wait_cycles(20);
      end
      if (check_hold) reg_read(REG_FREE_COUNT, counts[k]);
    end
    if (check_hold && counts[1] != counts[0])
      fail($sformatf("%s: FREE_COUNT went from %0d to %0d while egress held process %0d", what,
                     counts[0], counts[1], holder));
    block_tag = grant_new(pid, HOLD_BYTES);
    wait_cycles(HOLD_WAIT);
    eg_ready_percent = 100;
    wait_tag(retx_tag, 2000);
    wait_tag(block_tag, 2000);
  endtask

  // Walks a ring of processes of one table: step i holds the queue with
  // ring[i] and writes the entry of ring[i + 1]. Every step moves the
  // queue's write position by one.
  task automatic free_queue_ring(int table_index, int rows[$], int check_every, string what);
    int ring[$];
    foreach (rows[i]) ring.push_back(table_pid(table_index, rows[i]));
    void'(grant_new(ring[0], HOLD_BYTES));
    for (int i = 1; i < ring.size(); i++) void'(grant_new(ring[i], 32));
    wait_idle(40000, what, 1'b0);
    for (int i = 0; i + 1 < ring.size(); i++)
      held_free_step(ring[i], ring[i + 1], check_every > 0 && i % check_every == 0, what);
    wait_cycles(40);
    check_free(what);
    send_fb(ring[ring.size() - 1], 1'b1);
    wait_idle(5000, what, 1'b0);
  endtask

  // Rows for a sweep of all 128 queue positions, then the same positions
  // again with every row bit inverted
  function automatic void sweep_rows(int holder_row, output int rows[$]);
    rows.delete();
    rows.push_back(holder_row);
    for (int i = 0; i < 128; i++) rows.push_back((i * 613 + 77) % 1024);
    for (int i = 0; i < 128; i++) rows.push_back(2047 - (i * 613 + 77) % 1024);
  endfunction

  // A burst of frees reaches the lists at about one splice every two
  // cycles, after the last beat of egress, so FREE_COUNT is read until the
  // frees have landed
  task automatic check_free_settled(string what, int limit = 2000);
    logic [31:0] value;
    int          low;
    int          high;
    longint      start = cycle;
    model.cells_in_use(low, high);
    do reg_read(REG_FREE_COUNT, value);
    while ((value > NUM_CELLS - low || value < NUM_CELLS - high) && cycle - start < limit);
    check_free(what);
  endtask

  task automatic harq_core_reset(string what);
    sched_on = 1'b0;
    clear_drivers();
    core_reset(16);
    check_after_core_reset(what);
  endtask

  // Retransmission or new grant offset cycles after the ACK of the same
  // process. A new grant never comes first: feedback after it would be taken
  // for the new block.
  task automatic ack_race(int pid, bit retx, int offset, string what);
    int     fb_gap = (offset < 0) ? -offset : 0;
    int     grant_gap = (offset > 0) ? offset : 0;
    int     tag;
    longint fb0;
    longint grt0;
    longint distance;

    if (!model.owned[pid]) begin
      tag = grant_new(pid, 64);
      wait_tag(tag);
    end
    @(negedge clk);
    fb0 = fb_accepted;
    grt0 = grt_accepted;
    send_fb(pid, 1'b1, fb_gap);
    if (retx) tag = grant_retx(pid, grant_gap);
    else tag = grant_new(pid, 96, grant_gap);
    while (fb_accepted == fb0 || grt_accepted == grt0) @(negedge clk);
    distance = grt_last_accept - fb_last_accept;
    if (distance != offset)
      fail($sformatf("%s: grant taken %0d cycles after the ACK, meant %0d", what, distance, offset));
    wait_idle(5000, what, 1'b0);
    check_free($sformatf("%s, %s %0d cycles after the ACK", what, retx ? "retransmission" : "new grant",
                         distance));
  endtask

  // Retransmission offset cycles after a new grant for the same owned
  // process, with nothing else on the grant path. One accepted before the
  // new grant's release sends the old block, one accepted at or after it is
  // refused (interface chapter, "Grants").
  task automatic release_race(int pid, int offset, string what);
    int     tag;
    longint grt0;
    longint first;
    if (!model.owned[pid]) begin
      tag = grant_new(pid, 64);
      wait_tag(tag);
    end
    wait_idle(5000, what, 1'b0);
    grt0 = grt_accepted;
    void'(grant_new(pid, 96));
    void'(grant_retx(pid, offset - 1));
    while (grt_accepted == grt0) @(negedge clk);
    first = grt_last_accept;
    while (grt_accepted == grt0 + 1) @(negedge clk);
    if (grt_last_accept - first != offset)
      fail($sformatf("%s: retransmission taken %0d cycles after the new grant, meant %0d", what,
                     grt_last_accept - first, offset));
    wait_idle(5000, what, 1'b0);
  endtask

  task automatic test_harq();
    int rows[$];
    int tag;

    // Short rings before and after a core reset, then a sweep of each table
    for (int phase = 0; phase < 4; phase++) begin
      string what;
      case (phase)
        0: begin
          subcase("free queue positions across a core reset");
          what = "before the core reset";
        end
        1: begin
          harq_core_reset("free queue across a core reset");
          what = "after the core reset";
        end
        default: begin
          subcase($sformatf("entry writes held by a queued free, every position of table %0d", phase - 2));
          what = $sformatf("table %0d sweep", phase - 2);
        end
      endcase
      for (int t = 0; t < 2; t++) begin
        if (phase < 2) rows = '{1901 + 10 * phase, 1902 + 10 * phase, 1903 + 10 * phase, 1904 + 10 * phase};
        else if (t == phase - 2) sweep_rows(1920 + t, rows);
        else continue;
        free_queue_ring(t, rows, (phase < 2) ? 1 : 16, what);
      end
    end

    subcase("free queue full, fb_ready falls and no feedback is lost");
    begin
      int     owners[$];
      int     holder = table_pid(0, 1990);
      int     retx_tag;
      longint low_cycles = 0;
      tag = grant_new(holder, HOLD_BYTES);
      for (int i = 0; i < 140; i++) begin
        owners.push_back(table_pid(0, 1200 + i));
        void'(grant_new(owners[i], 32));
      end
      wait_idle(20000, "free queue full", 1'b0);
      eg_ready_percent = 0;
      retx_tag = grant_retx(holder);
      while (!(eg_tvalid && eg_tuser == 16'(retx_tag))) @(negedge clk);
      send_fb(holder, 1'b1);
      foreach (owners[i]) send_fb(owners[i], 1'b1);
      send_fb(table_pid(1, 1200), 1'b0);
      repeat (400) begin
        @(negedge clk);
        if (fb_valid && !fb_ready) low_cycles++;
      end
      if (low_cycles == 0) fail("free queue full: fb_ready never fell");
      if (fb_queue.size() == 0) fail("free queue full: every ACK was taken while egress held the queue head");
      note($sformatf("free queue full: fb_ready low for %0d cycles with feedback waiting", low_cycles));
      eg_ready_percent = 100;
      wait_idle(20000, "free queue full", 1'b0);
      check_free_settled("free queue full");
    end

    subcase("ACK then retransmission or new grant of the same process");
    for (int offset = -3; offset <= 6; offset++)
      for (int retx = 1; retx >= 0; retx--) begin
        if (offset == 0 || (!retx && offset < 0)) continue;
        ack_race(table_pid(offset & 1, (retx ? 1700 : 1720) + offset + 3), retx, offset, "ACK race");
      end
    for (int gap = 0; gap < 4; gap++) begin
      int pid = table_pid(gap & 1, 1740 + gap);
      tag = grant_new(pid, 64);
      wait_tag(tag);
      send_fb(pid, 1'b1);
      send_fb(pid, 1'b1, gap);
      wait_idle(5000, "repeated ACK", 1'b0);
      check_free($sformatf("second ACK %0d cycles after the first", gap + 1));
    end

    subcase("new grant then retransmission of the same process");
    for (int offset = 1; offset <= 6; offset++)
      for (int t = 0; t < 2; t++)
        release_race(table_pid(t, 1790 + offset), offset, $sformatf("release race, table %0d", t));
    check_free("release race");
    check_errors("release race");

    subcase("retransmissions while egress's request queue is full");
    begin
      int owners[$];
      for (int i = 0; i < 14; i++) begin
        owners.push_back(table_pid(i & 1, 1760 + i));
        void'(grant_new(owners[i], 48 + 16 * i));
      end
      wait_idle(20000, "egress queue full", 1'b0);
      eg_ready_percent = 0;
      foreach (owners[i]) void'(grant_retx(owners[i]));
      wait_cycles(300);
      eg_ready_percent = 100;
      wait_idle(20000, "egress queue full", 1'b0);
      eg_ready_percent = 25;
      foreach (owners[i]) void'(grant_retx(owners[i]));
      wait_idle(20000, "egress queue full", 1'b0);
      eg_ready_percent = 100;
    end
    settle("harq end");
  endtask

  // Feedback for process late waits in the feedback skid, because egress
  // holds the head of table 0's free queue and 127 more ACKs fill the
  // queue. The two feedbacks after them fill both skid entries, so fb_ready
  // falls. A new grant or a retransmission for late follows. The held
  // feedback was accepted first, so a held ACK frees the old block, the new
  // grant finds late not owned, and a retransmission is refused. With
  // behind set, a new grant for the process of the other skid entry comes
  // first. Its release waits for that entry's ACK, so it holds the head of
  // the grant unit's waiting grants, and late's new grant waits in the array
  // behind it, whose release must wait for late's feedback on its own.
  // With shift 0 or more, shift + 1 new grants for processes of table 1 are
  // accepted back to back before egress stops. The first takes the head and
  // each later one an array entry, so late's grant then lands shift entries
  // further along the array than it would have.
  task automatic held_feedback(int first_pid, bit first_ack, int second_pid, bit second_ack, bit retx,
                               string what, bit behind = 1'b0, int shift = -1);
    int       owners[$];
    int       holder = table_pid(0, 1990);
    int       late = table_pid(0, 1500);
    int       retx_tag;
    int       tag;
    int       ahead_tag;
    bit       refused;
    longint   fb0;
    longint   start;

    void'(grant_new(holder, HOLD_BYTES));
    void'(grant_new(late, 64));
    for (int i = 0; i < 140; i++) begin
      owners.push_back(table_pid(0, 1200 + i));
      void'(grant_new(owners[i], 32));
    end
    wait_idle(20000, what, 1'b0);
    if (shift >= 0) begin
      for (int i = 0; i <= shift; i++) void'(grant_new(table_pid(1, 1800 + i), 16));
      wait_idle(20000, what, 1'b0);
    end

    eg_ready_percent = 0;
    retx_tag = grant_retx(holder);
    while (!(eg_tvalid && eg_tuser == 16'(retx_tag))) @(negedge clk);
    fb0 = fb_accepted;
    send_fb(holder, 1'b1);
    for (int i = 0; i < 127; i++) send_fb(owners[i], 1'b1);
    send_fb(first_pid, first_ack);
    send_fb(second_pid, second_ack);
    start = cycle;
    while (fb_accepted < fb0 + 129 && cycle - start < 2000) @(negedge clk);
    if (fb_accepted < fb0 + 129)
      fail($sformatf("%s: %0d of 129 feedbacks accepted with table 0's free queue filling", what,
                     fb_accepted - fb0));

    wait_cycles(20);
    if (fb_ready || fb_accepted != fb0 + 130)
      fail($sformatf("%s: fb_ready %b with %0d feedbacks accepted, the last two are not held", what, fb_ready,
                     fb_accepted - fb0));
    if (behind) ahead_tag = grant_new((first_pid == late) ? second_pid : first_pid, 64);
    if (retx) tag = grant_retx(late);
    else tag = grant_new(late, 64);
    wait_cycles(20);
    eg_ready_percent = 100;
    for (int i = 128; i < 140; i++) send_fb(owners[i], 1'b1);
    wait_idle(20000, what, 1'b0);

    // An ACK of late in either entry refuses the retransmission
    refused = (first_pid == late && first_ack) || (second_pid == late && second_ack);
    if (!done_by_tag.exists(tag))
      fail($sformatf("%s: grant with tag %0d neither sent nor refused", what, tag));
    else if (retx && refused && done_by_tag[tag] != null)
      fail($sformatf("%s: retransmission sent behind a held ACK", what));
    else if (done_by_tag[tag] == null && !(retx && refused))
      fail($sformatf("%s: %s for process %0d not sent", what, retx ? "retransmission" : "new grant", late));
    if (behind && !(done_by_tag.exists(ahead_tag) && done_by_tag[ahead_tag] != null))
      fail($sformatf("%s: new grant ahead of late's, tag %0d, not sent", what, ahead_tag));
    check_free_settled(what);
    check_errors(what);
    ack_all(what);
  endtask

  // A retransmission for late waits for room at egress behind ahead others,
  // and the ACK of late is accepted 60 cycles after it. The interface leaves
  // the order free until the block's first beat leaves, so the scoreboard
  // takes a sent block or a RETX_UNOWNED refusal and checks either in full.
  task automatic overtaken_retx(int ahead, string what);
    int     owners[$];
    int     late = table_pid(0, 1600);
    int     tag;
    longint grt0;
    longint start;

    for (int i = 0; i < ahead; i++) begin
      owners.push_back(table_pid(1, 1300 + i));
      void'(grant_new(owners[i], 32));
    end
    void'(grant_new(late, 64));
    wait_idle(20000, what, 1'b0);

    eg_ready_percent = 0;
    grt0 = grt_accepted;
    foreach (owners[i]) void'(grant_retx(owners[i]));
    tag = grant_retx(late);
    start = cycle;
    while (grt_accepted < grt0 + ahead + 1 && cycle - start < 2000) @(negedge clk);
    if (grt_accepted < grt0 + ahead + 1)
      fail($sformatf("%s: %0d of %0d retransmissions accepted with egress held", what, grt_accepted - grt0,
                     ahead + 1));
    wait_cycles(60);
    send_fb(late, 1'b1);
    wait_cycles(40);
    eg_ready_percent = 100;
    wait_idle(20000, what, 1'b0);

    if (!done_by_tag.exists(tag))
      fail($sformatf("%s: retransmission with tag %0d neither sent nor refused", what, tag));
    else
      note($sformatf("%s: retransmission %s", what, (done_by_tag[tag] == null) ? "refused" : "sent"));
    check_free_settled(what);
    check_errors(what);
    ack_all(what);
  endtask

  task automatic test_feedback_skid();
    int late = table_pid(0, 1500);
    int other = table_pid(0, 1200 + 127);

    subcase("ACK held in the feedback skid, then a new grant for its process");
    held_feedback(late, 1'b1, other, 1'b1, 1'b0, "ACK in the first skid entry, new grant");
    held_feedback(other, 1'b1, late, 1'b1, 1'b0, "ACK in the second skid entry, new grant");

    // Each entry of the grant unit's array has its own copy of the compare,
    // and the array's position is not seen at the ports. A core reset puts
    // it at entry 0, the same steps then move it the same way, and the
    // shift moves late's grant to each of the eight entries in turn.
    subcase("ACK held in the feedback skid, then a new grant for its process waiting behind another, in every array entry");
    for (int shift = 0; shift < NEW_GRANTS; shift++)
      for (int entry = 0; entry < 2; entry++) begin
        harq_core_reset($sformatf("new grant behind another, shift %0d", shift));
        if (entry == 0)
          held_feedback(late, 1'b1, other, 1'b1, 1'b0,
                        $sformatf("ACK in the first skid entry, new grant behind another, shift %0d", shift),
                        1'b1, shift);
        else
          held_feedback(other, 1'b1, late, 1'b1, 1'b0,
                        $sformatf("ACK in the second skid entry, new grant behind another, shift %0d", shift),
                        1'b1, shift);
      end

    subcase("feedback held in the feedback skid, then a retransmission for its process");
    held_feedback(late, 1'b1, other, 1'b1, 1'b1, "ACK in the first skid entry, retransmission");
    held_feedback(other, 1'b1, late, 1'b1, 1'b1, "ACK in the second skid entry, retransmission");
    held_feedback(late, 1'b0, other, 1'b1, 1'b1, "NACK in the first skid entry, retransmission");
    held_feedback(other, 1'b1, late, 1'b0, 1'b1, "NACK in the second skid entry, retransmission");
    held_feedback(late, 1'b1, late, 1'b0, 1'b1, "ACK then NACK in the skid, retransmission");
    held_feedback(late, 1'b0, late, 1'b1, 1'b1, "NACK then ACK in the skid, retransmission");

    subcase("retransmission waiting for egress, then an ACK for its process");
    foreach (overtake_ahead[i])
      overtaken_retx(overtake_ahead[i], $sformatf("ACK behind a retransmission with %0d ahead", overtake_ahead[i]));

    check_free("feedback skid");
    check_errors("feedback skid");
  endtask
