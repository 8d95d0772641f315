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

  task automatic test_hidden();
    int rows[2] = '{1720, 1724};

    // Process numbers with bit 2 clear, since the ownership cases all have it set
    subcase("retransmission of a process whose new block waits on egress");
    foreach (rows[i])
      retx_before_first_beat(table_pid(i, rows[i]), 1'b1, 150,
                             $sformatf("retransmission of process %0d before its new block", table_pid(i, rows[i])));

    subcase("retransmission beside another process's waiting block");
    foreach (rows[i])
      retx_beside_new_block(table_pid(i, rows[i]), table_pid(i, rows[i]) + 4, 150,
                            $sformatf("retransmission of process %0d beside process %0d", table_pid(i, rows[i]),
                                      table_pid(i, rows[i]) + 4));
    ack_all("hidden");
  endtask
