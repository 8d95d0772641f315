// Unit testbench of the assembly engine

module fqm_asm_tb;
  import fqm_pkg::*;

  // Cell states of the ownership model
  localparam int CS_FREE     = 0;
  localparam int CS_OFFER    = 1;
  localparam int CS_QUEUED   = 2;
  localparam int CS_CONSUMED = 3;
  localparam int CS_BLOCK    = 4;

  localparam int OP_APPEND = 0;
  localparam int OP_CLOSE  = 1;
  localparam int OP_OPEN   = 2;

  localparam int MAX_PDUS = 200000;

  // ---------------------------------------------------------------------------
  // Engine ports

  logic                              clk;
  logic                              core_rst;
  logic                              scan_en;
  logic                              dsp_valid;
  logic                              dsp_ready;
  logic [PID_W-1:0]                  dsp_pid;
  logic [15:0]                       dsp_bytes;
  logic [15:0]                       dsp_tag;
  logic                              busy;
  logic [7:0]                        ue;
  logic                              idle;
  logic                              eo_valid;
  logic [QID_W-1:0]                  eo_qid;
  logic                              eo_ready;
  logic                              eo_resp_valid;
  desc_t                             eo_resp_desc;
  logic                              ec_valid;
  logic [QID_W-1:0]                  ec_qid;
  ptr_t                              ec_head;
  logic                              ec_empty;
  ptr_t                              ec_last;
  logic [QBYTES_W-1:0]               ec_bytes;
  logic                              ec_ready;
  logic                              ec_resp_valid;
  logic                              ec_resp_ok;
  logic [DESC_TABLES-1:0]            bc_valid;
  logic [DESC_TABLES-1:0][QID_W-1:0] bc_qid;
  ptr_t [DESC_TABLES-1:0]            bc_old_tail;
  ptr_t [DESC_TABLES-1:0]            bc_head;
  ptr_t [DESC_TABLES-1:0]            bc_tail;
  logic                              walk_start;
  ptr_t                              walk_first;
  ptr_t                              walk_last;
  logic                              walk_stop;
  logic                              walk_valid;
  ptr_t                              walk_ptr;
  link_t                             walk_link;
  logic                              walk_ready;
  logic                              rd_valid;
  ptr_t                              rd_ptr;
  logic                              rd_ready;
  logic                              rd_resp_valid;
  logic [CELL_BITS-1:0]              rd_resp_data;
  logic                              wr_valid;
  ptr_t                              wr_ptr;
  logic [CELL_BITS-1:0]              wr_data;
  logic                              wr_ready;
  logic                              alloc_valid;
  ptr_t                              alloc_ptr;
  logic                              alloc_take;
  logic                              lw_valid;
  ptr_t                              lw_ptr;
  link_t                             lw_data;
  logic                              lw_ready;
  logic                              sp_valid;
  ptr_t                              sp_head;
  ptr_t                              sp_tail;
  logic [COUNT_W-1:0]                sp_count;
  logic                              sp_ready;
  logic                              hw_valid;
  logic [PID_W-1:0]                  hw_pid;
  harq_t                             hw_entry;
  logic                              hw_ready;
  logic                              ef_valid;
  logic [PID_W-1:0]                  ef_pid;
  ptr_t                              ef_head;
  ptr_t                              ef_tail;
  logic [13:0]                       ef_len_m1;
  logic [15:0]                       ef_tag;
  logic                              ef_ready;

  fqm_asm dut (.*);

  // ---------------------------------------------------------------------------
  // Clock, cycle count and results

  int cyc;
  int passed;
  int failed;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  always @(posedge clk) begin
    cyc <= cyc + 1;
  end

  function automatic void check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 30) begin
        $display("FAIL at cycle %0d: %s", cyc, what);
      end
    end
  endfunction

  // Quiet check for the many per-event rules: only failures are counted
  function automatic void rule(input bit ok, input string what);
    if (!ok) begin
      check(1'b0, what);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Handshake knobs, percent of cycles a ready or valid is offered

  int p_eo;
  int p_ec;
  int p_walk;
  int p_rd;
  int p_wr;
  int p_alloc;
  int p_lw;
  int p_sp;
  int p_hw;
  int p_ef;
  int p_append;
  bit trig_tail;
  bit trig_close;
  int appends_left;

  task automatic set_knobs(input int pct);
    p_eo    = pct;
    p_ec    = pct;
    p_walk  = pct;
    p_rd    = pct;
    p_wr    = pct;
    p_alloc = pct;
    p_lw    = pct;
    p_sp    = pct;
    p_hw    = pct;
    p_ef    = pct;
  endtask

  function automatic bit chance(input int pct);
    return $urandom_range(99) < pct;
  endfunction

  // ---------------------------------------------------------------------------
  // Model memories and cell ownership

  logic [CELL_BITS-1:0] bank_mem [NUM_CELLS];
  link_t                link_mem [NUM_CELLS];
  int                   cell_state [NUM_CELLS];
  bit                   cell_read [NUM_CELLS];
  int                   pool [$];
  int                   consumed_open;

  function automatic link_t make_link(input ptr_t next, input int fill_m1, input bit eop, input bit eob);
    link_t l;
    l         = '0;
    l.next    = next;
    l.fill_m1 = 5'(fill_m1);
    l.eop     = eop;
    l.eob     = eob;
    l.parity  = ^l[30:0];
    return l;
  endfunction

  // ---------------------------------------------------------------------------
  // PDUs and queues

  int         n_pdus;
  int         pdu_len [MAX_PDUS];
  int         pdu_off [MAX_PDUS];
  int         pdu_cell_off [MAX_PDUS];
  int         pdu_ncells [MAX_PDUS];
  logic [7:0] heap [$];
  int         cell_heap [$];
  desc_t      dsc [NUM_QUEUES];
  int         qpdus [NUM_QUEUES][$];
  int         pdu_bearer_of [MAX_PDUS];
  bit         close_failed [NUM_QUEUES];

  function automatic ptr_t pdu_head(input int id);
    return ptr_t'(cell_heap[pdu_cell_off[id]]);
  endfunction

  function automatic ptr_t pdu_tail(input int id);
    return ptr_t'(cell_heap[pdu_cell_off[id] + pdu_ncells[id] - 1]);
  endfunction

  function automatic int pdu_need(input int id);
    return pdu_len[id] + ((pdu_len[id] >= 256) ? 3 : 2);
  endfunction

  // Builds a PDU in free cells, returns its id or -1 when the pool is short
  function automatic int new_pdu(input int len);
    int id;
    int ncells;
    logic [CELL_BITS-1:0] word;
    logic [7:0] value;
    int k;
    ncells = (len + 2 + 31) / 32;
    if (pool.size() < ncells + 600 || n_pdus >= MAX_PDUS) begin
      return -1;
    end
    id = n_pdus;
    n_pdus++;
    pdu_len[id]      = len;
    pdu_off[id]      = heap.size();
    pdu_cell_off[id] = cell_heap.size();
    pdu_ncells[id]   = ncells;
    for (int i = 0; i < len; i++) begin
      heap.push_back(8'($urandom));
    end
    for (int c = 0; c < ncells; c++) begin
      int cell_id;
      cell_id = pool.pop_front();
      rule(cell_state[cell_id] == CS_FREE, "pool cell not free");
      cell_state[cell_id] = CS_QUEUED;
      cell_read[cell_id]  = 1'b0;
      cell_heap.push_back(cell_id);
    end
    for (int c = 0; c < ncells; c++) begin
      word = '0;
      for (int j = 0; j < 32; j++) begin
        k = c * 32 + j;
        if (k == 0) begin
          value = 8'(len);
        end else if (k == 1) begin
          value = 8'(len >> 8);
        end else if (k - 2 < len) begin
          value = heap[pdu_off[id] + k - 2];
        end else begin
          value = 8'hEE;
        end
        word[8*j +: 8] = value;
      end
      bank_mem[cell_heap[pdu_cell_off[id] + c]] = word;
      if (c < ncells - 1) begin
        link_mem[cell_heap[pdu_cell_off[id] + c]] =
          make_link(ptr_t'(cell_heap[pdu_cell_off[id] + c + 1]), 31, 1'b0, 1'b0);
      end else begin
        link_mem[cell_heap[pdu_cell_off[id] + c]] =
          make_link(ptr_t'($urandom), (len + 1) % 32, 1'b1, 1'b0);
      end
    end
    return id;
  endfunction

  // Descriptor update of an append, as the descriptor unit computes it
  function automatic ptr_t do_append(input int qid, input int id);
    ptr_t old_tail;
    old_tail = dsc[qid].nonempty ? dsc[qid].tail : '1;
    if (dsc[qid].nonempty) begin
      link_mem[dsc[qid].tail] = make_link(pdu_head(id), int'(dsc[qid].tail_fill_m1), 1'b1, 1'b0);
    end else begin
      dsc[qid].head = pdu_head(id);
    end
    dsc[qid].tail         = pdu_tail(id);
    dsc[qid].tail_fill_m1 = 5'((pdu_len[id] + 1) % 32);
    dsc[qid].nonempty     = 1'b1;
    dsc[qid].bytes        = dsc[qid].bytes + QBYTES_W'(pdu_len[id]);
    qpdus[qid].push_back(id);
    return old_tail;
  endfunction

  function automatic int random_len(input int kind);
    case (kind)
      0: return $urandom_range(2047, 1);
      1: return $urandom_range(40, 1);
      2: return $urandom_range(258, 253);
      3: return $urandom_range(34, 28);
      4: return $urandom_range(1500, 200);
      default: return (chance(50)) ? $urandom_range(2047, 1) : $urandom_range(64, 1);
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Block under test

  bit         blk_active;
  int         blk_ue;
  int         blk_bytes;
  int         blk_left;
  int         blk_consumed [$];
  int         blk_cells [$];
  int         blk_opens [$];
  int         open_need [$];
  int         open_left [$];
  bit         bearer_closed [4];
  int         blk_writes;
  int         blk_links;
  int         first_write;
  int         last_write;
  bit         hw_seen;
  bit         ef_seen;
  logic [PID_W-1:0] hw_pid_seen;
  harq_t      hw_entry_seen;
  logic [PID_W-1:0] ef_pid_seen;
  ptr_t       ef_head_seen;
  ptr_t       ef_tail_seen;
  logic [13:0] ef_len_seen;
  logic [15:0] ef_tag_seen;

  // ---------------------------------------------------------------------------
  // Descriptor unit: one operation per table and cycle, computed two cycles
  // after acceptance, broadcasts one cycle after the compute

  typedef struct {
    int   kind;
    int   qid;
    int   due;
    int   pdu;
    ptr_t head;
    bit   empty;
    ptr_t last;
    int   bytes;
  } op_t;

  op_t tops [DESC_TABLES][$];
  logic [DESC_TABLES-1:0] bc_next;
  logic [DESC_TABLES-1:0][QID_W-1:0] bc_next_qid;
  ptr_t [DESC_TABLES-1:0] bc_next_old;
  ptr_t [DESC_TABLES-1:0] bc_next_head;
  ptr_t [DESC_TABLES-1:0] bc_next_tail;

  task automatic submit_append(input int qid, input int len);
    op_t op;
    int id;
    id = new_pdu(len);
    if (id >= 0) begin
      op.kind = OP_APPEND;
      op.qid  = qid;
      op.due  = cyc + 2;
      op.pdu  = id;
      tops[qid % 8].push_back(op);
    end
  endtask

  function automatic void consume_pdu(input int qid, input int id);
    for (int c = 0; c < pdu_ncells[id]; c++) begin
      int cell_id;
      cell_id = cell_heap[pdu_cell_off[id] + c];
      rule(cell_state[cell_id] == CS_QUEUED, "consumed cell not queued");
      cell_state[cell_id] = CS_CONSUMED;
      consumed_open++;
    end
    blk_consumed.push_back(id);
    pdu_bearer_of[id] = qid % 4;
    blk_left = blk_left - pdu_need(id);
    rule(blk_left >= 0, "consumed past the block size");
    rule((qid >> 2) == blk_ue, "close for another UE");
  endfunction

  task automatic do_close(input op_t op, output bit ok);
    int qid;
    int total;
    int k;
    qid = op.qid;
    total = 0;
    if (op.empty) begin
      if (dsc[qid].nonempty && dsc[qid].tail == op.last) begin
        ok = 1'b1;
        while (qpdus[qid].size() > 0) begin
          total += pdu_len[qpdus[qid][0]];
          consume_pdu(qid, qpdus[qid].pop_front());
        end
        rule(total == op.bytes, "empty claim with wrong byte count");
        dsc[qid].nonempty = 1'b0;
        dsc[qid].bytes    = dsc[qid].bytes - QBYTES_W'(op.bytes);
        close_failed[qid] = 1'b0;
      end else begin
        ok = 1'b0;
        close_failed[qid] = 1'b1;
      end
    end else begin
      ok = 1'b1;
      k = -1;
      for (int i = 0; i < qpdus[qid].size(); i++) begin
        if (pdu_head(qpdus[qid][i]) == op.head && k < 0) begin
          k = i;
        end
      end
      rule(k >= 1, "close head is not a later PDU of the queue");
      if (k >= 1) begin
        for (int i = 0; i < k; i++) begin
          total += pdu_len[qpdus[qid][0]];
          consume_pdu(qid, qpdus[qid].pop_front());
        end
        rule(total == op.bytes, "close with wrong byte count");
        if (!close_failed[qid]) begin
          rule(pdu_need(qpdus[qid][0]) > blk_left, "stopped at a PDU that fits");
        end
        dsc[qid].head  = op.head;
        dsc[qid].bytes = dsc[qid].bytes - QBYTES_W'(op.bytes);
      end
      close_failed[qid] = 1'b0;
      bearer_closed[qid % 4] = 1'b1;
    end
    if (ok && op.empty) begin
      bearer_closed[qid % 4] = 1'b1;
    end
  endtask

  always @(posedge clk) begin
    op_t  op;
    int   pick;
    int   pri;
    bit   ok;
    ptr_t old_tail;

    eo_resp_valid <= 1'b0;
    ec_resp_valid <= 1'b0;
    bc_valid      <= bc_next;
    bc_qid        <= bc_next_qid;
    bc_old_tail   <= bc_next_old;
    bc_head       <= bc_next_head;
    bc_tail       <= bc_next_tail;
    bc_next        = '0;
    eo_ready      <= chance(p_eo);
    ec_ready      <= chance(p_ec);

    if (!core_rst) begin
      // Accepted requests
      if (eo_valid && eo_ready) begin
        op.kind = OP_OPEN;
        op.qid  = int'(eo_qid);
        op.due  = cyc + 2;
        tops[op.qid % 8].push_back(op);
      end
      if (ec_valid && ec_ready) begin
        op.kind  = OP_CLOSE;
        op.qid   = int'(ec_qid);
        op.due   = cyc + 2;
        op.head  = ec_head;
        op.empty = ec_empty;
        op.last  = ec_last;
        op.bytes = int'(ec_bytes);
        tops[op.qid % 8].push_back(op);
      end

      // Appends while the block is built
      if (blk_active && appends_left > 0) begin
        if ($urandom_range(999) < p_append) begin
          submit_append(blk_ue * 4 + $urandom_range(3), random_len(5));
          appends_left--;
        end
        if (trig_close && ec_valid && ec_ready && chance(60)) begin
          submit_append(int'(ec_qid), random_len(1));
          appends_left--;
        end
        if (trig_tail && walk_valid && walk_ready && walk_ptr == walk_last && chance(60)) begin
          submit_append(int'(eo_qid), random_len(1));
          appends_left--;
          // A second append right behind moves the tail again in the cycle
          // in which the engine resumes its walk.
          if (chance(50)) begin
            submit_append(int'(eo_qid), random_len(1));
            appends_left--;
          end
        end
        // Lands the broadcast in the cycle in which the engine parses the tail cell
        if (trig_tail && rd_valid && rd_ready && rd_ptr == walk_last && chance(40)) begin
          submit_append(int'(eo_qid), random_len(1));
          appends_left--;
        end
      end

      // One compute per table
      for (int t = 0; t < DESC_TABLES; t++) begin
        pick = -1;
        pri  = 99;
        for (int i = 0; i < tops[t].size(); i++) begin
          if (tops[t][i].due <= cyc && tops[t][i].kind < pri) begin
            pick = i;
            pri  = tops[t][i].kind;
          end
        end
        if (pick >= 0) begin
          op = tops[t][pick];
          tops[t].delete(pick);
          case (op.kind)
            OP_APPEND: begin
              old_tail = do_append(op.qid, op.pdu);
              bc_next[t]      = 1'b1;
              bc_next_qid[t]  = QID_W'(op.qid);
              bc_next_old[t]  = old_tail;
              bc_next_head[t] = pdu_head(op.pdu);
              bc_next_tail[t] = pdu_tail(op.pdu);
            end
            OP_CLOSE: begin
              do_close(op, ok);
              ec_resp_valid <= 1'b1;
              ec_resp_ok    <= ok;
            end
            default: begin
              rule((op.qid >> 2) == blk_ue, "open for another UE");
              rule((op.qid % 4) == blk_opens.size(), "bearers opened out of order");
              rule(blk_left >= 3, "open with fewer than 3 bytes left");
              blk_opens.push_back(op.qid % 4);
              open_need.push_back(dsc[op.qid].nonempty ? pdu_need(qpdus[op.qid][0]) : 0);
              open_left.push_back(blk_left);
              eo_resp_valid <= 1'b1;
              eo_resp_desc  <= dsc[op.qid];
            end
          endcase
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Walker: runs up to four entries ahead of the engine

  ptr_t  wq_ptr [$];
  link_t wq_link [$];
  bit    w_fetching;
  ptr_t  w_cur;
  ptr_t  w_last;

  always @(posedge clk) begin
    link_t l;
    if (core_rst) begin
      wq_ptr.delete();
      wq_link.delete();
      w_fetching = 1'b0;
    end else begin
      if (walk_valid && walk_ready) begin
        void'(wq_ptr.pop_front());
        void'(wq_link.pop_front());
      end
      if (walk_stop) begin
        wq_ptr.delete();
        wq_link.delete();
        w_fetching = 1'b0;
      end
      if (walk_start) begin
        rule(!w_fetching && (wq_ptr.size() == 0 || walk_stop), "walk started while the walker is busy");
        wq_ptr.delete();
        wq_link.delete();
        w_fetching = 1'b1;
        w_cur      = walk_first;
        w_last     = walk_last;
      end else if (w_fetching && wq_ptr.size() < 4 && chance(p_walk)) begin
        rule(cell_state[w_cur] == CS_QUEUED, "walk reached a cell outside the queue");
        l = link_mem[w_cur];
        wq_ptr.push_back(w_cur);
        wq_link.push_back(l);
        if (w_cur == w_last || l.eob) begin
          w_fetching = 1'b0;
        end else begin
          w_cur = l.next;
        end
      end
    end
    walk_valid <= (wq_ptr.size() > 0) && !core_rst;
    if (wq_ptr.size() > 0) begin
      walk_ptr  <= wq_ptr[0];
      walk_link <= wq_link[0];
    end
  end

  // ---------------------------------------------------------------------------
  // Bank read port, three cycles from grant to data

  int                   rq_due [$];
  logic [CELL_BITS-1:0] rq_data [$];

  always @(posedge clk) begin
    rd_resp_valid <= 1'b0;
    if (rq_due.size() > 0 && rq_due[0] == cyc) begin
      rd_resp_valid <= 1'b1;
      rd_resp_data  <= rq_data.pop_front();
      void'(rq_due.pop_front());
    end
    if (!core_rst && rd_valid && rd_ready) begin
      rule(cell_state[rd_ptr] == CS_QUEUED, "read of a cell outside the queue");
      cell_read[rd_ptr] = 1'b1;
      rq_due.push_back(cyc + 3);
      rq_data.push_back(bank_mem[rd_ptr]);
    end
    rd_ready <= chance(p_rd);
  end

  // ---------------------------------------------------------------------------
  // Bank write, allocation, link writes and splices

  bit   offer_valid;
  ptr_t offer;

  always @(posedge clk) begin
    if (core_rst) begin
      offer_valid = 1'b0;
    end else begin
      if (alloc_take) begin
        rule(alloc_valid, "take without an offer");
        rule(blk_active, "take outside a block");
        cell_state[alloc_ptr] = CS_BLOCK;
        blk_cells.push_back(int'(alloc_ptr));
        offer_valid = 1'b0;
      end
      if (!offer_valid && pool.size() > 0 && chance(p_alloc)) begin
        offer = ptr_t'(pool.pop_front());
        rule(cell_state[offer] == CS_FREE, "offered cell not free");
        cell_state[offer] = CS_OFFER;
        offer_valid = 1'b1;
      end
    end
    alloc_valid <= offer_valid;
    alloc_ptr   <= offer;
  end

  always @(posedge clk) begin
    if (!core_rst && wr_valid && wr_ready) begin
      rule(cell_state[wr_ptr] == CS_BLOCK, "write to a cell not allocated");
      bank_mem[wr_ptr] = wr_data;
      if (blk_writes == 0) begin
        first_write = cyc;
      end
      last_write = cyc;
      blk_writes++;
    end
    if (!core_rst && lw_valid && lw_ready) begin
      rule(cell_state[lw_ptr] == CS_BLOCK, "link write to a cell not allocated");
      link_mem[lw_ptr] = lw_data;
      blk_links++;
    end
    wr_ready <= chance(p_wr);
    lw_ready <= chance(p_lw);
  end

  always @(posedge clk) begin
    int cell_id;
    if (!core_rst && sp_valid && sp_ready) begin
      cell_id = int'(sp_head);
      for (int i = 0; i < int'(sp_count); i++) begin
        rule(cell_state[cell_id] == CS_CONSUMED, "spliced cell not consumed");
        rule(cell_read[cell_id], "spliced cell never read");
        cell_state[cell_id] = CS_FREE;
        consumed_open--;
        pool.push_back(cell_id);
        if (i == int'(sp_count) - 1) begin
          rule(ptr_t'(cell_id) == sp_tail, "splice count does not end at its tail");
        end else begin
          cell_id = int'(link_mem[cell_id].next);
        end
      end
    end
    sp_ready <= chance(p_sp);
  end

  // ---------------------------------------------------------------------------
  // HARQ entry and egress request

  always @(posedge clk) begin
    if (!core_rst && hw_valid && hw_ready) begin
      rule(!hw_seen, "second HARQ entry for one block");
      rule(blk_writes == int'(cells_for_bytes(16'(blk_bytes))), "HARQ entry before the last write");
      hw_seen       = 1'b1;
      hw_pid_seen   = hw_pid;
      hw_entry_seen = hw_entry;
    end
    if (!core_rst && ef_valid && ef_ready) begin
      rule(!ef_seen, "second egress request for one block");
      rule(blk_links == int'(cells_for_bytes(16'(blk_bytes))), "egress request before the last link write");
      ef_seen      = 1'b1;
      ef_pid_seen  = ef_pid;
      ef_head_seen = ef_head;
      ef_tail_seen = ef_tail;
      ef_len_seen  = ef_len_m1;
      ef_tag_seen  = ef_tag;
    end
    hw_ready <= chance(p_hw);
    ef_ready <= chance(p_ef);
  end

  // Coverage of the cases that depend on timing
  int cover_failed_claims;
  int cover_empty_claims;
  int cover_resumed_walks;
  int cover_walk_stops;
  int cover_long_headers;
  int walks_this_open;

  always @(posedge clk) begin
    if (!core_rst) begin
      if (ec_resp_valid && !ec_resp_ok) begin
        cover_failed_claims++;
      end
      if (ec_valid && ec_ready && ec_empty) begin
        cover_empty_claims++;
      end
      if (eo_valid && eo_ready) begin
        walks_this_open = 0;
      end
      if (walk_start) begin
        walks_this_open++;
        if (walks_this_open > 1) begin
          cover_resumed_walks++;
        end
      end
      if (walk_stop) begin
        cover_walk_stops++;
      end
    end
  end

  // Port rules checked every cycle
  always @(posedge clk) begin
    if (!core_rst) begin
      rule(busy == ~idle, "idle is not the inverse of busy");
      rule(!(dsp_ready && busy), "ready while busy");
      if (busy) begin
        rule(int'(ue) == blk_ue, "ue output differs from the block's UE");
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Queue set-up and block checks

  task automatic fill_queue(input int qid, input int count, input int kind);
    int id;
    for (int i = 0; i < count; i++) begin
      id = new_pdu(random_len(kind));
      if (id >= 0) begin
        void'(do_append(qid, id));
      end
    end
  endtask

  task automatic fill_queue_len(input int qid, input int count, input int len);
    int id;
    for (int i = 0; i < count; i++) begin
      id = new_pdu(len);
      if (id >= 0) begin
        void'(do_append(qid, id));
      end
    end
  endtask

  function automatic void check_block(input int pid, input int tag, input string name);
    logic [7:0] expect_bytes [$];
    int id;
    int b;
    int ncells;
    int cell_id;
    int ok;
    link_t l;
    logic [7:0] got;

    ncells = int'(cells_for_bytes(16'(blk_bytes)));

    // Reference block
    for (int i = 0; i < blk_consumed.size(); i++) begin
      id = blk_consumed[i];
      b  = pdu_bearer_of[id];
      if (pdu_len[id] >= 256) begin
        cover_long_headers++;
      end
      if (pdu_len[id] < 256) begin
        expect_bytes.push_back(8'(4 + b));
        expect_bytes.push_back(8'(pdu_len[id]));
      end else begin
        expect_bytes.push_back(8'(8'h44 + b));
        expect_bytes.push_back(8'(pdu_len[id] >> 8));
        expect_bytes.push_back(8'(pdu_len[id]));
      end
      for (int j = 0; j < pdu_len[id]; j++) begin
        expect_bytes.push_back(heap[pdu_off[id] + j]);
      end
    end
    check(expect_bytes.size() + blk_left == blk_bytes, {name, ": consumed bytes and bytes left disagree"});
    if (expect_bytes.size() < blk_bytes) begin
      expect_bytes.push_back(8'h3F);
    end
    while (expect_bytes.size() < blk_bytes) begin
      expect_bytes.push_back(8'h00);
    end

    // Chain, links and data
    check(blk_cells.size() == ncells, {name, ": cells allocated"});
    check(blk_writes == ncells, {name, ": cells written"});
    check(blk_links == ncells, {name, ": link entries written"});
    check(hw_seen && ef_seen, {name, ": HARQ entry and egress request posted"});
    check(hw_pid_seen == PID_W'(pid) && ef_pid_seen == PID_W'(pid), {name, ": process"});
    check(int'(hw_entry_seen.len_m1) == blk_bytes - 1 && int'(ef_len_seen) == blk_bytes - 1, {name, ": length"});
    check(ef_tag_seen == 16'(tag), {name, ": tag"});
    check(blk_cells.size() > 0 && hw_entry_seen.head == ptr_t'(blk_cells[0]) && ef_head_seen == hw_entry_seen.head,
          {name, ": chain head"});
    check(blk_cells.size() > 0 && hw_entry_seen.tail == ptr_t'(blk_cells[blk_cells.size()-1])
          && ef_tail_seen == hw_entry_seen.tail, {name, ": chain tail"});
    check(hw_entry_seen.parity == 1'b0, {name, ": entry parity left to the HARQ unit"});

    ok = 1;
    for (int i = 0; i < blk_cells.size() && i < ncells; i++) begin
      cell_id = blk_cells[i];
      l = link_mem[cell_id];
      if (i < ncells - 1) begin
        if (l.next != ptr_t'(blk_cells[i+1]) || l.fill_m1 != 5'd31 || l.eop || l.eob) begin
          ok = 0;
        end
      end else begin
        if (!l.eob || l.eop || int'(l.fill_m1) != (blk_bytes - 1) % 32) begin
          ok = 0;
        end
      end
    end
    check(ok == 1, {name, ": link entries of the block"});

    ok = 1;
    for (int i = 0; i < blk_bytes && (i / 32) < blk_cells.size(); i++) begin
      got = bank_mem[blk_cells[i / 32]][8 * (i % 32) +: 8];
      if (got !== expect_bytes[i]) begin
        if (ok == 1) begin
          $display("  %s: byte %0d is %02h, expected %02h", name, i, got, expect_bytes[i]);
        end
        ok = 0;
      end
    end
    check(ok == 1, {name, ": block bytes"});

    // Bearer selection
    ok = 1;
    for (int i = 0; i < blk_opens.size(); i++) begin
      if (!bearer_closed[blk_opens[i]] && open_need[i] != 0 && open_need[i] <= open_left[i]) begin
        ok = 0;
      end
    end
    if (blk_opens.size() < 4 && blk_left >= 3) begin
      ok = 0;
    end
    check(ok == 1, {name, ": bearer selection"});
    check(consumed_open == 0, {name, ": every consumed cell spliced"});
  endfunction

  int rate_bytes;
  int rate_cycles;

  task automatic run_block(input int ue_in, input int bytes, input string name, input bit report_rate);
    int pid;
    int tag;
    int start;
    pid = ue_in * 16 + $urandom_range(15);
    tag = $urandom_range(65535);

    blk_ue      = ue_in;
    blk_bytes   = bytes;
    blk_left    = bytes;
    blk_consumed.delete();
    blk_cells.delete();
    blk_opens.delete();
    open_need.delete();
    open_left.delete();
    bearer_closed = '{default: 1'b0};
    blk_writes  = 0;
    blk_links   = 0;
    hw_seen     = 1'b0;
    ef_seen     = 1'b0;
    for (int q = 0; q < 4; q++) begin
      close_failed[ue_in * 4 + q] = 1'b0;
    end

    // The sequence drives and samples on the falling edge to stay clear of
    // the rising edge at which the engine and the models sample.
    @(negedge clk);
    blk_active = 1'b1;
    dsp_valid  = 1'b1;
    dsp_pid    = PID_W'(pid);
    dsp_bytes  = 16'(bytes);
    dsp_tag    = 16'(tag);
    while (!dsp_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
    dsp_valid = 1'b0;
    start = cyc;

    forever begin
      @(negedge clk);
      if (hw_seen && ef_seen && !busy) begin
        break;
      end
      if (cyc - start > 400000) begin
        check(1'b0, {name, ": block did not finish"});
        $display("  state %0d close %0d", dut.state_q, dut.close_q);
        break;
      end
    end
    blk_active = 1'b0;
    repeat (2) @(negedge clk);
    check_block(pid, tag, name);

    if (report_rate && blk_writes > 1) begin
      rate_bytes  = blk_bytes;
      rate_cycles = last_write - first_write + 1;
    end

    // HARQ release of the block
    for (int i = 0; i < blk_cells.size(); i++) begin
      cell_state[blk_cells[i]] = CS_FREE;
      pool.push_back(blk_cells[i]);
    end
  endtask

  task automatic clear_queues(input int ue_in);
    int id;
    for (int q = 0; q < 4; q++) begin
      while (qpdus[ue_in * 4 + q].size() > 0) begin
        id = qpdus[ue_in * 4 + q].pop_front();
        for (int c = 0; c < pdu_ncells[id]; c++) begin
          cell_state[cell_heap[pdu_cell_off[id] + c]] = CS_FREE;
          pool.push_back(cell_heap[pdu_cell_off[id] + c]);
        end
      end
      dsc[ue_in * 4 + q] = '0;
    end
  endtask

  task automatic measure_rate(input int ue_in, input int len, input int bearers, input int bytes,
                              input bit enforce, input string name);
    real rate;
    clear_queues(ue_in);
    for (int q = 0; q < bearers; q++) begin
      fill_queue_len(ue_in * 4 + q, (bytes / bearers) / len + 2, len);
    end
    run_block(ue_in, bytes, name, 1'b1);
    check(blk_left < len + 3, {name, ": block filled with PDUs"});
    rate = real'(rate_bytes) / real'(rate_cycles);
    $display("RATE %s: %0d bytes in %0d cycles, %.2f bytes per cycle", name, rate_bytes, rate_cycles, rate);
    if (enforce) begin
      check(rate >= 16.0, {name, ": block rate at least 16 bytes per cycle"});
    end
    clear_queues(ue_in);
  endtask

  // ---------------------------------------------------------------------------
  // Test sequence

  initial begin
    int seed_ue;
    int size;
    cyc           = 0;
    passed        = 0;
    failed        = 0;
    n_pdus        = 0;
    consumed_open = 0;
    scan_en       = 1'b0;
    dsp_valid     = 1'b0;
    dsp_pid       = '0;
    dsp_bytes     = '0;
    dsp_tag       = '0;
    blk_active    = 1'b0;
    blk_ue        = 0;
    p_append      = 0;
    appends_left  = 0;
    cover_failed_claims = 0;
    cover_empty_claims  = 0;
    cover_resumed_walks = 0;
    cover_walk_stops    = 0;
    cover_long_headers  = 0;
    walks_this_open     = 0;
    trig_tail     = 1'b0;
    trig_close    = 1'b0;
    bc_next       = '0;
    bc_next_qid   = '0;
    bc_next_old   = '0;
    bc_next_head  = '0;
    bc_next_tail  = '0;
    set_knobs(100);
    for (int i = 0; i < NUM_QUEUES; i++) begin
      dsc[i] = '0;
    end
    for (int i = 0; i < NUM_CELLS; i++) begin
      cell_state[i] = CS_FREE;
      pool.push_back(i);
    end
    pool.shuffle();

    core_rst = 1'b1;
    repeat (5) @(negedge clk);
    core_rst = 1'b0;
    repeat (3) @(negedge clk);
    check(dsp_ready && idle && !busy, "idle and ready after reset");

    // Small blocks, all bearers empty
    run_block(3, 1, "one byte, no data", 1'b0);
    run_block(3, 2, "two bytes, no data", 1'b0);
    run_block(3, 40, "40 bytes, no data", 1'b0);

    // Exactly fitting blocks
    clear_queues(5);
    fill_queue_len(5 * 4 + 0, 1, 30);
    run_block(5, 32, "one cell exactly", 1'b0);
    fill_queue_len(5 * 4 + 1, 1, 255);
    fill_queue_len(5 * 4 + 2, 1, 256);
    run_block(5, 257 + 259, "255 and 256 exactly", 1'b0);
    fill_queue_len(5 * 4 + 0, 3, 1);
    fill_queue_len(5 * 4 + 3, 2, 2047);
    run_block(5, 9 + 2 * 2050, "tiny and largest PDUs exactly", 1'b0);
    clear_queues(5);

    // A PDU that does not fit, then the next bearer
    fill_queue_len(6 * 4 + 0, 1, 100);
    fill_queue_len(6 * 4 + 0, 1, 500);
    fill_queue_len(6 * 4 + 1, 1, 300);
    fill_queue_len(6 * 4 + 2, 2, 40);
    run_block(6, 102 + 303 + 50, "no fit, next bearer", 1'b0);
    run_block(6, 3, "head does not fit", 1'b0);
    run_block(6, 600, "leftovers", 1'b0);
    clear_queues(6);

    // Short and boundary lengths, fewer than 3 bytes left
    for (int n = 0; n < 12; n++) begin
      clear_queues(7);
      for (int q = 0; q < 4; q++) begin
        fill_queue(7 * 4 + q, $urandom_range(6), 2 + (n % 3));
      end
      run_block(7, $urandom_range(2000, 3), "boundary lengths", 1'b0);
    end
    clear_queues(7);

    // Largest block
    clear_queues(8);
    for (int q = 0; q < 4; q++) begin
      fill_queue(8 * 4 + q, 12, 0);
    end
    run_block(8, 16384, "16384-byte block", 1'b0);
    clear_queues(8);

    // Random traffic with stalls everywhere and appends while draining
    for (int n = 0; n < 160; n++) begin
      seed_ue = $urandom_range(15);
      set_knobs($urandom_range(100, 30));
      p_append     = $urandom_range(60);
      appends_left = $urandom_range(12);
      trig_tail    = chance(50);
      trig_close   = chance(50);
      for (int q = 0; q < 4; q++) begin
        if (chance(70) && qpdus[seed_ue * 4 + q].size() < 20) begin
          fill_queue(seed_ue * 4 + q, $urandom_range(8), $urandom_range(5));
        end
      end
      case (n % 4)
        0: size = $urandom_range(100, 1);
        1: size = $urandom_range(3000, 1);
        2: size = $urandom_range(16384, 1);
        default: size = $urandom_range(600, 30);
      endcase
      run_block(seed_ue, size, "random", 1'b0);
    end
    p_append     = 0;
    appends_left = 0;
    trig_tail    = 1'b0;
    trig_close   = 1'b0;

    // Appends aimed at the tail and at the close, on one queue
    for (int n = 0; n < 40; n++) begin
      set_knobs(n % 2 == 0 ? 100 : 60);
      clear_queues(9);
      fill_queue(9 * 4 + (n % 4), $urandom_range(3, 1), 1);
      appends_left = 4;
      trig_tail    = (n % 3) != 1;
      trig_close   = (n % 3) != 0;
      run_block(9, $urandom_range(400, 60), "append at tail or close", 1'b0);
    end
    appends_left = 0;
    trig_tail    = 1'b0;
    trig_close   = 1'b0;
    clear_queues(9);

    // Block rate, walker and banks unloaded
    for (int u = 0; u < 16; u++) begin
      clear_queues(u);
    end
    set_knobs(100);
    measure_rate(10, 200, 1, 16384, 1'b1, "200-byte PDUs, one bearer");
    measure_rate(10, 1500, 1, 16384, 1'b1, "1500-byte PDUs, one bearer");
    measure_rate(10, 225, 4, 16384, 1'b1, "225-byte PDUs, four bearers");
    measure_rate(10, 700, 4, 8000, 1'b1, "700-byte PDUs, four bearers");
    measure_rate(10, 40, 1, 16384, 1'b0, "40-byte PDUs, one bearer");
    measure_rate(10, 40, 4, 4000, 1'b0, "40-byte PDUs, four bearers");

    $display("COVER failed claims %0d, empty claims %0d, resumed walks %0d, walk stops %0d, long subheaders %0d",
             cover_failed_claims, cover_empty_claims, cover_resumed_walks, cover_walk_stops, cover_long_headers);
    check(cover_failed_claims > 0 && cover_resumed_walks > 0 && cover_walk_stops > 0, "timing cases reached");
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $error("fqm_asm unit test failed");
    end
    $finish;
  end

endmodule
