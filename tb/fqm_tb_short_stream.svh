// Grants and status reads under a stream of one-cell PDUs

  bit stream_on;
  int stream_queues[$];

  // Keeps ing_tvalid high with PDUs of 1 to 30 bytes, one cell each
  task automatic short_pdu_stream();
    while (stream_on) begin
      while (ing_queue.size() < 4)
        send_pdu(stream_queues[$urandom_range(stream_queues.size() - 1, 0)], $urandom_range(30, 1));
      @(negedge clk);
    end
  endtask

  task automatic start_stream(int queues[$]);
    stream_queues = queues;
    stream_on = 1'b1;
    fork
      short_pdu_stream();
    join_none
  endtask

  task automatic stop_stream(string what);
    stream_on = 1'b0;
    ing_queue.delete();
    wait_idle(20000, what);
  endtask

  // Waits for a new block and gives the cycles from its grant to its first beat
  task automatic timed_grant(int ue, int size, string what, output longint latency);
    int       pid = free_pid(ue);
    int       tag;
    grant_rec rec;
    longint   start = cycle;
    latency = -1;
    if (pid < 0) begin
      fail($sformatf("%s: no free process for UE %0d", what, ue));
      return;
    end
    tag = grant_new(pid, size);
    while (!done_by_tag.exists(tag) && cycle - start < 4000) @(negedge clk);
    if (!done_by_tag.exists(tag)) begin
      fail($sformatf("%s: no beat of the %0d-byte block of UE %0d in 4000 cycles (%0d PDUs taken meanwhile)",
                     what, size, ue, model.pdus_in + model.pdus_dropped));
      return;
    end
    rec = done_by_tag[tag];
    latency = rec.first_cycle - rec.cycle;
  endtask

  // A new grant waits only for cells, an engine and its UE, so the stream
  // may slow the build by sharing the banks and the descriptor pipeline but
  // never hold it off. The block must come within one and a half times the
  // cycles that the same grant takes with ingress quiet.
  task automatic stream_grant(int ue, int size, int lengths[$], int bearers[$], int queues[$], int limit,
                              string what);
    longint quiet;
    longint loaded;
    foreach (lengths[i]) send_pdu(ue * 4 + bearers[i], lengths[i]);
    wait_idle(10000, what);
    timed_grant(ue, size, {what, ", ingress quiet"}, quiet);
    foreach (lengths[i]) send_pdu(ue * 4 + bearers[i], lengths[i]);
    wait_idle(10000, what);
    set_queue_limit(limit);
    start_stream(queues);
    wait_cycles(2);
    timed_grant(ue, size, what, loaded);
    if (quiet < 0 || loaded < 0) return;
    if (loaded > quiet + quiet / 2)
      fail($sformatf("%s: first beat of the %0d-byte block %0d cycles after its grant, %0d with ingress quiet",
                     what, size, loaded, quiet));
    else
      note($sformatf("%s: first beat of the %0d-byte block %0d cycles after its grant, %0d with ingress quiet",
                     what, size, loaded, quiet));
  endtask

  // A status read during the stream sees the drops of every PDU appended
  // before it, and PDUs still between the port and the descriptor pipeline
  // may be missing.
  task automatic stream_status(int qid, string what);
    logic [31:0] bytes;
    logic [31:0] drops;
    int          earlier = model.queues[qid].drops;
    queue_status(qid, bytes, drops);
    if (bytes != model.queues[qid].bytes)
      fail($sformatf("%s: queue %0d QSTAT_BYTES %0d, expected %0d", what, qid, bytes, model.queues[qid].bytes));
    if (drops + 8 < earlier || drops > model.queues[qid].drops)
      fail($sformatf("%s: queue %0d QSTAT_DROPS %0d, expected %0d to %0d", what, qid, drops, earlier - 8,
                     model.queues[qid].drops));
    else
      note($sformatf("%s: queue %0d QSTAT_DROPS %0d", what, qid, drops));
  endtask

  task automatic test_short_stream();
    int ue = 10;
    int full_queue = 301;
    int lengths[$];
    int bearers[$];
    int none[$];
    int spread[$];

    for (int i = 0; i < 30; i++) begin
      lengths.push_back($urandom_range(240, 40));
      bearers.push_back($urandom_range(3, 0));
    end

    subcase("2,000-byte grant while one-cell PDUs run into a full queue");
    for (int i = 0; i < 4; i++) send_pdu(full_queue, 25);
    wait_idle(10000, "stream setup");
    stream_grant(ue, 2000, lengths, bearers, '{full_queue}, 100, "full queue");

    // The status read goes through the same descriptor pipeline
    stream_status(full_queue, "status read during the stream");
    stop_stream("full queue");
    check_queue(full_queue, "after the stream");

    subcase("padding blocks of a UE with empty queues during the stream");
    stream_grant(12, 32, none, none, '{full_queue}, 100, "32-byte padding block");
    stop_stream("32-byte padding block");
    stream_grant(12, 100, none, none, '{full_queue}, 100, "100-byte padding block");
    stop_stream("100-byte padding block");
    set_queue_limit(RESET_QUEUE_LIMIT);

    subcase("2,000-byte grant while one-cell PDUs are spread over 64 queues");
    for (int q = 0; q < 64; q++) spread.push_back(4 * (100 + q / 4) + q % 4);
    stream_grant(ue, 2000, lengths, bearers, spread, RESET_QUEUE_LIMIT, "64 queues");
    stop_stream("64 queues");

    settle("short stream");
  endtask
