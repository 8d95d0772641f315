// Reference model of fundao_qm: queues, block format, HARQ store, cells and errors
package fqm_model;

  import fqm_pkg::*;

  typedef byte unsigned bytes_t[$];

  localparam int PADDING_BYTE = 8'h3F;

  function automatic int pdu_cells(int length);
    return (length + 2 + 31) / 32;
  endfunction

  function automatic int block_cells(int size);
    return (size + 31) / 32;
  endfunction

  function automatic int subheader_bytes(int length);
    return (length < 256) ? 2 : 3;
  endfunction

  function automatic string error_name(int kind);
    case (kind)
      ERR_ING_KEEP:     return "ING_KEEP";
      ERR_ING_LONG:     return "ING_LONG";
      ERR_QUEUE_DROP:   return "QUEUE_DROP";
      ERR_GRANT_SIZE:   return "GRANT_SIZE";
      ERR_GRANT_FORMAT: return "GRANT_FORMAT";
      ERR_RETX_UNOWNED: return "RETX_UNOWNED";
      ERR_FB_UNOWNED:   return "FB_UNOWNED";
      ERR_FB_FORMAT:    return "FB_FORMAT";
      ERR_LINK_PARITY:  return "LINK_PARITY";
      ERR_HARQ_PARITY:  return "HARQ_PARITY";
      ERR_DESC_PARITY:  return "DESC_PARITY";
      default:          return "?";
    endcase
  endfunction

  class fqm_pdu;
    int       id;
    int       qid;
    bytes_t   data;
    longint   done_cycle;
    bit       maybe_dropped;
  endclass

  class fqm_queue;
    fqm_pdu pdus[$];
    int     bytes;
    int     maybe_bytes;
    int     drops;
    int     maybe_drops;

    function void clear();
      pdus.delete();
      bytes = 0;
      maybe_bytes = 0;
      drops = 0;
      maybe_drops = 0;
    endfunction
  endclass

  class fqm_model;

    fqm_queue queues[NUM_QUEUES];
    bit       owned[NUM_PROCS];
    bytes_t   stored[NUM_PROCS];

    // A process is owned from the first beat of its new block, and the
    // block's bytes are known from its last beat. Until then stored holds
    // zeros of the block's size, and the generation tells whether the bytes
    // still belong to the block that made the process owned.
    bit       stored_ready[NUM_PROCS];
    int       stored_gen[NUM_PROCS];

    // Error events, as a range where the order is free
    int       err_min[NUM_ERRS];
    int       err_max[NUM_ERRS];

    int       queue_limit;
    int       max_block;
    int       reserve_floor;

    // A PDU whose last beat was accepted this many cycles before a grant
    // must be visible to the engine that serves the grant.
    int       visible_delay = 100;

    // New grants accepted and not yet seen at egress, per UE, and those
    // whose block has not yet presented its first beat
    int       pending_new[256];
    int       unpresented_new;

    // A new grant for an owned process releases it at the fourth edge
    // after the edge that accepted it, when the grant path is quiet. Zero
    // means no release on its way, -1 a release whose edge is not known.
    localparam int RELEASE_EDGES = 4;
    longint   release_due[NUM_PROCS];

    // Retransmissions that found the process owned and whose first beat
    // has not yet left egress. An ACK for the process accepted meanwhile
    // may be applied ahead of them, so each then either leaves or is
    // refused with RETX_UNOWNED.
    int       retx_waiting[NUM_PROCS];

    int       next_pdu_id;
    int       pdus_in;
    int       pdus_out;
    int       pdus_dropped;
    int       blocks_new;
    int       blocks_retx;

    function new();
      foreach (queues[q]) queues[q] = new();
      reserve_floor = 4 * 256;
      reset();
    endfunction

    // Core reset: traffic, configuration and counters
    function void reset();
      reinit();
      foreach (err_min[k]) begin
        err_min[k] = 0;
        err_max[k] = 0;
      end
      queue_limit   = 16384;
      max_block     = 8192;
    endfunction

    // End of BIST: traffic state only
    function void reinit();
      foreach (queues[q]) queues[q].clear();
      foreach (owned[p]) begin
        owned[p] = 0;
        stored[p].delete();
        stored_ready[p] = 0;
        stored_gen[p]++;
        release_due[p] = 0;
        retx_waiting[p] = 0;
      end
      foreach (pending_new[u]) pending_new[u] = 0;
      unpresented_new = 0;
    endfunction

    function void count_error(int kind, int amount = 1);
      err_min[kind] += amount;
      err_max[kind] += amount;
    endfunction

    function void count_error_maybe(int kind);
      err_max[kind] += 1;
    endfunction

    // Cells held by queues and HARQ chains, as a range
    function void cells_in_use(output int low, output int high);
      low = 0;
      high = 0;
      foreach (queues[q])
        foreach (queues[q].pdus[i]) begin
          if (!queues[q].pdus[i].maybe_dropped)
            low += pdu_cells(queues[q].pdus[i].data.size());
          high += pdu_cells(queues[q].pdus[i].data.size());
        end
      foreach (owned[p])
        if (owned[p]) begin
          low += block_cells(stored[p].size());
          high += block_cells(stored[p].size());
        end
    endfunction

    function int queued_bytes(int qid);
      return queues[qid].bytes;
    endfunction

    function int ue_bytes(int ue);
      int total = 0;
      for (int b = 0; b < 4; b++) total += queues[ue * 4 + b].bytes;
      return total;
    endfunction

    // Bytes a block would need to take every PDU of the UE
    function int ue_block_bytes(int ue);
      int total = 0;
      for (int b = 0; b < 4; b++)
        foreach (queues[ue * 4 + b].pdus[i]) begin
          int length = queues[ue * 4 + b].pdus[i].data.size();
          total += subheader_bytes(length) + length;
        end
      return total;
    endfunction

    function int ue_block_bytes_all();
      int total = 0;
      for (int ue = 0; ue < 256; ue++) total += ue_block_bytes(ue);
      return total;
    endfunction

    function int total_queued_bytes();
      int total = 0;
      foreach (queues[q]) total += queues[q].bytes;
      return total;
    endfunction

    // Ingress PDU complete at a port edge
    function void pdu_in(int qid, bytes_t data, bit too_long, longint cycle);
      fqm_pdu   pdu;
      fqm_queue queue = queues[qid];
      int       length = data.size();

      if (too_long) begin
        count_error(ERR_ING_LONG);
        pdus_dropped++;
        return;
      end

      pdu = new();
      pdu.id = next_pdu_id++;
      pdu.qid = qid;
      pdu.data = data;
      pdu.done_cycle = cycle;

      // An engine at work on this UE may have lowered the queue's bytes
      // already, so an overflow is then only possible, not certain.
      if (queue.bytes + queue.maybe_bytes + length > queue_limit) begin
        if (pending_new[qid >> 2] == 0 && queue.bytes + length > queue_limit) begin
          if (queue.drops < 65535) queue.drops++;
          count_error(ERR_QUEUE_DROP);
          pdus_dropped++;
          return;
        end
        pdu.maybe_dropped = 1;
        queue.maybe_bytes += length;
        queue.maybe_drops++;
        count_error_maybe(ERR_QUEUE_DROP);
      end else begin
        queue.bytes += length;
      end
      queue.pdus.push_back(pdu);
      pdus_in++;
    endfunction

    // Expected block for the queues as they stand, every PDU visible
    function bytes_t build_block(int ue, int size);
      bytes_t block;
      int     left = size;

      for (int b = 0; b < 4; b++) begin
        fqm_queue queue = queues[ue * 4 + b];
        foreach (queue.pdus[i]) begin
          int length = queue.pdus[i].data.size();
          int header = subheader_bytes(length);
          if (header + length > left) break;
          if (header == 2) begin
            block.push_back(8'(4 + b));
            block.push_back(8'(length));
          end else begin
            block.push_back(8'h40 | 8'(4 + b));
            block.push_back(8'(length >> 8));
            block.push_back(8'(length));
          end
          block = {block, queue.pdus[i].data};
          left -= header + length;
        end
      end
      if (left > 0) begin
        block.push_back(8'(PADDING_BYTE));
        while (block.size() < size) block.push_back(8'h00);
      end
      return block;
    endfunction

    function bit all_visible(int ue, longint grant_cycle);
      for (int b = 0; b < 4; b++)
        foreach (queues[ue * 4 + b].pdus[i])
          if (queues[ue * 4 + b].pdus[i].maybe_dropped ||
              queues[ue * 4 + b].pdus[i].done_cycle + visible_delay > grant_cycle) return 0;
      return 1;
    endfunction

    // Parse a new block against the UE's queues and take its PDUs.
    // Returns an empty string when the block is legal.
    function string check_block(int ue, int size, bytes_t block, longint grant_cycle);
      int       pos = 0;
      int       bearer = 0;
      int       taken[4] = '{default: 0};
      int       skipped[4] = '{default: 0};
      string    msg;

      if (block.size() != size)
        return $sformatf("block of %0d bytes for a grant of %0d", block.size(), size);

      // With every PDU of the UE visible at the grant, the block is fixed
      if (all_visible(ue, grant_cycle)) begin
        bytes_t expected = build_block(ue, size);
        foreach (expected[i])
          if (expected[i] != block[i])
            return $sformatf("byte %0d is 0x%02x, the block built from the queues has 0x%02x",
                             i, block[i], expected[i]);
      end

      while (pos < size) begin
        int     first = block[pos];
        int     lcid = first & 8'h3F;
        int     format = first >> 6;
        int     length;
        int     header;
        int     index;
        fqm_queue queue;

        if (first == PADDING_BYTE) begin
          for (int i = pos + 1; i < size; i++)
            if (block[i] != 0)
              return $sformatf("padding byte %0d is 0x%02x", i, block[i]);
          break;
        end
        if (format > 1 || lcid < 4 || lcid > 7)
          return $sformatf("bad subheader 0x%02x at byte %0d", first, pos);
        if (lcid - 4 < bearer)
          return $sformatf("bearer %0d after bearer %0d at byte %0d", lcid - 4, bearer, pos);

        while (bearer < lcid - 4) begin
          msg = check_bearer_end(ue, bearer, taken[bearer] + skipped[bearer], size - pos, grant_cycle);
          if (msg != "") return msg;
          bearer++;
        end

        header = (format == 0) ? 2 : 3;
        if (pos + header > size)
          return $sformatf("subheader cut at byte %0d", pos);
        length = (format == 0) ? block[pos + 1] : (block[pos + 1] << 8) | block[pos + 2];
        if (length == 0 || (format == 0) != (length < 256))
          return $sformatf("length %0d in a %0d-byte subheader at byte %0d", length, header, pos);
        if (pos + header + length > size)
          return $sformatf("PDU of %0d bytes at byte %0d runs past the block", length, pos);

        queue = queues[ue * 4 + bearer];
        index = taken[bearer] + skipped[bearer];
        while (index < queue.pdus.size() && queue.pdus[index].maybe_dropped &&
               !same_bytes(queue.pdus[index].data, block, pos + header, length)) begin
          skipped[bearer]++;
          index++;
        end
        if (index >= queue.pdus.size())
          return $sformatf("PDU of %0d bytes on bearer %0d at byte %0d was never queued",
                           length, bearer, pos);
        if (!same_bytes(queue.pdus[index].data, block, pos + header, length))
          return $sformatf("PDU %0d (%0d bytes, queue %0d) expected at byte %0d, got %0d bytes that differ%s",
                           queue.pdus[index].id, queue.pdus[index].data.size(), ue * 4 + bearer,
                           pos, length, locate(block, pos + header, length));
        taken[bearer]++;
        pos += header + length;
      end

      for (int b = bearer; b < 4; b++) begin
        msg = check_bearer_end(ue, b, taken[b] + skipped[b], size - pos, grant_cycle);
        if (msg != "") return msg;
      end

      // Accept: PDUs leave their queues, skipped ones were dropped
      for (int b = 0; b < 4; b++) begin
        fqm_queue queue = queues[ue * 4 + b];
        for (int i = 0; i < taken[b] + skipped[b]; i++) begin
          fqm_pdu pdu = queue.pdus.pop_front();
          if (pdu.maybe_dropped) begin
            queue.maybe_bytes -= pdu.data.size();
            queue.maybe_drops--;
            err_max[ERR_QUEUE_DROP]--;
          end else begin
            queue.bytes -= pdu.data.size();
          end
        end
      end
      resolve_skipped(ue, skipped);
      pdus_out += taken[0] + taken[1] + taken[2] + taken[3];
      return "";
    endfunction

    // A queue's next PDU may be left behind only if it does not fit, or
    // if it may have arrived after the engine reached the queue.
    function string check_bearer_end(int ue, int bearer, int index, int left, longint grant_cycle);
      fqm_queue queue = queues[ue * 4 + bearer];
      fqm_pdu   next;
      int       length;

      if (index >= queue.pdus.size()) return "";
      next = queue.pdus[index];
      if (next.maybe_dropped) return "";
      if (next.done_cycle + visible_delay > grant_cycle) return "";
      length = next.data.size();
      if (subheader_bytes(length) + length <= left)
        return $sformatf("PDU %0d (%0d bytes, queue %0d, queued at cycle %0d) fits in the %0d bytes left but was not taken",
                         next.id, length, ue * 4 + bearer, next.done_cycle, left);
      return "";
    endfunction

    // Where a PDU of the block really is, for the failure message
    function string locate(bytes_t block, int start, int length);
      for (int q = 0; q < NUM_QUEUES; q++)
        for (int i = 0; i < queues[q].pdus.size(); i++)
          if (same_bytes(queues[q].pdus[i].data, block, start, length))
            return $sformatf(" (it is PDU %0d, entry %0d of queue %0d)", queues[q].pdus[i].id, i, q);
      return " (it matches no queued PDU)";
    endfunction

    function bit same_bytes(bytes_t expected, bytes_t block, int start, int length);
      if (expected.size() != length) return 0;
      for (int i = 0; i < length; i++)
        if (expected[i] != block[start + i]) return 0;
      return 1;
    endfunction

    // Maybe-dropped PDUs that a block passed over were dropped
    function void resolve_skipped(int ue, int skipped[4]);
      for (int b = 0; b < 4; b++) begin
        if (skipped[b] > 0) begin
          fqm_queue queue = queues[ue * 4 + b];
          if (queue.drops + skipped[b] <= 65535) queue.drops += skipped[b];
          count_error(ERR_QUEUE_DROP, skipped[b]);
          pdus_in -= skipped[b];
          pdus_dropped += skipped[b];
        end
      end
    endfunction

    // After a block large enough for the whole UE, PDUs left unresolved were dropped
    function void drop_unresolved(int ue);
      for (int b = 0; b < 4; b++) begin
        fqm_queue queue = queues[ue * 4 + b];
        bit       all_maybe = 1;
        foreach (queue.pdus[i]) if (!queue.pdus[i].maybe_dropped) all_maybe = 0;
        if (!all_maybe || queue.pdus.size() == 0) continue;
        while (queue.pdus.size() > 0) begin
          void'(queue.pdus.pop_front());
          if (queue.drops < 65535) queue.drops++;
          err_min[ERR_QUEUE_DROP]++;
          pdus_dropped++;
          pdus_in--;
        end
        queue.maybe_bytes = 0;
        queue.maybe_drops = 0;
      end
    endfunction

    // HARQ store. Egress presents the first beat of a new block, and the
    // process is owned from then on. Returns the block's generation.
    function int block_presented(int pid, int size);
      owned[pid] = 1;
      stored[pid].delete();
      repeat (size) stored[pid].push_back(8'h00);
      stored_ready[pid] = 0;
      stored_gen[pid]++;
      release_due[pid] = 0;
      blocks_new++;
      if (unpresented_new > 0) unpresented_new--;
      return stored_gen[pid];
    endfunction

    // Last beat of that block
    function void block_sent(int pid, int gen, bytes_t block);
      if (!owned[pid] || stored_gen[pid] != gen) return;
      stored[pid] = block;
      stored_ready[pid] = 1;
    endfunction

    // New grant accepted. The release edge is known only when no other new
    // grant waits or is being built, which is certain once every earlier
    // new block has presented its first beat.
    function void new_grant(int pid, longint cycle);
      int outstanding = unpresented_new;
      unpresented_new++;
      if (!owned[pid]) return;
      release_due[pid] = (outstanding == 0) ? cycle + RELEASE_EDGES : -1;
    endfunction

    // A retransmission accepted before the release sends the stored block
    // and moves the release by a cycle when it takes the command port in
    // the release's own cycle, so the edge is then no longer known.
    function bit retx_ok(int pid, longint cycle, output bit unknown);
      unknown = 0;
      if (owned[pid] && release_due[pid] != 0) begin
        if (release_due[pid] < 0) begin
          unknown = 1;
        end else if (cycle >= release_due[pid]) begin
          owned[pid] = 0;
          stored[pid].delete();
          stored_ready[pid] = 0;
          release_due[pid] = 0;
        end else begin
          release_due[pid] = -1;
        end
      end
      if (!owned[pid]) begin
        count_error(ERR_RETX_UNOWNED);
        return 0;
      end
      retx_waiting[pid]++;
      return 1;
    endfunction

    // Returns how many waiting retransmissions the feedback overtakes. Each
    // of them adds one possible RETX_UNOWNED until it is seen at egress or
    // known to be refused.
    function int feedback(int pid, bit ack);
      int overtaken = 0;
      if (!owned[pid]) begin
        count_error(ERR_FB_UNOWNED);
        return 0;
      end
      if (ack) begin
        owned[pid] = 0;
        stored[pid].delete();
        stored_ready[pid] = 0;
        overtaken = retx_waiting[pid];
        retx_waiting[pid] = 0;
        err_max[ERR_RETX_UNOWNED] += overtaken;
      end
      return overtaken;
    endfunction

    // First beat of a retransmission at egress
    function void retx_started(int pid, bit overtaken);
      if (overtaken) err_max[ERR_RETX_UNOWNED]--;
      else if (retx_waiting[pid] > 0) retx_waiting[pid]--;
    endfunction

    // An overtaken retransmission that never left
    function void retx_refused();
      err_min[ERR_RETX_UNOWNED]++;
    endfunction

  endclass

endpackage
