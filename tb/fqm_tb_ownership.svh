// Process ownership at a new block's first beat, and retransmission bursts

  // Grants accepted at consecutive edges from the next one on, with the span
  // of edges that took them
  task automatic accept_span(int count, int limit, output longint first, output longint last);
    longint grt0 = grt_accepted;
    longint start = cycle;
    first = -1;
    last = -1;
    while (grt_accepted < grt0 + count && cycle - start < limit) begin
      @(negedge clk);
      if (grt_accepted > grt0 && first < 0) first = grt_last_accept;
    end
    last = grt_last_accept;
  endtask

  // A new block of P waits on egress behind a long one, and a
  // retransmission for P comes before its first beat, so it must be refused
  task automatic retx_before_first_beat(int pid, bit owned_before, int delay, string what);
    int     long_pid = table_pid(1, 1900);
    int     block_tag;
    int     retx_tag;
    longint start;

    if (owned_before && !model.owned[pid]) begin
      block_tag = grant_new(pid, 96);
      wait_tag(block_tag);
    end
    if (!owned_before && model.owned[pid]) begin
      send_fb(pid, 1'b1);
      wait_idle(5000, what, 1'b0);
    end

    eg_ready_percent = 25;
    block_tag = grant_new(long_pid, 3000);
    while (!(eg_tvalid && eg_tuser == 16'(block_tag))) @(negedge clk);
    block_tag = grant_new(pid, 150);
    wait_cycles(delay);
    if (done_by_tag.exists(block_tag) || (eg_tvalid && eg_tuser == 16'(block_tag)))
      fail($sformatf("%s: block of process %0d presented before its retransmission", what, pid));
    retx_tag = grant_retx(pid);
    eg_ready_percent = 100;
    wait_idle(20000, what, 1'b0);

    if (!done_by_tag.exists(retx_tag))
      fail($sformatf("%s: retransmission with tag %0d neither sent nor refused", what, retx_tag));
    check_free_settled(what);
    check_errors(what);
    send_fb(long_pid, 1'b1);
    send_fb(pid, 1'b1);
    wait_idle(5000, what, 1'b0);
  endtask

  // Processes h, x and p of one table own blocks. Egress holds a
  // retransmission of h whose ACK then queues a free behind it, x and p are
  // ACKed and granted again, and p's small block leaves egress before x's
  // large one. Feedback or a retransmission for p after p's last beat must
  // find p owned.
  task automatic owned_after_last_beat(bit retx, int offset, string what);
    int     h = table_pid(0, 160);
    int     x = table_pid(0, 176);
    int     p = table_pid(0, 192);
    int     h_retx_tag;
    int     x_tag;
    int     p_tag;
    int     tag;
    longint grt0;
    longint fb0;
    grant_rec rec;

    if (!model.owned[h]) void'(grant_new(h, 4096));
    if (!model.owned[x]) void'(grant_new(x, 64));
    if (!model.owned[p]) void'(grant_new(p, 32));
    wait_idle(20000, what, 1'b0);

    eg_ready_percent = 33;
    h_retx_tag = grant_retx(h);
    while (!(eg_tvalid && eg_tuser == 16'(h_retx_tag))) @(negedge clk);
    send_fb(h, 1'b1);
    send_fb(x, 1'b1);
    x_tag = grant_new(x, 8192);
    send_fb(p, 1'b1);
    p_tag = grant_new(p, 32);
    wait_block(p_tag, 20000, rec);
    if (rec == null) return;
    if (done_by_tag.exists(x_tag))
      note($sformatf("%s: block of x left before p's", what));

    wait_cycles(offset);
    if (retx) begin
      grt0 = grt_accepted;
      tag = grant_retx(p);
      while (grt_accepted == grt0) @(negedge clk);
      note($sformatf("%s: retransmission accepted %0d cycles after p's last beat", what,
                     grt_last_accept - rec.last_cycle));
    end else begin
      fb0 = fb_accepted;
      send_fb(p, 1'b1);
      while (fb_accepted == fb0) @(negedge clk);
      note($sformatf("%s: ACK accepted %0d cycles after p's last beat", what, fb_last_accept - rec.last_cycle));
    end
    eg_ready_percent = 100;
    wait_idle(20000, what, 1'b0);
    if (retx && !(done_by_tag.exists(tag) && done_by_tag[tag] != null))
      fail($sformatf("%s: retransmission of p not sent", what));
    check_free_settled(what);
    check_errors(what);
  endtask

  // Feedback or retransmissions for p, one a cycle, around the first beat of
  // p's new block. Each one accepted before that beat finds p not owned and
  // counts an error, and each one from that cycle on acts on the new block,
  // so the error counts place the edge of ownership to the cycle.
  // Retransmissions come every third cycle, in three phases, because a
  // retransmission of p in the table or the command stage in every cycle
  // would keep p's free and entry write, and so its block, off the table.
  // The stream
  // starts once the grant has been dispatched, because feedback for p in the
  // skid or a waiting retransmission would hold its release. Behind a
  // queued free, egress first holds a retransmission of h, and the ACKs of
  // h and p queue their frees before p's new grant.
  task automatic first_beat_edge(bit retx, bit behind_free, int shift, string what);
    int h = table_pid(1, 1210);
    int p = table_pid(1, 1220);
    int h_retx_tag;
    int p_tag;
    int count = retx ? 70 : 200;
    int kind = retx ? ERR_RETX_UNOWNED : ERR_FB_UNOWNED;
    int errors0;
    longint grt0;

    if (!model.owned[h]) void'(grant_new(h, HOLD_BYTES));
    if (!model.owned[p]) void'(grant_new(p, 64));
    wait_idle(20000, what, 1'b0);

    if (behind_free) begin
      eg_ready_percent = 0;
      h_retx_tag = grant_retx(h);
      while (!(eg_tvalid && eg_tuser == 16'(h_retx_tag))) @(negedge clk);
      send_fb(h, 1'b1);
    end
    send_fb(p, 1'b1);
    grt0 = grt_accepted;
    p_tag = grant_new(p, 128);
    while (grt_accepted == grt0) @(negedge clk);
    wait_cycles(12 + shift);
    errors0 = model.err_min[kind];
    for (int i = 0; i < count; i++) begin
      if (retx) void'(grant_retx(p, 2));
      else send_fb(p, 1'b0);
    end
    if (behind_free) begin
      wait_cycles(30);
      eg_ready_percent = 100;
    end
    wait_idle(20000, what, 1'b0);
    if (!(done_by_tag.exists(p_tag) && done_by_tag[p_tag] != null))
      fail($sformatf("%s: new block of p not sent", what));
    note($sformatf("%s: %0d of %0d before the first beat", what, model.err_min[kind] - errors0, count));
    check_free_settled(what);
    check_errors(what);
  endtask

  task automatic test_ownership();
    int     owners[$];
    int     tags[$];
    longint first;
    longint last;
    int     ack_offsets[2] = '{1, 29};
    int     retx_offsets[2] = '{3, 1000};

    subcase("retransmission while a new block waits on egress");
    for (int i = 0; i < 4; i++)
      retx_before_first_beat(table_pid(i % 2, 1700 + i), i >= 2, 100 + 93 * i,
                             $sformatf("retransmission %0d cycles after a new grant, owned before %0d",
                                       100 + 93 * i, i >= 2));

    subcase("feedback and retransmissions one a cycle around a new block's first beat");
    for (int k = 0; k < 8; k++)
      first_beat_edge(k >= 2, k[0], (k >= 2) ? k / 2 - 1 : 0,
                      $sformatf("%s around the first beat%s, phase %0d", (k >= 2) ? "retransmissions" : "NACKs",
                                k[0] ? ", behind a queued free" : "", (k >= 2) ? k / 2 - 1 : 0));
    ack_all("first beat");

    subcase("feedback and retransmission after a new block's last beat, with frees queued");
    foreach (ack_offsets[i])
      owned_after_last_beat(1'b0, ack_offsets[i], $sformatf("ACK %0d cycles after", ack_offsets[i]));
    foreach (retx_offsets[i])
      owned_after_last_beat(1'b1, retx_offsets[i], $sformatf("retransmission %0d cycles after", retx_offsets[i]));
    wait_cycles(20);
    ack_all("ownership");

    subcase("retransmissions back to back");
    for (int i = 0; i < 10; i++) begin
      owners.push_back(table_pid(i % 2, 1400 + i));
      void'(grant_new(owners[i], 32));
    end
    wait_idle(20000, "retransmission burst", 1'b0);
    eg_ready_percent = 100;
    wait_cycles(10);
    for (int i = 0; i < 6; i++) void'(grant_retx(owners[i]));
    accept_span(6, 200, first, last);
    if (last - first != 5)
      fail($sformatf("six retransmissions with egress idle taken over %0d edges, expected 6", last - first + 1));
    else
      note("six retransmissions with egress idle taken in six consecutive cycles");
    wait_idle(5000, "retransmission burst", 1'b0);

    eg_ready_percent = 0;
    wait_cycles(10);
    foreach (owners[i]) void'(grant_retx(owners[i]));
    void'(grant_new(table_pid(0, 1450), 64));
    accept_span(11, 200, first, last);
    if (last - first != 10)
      fail($sformatf("ten retransmissions and a new grant with egress held taken over %0d edges, expected 11",
                     last - first + 1));
    else
      note("ten retransmissions and a new grant with egress held taken in eleven consecutive cycles");
    wait_cycles(20);
    eg_ready_percent = 100;
    wait_idle(5000, "retransmission burst", 1'b0);

    ack_all("ownership");
    check_free("ownership");
    check_errors("ownership");
  endtask
