// Retransmissions and feedback that wait inside the block as a new block's first beat is presented

  // R0 to R27 own one-cell blocks and p owns nothing. With egress stopped on
  // R0's retransmission, p's new block waits behind it, and retransmissions
  // for R1 onwards and then for p come back to back. Egress and the HARQ
  // unit take 17 of them, so the last ones still wait in the grant unit's
  // skid when egress presents p's first beat. Every retransmission for p
  // accepted before that cycle must be refused and send nothing.
  task automatic retx_wait_first_beat(int ahead, int repeats, string what);
    int          owners[$];
    int          p = 245 * 16;
    int          r0_tag;
    int          p_tag;
    int          p_retx_tags[$];
    longint      p_accepts[$];
    longint      p_first = -1;
    longint      grt0;
    longint      first_accept = -1;
    longint      start;
    bit          watching = 1'b1;
    bit          sent[int];
    int          refused;
    logic [31:0] count0;
    logic [31:0] count1;

    for (int i = 0; i < 28; i++) owners.push_back(table_pid(i % 2, 1860 + i));
    foreach (owners[i])
      if (!model.owned[owners[i]]) void'(grant_new(owners[i], 32));
    if (model.owned[p]) send_fb(p, 1'b1);
    wait_idle(20000, what, 1'b0);
    reg_read(REG_ERR_COUNT0 + 4 * ERR_RETX_UNOWNED, count0);

    eg_ready_percent = 0;
    r0_tag = grant_retx(owners[0]);
    while (!(eg_tvalid && eg_tuser == 16'(r0_tag))) @(negedge clk);
    p_tag = grant_new(p, 32);
    wait_cycles(200);

    grt0 = grt_accepted;
    for (int i = 1; i <= ahead; i++) void'(grant_retx(owners[i]));
    for (int k = 0; k < repeats; k++) p_retx_tags.push_back(grant_retx(p));

    // Egress is watched from here for p's first beat and for any beat that
    // carries the tag of one of p's retransmissions.
    fork
      while (watching) begin
        @(negedge clk);
        if (eg_tvalid && eg_tuser == 16'(p_tag) && p_first < 0) p_first = cycle;
        foreach (p_retx_tags[k])
          if (eg_tvalid && eg_tuser == 16'(p_retx_tags[k])) sent[k] = 1'b1;
      end
    join_none

    start = cycle;
    while (grt_accepted < grt0 + ahead + repeats && cycle - start < 2000) begin
      @(negedge clk);
      if (grt_accepted > grt0 && first_accept < 0) first_accept = grt_last_accept;
      if (grt_accepted > grt0 + ahead + p_accepts.size()) p_accepts.push_back(grt_last_accept);
      if (first_accept >= 0 && cycle >= first_accept + 150) eg_ready_percent = 100;
    end
    if (grt_accepted < grt0 + ahead + repeats)
      fail($sformatf("%s: %0d of %0d retransmissions accepted", what, grt_accepted - grt0, ahead + repeats));
    while (cycle < first_accept + 150) @(negedge clk);
    eg_ready_percent = 100;
    wait_idle(20000, what, 1'b0);
    watching = 1'b0;
    @(negedge clk);

    if (!(done_by_tag.exists(p_tag) && done_by_tag[p_tag] != null))
      fail($sformatf("%s: new block of p not sent", what));
    refused = 0;
    foreach (p_accepts[k]) begin
      if (p_first >= 0 && p_accepts[k] >= p_first)
        fail($sformatf("%s: retransmission %0d for p accepted at cycle %0d, not before p's first beat at %0d",
                       what, k, p_accepts[k], p_first));
      else
        refused++;
      note($sformatf("%s: retransmission %0d for p accepted %0d cycles before p's first beat", what, k,
                     p_first - p_accepts[k]));
    end
    foreach (sent[k])
      fail($sformatf("%s: retransmission %0d for p, accepted before p's first beat, sent on egress", what, k));
    reg_read(REG_ERR_COUNT0 + 4 * ERR_RETX_UNOWNED, count1);
    if (count1 - count0 != refused)
      fail($sformatf("%s: ERR_COUNT RETX_UNOWNED rose by %0d, expected %0d", what, count1 - count0, refused));
    else
      note($sformatf("%s: %0d RETX_UNOWNED counted, nothing sent for p's retransmissions", what, refused));
    check_free_settled(what);
    check_errors(what);
    send_fb(p, 1'b1);
    wait_idle(5000, what, 1'b0);
  endtask

  // The same for feedback. Egress holds a retransmission of h, p's new block
  // and a retransmission of h2's 2,048-byte block behind it. The ACKs of h2
  // and 127 other processes of table 1 fill that table's free queue, which
  // stays full until egress has read h2's block, so NACKs for p accepted next
  // wait in the feedback skid while p's first beat is presented. Each must
  // count FB_UNOWNED, and p's new block must stay owned.
  task automatic fb_wait_first_beat(bit other_first, int repeats, string what);
    int          owners[$];
    int          h = table_pid(0, 1990);
    int          h2 = table_pid(1, 1991);
    int          p = 245 * 16;
    int          h_tag;
    int          p_tag;
    int          tag;
    longint      fb0;
    longint      p_first = -1;
    longint      start;
    int          queued;
    logic [31:0] count0;
    logic [31:0] count1;

    for (int i = 0; i < 128; i++) owners.push_back(table_pid(1, 1000 + i));
    if (!model.owned[h]) void'(grant_new(h, HOLD_BYTES));
    if (!model.owned[h2]) void'(grant_new(h2, 2048));
    foreach (owners[i])
      if (!model.owned[owners[i]]) void'(grant_new(owners[i], 32));
    if (model.owned[p]) send_fb(p, 1'b1);
    wait_idle(40000, what, 1'b0);
    reg_read(REG_ERR_COUNT0 + 4 * ERR_FB_UNOWNED, count0);

    eg_ready_percent = 0;
    h_tag = grant_retx(h);
    while (!(eg_tvalid && eg_tuser == 16'(h_tag))) @(negedge clk);
    p_tag = grant_new(p, 32);
    wait_cycles(200);
    void'(grant_retx(h2));
    wait_cycles(20);

    fb0 = fb_accepted;
    send_fb(h2, 1'b1);
    for (int i = 0; i < 127; i++) send_fb(owners[i], 1'b1);
    if (other_first) send_fb(owners[127], 1'b1);
    for (int k = 0; k < repeats; k++) send_fb(p, 1'b0);
    queued = 128 + other_first + repeats;
    start = cycle;
    while (fb_accepted < fb0 + queued && cycle - start < 2000) @(negedge clk);
    if (fb_accepted < fb0 + queued)
      fail($sformatf("%s: %0d of %0d feedbacks accepted", what, fb_accepted - fb0, queued));
    wait_cycles(20);

    eg_ready_percent = 100;
    while (p_first < 0 && cycle - start < 4000) begin
      @(negedge clk);
      if (eg_tvalid && eg_tuser == 16'(p_tag)) p_first = cycle;
    end
    wait_idle(20000, what, 1'b0);
    if (!(done_by_tag.exists(p_tag) && done_by_tag[p_tag] != null))
      fail($sformatf("%s: new block of p not sent", what));
    if (fb_last_accept >= p_first)
      fail($sformatf("%s: last NACK for p accepted at cycle %0d, not before p's first beat at %0d", what,
                     fb_last_accept, p_first));
    reg_read(REG_ERR_COUNT0 + 4 * ERR_FB_UNOWNED, count1);
    if (count1 - count0 != repeats)
      fail($sformatf("%s: ERR_COUNT FB_UNOWNED rose by %0d, expected %0d", what, count1 - count0, repeats));
    else
      note($sformatf("%s: %0d FB_UNOWNED counted", what, repeats));

    // p still owns its new block
    tag = grant_retx(p);
    wait_idle(5000, what, 1'b0);
    if (!(done_by_tag.exists(tag) && done_by_tag[tag] != null))
      fail($sformatf("%s: retransmission of p's new block not sent", what));
    check_free_settled(what);
    check_errors(what);
    send_fb(p, 1'b1);
    wait_idle(5000, what, 1'b0);
  endtask

  task automatic test_retx_wait();
    subcase("retransmissions for a process ahead of its new block's first beat, none left in the grant skid");
    for (int ahead = 4; ahead <= 15; ahead++)
      retx_wait_first_beat(ahead, 1, $sformatf("%0d retransmissions, then one for p", ahead));
    retx_wait_first_beat(15, 2, "15 retransmissions, then two for p");

    subcase("retransmissions for a process waiting in the grant skid at its new block's first beat");
    retx_wait_first_beat(17, 1, "17 retransmissions, then one for p");
    retx_wait_first_beat(16, 2, "16 retransmissions, then two for p");

    subcase("feedback for a process waiting in the feedback skid at its new block's first beat");
    fb_wait_first_beat(1'b0, 1, "NACK for p in the first skid entry");
    fb_wait_first_beat(1'b1, 1, "NACK for p in the second skid entry");
    fb_wait_first_beat(1'b0, 2, "NACKs for p in both skid entries");

    ack_all("retransmission wait");
    check_free("retransmission wait");
    check_errors("retransmission wait");
  endtask
