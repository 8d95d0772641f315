// Retransmissions against processes filed as hidden

  // P owns a sent block and a new block of Q waits on egress behind a long
  // one. Q differs from P in one bit of the process number, and a
  // retransmission of P must still be sent.
  task automatic retx_beside_new_block(int p, int q, int delay, string what);
    int long_pid = table_pid(1, 1900);
    int block_tag;
    int retx_tag;

    if (!model.owned[p]) begin
      block_tag = grant_new(p, 96);
      wait_tag(block_tag);
    end

    eg_ready_percent = 25;
    block_tag = grant_new(long_pid, 3000);
    while (!(eg_tvalid && eg_tuser == 16'(block_tag))) @(negedge clk);
    block_tag = grant_new(q, 150);
    wait_cycles(delay);
    if (done_by_tag.exists(block_tag) || (eg_tvalid && eg_tuser == 16'(block_tag)))
      fail($sformatf("%s: block of process %0d presented before the retransmission", what, q));
    retx_tag = grant_retx(p);
    eg_ready_percent = 100;
    wait_idle(20000, what, 1'b0);

    if (!(done_by_tag.exists(retx_tag) && done_by_tag[retx_tag] != null))
      fail($sformatf("%s: retransmission of process %0d not sent", what, p));
    check_free_settled(what);
    check_errors(what);
    send_fb(long_pid, 1'b1);
    send_fb(q, 1'b1);
    send_fb(p, 1'b1);
    wait_idle(5000, what, 1'b0);
  endtask

  // Fourteen processes of one table that own nothing are granted new blocks
  // while egress is stopped behind a long one. Egress's request queue then
  // fills, and the entry writes that get in fill half of the sixteen hidden
  // slots (table 0 from the lowest, table 1 from the highest). A
  // retransmission of each process must be refused before its new block is
  // presented. Rows with bit 1 clear give process numbers with bit 2 clear.
  task automatic retx_every_slot(int table_index, string what);
    int long_pid = table_pid(1 - table_index, 1900);
    int owners[$];
    int block_tags[$];
    int retx_tags[$];
    int long_tag;

    for (int i = 0; i < 14; i++) owners.push_back(table_pid(table_index, 1600 + 4 * (i / 2) + i % 2));
    foreach (owners[i])
      if (model.owned[owners[i]]) send_fb(owners[i], 1'b1);
    wait_idle(20000, what, 1'b0);

    eg_ready_percent = 25;
    long_tag = grant_new(long_pid, 3000);
    while (!(eg_tvalid && eg_tuser == 16'(long_tag))) @(negedge clk);
    eg_ready_percent = 0;
    foreach (owners[i]) block_tags.push_back(grant_new(owners[i], 150));
    wait_cycles(1000);
    foreach (block_tags[i])
      if (done_by_tag.exists(block_tags[i]) || (eg_tvalid && eg_tuser == 16'(block_tags[i])))
        fail($sformatf("%s: block of process %0d presented before its retransmission", what, owners[i]));

    foreach (owners[i]) retx_tags.push_back(grant_retx(owners[i]));
    wait_cycles(100);
    eg_ready_percent = 100;
    wait_idle(20000, what, 1'b0);

    foreach (retx_tags[i])
      if (!done_by_tag.exists(retx_tags[i]))
        fail($sformatf("%s: retransmission of process %0d neither sent nor refused", what, owners[i]));
      else if (done_by_tag[retx_tags[i]] != null)
        fail($sformatf("%s: retransmission of process %0d sent before its new block", what, owners[i]));
    check_free_settled(what);
    check_errors(what);
    send_fb(long_pid, 1'b1);
    foreach (owners[i]) send_fb(owners[i], 1'b1);
    wait_idle(5000, what, 1'b0);
  endtask

  task automatic test_hidden();
    int rows[2] = '{1720, 1724};

    subcase("retransmissions of processes whose new blocks wait on egress");
    for (int t = 0; t < 2; t++)
      retx_every_slot(t, $sformatf("retransmissions before new blocks, table %0d", t));

    subcase("retransmission beside another process's waiting block");
    foreach (rows[i])
      retx_beside_new_block(table_pid(i, rows[i]), table_pid(i, rows[i]) + 4, 150,
                            $sformatf("retransmission of process %0d beside process %0d", table_pid(i, rows[i]),
                                      table_pid(i, rows[i]) + 4));
    ack_all("hidden");
  endtask
