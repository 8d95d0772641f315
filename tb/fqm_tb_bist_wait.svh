// BIST started while grants, engines or ingress wait for cells

  // Starts BIST and waits for the march. New grants that have not left by
  // then are dropped, so the scoreboard forgets them. ended is 0 when the
  // run never got to the march or never finished.
  task automatic bist_with_waiters(string what, output bit ended);
    logic [31:0] status;
    logic [31:0] cycles;
    longint      start = cycle;
    int          dropped[$];

    ended = 1'b0;
    start_bist();
    do begin
      wait_cycles(200);
      reg_read(REG_BIST_STATUS, status);
    end while (status[1:0] == 2'b00 && cycle - start < 45000);
    if (status[1:0] == 2'b00) begin
      fail($sformatf("%s: BIST_STATUS 0x%08x %0d cycles after the start, neither busy nor done", what, status,
                     cycle - start));
      return;
    end

    foreach (sb_by_tag[tag]) if (!sb_by_tag[tag].retx) dropped.push_back(tag);
    foreach (dropped[i]) begin
      note($sformatf("%s: grant of process %0d (tag %0d) dropped by BIST", what, sb_by_tag[dropped[i]].pid,
                     dropped[i]));
      done_by_tag[dropped[i]] = null;
      sb_by_tag.delete(dropped[i]);
    end

    finish_bist(start, status, cycles);
    if (!status[BIST_STATUS_DONE]) return;
    note($sformatf("%s: BIST_CYCLES %0d", what, cycles));
    check_bist_pass(status, cycles);
    ended = 1'b1;
  endtask

  // Only a core reset brings back a block whose BIST never ended
  task automatic recover_from_hang();
    ing_auto = 1'b0;
    bist_requested = 1'b0;
    bist_quiet = 1'b0;
    power_up();
  endtask

  // Notes where the port stopped and checks that it is the expected place
  function automatic int port_stop(string what, int size, bit mid_pdu);
    int beat = ing_mon_active ? ing_mon_data.size() / 16 : 0;
    if (ing_mon_active != mid_pdu)
      fail($sformatf("%s: port stopped %s a PDU", what, ing_mon_active ? "inside" : "between"));
    else if (mid_pdu)
      note($sformatf("%s: port stopped after beat %0d of %0d", what, beat, beats_of(size)));
    else
      note($sformatf("%s: port stopped after a %0d-beat PDU", what, beats_of(size)));
    return beat;
  endfunction

  task automatic test_bist_wait();
    logic [31:0] value;
    bit          ended;
    int          beat;
    int          discarded;
    int          engine_pid = 231 * 16 + 2;
    int          waiting_pid = 230 * 16 + 5;
    int          engine_tag;
    int          waiting_tag;

    // One-beat PDUs take the pool to a raised floor, and padding blocks then
    // leave 10 cells. A grant of 10 cells starts, and its engine may wait for
    // cells held by other allocators. A grant of 63 cells waits for the pool.
    subcase("BIST with an engine, a grant and ingress waiting for cells");
    set_floor(300);
    set_ingress(140, 32, 16);
    wait_ingress_stall();
    ing_auto = 1'b0;
    check_floor("one-beat PDUs");
    void'(grant_new(100 * 16, 256 * 32));
    void'(grant_new(101 * 16, 34 * 32));
    wait_idle(5000, "padding blocks", 1'b0);
    reg_read(REG_FREE_COUNT, value);
    if (value != 10) fail($sformatf("FREE_COUNT %0d after the padding blocks, expected 10", value));
    engine_tag = grant_new(engine_pid, 320);
    waiting_tag = grant_new(waiting_pid, 2000);
    wait_cycles(300);
    reg_read(REG_FREE_COUNT, value);
    note($sformatf("FREE_COUNT %0d, block of 10 cells %s, block of 63 cells %s", value,
                   done_by_tag.exists(engine_tag) ? "sent" : "not sent",
                   done_by_tag.exists(waiting_tag) ? "sent" : "not sent"));
    reg_read(REG_STATUS, value);
    if (value[2:0] != 3'b011) fail($sformatf("STATUS 0x%08x before BIST", value));
    void'(port_stop("one-beat PDUs", 16, 1'b0));
    discarded = ing_discarded_beats;

    bist_with_waiters("waiting for cells", ended);
    if (ended) begin
      set_floor(reset_floor);
      wait_idle(5000, "after BIST");
      if (ing_discarded_beats != discarded) fail("beats discarded after BIST with no PDU cut");
      check_free("after BIST");
      check_errors("after BIST");
      void'(grant_retx(waiting_pid));
      wait_idle(5000, "retransmission after BIST", 1'b0);
      check_errors("retransmission for the process of the dropped grant");
      settle("after BIST");
    end else begin
      recover_from_hang();
    end

    // 1,840-byte PDUs stop 200 cells into the pool, in their fourth PDU
    subcase("BIST with ingress stopped inside a PDU");
    set_floor(NUM_CELLS - 200);
    set_ingress(140, 32, 1840);
    wait_ingress_stall();
    ing_auto = 1'b0;
    check_floor("1,840-byte PDUs");
    beat = port_stop("1,840-byte PDUs", 1840, 1'b1);
    discarded = ing_discarded_beats;

    bist_with_waiters("inside a PDU", ended);
    if (!ended) return;
    set_floor(reset_floor);
    wait_idle(5000, "rest of the cut PDU");
    if (ing_discarded_beats - discarded != beats_of(1840) - beat)
      fail($sformatf("%0d beats discarded after BIST, the cut PDU had %0d left", ing_discarded_beats - discarded,
                     beats_of(1840) - beat));
    check_free("after the cut PDU");
    settle("inside a PDU");
  endtask
