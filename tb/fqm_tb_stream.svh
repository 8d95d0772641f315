// Stream drivers, monitors and the scoreboard

  // Items
  class ing_item;
    int     qid;
    bytes_t data;
    int     bad_keep_beat = -1;
    bit     empty_last;
    int     gap;
    int     beat_gap;
  endclass

  class grant_item;
    logic [63:0] data;
    int          gap;
  endclass

  class fb_item;
    logic [31:0] data;
    int          gap;
  endclass

  class grant_rec;
    int     tag;
    int     pid;
    int     ue;
    int     size;
    bit     retx;
    longint cycle;
    longint first_cycle;
    longint last_cycle;
    bytes_t stored_block;
    bit     started;
    bit     overtaken;
    int     gen;
    bit     wait_store;
  endclass

  function automatic bytes_t random_bytes(int length);
    bytes_t data;
    for (int i = 0; i < length; i += 4) begin
      int unsigned word = $urandom();
      for (int k = 0; k < 4 && i + k < length; k++) data.push_back(8'(word >> (8 * k)));
    end
    return data;
  endfunction

  function automatic int beats_of(int length);
    return (length + 15) / 16;
  endfunction

  function automatic logic [63:0] grant_word(int ue, int harq, bit retx, int size, int tag);
    logic [63:0] word = '0;
    word[7:0]   = 8'(ue);
    word[11:8]  = 4'(harq);
    word[12]    = retx;
    word[31:16] = 16'(size);
    word[47:32] = 16'(tag);
    return word;
  endfunction

  function automatic logic [31:0] fb_word(int pid, bit ack);
    logic [31:0] word = '0;
    word[7:0]  = 8'(pid >> 4);
    word[11:8] = 4'(pid);
    word[12]   = ack;
    return word;
  endfunction

  // Ingress generator
  bit ing_auto;
  bit ing_pause;
  int ing_auto_ues[$];
  int ing_auto_size;
  int ing_auto_odd_ue = -1;
  int ing_auto_odd_every;
  int ing_auto_count;

  // Sizes of the workload mix, equally likely
  int workload_sizes[6] = '{40, 120, 300, 576, 1000, 1500};

  function automatic ing_item make_pdu(int qid, int length);
    ing_item item = new();
    item.qid = qid;
    item.data = random_bytes(length);
    return item;
  endfunction

  function automatic ing_item ing_generate();
    int ue;
    int length;
    ing_auto_count++;
    length = (ing_auto_size > 0) ? ing_auto_size : workload_sizes[$urandom_range(5, 0)];
    if (ing_auto_odd_ue >= 0 && ing_auto_odd_every > 0 && ing_auto_count % ing_auto_odd_every == 0)
      return make_pdu(ing_auto_odd_ue * 4, length);
    ue = ing_auto_ues[$urandom_range(ing_auto_ues.size() - 1, 0)];
    return make_pdu(ue * 4 + $urandom_range(3, 0), length);
  endfunction

  // Ingress driver. By default the upstream is reset with rst_n and drops
  // its PDU; with ing_hold_in_reset it keeps its beat valid through the
  // reset and sends the rest afterwards, as AXI4-Stream asks.
  ing_item ing_queue[$];
  ing_item ing_current;
  int      ing_beat;
  int      ing_gap_left;
  bit      ing_hold_in_reset;

  function automatic void ing_present();
    int           length = ing_current.data.size();
    int           start = ing_beat * 16;
    int           count = (length - start < 16) ? length - start : 16;
    bit           last = (ing_beat == beats_of(length) - 1);
    logic [127:0] data;
    logic [15:0]  keep;

    for (int k = 0; k < 4; k++) data[32 * k +: 32] = $urandom();
    for (int k = 0; k < count; k++) data[8 * k +: 8] = ing_current.data[start + k];
    keep = last ? 16'((32'd1 << count) - 1) : 16'hFFFF;
    if (!last && ing_beat == ing_current.bad_keep_beat) keep[$urandom_range(15, 0)] = 1'b0;
    if (last && ing_current.empty_last) keep = '0;
    ing_tdata <= data;
    ing_tkeep <= keep;
    ing_tlast <= last;
    ing_tuser <= (ing_beat == 0) ? 10'(ing_current.qid) : 10'($urandom());
    ing_tvalid <= 1'b1;
  endfunction

  always @(posedge clk) begin : ing_driver
    if (!rst_n && !ing_hold_in_reset) begin
      ing_tvalid <= 1'b0;
      ing_current = null;
    end else begin
      bit advance = !ing_tvalid || ing_tready;
      if (ing_tvalid && ing_tready) begin
        ing_beat++;
        if (ing_beat == beats_of(ing_current.data.size())) begin
          ing_current = null;
        end else begin
          ing_gap_left = ing_current.beat_gap;
        end
      end
      if (advance) begin
        if (ing_current == null) begin
          if (ing_queue.size() == 0 && ing_auto && !ing_pause) ing_queue.push_back(ing_generate());
          if (ing_queue.size() > 0 && !ing_pause) begin
            ing_current = ing_queue.pop_front();
            ing_beat = 0;
            ing_gap_left = ing_current.gap;
          end
        end
        if (ing_current != null && ing_gap_left == 0) begin
          ing_present();
        end else begin
          if (ing_current != null) ing_gap_left--;
          ing_tvalid <= 1'b0;
        end
      end
    end
  end

  function automatic bit ing_busy();
    if (ing_current != null) return 1'b1;
    if (ing_queue.size() != 0) return 1'b1;
    return ing_tvalid;
  endfunction

  // Grant driver
  grant_item grt_queue[$];
  grant_item grt_current;
  int        grt_gap_left;

  always @(posedge clk) begin : grt_driver
    if (!rst_n) begin
      grt_valid <= 1'b0;
      grt_current = null;
    end else begin
      bit advance = !grt_valid || grt_ready;
      if (grt_valid && grt_ready) grt_current = null;
      if (advance) begin
        if (grt_current == null && grt_queue.size() > 0) begin
          grt_current = grt_queue.pop_front();
          grt_gap_left = grt_current.gap;
        end
        if (grt_current != null && grt_gap_left == 0) begin
          grt_valid <= 1'b1;
          grt_data <= grt_current.data;
        end else begin
          if (grt_current != null) grt_gap_left--;
          grt_valid <= 1'b0;
          grt_data <= 64'($urandom()) << 1;
        end
      end
    end
  end

  // Feedback driver
  fb_item fb_queue[$];
  fb_item fb_current;
  int     fb_gap_left;

  always @(posedge clk) begin : fb_driver
    if (!rst_n) begin
      fb_valid <= 1'b0;
      fb_current = null;
    end else begin
      bit advance = !fb_valid || fb_ready;
      if (fb_valid && fb_ready) fb_current = null;
      if (advance) begin
        if (fb_current == null && fb_queue.size() > 0) begin
          fb_current = fb_queue.pop_front();
          fb_gap_left = fb_current.gap;
        end
        if (fb_current != null && fb_gap_left == 0) begin
          fb_valid <= 1'b1;
          fb_data <= fb_current.data;
        end else begin
          if (fb_current != null) fb_gap_left--;
          fb_valid <= 1'b0;
          fb_data <= $urandom();
        end
      end
    end
  end

  // Egress ready
  int eg_ready_percent = 100;

  always @(posedge clk) begin : eg_ready_driver
    eg_tready <= ($urandom_range(99, 0) < eg_ready_percent);
  end

  // Scoreboard state
  grant_rec sb_by_tag[int];
  int       sb_ue_tags[256][$];
  grant_rec delivered[$];
  grant_rec done_by_tag[int];
  int       next_tag;
  bit       pid_busy[NUM_PROCS];
  int       acks_accepted;
  int       nacks_accepted;
  longint   retx_latencies[$];
  longint   last_egress_cycle;

  function automatic int new_tag();
    do next_tag = (next_tag + 1) & 16'hFFFF; while (sb_by_tag.exists(next_tag));
    done_by_tag.delete(next_tag);
    return next_tag;
  endfunction

  function automatic void push_grant(logic [63:0] word, int gap = 0);
    grant_item item = new();
    item.data = word;
    item.gap = gap;
    grt_queue.push_back(item);
  endfunction

  function automatic int grant_new(int pid, int size, int gap = 0);
    int tag = new_tag();
    push_grant(grant_word(pid >> 4, pid & 15, 1'b0, size, tag), gap);
    pid_busy[pid] = 1'b1;
    return tag;
  endfunction

  function automatic int grant_retx(int pid, int gap = 0);
    int tag = new_tag();
    push_grant(grant_word(pid >> 4, pid & 15, 1'b1, $urandom_range(65535, 0), tag), gap);
    return tag;
  endfunction

  function automatic void push_fb(logic [31:0] word, int gap = 0);
    fb_item item = new();
    item.data = word;
    item.gap = gap;
    fb_queue.push_back(item);
  endfunction

  function automatic void send_fb(int pid, bit ack, int gap = 0);
    push_fb(fb_word(pid, ack), gap);
  endfunction

  function automatic void send_pdu(int qid, int length, int gap = 0);
    ing_item item = make_pdu(qid, length);
    item.gap = gap;
    ing_queue.push_back(item);
  endfunction

  // Blocks that must still leave egress. A retransmission overtaken by an
  // ACK may never leave, so it is not counted.
  function automatic int outstanding_blocks();
    int count = 0;
    foreach (sb_by_tag[tag]) if (!sb_by_tag[tag].overtaken) count++;
    return count;
  endfunction

  function automatic int overtaken_waiting();
    int count = 0;
    foreach (sb_by_tag[tag]) if (sb_by_tag[tag].overtaken) count++;
    return count;
  endfunction

  // Once egress has been quiet for a while, an overtaken retransmission
  // that never started was refused
  function automatic void settle_overtaken();
    int tags[$];
    foreach (sb_by_tag[tag]) if (sb_by_tag[tag].overtaken && !sb_by_tag[tag].started) tags.push_back(tag);
    foreach (tags[i]) begin
      note($sformatf("retransmission of process %0d (tag %0d) overtaken by its ACK and refused",
                     sb_by_tag[tags[i]].pid, tags[i]));
      model.retx_refused();
      done_by_tag[tags[i]] = null;
      sb_by_tag.delete(tags[i]);
    end
  endfunction

  function automatic int outstanding_new();
    int count = 0;
    foreach (sb_by_tag[tag]) if (!sb_by_tag[tag].retx) count++;
    return count;
  endfunction

  // Ingress monitor
  bytes_t ing_mon_data;
  int     ing_mon_qid;
  bit     ing_mon_active;
  bit     ing_mon_discard;
  longint ing_beats_total;
  longint ing_valid_low;
  longint ing_valid_cycles;
  longint ing_stall_cycles;
  longint ing_last_accept;
  longint ing_last_tlast_beat;
  longint ing_resume_cycle;
  bit     ing_was_stalled;
  int     ing_discarded_beats;

  function automatic void ing_monitor();
    if (!ing_tvalid) ing_valid_low++;
    else ing_valid_cycles++;
    if (ing_tvalid && !ing_tready) ing_stall_cycles++;
    if (!(ing_tvalid && ing_tready)) begin
      ing_was_stalled = ing_tvalid;
      return;
    end

    ing_beats_total++;
    if (ing_tlast) ing_last_tlast_beat = ing_beats_total;
    ing_last_accept = cycle;
    if (ing_was_stalled) ing_resume_cycle = cycle;
    ing_was_stalled = 1'b0;
    if (ing_mon_discard) begin
      ing_discarded_beats++;
      if (ing_tlast) ing_mon_discard = 1'b0;
      return;
    end
    if (!ing_mon_active) begin
      ing_mon_active = 1'b1;
      ing_mon_qid = ing_tuser;
      ing_mon_data.delete();
    end
    begin
      int count = 16;
      if (ing_tlast) begin
        if (ing_tkeep == '0) begin
          count = 1;
          model.count_error(ERR_ING_KEEP);
        end else begin
          for (int k = 0; k < 16; k++) if (ing_tkeep[k]) count = k + 1;
        end
      end else if (ing_tkeep != 16'hFFFF) begin
        model.count_error(ERR_ING_KEEP);
      end
      if (ing_mon_data.size() < 4096)
        for (int k = 0; k < count; k++) ing_mon_data.push_back(ing_tdata[8 * k +: 8]);
    end
    if (ing_tlast) begin
      model.pdu_in(ing_mon_qid, ing_mon_data, ing_mon_data.size() > MAX_PDU, cycle);
      ing_mon_active = 1'b0;
    end
  endfunction

  // Grant monitor
  longint grt_accepted;
  longint grt_last_accept;

  function automatic void grt_monitor();
    logic [63:0] word;
    grant_rec    rec;
    int          ue;
    int          pid;
    int          size;
    int          tag;
    bit          retx;

    if (!(grt_valid && grt_ready)) return;
    grt_accepted++;
    grt_last_accept = cycle;
    word = grt_data;
    ue = word[7:0];
    pid = {word[7:0], word[11:8]};
    retx = word[12];
    size = word[31:16];
    tag = word[47:32];

    if (word[15:13] != 0 || word[63:48] != 0 || (!retx && size == 0)) begin
      model.count_error(ERR_GRANT_FORMAT);
      done_by_tag[tag] = null;
      return;
    end
    if (!retx && size > model.max_block) begin
      model.count_error(ERR_GRANT_SIZE);
      done_by_tag[tag] = null;
      return;
    end
    if (retx) begin
      bit unknown;
      bit sent = model.retx_ok(pid, cycle, unknown);
      if (unknown)
        fail($sformatf("bench sent a retransmission for process %0d while its release edge is not known", pid));
      if (!sent) begin
        done_by_tag[tag] = null;
        return;
      end
    end

    if (sb_by_tag.exists(tag)) fail($sformatf("bench reused tag %0d", tag));
    rec = new();
    rec.tag = tag;
    rec.pid = pid;
    rec.ue = ue;
    rec.size = size;
    rec.retx = retx;
    rec.cycle = cycle;
    if (retx) begin
      rec.stored_block = model.stored[pid];
      rec.size = rec.stored_block.size();
      rec.wait_store = !model.stored_ready[pid];
    end else begin
      model.new_grant(pid, cycle);
      model.pending_new[ue]++;
      sb_ue_tags[ue].push_back(tag);
    end
    sb_by_tag[tag] = rec;
  endfunction

  // Feedback monitor
  longint fb_accepted;
  longint fb_last_accept;
  longint fb_valid_low;
  longint fb_valid_cycles;

  function automatic void fb_monitor();
    logic [31:0] word;
    int          pid;
    bit          ack;
    int          overtaken;

    if (!fb_valid) fb_valid_low++;
    else fb_valid_cycles++;
    if (!(fb_valid && fb_ready)) return;
    fb_accepted++;
    fb_last_accept = cycle;
    word = fb_data;
    pid = {word[7:0], word[11:8]};
    ack = word[12];
    if (word[31:13] != 0) begin
      model.count_error(ERR_FB_FORMAT);
      return;
    end
    overtaken = model.feedback(pid, ack);
    if (overtaken > 0) begin
      int marked = 0;
      foreach (sb_by_tag[tag]) begin
        grant_rec rec = sb_by_tag[tag];
        if (rec.retx && rec.pid == pid && !rec.started && !rec.overtaken) begin
          rec.overtaken = 1'b1;
          marked++;
        end
      end
      if (marked != overtaken)
        fail($sformatf("ACK of process %0d overtakes %0d retransmissions in the model, %0d in the scoreboard",
                       pid, overtaken, marked));
    end
    if (ack) begin
      pid_busy[pid] = 1'b0;
      acks_accepted++;
    end else begin
      nacks_accepted++;
    end
  endfunction

  // Egress monitor
  bytes_t eg_mon_data;
  bit     eg_mon_active;
  int     eg_mon_tag;
  longint eg_mon_first;
  longint eg_bytes_total;
  longint eg_ready_low;
  longint eg_ready_cycles;
  longint eg_blocks_total;

  function automatic string head_bytes(bytes_t data);
    string text = "";
    for (int i = 0; i < 6 && i < data.size(); i++) text = {text, $sformatf("%02x", data[i])};
    return text;
  endfunction

  function automatic void eg_block_done();
    grant_rec rec;
    string    msg;

    eg_blocks_total++;
    last_egress_cycle = cycle;
    if (!sb_by_tag.exists(eg_mon_tag)) begin
      fail($sformatf("egress block of %0d bytes with tag %0d that no accepted grant carries",
                     eg_mon_data.size(), eg_mon_tag));
      return;
    end
    rec = sb_by_tag[eg_mon_tag];
    sb_by_tag.delete(eg_mon_tag);
    if (rec.overtaken) note($sformatf("retransmission of process %0d (tag %0d) overtaken by its ACK and sent",
                                      rec.pid, rec.tag));
    rec.first_cycle = eg_mon_first;
    rec.last_cycle = cycle;

    if (rec.retx) begin
      model.blocks_retx++;
      retx_latencies.push_back(eg_mon_first - rec.cycle);
      if (eg_mon_data.size() != rec.stored_block.size()) begin
        fail($sformatf("retransmission of process %0d: %0d bytes, stored block has %0d",
                       rec.pid, eg_mon_data.size(), rec.stored_block.size()));
      end else begin
        foreach (rec.stored_block[i])
          if (rec.stored_block[i] != eg_mon_data[i]) begin
            fail($sformatf("retransmission of process %0d differs at byte %0d: 0x%02x, stored 0x%02x",
                           rec.pid, i, eg_mon_data[i], rec.stored_block[i]));
            break;
          end
      end
    end else begin
      if (sb_ue_tags[rec.ue].size() == 0 || sb_ue_tags[rec.ue][0] != rec.tag) begin
        fail($sformatf("block of UE %0d (tag %0d) left before an earlier grant of that UE", rec.ue, rec.tag));
        foreach (sb_ue_tags[rec.ue][i])
          if (sb_ue_tags[rec.ue][i] == rec.tag) begin
            sb_ue_tags[rec.ue].delete(i);
            break;
          end
      end else begin
        void'(sb_ue_tags[rec.ue].pop_front());
      end
      msg = model.check_block(rec.ue, rec.size, eg_mon_data, rec.cycle);
      if (msg != "") fail($sformatf("block of process %0d (tag %0d, %0d bytes, starting %s): %s",
                                    rec.pid, rec.tag, rec.size, head_bytes(eg_mon_data), msg));
      model.pending_new[rec.ue]--;
      if (!rec.started) fail($sformatf("block of process %0d (tag %0d) left without its first beat", rec.pid, rec.tag));
      model.block_sent(rec.pid, rec.gen, eg_mon_data);
      if (model.stored_ready[rec.pid])
        foreach (sb_by_tag[tag])
          if (sb_by_tag[tag].retx && sb_by_tag[tag].pid == rec.pid && sb_by_tag[tag].wait_store) begin
            sb_by_tag[tag].stored_block = eg_mon_data;
            sb_by_tag[tag].wait_store = 1'b0;
          end
    end
    delivered.push_back(rec);
    done_by_tag[rec.tag] = rec;
  endfunction

  bit eg_trace;

  initial eg_trace = $test$plusargs("eg_trace");

  // Cycles in which egress had nothing to send: inside a block, or between
  // blocks with a new grant accepted whose block had not yet left
  longint eg_starved;
  longint eg_starved_inside;
  longint eg_starved_waiting;

  // The process of a new block is owned from the cycle in which egress
  // presents the block's first beat, so this runs ahead of the grant and
  // feedback monitors of the same edge.
  function automatic void eg_present_monitor();
    if (eg_tvalid && !eg_mon_active && sb_by_tag.exists(eg_tuser)) begin
      grant_rec rec = sb_by_tag[eg_tuser];
      if (!rec.retx && !rec.started) begin
        rec.started = 1'b1;
        rec.gen = model.block_presented(rec.pid, rec.size);
      end
    end
  endfunction

  function automatic void eg_monitor();
    if (!eg_tready) eg_ready_low++;
    else eg_ready_cycles++;
    if (eg_tready && !eg_tvalid) begin
      eg_starved++;
      if (eg_mon_active) eg_starved_inside++;
      else if (outstanding_new() > 0) eg_starved_waiting++;
    end
    // A retransmission counts as started once egress presents its first beat
    if (eg_tvalid && !eg_mon_active && sb_by_tag.exists(eg_tuser)) begin
      grant_rec rec = sb_by_tag[eg_tuser];
      if (rec.retx && !rec.started) begin
        rec.started = 1'b1;
        model.retx_started(rec.pid, rec.overtaken);
      end
    end
    if (!(eg_tvalid && eg_tready)) return;
    if (eg_trace)
      note($sformatf("egress beat tag %0d keep %04x last %b data %032x", eg_tuser, eg_tkeep, eg_tlast, eg_tdata));
    if (!eg_mon_active) begin
      eg_mon_active = 1'b1;
      eg_mon_tag = eg_tuser;
      eg_mon_first = cycle;
      eg_mon_data.delete();
    end else if (eg_tuser != eg_mon_tag) begin
      fail($sformatf("eg_tuser changed from %0d to %0d inside a block", eg_mon_tag, eg_tuser));
    end
    if (!eg_tlast && eg_tkeep != 16'hFFFF)
      fail($sformatf("eg_tkeep 0x%04x on a beat that is not the last", eg_tkeep));
    if (eg_tlast && (eg_tkeep == '0 || ((eg_tkeep + 17'd1) & eg_tkeep) != 0))
      fail($sformatf("eg_tkeep 0x%04x on a last beat is not contiguous from bit 0", eg_tkeep));
    for (int k = 0; k < 16; k++)
      if (eg_tkeep[k]) begin
        eg_mon_data.push_back(eg_tdata[8 * k +: 8]);
        eg_bytes_total++;
      end
    if (eg_mon_data.size() > 20000) begin
      fail("egress block runs past 20,000 bytes without eg_tlast");
      eg_mon_data.delete();
    end
    if (eg_tlast) begin
      eg_block_done();
      eg_mon_active = 1'b0;
    end
  endfunction

  // Core reset or BIST: everything in flight is gone
  function automatic void clear_traffic_state();
    ing_mon_active = 1'b0;
    ing_mon_discard = 1'b0;
    eg_mon_active = 1'b0;
    sb_by_tag.delete();
    foreach (sb_ue_tags[u]) sb_ue_tags[u].delete();
    delivered.delete();
    foreach (pid_busy[p]) pid_busy[p] = 1'b0;
  endfunction
