// rst_n alone in the middle of an ingress PDU, with an upstream that is not reset

  // The upstream keeps its beat valid through the reset and then sends the
  // rest, which must be taken and discarded up to ing_tlast.
  task automatic cut_by_reset(int length, int taken, bit phase, string what);
    ing_item     item = make_pdu(36, length);
    logic [31:0] value;
    ing_hold_in_reset = 1'b1;
    ing_queue.push_back(item);
    while (!(ing_current == item && ing_beat >= taken)) @(negedge clk);
    core_reset(16, 1'b0, phase);
    check_after_core_reset(what);
    while (ing_busy()) @(negedge clk);
    wait_cycles(40);
    ing_hold_in_reset = 1'b0;
    reg_read(REG_FREE_COUNT, value);
    if (value != NUM_CELLS)
      fail($sformatf("%s: FREE_COUNT %0d once the rest of the cut PDU was sent, expected %0d", what, value,
                     NUM_CELLS));
    else
      note($sformatf("%s: FREE_COUNT %0d once the rest of the cut PDU was sent", what, value));
    check_queue(36, what);
    check_errors(what);

    // The next PDU is taken whole on its own queue
    send_pdu(37, 300);
    wait_idle(5000, what);
    check_queue(37, what);
    settle(what);
  endtask

  task automatic test_reset_cut();
    int lengths[4] = '{1000, 1500, 2000, 1234};
    int takes[4] = '{2, 17, 41, 63};

    for (int i = 0; i < 4; i++) begin
      subcase($sformatf("rst_n after %0d beats of a %0d-byte PDU", takes[i], lengths[i]));
      cut_by_reset(lengths[i], takes[i], i[0], $sformatf("cut after %0d beats", takes[i]));
    end

    subcase("rst_n with the port between PDUs");
    send_pdu(40, 200);
    wait_idle(5000, "between PDUs");
    core_reset(16);
    check_after_core_reset("between PDUs");
    send_pdu(41, 200);
    wait_idle(5000, "between PDUs");
    check_queue(41, "between PDUs");
    settle("between PDUs");

    subcase("rst_n twice within one PDU");
    begin
      ing_item item = make_pdu(36, 1800);
      ing_hold_in_reset = 1'b1;
      ing_queue.push_back(item);
      while (!(ing_current == item && ing_beat >= 5)) @(negedge clk);
      core_reset(16);
      while (!(ing_current == item && ing_beat >= 40)) @(negedge clk);
      core_reset(16, 1'b0, 1'b0);
      check_after_core_reset("two resets");
      while (ing_busy()) @(negedge clk);
      ing_hold_in_reset = 1'b0;
      send_pdu(38, 100);
      wait_idle(5000, "two resets");
      reg_expect(REG_FREE_COUNT, NUM_CELLS - pdu_cells(100), 32'h1FFF, "two resets: ");
      check_queue(38, "two resets");
      settle("two resets");
    end
  endtask
