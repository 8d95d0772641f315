// Unit testbench for ingress, enqueue and the descriptor unit together
module fqm_enqueue_tb;
  import fqm_pkg::*;

  localparam int NE        = 2;
  localparam int NUM_QIDS  = 6;
  localparam int NO_CELL   = -1;

  // Queues under test, two of them in table 3
  int qids [NUM_QIDS] = '{3, 11, 20, 33, 64, 1023};

  logic clk = 1'b0;
  logic core_rst = 1'b1;
  logic traffic_en = 1'b0;
  logic flush = 1'b0;
  logic scan_en = 1'b0;

  always #1 clk = ~clk;

  // Ingress port
  logic [127:0] ing_tdata = '0;
  logic [15:0]  ing_tkeep = '0;
  logic         ing_tlast = 1'b0;
  logic [9:0]   ing_tuser = '0;
  logic         ing_tvalid = 1'b0;
  logic         ing_tready;

  logic                   bt_valid;
  logic [127:0]           bt_data;
  logic [4:0]             bt_bytes;
  logic                   bt_first;
  logic                   bt_last;
  logic [QID_W-1:0]       bt_qid;
  logic                   bt_ready;
  logic [NUM_ERRS-1:0]    err_ingress;

  // Enqueue ports
  logic [COUNT_W-1:0]     free_count = '0;
  logic [COUNT_W-1:0]     reserve_floor = 13'd16;
  logic                   alloc_valid = 1'b0;
  ptr_t                   alloc_ptr = '0;
  logic                   alloc_take;
  logic                   wr_valid;
  ptr_t                   wr_ptr;
  logic [CELL_BITS-1:0]   wr_data;
  logic                   wr_ready = 1'b0;
  logic                   lw0_valid;
  ptr_t                   lw0_ptr;
  link_t                  lw0_data;
  logic                   lw0_ready = 1'b0;
  logic                   enqueue_idle;

  logic                   app_valid;
  logic [QID_W-1:0]       app_qid;
  ptr_t                   app_head;
  ptr_t                   app_tail;
  logic [4:0]             app_tail_fill_m1;
  logic [PDU_LEN_W-1:0]   app_bytes;
  logic [6:0]             app_cells;
  logic                   app_drop;
  logic                   app_ready;

  // Descriptor unit ports
  logic                   init_start = 1'b0;
  logic                   init_done;
  logic [QBYTES_W-1:0]    queue_limit = 17'd100000;
  logic                   err_inject = 1'b0;
  logic                   parity_err;
  logic                   drop_event;

  logic [DESC_TABLES-1:0]             bc_valid;
  logic [DESC_TABLES-1:0][QID_W-1:0]  bc_qid;
  ptr_t [DESC_TABLES-1:0]             bc_old_tail;
  ptr_t [DESC_TABLES-1:0]             bc_head;
  ptr_t [DESC_TABLES-1:0]             bc_tail;

  logic [NE-1:0]               eo_valid = '0;
  logic [NE-1:0][QID_W-1:0]    eo_qid = '0;
  logic [NE-1:0]               eo_ready;
  logic [NE-1:0]               eo_resp_valid;
  desc_t [NE-1:0]              eo_resp_desc;
  logic [NE-1:0]               ec_valid = '0;
  logic [NE-1:0][QID_W-1:0]    ec_qid = '0;
  ptr_t [NE-1:0]               ec_head = '0;
  logic [NE-1:0]               ec_empty = '0;
  ptr_t [NE-1:0]               ec_last = '0;
  logic [NE-1:0][QBYTES_W-1:0] ec_bytes = '0;
  logic [NE-1:0]               ec_ready;
  logic [NE-1:0]               ec_resp_valid;
  logic [NE-1:0]               ec_resp_ok;
  logic                        qs_valid = 1'b0;
  logic [QID_W-1:0]            qs_qid = '0;
  logic                        qs_ready;
  logic                        qs_resp_valid;
  desc_t                       qs_resp;
  logic                        lwd_valid;
  ptr_t                        lwd_ptr;
  link_t                       lwd_data;
  logic                        lwd_ready = 1'b0;
  logic                        sp_valid;
  ptr_t                        sp_head;
  ptr_t                        sp_tail;
  logic [COUNT_W-1:0]          sp_count;
  logic                        sp_ready = 1'b0;
  logic                        bist_sel = 1'b0;
  bist_cmd_t                   bist_cmd = '0;
  logic [DESC_TABLES-1:0]      bist_fail;
  logic [DESC_TABLES-1:0][10:0] bist_fail_addr;

  fqm_ingress u_ingress (
    .clk         (clk),
    .core_rst    (core_rst),
    .traffic_en  (traffic_en),
    .flush       (flush),
    .ing_tdata   (ing_tdata),
    .ing_tkeep   (ing_tkeep),
    .ing_tlast   (ing_tlast),
    .ing_tuser   (ing_tuser),
    .ing_tvalid  (ing_tvalid),
    .ing_tready  (ing_tready),
    .bt_valid    (bt_valid),
    .bt_data     (bt_data),
    .bt_bytes    (bt_bytes),
    .bt_first    (bt_first),
    .bt_last     (bt_last),
    .bt_qid      (bt_qid),
    .bt_ready    (bt_ready),
    .err_event   (err_ingress)
  );

  fqm_enqueue u_enqueue (
    .clk              (clk),
    .core_rst         (core_rst),
    .flush            (flush),
    .free_count       (free_count),
    .reserve_floor    (reserve_floor),
    .bt_valid         (bt_valid),
    .bt_data          (bt_data),
    .bt_bytes         (bt_bytes),
    .bt_first         (bt_first),
    .bt_last          (bt_last),
    .bt_qid           (bt_qid),
    .bt_ready         (bt_ready),
    .alloc_valid      (alloc_valid),
    .alloc_ptr        (alloc_ptr),
    .alloc_take       (alloc_take),
    .wr_valid         (wr_valid),
    .wr_ptr           (wr_ptr),
    .wr_data          (wr_data),
    .wr_ready         (wr_ready),
    .lw_valid         (lw0_valid),
    .lw_ptr           (lw0_ptr),
    .lw_data          (lw0_data),
    .lw_ready         (lw0_ready),
    .app_valid        (app_valid),
    .app_qid          (app_qid),
    .app_head         (app_head),
    .app_tail         (app_tail),
    .app_tail_fill_m1 (app_tail_fill_m1),
    .app_bytes        (app_bytes),
    .app_cells        (app_cells),
    .app_drop         (app_drop),
    .app_ready        (app_ready),
    .idle             (enqueue_idle)
  );

  fqm_desc #(
    .NUM_ENGINES (NE)
  ) u_desc (
    .clk              (clk),
    .core_rst         (core_rst),
    .scan_en          (scan_en),
    .init_start       (init_start),
    .init_done        (init_done),
    .queue_limit      (queue_limit),
    .err_inject       (err_inject),
    .parity_err       (parity_err),
    .drop_event       (drop_event),
    .app_valid        (app_valid),
    .app_qid          (app_qid),
    .app_head         (app_head),
    .app_tail         (app_tail),
    .app_tail_fill_m1 (app_tail_fill_m1),
    .app_bytes        (app_bytes),
    .app_cells        (app_cells),
    .app_drop         (app_drop),
    .app_ready        (app_ready),
    .bc_valid         (bc_valid),
    .bc_qid           (bc_qid),
    .bc_old_tail      (bc_old_tail),
    .bc_head          (bc_head),
    .bc_tail          (bc_tail),
    .eo_valid         (eo_valid),
    .eo_qid           (eo_qid),
    .eo_ready         (eo_ready),
    .eo_resp_valid    (eo_resp_valid),
    .eo_resp_desc     (eo_resp_desc),
    .ec_valid         (ec_valid),
    .ec_qid           (ec_qid),
    .ec_head          (ec_head),
    .ec_empty         (ec_empty),
    .ec_last          (ec_last),
    .ec_bytes         (ec_bytes),
    .ec_ready         (ec_ready),
    .ec_resp_valid    (ec_resp_valid),
    .ec_resp_ok       (ec_resp_ok),
    .qs_valid         (qs_valid),
    .qs_qid           (qs_qid),
    .qs_ready         (qs_ready),
    .qs_resp_valid    (qs_resp_valid),
    .qs_resp          (qs_resp),
    .lw_valid         (lwd_valid),
    .lw_ptr           (lwd_ptr),
    .lw_data          (lwd_data),
    .lw_ready         (lwd_ready),
    .sp_valid         (sp_valid),
    .sp_head          (sp_head),
    .sp_tail          (sp_tail),
    .sp_count         (sp_count),
    .sp_ready         (sp_ready),
    .bist_sel         (bist_sel),
    .bist_cmd         (bist_cmd),
    .bist_fail        (bist_fail),
    .bist_fail_addr   (bist_fail_addr)
  );

  // Results
  int passed = 0;
  int failed = 0;

  function automatic void check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 30) begin
        $display("FAIL at %0t: %s", $time, what);
      end
    end
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  // Knobs of the models, set per phase
  int alloc_stall_pct  = 0;
  int write_stall_pct  = 0;
  int link_stall_pct   = 0;
  int desc_stall_pct   = 0;
  int gap_pct          = 0;
  bit force_free_count = 1'b0;
  bit force_offer      = 1'b0;
  int forced_free      = 0;
  bit engine_on        = 1'b0;
  bit status_on        = 1'b0;
  int status_pct       = 10;
  int status_qids      = NUM_QIDS;

  // PDUs sent on ingress, in order
  int          pdu_qid [$];
  int          pdu_len [$];
  int          pdu_offset [$];
  bit          pdu_bad_keep [$];
  bit          pdu_zero_keep [$];
  byte         pdu_store [$];
  int          send_queue [$];
  int          expect_queue [$];

  // Cell memories and ownership
  logic [CELL_BITS-1:0] cell_mem [NUM_CELLS];
  link_t                link_mem [NUM_CELLS];
  int                   cell_writes [NUM_CELLS];
  int                   cell_order [NUM_CELLS];
  int                   write_count = 0;
  int                   link_writes [NUM_CELLS];
  bit                   cell_taken [NUM_CELLS];
  int                   pool [$];

  // Descriptor model, applied in the order the tables accept operations
  int model_head [NUM_QUEUES];
  int model_tail [NUM_QUEUES];
  int model_fill [NUM_QUEUES];
  int model_nonempty [NUM_QUEUES];
  int model_bytes [NUM_QUEUES];
  int model_drops [NUM_QUEUES];
  int model_list [NUM_QUEUES][$];

  // Appended PDUs
  int app_pdu_head [int];
  int app_pdu_tail [int];
  int app_pdu_cells [int];

  // Expected traffic from the descriptor unit
  int expect_splice_tail [int];
  int expect_splice_count [int];
  link_t expect_rewrite [int];
  int expect_bc_qid [DESC_TABLES][$];
  int expect_bc_old [DESC_TABLES][$];
  int expect_bc_head [DESC_TABLES][$];
  int expect_bc_tail [DESC_TABLES][$];

  // Counters
  int keep_events = 0;
  int long_events = 0;
  int drop_events = 0;
  int parity_events = 0;
  int expect_keep = 0;
  int expect_long = 0;
  int expect_drops = 0;
  int beats_taken = 0;
  int appends_seen = 0;
  int splices_seen = 0;
  int rewrites_seen = 0;
  int claims_ok = 0;
  int claims_failed = 0;
  int closes_head = 0;
  int status_checked = 0;
  int opens_checked = 0;
  int take_edge = -1;
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic desc_t model_desc(input int q);
    desc_t d;
    d              = '0;
    d.head         = ptr_t'(model_head[q]);
    d.tail         = ptr_t'(model_tail[q]);
    d.tail_fill_m1 = 5'(model_fill[q]);
    d.nonempty     = model_nonempty[q] != 0;
    d.bytes        = QBYTES_W'(model_bytes[q]);
    d.drops        = 16'(model_drops[q]);
    return d;
  endfunction

  function automatic bit same_desc(input desc_t a, input desc_t b);
    return a[62:0] == b[62:0];
  endfunction

  function automatic int pdu_cells_of(input int bytes);
    return (bytes + 2 + 31) / 32;
  endfunction

  function automatic byte stream_byte(input logic [CELL_BITS-1:0] node, input int index);
    return node[8*index +: 8];
  endfunction

  // PDU generation
  task automatic make_pdu(input int q, input int len, input bit bad_keep, input bit zero_keep);
    pdu_qid.push_back(q);
    pdu_len.push_back(len);
    pdu_offset.push_back(pdu_store.size());
    pdu_bad_keep.push_back(bad_keep && len > 16);
    pdu_zero_keep.push_back(zero_keep && (len % 16) == 1);
    for (int i = 0; i < len; i++) begin
      pdu_store.push_back(byte'($urandom));
    end
    send_queue.push_back(pdu_qid.size() - 1);
    expect_queue.push_back(pdu_qid.size() - 1);
    if (len > MAX_PDU) begin
      expect_long++;
    end
    if (bad_keep && len > 16) begin
      expect_keep++;
    end
    if (zero_keep && (len % 16) == 1) begin
      expect_keep++;
    end
  endtask

  function automatic int random_length();
    int pick;
    pick = random_range(0, 99);
    if (pick < 30) begin
      return random_range(1, 48);
    end else if (pick < 60) begin
      return random_range(49, 400);
    end else if (pick < 98) begin
      return random_range(401, MAX_PDU);
    end else begin
      return random_range(MAX_PDU + 1, MAX_PDU + 60);
    end
  endfunction

  // Ingress driver
  // Stimulus changes at the falling edge, and a beat counts as taken when
  // ing_tready is high there, so the driver never races the design's flops.
  int driver_pdu = -1;
  int driver_beat = 0;

  initial begin
    @(negedge clk);
    forever begin
      if (send_queue.size() == 0) begin
        ing_tvalid = 1'b0;
        @(negedge clk);
      end else begin
        int id;
        int len;
        int beats;
        id          = send_queue.pop_front();
        len         = pdu_len[id];
        beats       = (len + 15) / 16;
        driver_pdu  = id;
        for (int k = 0; k < beats; k++) begin
          logic [127:0] data;
          logic [15:0]  keep;
          int           count;
          driver_beat = k;
          count = (k == beats - 1) ? len - 16 * k : 16;
          data  = '0;
          for (int i = 0; i < 16; i++) begin
            if (i < count) begin
              data[8*i +: 8] = pdu_store[pdu_offset[id] + 16 * k + i];
            end else begin
              data[8*i +: 8] = 8'($urandom);
            end
          end
          keep = (count == 16) ? 16'hffff : 16'((32'd1 << count) - 1);
          if (k == beats - 1 && count > 2 && random_range(0, 3) == 0) begin
            keep[random_range(0, count - 2)] = 1'b0;
          end
          if (k == 0 && pdu_bad_keep[id]) begin
            keep[random_range(0, 15)] = 1'b0;
          end
          if (k == beats - 1 && pdu_zero_keep[id]) begin
            keep = '0;
          end
          while (random_range(0, 99) < gap_pct) begin
            ing_tvalid = 1'b0;
            @(negedge clk);
          end
          ing_tvalid = 1'b1;
          ing_tdata  = data;
          ing_tkeep  = keep;
          ing_tlast  = k == beats - 1;
          ing_tuser  = 10'(pdu_qid[id]);
          while (!ing_tready) begin
            @(negedge clk);
          end
          @(negedge clk);
        end
        driver_pdu = -1;
      end
    end
  end

  // Allocation model
  // The offer register is refilled at the take edge when the pool allows.
  // While the free count is forced, no new offer is made, and a release
  // brings back the real count together with a new offer.
  bit release_request = 1'b0;
  int release_cycle   = -1;

  always @(posedge clk) begin
    bit offer_valid;
    bit refill;
    offer_valid = alloc_valid;
    if (alloc_take) begin
      check(alloc_valid && free_count > reserve_floor, "cell taken without an offer or at the floor");
    end
    if (alloc_valid && alloc_take) begin
      check(!cell_taken[alloc_ptr], "allocated cell already in use");
      cell_taken[alloc_ptr]  = 1'b1;
      cell_writes[alloc_ptr] = 0;
      link_writes[alloc_ptr] = 0;
      take_edge              = cycle;
      offer_valid            = 1'b0;
    end
    if (release_request) begin
      release_request  = 1'b0;
      force_free_count = 1'b0;
      release_cycle    = cycle;
      refill           = 1'b1;
    end else begin
      refill = random_range(0, 99) >= alloc_stall_pct && (!force_free_count || force_offer);
    end
    if (!offer_valid && pool.size() > 0 && refill) begin
      alloc_ptr   <= ptr_t'(pool.pop_front());
      offer_valid = 1'b1;
    end
    alloc_valid <= offer_valid;
    if (force_free_count) begin
      free_count <= COUNT_W'(forced_free);
    end else begin
      free_count <= COUNT_W'(pool.size() + (offer_valid ? 1 : 0));
    end
  end

  // Port readiness
  always @(posedge clk) begin
    wr_ready  <= random_range(0, 99) >= write_stall_pct;
    lw0_ready <= random_range(0, 99) >= link_stall_pct;
    lwd_ready <= random_range(0, 99) >= desc_stall_pct;
    sp_ready  <= random_range(0, 99) >= desc_stall_pct;
  end

  // Bank and link writes from enqueue
  always @(posedge clk) begin
    if (wr_valid && wr_ready) begin
      check(cell_taken[wr_ptr] && cell_writes[wr_ptr] == 0, $sformatf("bank write to cell %0d not held by enqueue", wr_ptr));
      cell_writes[wr_ptr] += 1;
      cell_order[wr_ptr]   = write_count;
      write_count++;
      cell_mem[wr_ptr] = wr_data;
    end
    if (lw0_valid && lw0_ready) begin
      check(cell_taken[lw0_ptr] && link_writes[lw0_ptr] == 0, $sformatf("link write to cell %0d not held by enqueue", lw0_ptr));
      link_writes[lw0_ptr] += 1;
      link_mem[lw0_ptr] = lw0_data;
    end
    if (ing_tvalid && ing_tready) begin
      beats_taken++;
    end
  end

  // A raised valid stays up with its payload until the transfer
  typedef struct packed {
    logic                 bt;
    logic [144:0]         bt_payload;
    logic                 wr;
    logic [267:0]         wr_payload;
    logic                 lw0;
    logic [43:0]          lw0_payload;
    logic                 lwd;
    logic [43:0]          lwd_payload;
    logic                 sp;
    logic [36:0]          sp_payload;
    logic                 app;
    logic [57:0]          app_payload;
  } held_t;

  held_t held;

  always @(posedge clk) begin
    if (!core_rst && !flush) begin
      if (held.bt) begin
        check(bt_valid && {bt_data, bt_bytes, bt_first, bt_last, bt_qid} == held.bt_payload, "bt beat changed before it was taken");
      end
      if (held.wr) begin
        check(wr_valid && {wr_ptr, wr_data} == held.wr_payload, "bank write changed before it was taken");
      end
      if (held.lw0) begin
        check(lw0_valid && {lw0_ptr, lw0_data} == held.lw0_payload, "enqueue link write changed before it was taken");
      end
      if (held.lwd) begin
        check(lwd_valid && {lwd_ptr, lwd_data} == held.lwd_payload, "rewrite changed before it was taken");
      end
      if (held.sp) begin
        check(sp_valid && {sp_head, sp_tail, sp_count} == held.sp_payload, "splice changed before it was taken");
      end
      if (held.app) begin
        check(app_valid && {app_qid, app_head, app_tail, app_tail_fill_m1, app_bytes, app_cells, app_drop} == held.app_payload,
              "append changed before it was taken");
      end
    end
    held.bt          <= bt_valid && !bt_ready && !flush;
    held.bt_payload  <= {bt_data, bt_bytes, bt_first, bt_last, bt_qid};
    held.wr          <= wr_valid && !wr_ready && !flush;
    held.wr_payload  <= {wr_ptr, wr_data};
    held.lw0         <= lw0_valid && !lw0_ready && !flush;
    held.lw0_payload <= {lw0_ptr, lw0_data};
    held.lwd         <= lwd_valid && !lwd_ready;
    held.lwd_payload <= {lwd_ptr, lwd_data};
    held.sp          <= sp_valid && !sp_ready;
    held.sp_payload  <= {sp_head, sp_tail, sp_count};
    held.app         <= app_valid && !app_ready && !flush;
    held.app_payload <= {app_qid, app_head, app_tail, app_tail_fill_m1, app_bytes, app_cells, app_drop};
  end

  // Free the cells of a chain back to the pool
  task automatic free_chain(input int head, input int count);
    int node;
    node = head;
    for (int i = 0; i < count; i++) begin
      cell_taken[node] = 1'b0;
      pool.push_back(node);
      node = link_mem[node].next;
    end
  endtask

  // Check a PDU's chain against what was sent
  task automatic check_chain(input int id, input int head, input int tail, input int cells, input int fill_m1,
                             input int bytes);
    int node;
    int position;
    int stream_length;
    bit data_ok;
    bit link_ok;
    node          = head;
    stream_length = bytes + 2;
    data_ok       = 1'b1;
    link_ok       = 1'b1;
    position      = 0;
    for (int c = 0; c < cells; c++) begin
      int fill;
      fill = (c == cells - 1) ? stream_length - 32 * c : 32;
      if (cell_writes[node] != 1 || link_writes[node] != 1) begin
        link_ok = 1'b0;
      end
      if (c == cells - 1) begin
        link_ok &= node == tail;
        link_ok &= link_mem[node].eop == 1'b1;
        link_ok &= int'(link_mem[node].fill_m1) == fill - 1;
        link_ok &= fill_m1 == fill - 1;
      end else begin
        link_ok &= link_mem[node].eop == 1'b0;
        link_ok &= link_mem[node].fill_m1 == 5'd31;
      end
      for (int i = 0; i < fill; i++) begin
        byte expected;
        if (position == 0) begin
          expected = byte'(bytes & 255);
        end else if (position == 1) begin
          expected = byte'(bytes >> 8);
        end else begin
          expected = pdu_store[pdu_offset[id] + position - 2];
        end
        if (stream_byte(cell_mem[node], i) != expected) begin
          data_ok = 1'b0;
        end
        position++;
      end
      if (c != 0 && cell_order[node] > cell_order[head]) begin
        link_ok = 1'b0;
      end
      if (c != cells - 1) begin
        node = link_mem[node].next;
      end
    end
    check(link_ok, $sformatf("chain of PDU %0d: links or writes wrong", id));
    check(data_ok, $sformatf("chain of PDU %0d: data wrong", id));
  endtask

  // Appends
  always @(posedge clk) begin
    if (app_valid && app_ready) begin
      int id;
      int q;
      int t;
      int passed_bytes;
      bit too_long;
      appends_seen++;
      check(expect_queue.size() > 0, "append with no PDU sent");
      id           = expect_queue.pop_front();
      q            = pdu_qid[id];
      t            = q % DESC_TABLES;
      too_long     = pdu_len[id] > MAX_PDU;
      passed_bytes = too_long ? 2032 : pdu_len[id];
      check(int'(app_qid) == q, $sformatf("append %0d queue %0d, expected %0d", id, app_qid, q));
      check(app_drop == too_long, $sformatf("append %0d drop flag", id));
      check(int'(app_bytes) == passed_bytes, $sformatf("append %0d bytes %0d, expected %0d", id, app_bytes, passed_bytes));
      check(int'(app_cells) == pdu_cells_of(passed_bytes), $sformatf("append %0d cells", id));
      check_chain(id, app_head, app_tail, app_cells, app_tail_fill_m1, passed_bytes);

      app_pdu_head[id]  = app_head;
      app_pdu_tail[id]  = app_tail;
      app_pdu_cells[id] = app_cells;

      if (too_long || model_bytes[q] + passed_bytes > int'(queue_limit)) begin
        expect_splice_tail[app_head]  = app_tail;
        expect_splice_count[app_head] = app_cells;
        if (!too_long) begin
          expect_drops++;
          if (model_drops[q] < 65535) begin
            model_drops[q]++;
          end
        end
      end else begin
        link_t rewrite;
        expect_bc_qid[t].push_back(q);
        expect_bc_head[t].push_back(app_head);
        expect_bc_tail[t].push_back(app_tail);
        if (model_nonempty[q] != 0) begin
          rewrite                    = '0;
          rewrite.next               = app_head;
          rewrite.fill_m1            = 5'(model_fill[q]);
          rewrite.eop                = 1'b1;
          expect_rewrite[model_tail[q]] = rewrite;
          expect_bc_old[t].push_back(model_tail[q]);
        end else begin
          model_head[q] = app_head;
          expect_bc_old[t].push_back(12'hfff);
        end
        model_tail[q]     = app_tail;
        model_fill[q]     = app_tail_fill_m1;
        model_nonempty[q] = 1;
        model_bytes[q]   += passed_bytes;
        model_list[q].push_back(id);
      end
    end
  end

  // Old tail rewrites and splices from the descriptor unit
  always @(posedge clk) begin
    if (lwd_valid && lwd_ready) begin
      rewrites_seen++;
      check(expect_rewrite.exists(lwd_ptr), $sformatf("unexpected rewrite of cell %0d", lwd_ptr));
      if (expect_rewrite.exists(lwd_ptr)) begin
        check(lwd_data == expect_rewrite[lwd_ptr], $sformatf("rewrite of cell %0d has the wrong entry", lwd_ptr));
        expect_rewrite.delete(lwd_ptr);
      end
      link_mem[lwd_ptr] = lwd_data;
    end
    if (sp_valid && sp_ready) begin
      int node;
      splices_seen++;
      check(expect_splice_tail.exists(sp_head), $sformatf("unexpected splice from cell %0d", sp_head));
      if (expect_splice_tail.exists(sp_head)) begin
        check(int'(sp_tail) == expect_splice_tail[sp_head] && int'(sp_count) == expect_splice_count[sp_head],
              "splice tail or count wrong");
        node = sp_head;
        for (int i = 1; i < sp_count; i++) begin
          node = link_mem[node].next;
        end
        check(node == int'(sp_tail), "spliced chain does not end at its tail");
        free_chain(sp_head, sp_count);
        expect_splice_tail.delete(sp_head);
        expect_splice_count.delete(sp_head);
      end
    end
  end

  // Broadcasts
  always @(posedge clk) begin
    for (int t = 0; t < DESC_TABLES; t++) begin
      if (bc_valid[t]) begin
        check(expect_bc_qid[t].size() > 0, $sformatf("unexpected broadcast on table %0d", t));
        if (expect_bc_qid[t].size() > 0) begin
          check(int'(bc_qid[t]) == expect_bc_qid[t].pop_front()
                && int'(bc_old_tail[t]) == expect_bc_old[t].pop_front()
                && int'(bc_head[t]) == expect_bc_head[t].pop_front()
                && int'(bc_tail[t]) == expect_bc_tail[t].pop_front(),
                $sformatf("broadcast on table %0d wrong", t));
        end
      end
    end
  end

  // Events
  always @(posedge clk) begin
    if (!core_rst) begin
      keep_events   += int'(err_ingress[ERR_ING_KEEP]);
      long_events   += int'(err_ingress[ERR_ING_LONG]);
      drop_events   += int'(drop_event);
      parity_events += int'(parity_err);
      if (err_ingress & ~((NUM_ERRS'(1) << ERR_ING_KEEP) | (NUM_ERRS'(1) << ERR_ING_LONG))) begin
        check(1'b0, "ingress raised another unit's error bit");
      end
    end
  end

  // Status reads and opens from engine 1, checked against the model
  desc_t status_expect;
  desc_t status_result;
  bit    status_busy = 1'b0;
  desc_t open1_expect;
  bit    open1_busy = 1'b0;

  always @(posedge clk) begin
    if (qs_valid && qs_ready) begin
      status_expect = model_desc(qs_qid);
      qs_valid <= 1'b0;
    end
    if (qs_resp_valid) begin
      check(same_desc(qs_resp, status_expect), $sformatf("status of queue %0d: %h, expected %h", qs_qid, qs_resp, status_expect));
      status_checked++;
      status_result = qs_resp;
      status_busy   = 1'b0;
    end
    if (status_on && !status_busy && random_range(0, 99) < status_pct) begin
      status_busy = 1'b1;
      qs_valid <= 1'b1;
      qs_qid   <= 10'(qids[random_range(0, status_qids - 1)]);
    end

    if (eo_valid[1] && eo_ready[1]) begin
      open1_expect = model_desc(eo_qid[1]);
      eo_valid[1] <= 1'b0;
    end
    if (eo_resp_valid[1]) begin
      check(same_desc(eo_resp_desc[1], open1_expect), $sformatf("open by engine 1 of queue %0d wrong", eo_qid[1]));
      opens_checked++;
      open1_busy = 1'b0;
    end
    if (status_on && !open1_busy && random_range(0, 99) < status_pct) begin
      open1_busy = 1'b1;
      eo_valid[1] <= 1'b1;
      eo_qid[1]   <= 10'(qids[random_range(0, status_qids - 1)]);
    end
  end

  // Model engine 0: open, consume some PDUs, close
  typedef enum int {
    E_IDLE, E_OPEN, E_OPEN_RESP, E_CONSUME, E_CLOSE, E_CLOSE_RESP
  } engine_state_t;

  engine_state_t engine_state = E_IDLE;
  int    engine_q;
  desc_t engine_expect;
  int    engine_open_tail;
  int    engine_known_tail;
  int    engine_next_head;
  int    engine_pdus [$];
  int    engine_take;
  int    engine_bytes;
  int    engine_wait;
  bit    engine_claim;
  bit    engine_expect_ok;

  task automatic engine_close(input bit claim, input int head);
    engine_claim   = claim;
    ec_valid[0]   <= 1'b1;
    ec_qid[0]     <= 10'(engine_q);
    ec_empty[0]   <= claim;
    ec_head[0]    <= ptr_t'(head);
    ec_last[0]    <= ptr_t'(engine_open_tail);
    ec_bytes[0]   <= QBYTES_W'(engine_bytes);
    engine_state   = E_CLOSE;
  endtask

  always @(posedge clk) begin
    int t;
    t = engine_q % DESC_TABLES;

    // Broadcasts move the tail the engine knows
    if (engine_state != E_IDLE && engine_state != E_OPEN && bc_valid[t] && int'(bc_qid[t]) == engine_q
        && int'(bc_old_tail[t]) == engine_known_tail) begin
      if (engine_known_tail == engine_open_tail) begin
        engine_next_head = bc_head[t];
      end
      engine_known_tail = bc_tail[t];
    end

    case (engine_state)
      E_IDLE: begin
        if (engine_on && random_range(0, 99) < 5) begin
          engine_q    = qids[random_range(0, NUM_QIDS - 1)];
          eo_valid[0] <= 1'b1;
          eo_qid[0]   <= 10'(engine_q);
          engine_state = E_OPEN;
        end
      end
      E_OPEN: begin
        if (eo_valid[0] && eo_ready[0]) begin
          engine_expect = model_desc(engine_q);
          engine_pdus   = model_list[engine_q];
          eo_valid[0]  <= 1'b0;
          engine_state  = E_OPEN_RESP;
        end
      end
      E_OPEN_RESP: begin
        if (eo_resp_valid[0]) begin
          check(same_desc(eo_resp_desc[0], engine_expect), $sformatf("open of queue %0d wrong", engine_q));
          opens_checked++;
          if (!eo_resp_desc[0].nonempty) begin
            engine_state = E_IDLE;
          end else begin
            engine_open_tail  = eo_resp_desc[0].tail;
            engine_known_tail = engine_open_tail;
            engine_next_head  = NO_CELL;
            check(engine_pdus.size() > 0 && app_pdu_tail[engine_pdus[$]] == engine_open_tail,
                  "open tail is not the last PDU appended");
            engine_take  = random_range(1, engine_pdus.size());
            if (random_range(0, 1) == 0) begin
              engine_take = engine_pdus.size();
            end
            engine_bytes = 0;
            for (int i = 0; i < engine_take; i++) begin
              engine_bytes += pdu_len[engine_pdus[i]];
            end
            engine_wait  = random_range(0, 8);
            engine_state = E_CONSUME;
          end
        end
      end
      E_CONSUME: begin
        if (engine_wait > 0) begin
          engine_wait--;
        end else if (engine_take < engine_pdus.size()) begin
          engine_close(1'b0, app_pdu_head[engine_pdus[engine_take]]);
        end else if (engine_known_tail == engine_open_tail) begin
          engine_close(1'b1, 0);
        end else begin
          engine_close(1'b0, engine_next_head);
        end
      end
      E_CLOSE: begin
        if (ec_valid[0] && ec_ready[0]) begin
          ec_valid[0] <= 1'b0;
          if (engine_claim) begin
            engine_expect_ok = model_tail[engine_q] == engine_open_tail;
            if (engine_expect_ok) begin
              model_nonempty[engine_q] = 0;
            end
          end else begin
            engine_expect_ok     = 1'b1;
            model_head[engine_q] = ec_head[0];
          end
          if (engine_expect_ok) begin
            model_bytes[engine_q] -= engine_bytes;
            for (int i = 0; i < engine_take; i++) begin
              void'(model_list[engine_q].pop_front());
            end
          end
          engine_state = E_CLOSE_RESP;
        end
      end
      E_CLOSE_RESP: begin
        if (ec_resp_valid[0]) begin
          check(ec_resp_ok[0] == engine_expect_ok, $sformatf("close of queue %0d: ok %0d", engine_q, ec_resp_ok[0]));
          if (engine_claim && !ec_resp_ok[0]) begin
            claims_failed++;
            check(engine_known_tail != engine_open_tail, "claim failed before its broadcast arrived");
            engine_close(1'b0, engine_next_head);
          end else begin
            if (engine_claim) begin
              claims_ok++;
            end else begin
              closes_head++;
            end
            for (int i = 0; i < engine_take; i++) begin
              free_chain(app_pdu_head[engine_pdus[i]], app_pdu_cells[engine_pdus[i]]);
            end
            engine_state = E_IDLE;
          end
        end
      end
      default: begin
      end
    endcase
  end

  // Phase helpers
  task automatic wait_quiet();
    int quiet;
    quiet = 0;
    while (quiet < 40) begin
      @(negedge clk);
      if (send_queue.size() == 0 && driver_pdu < 0 && enqueue_idle && !ing_tvalid
          && engine_state == E_IDLE && !status_busy && !open1_busy) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
  endtask

  task automatic status_read(input int q, output desc_t result);
    qs_valid <= 1'b1;
    qs_qid   <= 10'(q);
    status_busy = 1'b1;
    while (status_busy) begin
      @(negedge clk);
    end
    result = status_result;
  endtask

  // Walk every queue from the head the descriptor holds and compare
  task automatic check_queues();
    for (int n = 0; n < NUM_QIDS; n++) begin
      int    q;
      desc_t d;
      bit    walk_ok;
      q = qids[n];
      status_read(q, d);
      walk_ok = 1'b1;
      if (d.nonempty) begin
        int node;
        node = d.head;
        for (int i = 0; i < model_list[q].size(); i++) begin
          int id;
          id = model_list[q][i];
          if (node != app_pdu_head[id]) begin
            walk_ok = 1'b0;
          end
          node = app_pdu_tail[id];
          if (i != model_list[q].size() - 1) begin
            if (!link_mem[node].eop) begin
              walk_ok = 1'b0;
            end
            node = link_mem[node].next;
          end else if (node != int'(d.tail)) begin
            walk_ok = 1'b0;
          end
        end
      end else begin
        walk_ok = model_list[q].size() == 0;
      end
      check(walk_ok, $sformatf("queue %0d chain does not match its PDUs", q));
    end
  endtask

  task automatic bist_command(input bit write, input bit bg, input int addr);
    bist_cmd.valid <= 1'b1;
    bist_cmd.write <= write;
    bist_cmd.bg    <= bg;
    bist_cmd.addr  <= 11'(addr);
    @(negedge clk);
  endtask

  // Test sequence
  initial begin
    desc_t d;
    int    start_cycle;
    int    start_beats;
    int    total_cells;

    for (int c = 0; c < NUM_CELLS; c++) begin
      pool.push_back(c);
      cell_taken[c]  = 1'b0;
      cell_writes[c] = 0;
      link_writes[c] = 0;
    end
    for (int c = NUM_CELLS - 1; c > 0; c--) begin
      int other;
      int swap;
      other        = random_range(0, c);
      swap         = pool[c];
      pool[c]      = pool[other];
      pool[other]  = swap;
    end
    for (int q = 0; q < NUM_QUEUES; q++) begin
      model_head[q]     = 0;
      model_tail[q]     = 0;
      model_fill[q]     = 0;
      model_nonempty[q] = 0;
      model_bytes[q]    = 0;
      model_drops[q]    = 0;
    end

    repeat (5) @(negedge clk);
    core_rst <= 1'b0;
    repeat (3) @(negedge clk);

    // BIST collar: write ones everywhere, read ones, then read zeros from row 5
    bist_sel <= 1'b1;
    @(negedge clk);
    for (int r = 0; r < 128; r++) begin
      bist_command(1'b1, 1'b1, r);
    end
    for (int r = 0; r < 128; r++) begin
      bist_command(1'b0, 1'b1, r);
    end
    bist_cmd.valid <= 1'b0;
    repeat (5) @(negedge clk);
    check(bist_fail == '0, "BIST collar flagged a clean march");
    for (int r = 5; r < 9; r++) begin
      bist_command(1'b0, 1'b0, r);
    end
    bist_cmd.valid <= 1'b0;
    repeat (5) @(negedge clk);
    check(bist_fail == '1, "BIST collar missed a mismatch");
    check(bist_fail_addr[3] == 11'd5 && bist_fail_addr[7] == 11'd5, "BIST collar recorded the wrong address");
    bist_sel <= 1'b0;
    repeat (3) @(negedge clk);
    bist_sel <= 1'b1;
    repeat (2) @(negedge clk);
    check(bist_fail == '0, "BIST result did not clear as bist_sel rose");
    bist_sel <= 1'b0;
    repeat (3) @(negedge clk);

    // Initialization
    init_start <= 1'b1;
    @(negedge clk);
    init_start <= 1'b0;
    check(!app_ready && !qs_ready, "ready during initialization");
    while (!init_done) begin
      @(negedge clk);
    end
    traffic_en <= 1'b1;
    for (int n = 0; n < NUM_QIDS; n++) begin
      status_read(qids[n], d);
      check(d == '0, "descriptor not cleared by initialization");
    end

    // Random traffic with stalls, engine activity and status reads
    alloc_stall_pct = 20;
    write_stall_pct = 20;
    link_stall_pct  = 20;
    desc_stall_pct  = 30;
    gap_pct         = 15;
    engine_on       = 1'b1;
    status_on       = 1'b1;
    queue_limit     = 17'd12000;
    for (int i = 0; i < 300; i++) begin
      make_pdu(qids[random_range(0, NUM_QIDS - 1)], random_length(), random_range(0, 49) == 0, random_range(0, 1) == 0);
    end
    while (send_queue.size() > 0) begin
      @(negedge clk);
    end
    engine_on = 1'b0;
    status_on = 1'b0;
    wait_quiet();
    check(expect_queue.size() == 0, "PDUs were never appended");
    check_queues();

    // Drops at the queue limit
    queue_limit = 17'd3000;
    for (int i = 0; i < 40; i++) begin
      make_pdu(qids[0], random_range(100, 700), 1'b0, 1'b0);
    end
    while (send_queue.size() > 0) begin
      @(negedge clk);
    end
    wait_quiet();
    check(model_drops[qids[0]] > 0, "no drop at the queue limit");
    check_queues();

    // Back-to-back appends to one queue, then empty it
    alloc_stall_pct = 0;
    write_stall_pct = 0;
    link_stall_pct  = 0;
    desc_stall_pct  = 0;
    gap_pct         = 0;
    queue_limit     = 17'd100000;
    for (int i = 0; i < 60; i++) begin
      make_pdu(qids[1], random_range(1, 20), 1'b0, 1'b0);
    end
    while (send_queue.size() > 0) begin
      @(negedge clk);
    end
    wait_quiet();
    check_queues();

    // Dense traffic on the two queues of table 3 while rewrites and splices
    // are held back, with status reads and opens on the same rows
    desc_stall_pct = 70;
    status_on      = 1'b1;
    status_pct     = 60;
    status_qids    = 2;
    queue_limit    = 17'd1500;
    for (int i = 0; i < 150; i++) begin
      make_pdu(qids[random_range(0, 1)], random_range(1, 40), 1'b0, 1'b0);
    end
    while (send_queue.size() > 0) begin
      @(negedge clk);
    end
    status_on   = 1'b0;
    status_pct  = 10;
    status_qids = NUM_QIDS;
    wait_quiet();
    queue_limit = 17'd100000;
    check_queues();

    // Engine drains and claims, interleaved with short appends
    engine_on = 1'b1;
    desc_stall_pct = 40;
    for (int i = 0; i < 120; i++) begin
      make_pdu(qids[random_range(0, 2)], random_range(1, 100), 1'b0, 1'b0);
      gap_pct = random_range(0, 60);
    end
    while (send_queue.size() > 0) begin
      @(negedge clk);
    end
    engine_on = 1'b0;
    wait_quiet();
    check_queues();
    check(claims_ok > 0, "no empty claim succeeded");
    check(claims_failed > 0, "no empty claim failed");
    check(closes_head > 0, "no close with a new head");

    // Throughput at 40-byte PDUs and at larger ones
    gap_pct        = 0;
    desc_stall_pct = 0;
    queue_limit    = 17'd2000;
    for (int pass = 0; pass < 2; pass++) begin
      for (int i = 0; i < 150; i++) begin
        make_pdu(qids[random_range(0, NUM_QIDS - 1)], (pass == 0) ? 40 : random_range(40, 1500), 1'b0, 1'b0);
      end
      while (!(ing_tvalid && ing_tready)) begin
        @(negedge clk);
      end
      start_cycle = cycle;
      start_beats = beats_taken;
      while (send_queue.size() > 0) begin
        @(negedge clk);
      end
      check((beats_taken - start_beats) * 100 >= (cycle - start_cycle) * 99,
            $sformatf("ingress took %0d beats in %0d cycles", beats_taken - start_beats, cycle - start_cycle));
      $display("throughput pass %0d: %0d beats in %0d cycles", pass, beats_taken - start_beats, cycle - start_cycle);
      wait_quiet();
    end
    check_queues();

    // Take at the floor and the next ingress beat
    // Even trials hold the free count at the floor under a standing offer,
    // odd ones hold back the offer, and the release lifts both.
    for (int trial = 0; trial < 6; trial++) begin
      int first_beat;
      reserve_floor    <= 13'd100;
      forced_free      = (trial % 2 == 0) ? 100 : 101;
      force_offer      = trial % 2 == 0;
      force_free_count = 1'b1;
      for (int i = 0; i < 6; i++) begin
        make_pdu(qids[4], 100, 1'b0, 1'b0);
      end
      repeat (60) @(negedge clk);
      check(!ing_tready, "ingress still ready while at the floor");
      take_edge       = -1;
      release_request = 1'b1;
      first_beat      = -1;
      while (first_beat < 0) begin
        @(negedge clk);
        if (ing_tvalid && ing_tready && take_edge >= 0 && cycle > take_edge) begin
          first_beat = cycle;
        end
      end
      check(take_edge == release_cycle + 1, $sformatf("cell taken at %0d, offer at %0d", take_edge, release_cycle + 1));
      check(first_beat - take_edge <= 2, $sformatf("beat accepted %0d edges after the take", first_beat - take_edge));
      while (send_queue.size() > 0) begin
        @(negedge clk);
      end
      wait_quiet();
    end
    reserve_floor <= 13'd16;
    check_queues();

    // Parity error injection on the next descriptor write, held in the
    // write stage by a slow splice port
    desc_stall_pct = 80;
    wait_quiet();
    err_inject <= 1'b1;
    @(negedge clk);
    err_inject <= 1'b0;
    make_pdu(qids[5], 64, 1'b0, 1'b0);
    wait_quiet();
    check(parity_events == 0, "parity error before the bad row was read");
    status_read(qids[5], d);
    repeat (3) @(negedge clk);
    check(parity_events == 1, "injected parity error not seen");
    make_pdu(qids[5], 64, 1'b0, 1'b0);
    wait_quiet();
    check(parity_events == 2, "append over the bad row did not report it");
    status_read(qids[5], d);
    repeat (3) @(negedge clk);
    check(parity_events == 2, "parity error after a clean write");

    // Drop count saturation, from a count preset in row 4 of table 1 (queue 33)
    desc_stall_pct = 0;
    queue_limit    = 17'd10;
    begin
      desc_t preset;
      preset               = model_desc(qids[3]);
      preset.drops         = 16'd65534;
      preset.parity        = ^preset[62:0];
      model_drops[qids[3]] = 65534;
      u_desc.g_table[1].u_mem.u_ram.mem[4] = preset;
    end
    for (int i = 0; i < 3; i++) begin
      make_pdu(qids[3], 20, 1'b0, 1'b0);
    end
    wait_quiet();
    status_read(qids[3], d);
    check(d.drops == 16'hffff, $sformatf("drop count %0d after saturation", d.drops));
    queue_limit = 17'd100000;

    // Cell accounting
    total_cells = pool.size() + (alloc_valid ? 1 : 0);
    for (int n = 0; n < NUM_QIDS; n++) begin
      for (int i = 0; i < model_list[qids[n]].size(); i++) begin
        total_cells += app_pdu_cells[model_list[qids[n]][i]];
      end
    end
    check(total_cells == NUM_CELLS, $sformatf("%0d cells accounted for", total_cells));

    // Flush in the middle of a PDU
    make_pdu(qids[2], 300, 1'b0, 1'b0);
    while (!(driver_pdu >= 0 && driver_beat == 6)) begin
      @(negedge clk);
    end
    traffic_en <= 1'b0;
    repeat (30) @(negedge clk);
    check(enqueue_idle, "enqueue not idle with a cut-off PDU");
    void'(expect_queue.pop_back());
    flush <= 1'b1;
    @(negedge clk);
    flush <= 1'b0;
    repeat (3) @(negedge clk);
    traffic_en <= 1'b1;
    make_pdu(qids[2], 77, 1'b0, 1'b0);
    wait_quiet();
    check(expect_queue.size() == 0, "PDU after the flush not appended");
    check_queues();

    // Events
    check(keep_events == expect_keep, $sformatf("keep events %0d, expected %0d", keep_events, expect_keep));
    check(long_events == expect_long, $sformatf("length events %0d, expected %0d", long_events, expect_long));
    check(drop_events == expect_drops, $sformatf("drop events %0d, expected %0d", drop_events, expect_drops));
    check(expect_splice_tail.size() == 0 && expect_rewrite.size() == 0, "splices or rewrites never issued");

    $display("appends %0d, splices %0d, rewrites %0d, claims %0d ok %0d failed, head closes %0d, status %0d, opens %0d",
             appends_seen, splices_seen, rewrites_seen, claims_ok, claims_failed, closes_head, status_checked, opens_checked);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("fqm_enqueue_tb failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #2000000;
    $display("FAIL: watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $error("fqm_enqueue_tb timed out");
    $finish;
  end

endmodule
