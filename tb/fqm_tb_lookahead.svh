// Bearer switches with the next bearer opened and walked ahead

  // Bearer 0 fills the block exactly, or to within two bytes, while bearer
  // 1 is already walked. Bearer 1 must stay whole for the next grant.
  task automatic lookahead_full(int ue, int extra);
    int       tag;
    grant_rec rec;
    for (int i = 0; i < 10 + extra; i++) send_pdu(ue * 4, 100);
    for (int i = 0; i < 4; i++) send_pdu(ue * 4 + 1, 100);
    wait_idle(20000, "look-ahead fill");
    wait_cycles(80);
    tag = grant_new(ue * 16, 1020 + extra);
    wait_block(tag, 20000, rec);
    wait_idle(20000, "look-ahead, full block");
    tag = grant_new(ue * 16 + 1, 2000);
    wait_block(tag, 20000, rec);
    wait_idle(20000, "look-ahead, rest");
  endtask

  // One PDU on every bearer, so each switch follows a close closely
  task automatic lookahead_short(int ue, int length);
    int       tag;
    grant_rec rec;
    for (int b = 0; b < 4; b++) send_pdu(ue * 4 + b, length);
    wait_idle(20000, "short bearers fill");
    wait_cycles(80);
    tag = grant_new(ue * 16, 512);
    wait_block(tag, 20000, rec);
    wait_idle(20000, "short bearers");
  endtask

  task automatic test_lookahead();
    subcase("block filled by bearer 0 while bearer 1 is walked ahead");
    for (int extra = 0; extra < 3; extra++) lookahead_full(60 + extra, extra);
    subcase("one PDU on every bearer");
    for (int r = 0; r < 4; r++) lookahead_short(70 + r, 20 + 10 * r);
    ack_all("look-ahead");
    settle("look-ahead end");
  endtask
