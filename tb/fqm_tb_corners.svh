// Corner cases at timing edges: claims, queue room, reset edges, BIST cut by reset

  // A PDU appended while the engine claims its queue empty
  task automatic claim_race(int ue, int bearer, int first_length, int gap);
    int      pid = free_pid(ue);
    ing_item item;
    if (pid < 0) begin
      ack_all("claim race");
      pid = free_pid(ue);
    end
    send_pdu(ue * 4 + bearer, first_length);
    wait_idle(5000, "claim race setup");
    @(negedge clk);
    item = make_pdu(ue * 4 + bearer, 12);
    item.gap = gap;
    ing_queue.push_back(item);
    void'(grant_new(pid, 64));
    wait_idle(5000, "claim race");
  endtask

  // PDUs around a queue's room, each far enough behind the last update of
  // its queue that the descriptor is read from its table, and then back to back
  task automatic queue_room(string what);
    int limit = 1000;
    int qid = 170 * 4 + 1;
    int lengths[$] = '{1001, 1000, 1, 1500, 2000, 600};
    set_queue_limit(limit);
    foreach (lengths[i]) begin
      send_pdu(qid + 4 * (i / 3), lengths[i], 40);
      wait_idle(5000, what);
    end
    send_pdu(qid + 4, 400, 40);
    send_pdu(qid + 4, 1);
    send_pdu(qid + 8, 1100, 40);
    send_pdu(qid + 8, 999);
    send_pdu(qid + 8, 2);
    wait_idle(5000, what);
    for (int k = 0; k < 3; k++) check_queue(qid + 4 * k, what);
    check_errors(what);
    drain_all(what);
    set_queue_limit(RESET_QUEUE_LIMIT);
  endtask

  // rst_n falls in the middle of a long block. The core logic is reset from
  // the seventh edge after the fall, so egress goes on sending the block
  // until that edge and is quiet after it.
  task automatic reset_in_block(string what);
    int       ue = 175;
    int       size = 4096;
    int       tag;
    int       beats[$];
    string    edges = "";
    bytes_t   expected;
    int       position;
    for (int i = 0; i < 8; i++) send_pdu(ue * 4 + (i & 3), 500);
    wait_idle(5000, what);
    expected = model.build_block(ue, size);
    eg_ready_percent = 100;
    tag = grant_new(ue * 16, size);
    while (!(eg_mon_active && eg_mon_tag == tag && eg_mon_data.size() >= 40 * 16)) @(negedge clk);
    position = eg_mon_data.size();
    rst_n = 1'b0;
    for (int edge_index = 1; edge_index <= 12; edge_index++) begin
      if (eg_tvalid && eg_tready) begin
        beats.push_back(edge_index);
        edges = {edges, $sformatf(" %0d", edge_index)};
        for (int k = 0; k < 16; k++) begin
          if (eg_tdata[8 * k +: 8] != expected[position])
            fail($sformatf("%s: byte %0d of the block is 0x%02x at edge %0d after rst_n fell, expected 0x%02x",
                           what, position, eg_tdata[8 * k +: 8], edge_index, expected[position]));
          position++;
        end
      end
      @(negedge clk);
    end
    if (beats.size() != 7 || beats[0] != 1 || beats[6] != 7)
      fail($sformatf("%s: egress sent %0d beats after rst_n fell (at edges%s), expected one at each of edges 1 to 7",
                     what, beats.size(), edges));
    wait_cycles(4);
    if (eg_tvalid) fail($sformatf("%s: eg_tvalid high during the core reset", what));
    @(negedge clk);
    rst_n = 1'b1;
    check_after_core_reset(what);
  endtask

  // BIST cut by rst_n in mid-march, then a whole run from an idle datapath.
  // The march starts 17 cycles after the readies fall (registers chapter,
  // BIST_CYCLES), and the cut puts the seventh edge after the fall of rst_n
  // on a data bank row at the end of a march element.
  task automatic bist_cut(int offset, string what);
    logic [31:0] status;
    logic [31:0] cycles;
    longint      fall;
    bist_requested = 1'b1;
    fork
      reg_write(REG_BIST_CTRL, 32'h1);
      begin
        while (ing_tready) @(negedge clk);
        fall = cycle;
      end
    join
    while (cycle < fall + offset - 7) @(negedge clk);
    bist_requested = 1'b0;
    bist_quiet = 1'b0;
    rst_n = 1'b0;
    wait_cycles(16);
    rst_n = 1'b1;
    check_after_core_reset(what);
    begin
      longint start = cycle;
      start_bist();
      wait_cycles(400);
      finish_bist(start, status, cycles);
    end
    check_bist_pass(status, cycles);
    if (cycles < BIST_FIXED_CYCLES + 257 || cycles > BIST_FIXED_CYCLES + 264)
      fail($sformatf("%s: BIST_CYCLES %0d from an idle datapath, expected %0d plus 257 to 264", what, cycles,
                     BIST_FIXED_CYCLES));
  endtask

  task automatic test_corners();
    subcase("PDU appended while the engine claims its queue empty");
    // Queue q sits in descriptor table q % 8, and each table has its own
    // broadcast, so the sweep runs on a queue of every table
    for (int table_index = 0; table_index < 8; table_index++)
      for (int gap = 0; gap < 56; gap++)
        claim_race(160 + (table_index >> 2) + 2 * (gap & 1), table_index & 3, 10 + (gap & 15), gap);
    drain_all("claim race");
    check_free("claim race");
    check_errors("claim race");

    subcase("queue filled to the byte at its limit, and PDUs longer than the limit");
    queue_room("queue room");

    // The last row of element e of the 256-row march is read and written
    // 256 + 512 e - 2 and - 1 cycles into it. Each cut lands one cycle later
    // in its element than the one before.
    subcase("BIST cut by rst_n at the end of a march element, then a whole run");
    for (int element = 1; element <= 3; element++)
      bist_cut(17 + 256 + 512 * element - 2 + (element - 2), $sformatf("BIST cut in element %0d", element));

    subcase("rst_n in the middle of a block");
    reset_in_block("reset in a block");
    settle("after the reset in a block");
  endtask
