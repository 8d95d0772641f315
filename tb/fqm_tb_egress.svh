// Egress rate over blocks that wait ready

  // Block sizes, one per round. A block of 16 bytes is one beat from one
  // cell, so egress then reads a cell for every beat.
  int egress_sizes[$] = '{16, 32, 33, 48, 64, 65, 96, 128, 160, 192, 1000};
  int egress_mixed[8] = '{33, 100, 16, 65, 200, 48, 130, 64};
  int retx_sizes[$]   = '{16, 32, 33, 64, 128, 160};

  // One PDU that fills a block of this size, so that every byte of the
  // block is data and a wrong cell shows
  function automatic int filling_pdu(int size);
    return (size - 2 <= 255) ? size - 2 : size - 3;
  endfunction

  // The blocks must leave back to back: with eg_tready held high from the
  // first beat, one beat a cycle (interface chapter, Egress). With
  // after_first set, the first block only marks the start, and the rest
  // must follow its last beat without a gap.
  function automatic void check_back_to_back(int tags[$], bit after_first, string what);
    longint first = -1;
    longint last = -1;
    int     beats = 0;
    longint span;
    foreach (tags[i]) begin
      grant_rec rec;
      if (!done_by_tag.exists(tags[i]) || done_by_tag[tags[i]] == null) begin
        fail($sformatf("%s: block with tag %0d did not leave", what, tags[i]));
        return;
      end
      rec = done_by_tag[tags[i]];
      if (after_first && i == 0) begin
        note($sformatf("%s: first block %0d beats in %0d cycles", what, beats_of(rec.size),
                       rec.last_cycle - rec.first_cycle + 1));
        first = rec.last_cycle + 1;
        continue;
      end
      beats += beats_of(rec.size);
      if (first < 0 || rec.first_cycle < first) first = rec.first_cycle;
      if (rec.last_cycle > last) last = rec.last_cycle;
    end
    span = last - first + 1;
    note($sformatf("%s: %0d beats in %0d cycles, %0.2f a cycle", what, beats, span, real'(beats) / real'(span)));
    if (span != beats)
      fail($sformatf("%s: %0d beats took %0d cycles, expected one beat a cycle", what, beats, span));
  endfunction

  // Eight new blocks built while eg_tready is low, then sent
  task automatic held_blocks(int sizes[8], int harq, string what);
    int tags[$];
    int wait_for = 200;
    eg_ready_percent = 100;
    for (int i = 0; i < 8; i++) send_pdu((100 + i) * 4, filling_pdu(sizes[i]));
    wait_idle(5000, what);
    eg_ready_percent = 0;
    wait_cycles(2);
    for (int i = 0; i < 8; i++) begin
      tags.push_back(grant_new((100 + i) * 16 + harq, sizes[i]));
      wait_for += beats_of(sizes[i]) + 60;
    end
    wait_cycles(wait_for);
    if (outstanding_blocks() != 8) fail($sformatf("%s: %0d blocks waiting, expected 8", what, outstanding_blocks()));
    eg_ready_percent = 100;
    wait_idle(20000, what, 1'b0);
    check_back_to_back(tags, 1'b0, what);
  endtask

  // Sixteen stored blocks retransmitted by grants in consecutive cycles.
  // The first one finds egress idle and leaves at the retransmission
  // latency while its chain is still walked, so for blocks of three or more
  // cells its own beats are not back to back, and the rate is checked from
  // its last beat on.
  task automatic retx_blocks(int size, int harq, string what);
    int pids[$];
    int tags[$];
    eg_ready_percent = 100;
    for (int i = 0; i < 16; i++) begin
      pids.push_back((120 + i) * 16 + harq);
      send_pdu((120 + i) * 4, filling_pdu(size));
    end
    wait_idle(5000, what);
    foreach (pids[i]) void'(grant_new(pids[i], size));
    wait_idle(20000, what, 1'b0);
    foreach (pids[i]) tags.push_back(grant_retx(pids[i]));
    wait_idle(20000, what, 1'b0);
    check_back_to_back(tags, 1'b1, what);
  endtask

  task automatic test_egress_new();
    ack_all();
    subcase("eight new blocks of one size waiting in egress");
    foreach (egress_sizes[k]) begin
      int sizes[8];
      foreach (sizes[i]) sizes[i] = egress_sizes[k];
      held_blocks(sizes, k, $sformatf("new blocks of %0d bytes", egress_sizes[k]));
      ack_all();
    end

    subcase("eight new blocks of mixed sizes waiting in egress");
    held_blocks(egress_mixed, 15, "new blocks of mixed sizes");
    ack_all();
    check_free("egress rate");
    check_errors("egress rate");
  endtask

  task automatic test_egress_retx();
    ack_all();
    subcase("sixteen retransmissions granted back to back");
    foreach (retx_sizes[k]) begin
      retx_blocks(retx_sizes[k], k, $sformatf("retransmissions of %0d bytes", retx_sizes[k]));
      ack_all();
    end
    check_free("retransmission rate");
    check_errors("retransmission rate");
  endtask

