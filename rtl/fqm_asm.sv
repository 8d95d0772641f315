// Assembly engine
//
// We build one transport block per dispatch by opening bearers 0 to 3 of the UE in turn
// and walking each queue from its head. Every cell read from the banks passes a parse stage,
// which inserts the MAC subheader and decides whether the PDU still fits, into the byte
// aligner, and output cells go to newly allocated cells, linked as they are allocated.
// Consumed source cells are spliced back per bearer once its close has landed.
module fqm_asm
  import fqm_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  core_rst,
  input  logic                                  scan_en,

  // Dispatch
  input  logic                                  dsp_valid,
  output logic                                  dsp_ready,
  input  logic [PID_W-1:0]                      dsp_pid,
  input  logic [15:0]                           dsp_bytes,
  input  logic [15:0]                           dsp_tag,
  output logic                                  busy,
  output logic [7:0]                            ue,
  output logic                                  idle,

  // Queue open and close
  output logic                                  eo_valid,
  output logic [QID_W-1:0]                      eo_qid,
  input  logic                                  eo_ready,
  input  logic                                  eo_resp_valid,
  input  desc_t                                 eo_resp_desc,
  output logic                                  ec_valid,
  output logic [QID_W-1:0]                      ec_qid,
  output ptr_t                                  ec_head,
  output logic                                  ec_empty,
  output ptr_t                                  ec_last,
  output logic [QBYTES_W-1:0]                   ec_bytes,
  input  logic                                  ec_ready,
  input  logic                                  ec_resp_valid,
  input  logic                                  ec_resp_ok,

  // Append broadcasts of every descriptor table
  input  logic [DESC_TABLES-1:0]                bc_valid,
  input  logic [DESC_TABLES-1:0][QID_W-1:0]     bc_qid,
  input  ptr_t [DESC_TABLES-1:0]                bc_old_tail,
  input  ptr_t [DESC_TABLES-1:0]                bc_head,
  input  ptr_t [DESC_TABLES-1:0]                bc_tail,

  // Chain walker
  output logic                                  walk_start,
  output ptr_t                                  walk_first,
  output ptr_t                                  walk_last,
  output logic                                  walk_stop,
  input  logic                                  walk_valid,
  input  ptr_t                                  walk_ptr,
  input  link_t                                 walk_link,
  output logic                                  walk_ready,

  // Bank read
  output logic                                  rd_valid,
  output ptr_t                                  rd_ptr,
  input  logic                                  rd_ready,
  input  logic                                  rd_resp_valid,
  input  logic [CELL_BITS-1:0]                  rd_resp_data,

  // Bank write
  output logic                                  wr_valid,
  output ptr_t                                  wr_ptr,
  output logic [CELL_BITS-1:0]                  wr_data,
  input  logic                                  wr_ready,

  // Allocation, link writes and splices
  input  logic                                  alloc_valid,
  input  ptr_t                                  alloc_ptr,
  output logic                                  alloc_take,
  output logic                                  lw_valid,
  output ptr_t                                  lw_ptr,
  output link_t                                 lw_data,
  input  logic                                  lw_ready,
  output logic                                  sp_valid,
  output ptr_t                                  sp_head,
  output ptr_t                                  sp_tail,
  output logic [COUNT_W-1:0]                    sp_count,
  input  logic                                  sp_ready,

  // HARQ entry and egress request
  output logic                                  hw_valid,
  output logic [PID_W-1:0]                      hw_pid,
  output harq_t                                 hw_entry,
  input  logic                                  hw_ready,
  output logic                                  ef_valid,
  output logic [PID_W-1:0]                      ef_pid,
  output ptr_t                                  ef_head,
  output ptr_t                                  ef_tail,
  output logic [13:0]                           ef_len_m1,
  output logic [15:0]                           ef_tag,
  input  logic                                  ef_ready
);

  // Bank reads in flight or buffered. Six cover the read loop, so the
  // engine can take one cell per cycle.
  localparam int READ_DEPTH  = 6;
  localparam int WALK_DEPTH  = 3;
  localparam int ALLOC_DEPTH = 4;
  localparam int LINK_DEPTH  = 4;
  localparam int READ_CNT_W  = $clog2(READ_DEPTH + 1);

  typedef enum logic [3:0] {
    ST_IDLE,
    ST_CHECK,
    ST_OPEN,
    ST_OPEN_WAIT,
    ST_RUN,
    ST_HOLD,
    ST_DRAIN,
    ST_NEXT,
    ST_PAD,
    ST_END,
    ST_POST
  } state_t;

  typedef enum logic [2:0] {
    CL_IDLE,
    CL_REQ,
    CL_WAIT,
    CL_RETRY,
    CL_SPLICE
  } close_state_t;

  // Walk entry as it travels with its bank read
  typedef struct packed {
    logic       seg_end;
    logic       first;
    logic       eop;
    logic [4:0] fill_m1;
    ptr_t       ptr;
  } cell_meta_t;

  localparam int META_W = $bits(cell_meta_t);

  // ---------------------------------------------------------------------------
  // Ungated control

  logic gclk;
  logic busy_q;
  logic ready_q;
  logic setup_q;
  logic dispatch;
  logic finish;
  logic cell_wait;

  assign dispatch = dsp_valid & ready_q;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      busy_q  <= 1'b0;
      ready_q <= 1'b0;
      setup_q <= 1'b0;
    end else begin
      setup_q <= dispatch;
      if (dispatch) begin
        busy_q  <= 1'b1;
        ready_q <= 1'b0;
      end else if (finish) begin
        busy_q  <= 1'b0;
        ready_q <= 1'b1;
      end else begin
        ready_q <= ~busy_q;
      end
    end
  end

  // An engine that waits for a cell counts as idle. Once BIST has closed the
  // ports no cell may come, and the flush that follows the quiet period
  // drops its block.
  assign busy      = busy_q;
  assign idle      = ~busy_q | cell_wait;
  assign dsp_ready = ready_q;

  // The gate also opens in reset, so the gated flops see core_rst.
  fqm_clkgate u_clkgate (
    .clk     (clk),
    .en      (busy_q | dsp_valid | core_rst),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // ---------------------------------------------------------------------------
  // Block registers

  state_t              state_q;
  logic [PID_W-1:0]    pid_q;
  logic [15:0]         tag_q;
  logic [15:0]         bytes_q;
  logic [13:0]         len_m1_q;
  logic [COUNT_W-1:0]  cells_q;
  logic [1:0]          bearer_q;
  logic [15:0]         bytes_left_q;
  logic [14:0]         pad_left_q;
  logic                pad_mark_q;
  logic [4:0]          pad_round_q;
  logic signed [16:0]  left_m2_q;
  logic signed [16:0]  left_m3_q;
  logic signed [16:0]  room_after;
  logic signed [16:0]  pdu_room;
  logic [11:0]         head_len_p2;
  logic [11:0]         head_len_p3;
  logic                take;

  logic [QID_W-1:0]    qid;
  logic [2:0]          table_sel;
  logic                running;
  logic                fetching;
  logic                bearer_done;
  logic                last_bearer;
  logic                ahead_q;
  logic                ahead_busy;

  assign qid       = {pid_q[11:4], bearer_q};
  assign table_sel = qid[2:0];
  assign ue        = pid_q[11:4];
  assign running   = (state_q == ST_RUN);
  assign fetching  = (state_q == ST_RUN) | (state_q == ST_HOLD);

  // Bearer finished, either drained or found empty
  assign bearer_done = ((state_q == ST_DRAIN) | (state_q == ST_NEXT)) & ~ahead_busy;
  assign last_bearer = (bearer_q == 2'd3) | (bytes_left_q < 16'd3);

  // ---------------------------------------------------------------------------
  // Signals shared between the sections below

  logic                 walk_push;
  logic                 walk_pop;
  logic                 walk_head_valid;
  cell_meta_t           walk_head;
  cell_meta_t           walk_entry;
  logic [1:0]           walk_count;
  logic                 walk_clear;

  logic                 read_load;
  logic                 meta_pop;
  cell_meta_t           meta_head;
  logic [READ_CNT_W-1:0] meta_count;

  logic                 head_valid;
  logic [CELL_BITS-1:0] head_cell;
  logic                 head_long;
  logic                 consume;
  logic                 run_take;

  logic                 parse_valid_q;
  logic [CELL_BITS-1:0] parse_data_q;
  logic [4:0]           parse_bytes_m1_q;
  logic                 header_pending_q;
  logic [23:0]          header_q;
  logic                 parse_free;
  logic                 item_take;

  logic                 out_push;
  logic                 out_room;
  logic                 ptr_valid;
  ptr_t                 ptr_head;
  logic                 cell_valid;
  logic [CELL_BITS-1:0] cell_data;

  logic                 stop_now;
  logic                 stale_q;
  logic                 stop_nofit;
  logic                 stop_tail;
  logic                 close_idle;
  logic                 close_start;

  // Block set-up. The grant fields are loaded in every cycle the engine is
  // ready, which keeps dsp_valid off these enables. Length and cell count
  // need a carry chain, so they follow from bytes_q one cycle later.
  always_ff @(posedge gclk) begin
    if (setup_q) begin
      len_m1_q <= 14'(bytes_q - 16'd1);
      cells_q  <= cells_for_bytes(bytes_q);
    end

    if (ready_q) begin
      pid_q        <= dsp_pid;
      tag_q        <= dsp_tag;
      bytes_q      <= dsp_bytes;
      bytes_left_q <= dsp_bytes;
      left_m2_q    <= $signed(17'(dsp_bytes)) - 17'sd2;
      left_m3_q    <= $signed(17'(dsp_bytes)) - 17'sd3;
      pad_round_q  <= 5'd0 - dsp_bytes[4:0];
      bearer_q     <= 2'd0;
    end else begin
      if (run_take && take && meta_head.first) begin
        bytes_left_q <= 16'(room_after);
        left_m2_q    <= pdu_room - 17'(head_len_p2);
        left_m3_q    <= pdu_room - 17'(head_len_p3);
      end
      if (bearer_done && bearer_q != 2'd3) begin
        bearer_q <= bearer_q + 2'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Look-ahead open

  // While a bearer runs, the next bearer's queue is opened, and its walk
  // starts as soon as the walker is free. The walker holds its entries until
  // the switch. A second watch follows its appends until then, and the main
  // watch takes over its state at the switch.
  logic                   eo_valid_q;
  logic                   la_issue;
  logic                   la_accept;
  logic                   la_wait_q;
  logic                   la_nonempty_q;
  logic                   la_hit;
  logic                   la_go_q;
  logic                   la_started_q;
  logic                   la_start;
  logic                   hold_next;
  ptr_t                   la_head_q;
  ptr_t                   la_tail_q;
  logic                   la_switch;
  logic                   la_cancel;
  logic                   ahead_next;
  logic                   la_watch_q;
  logic [DESC_TABLES-1:0] la_table_hot_q;
  logic [QID_W-1:0]       la_qid;
  ptr_t                   la_known_tail_q;
  ptr_t                   la_known_tail;
  logic                   la_ext_valid_q;
  ptr_t                   la_ext_head_q;
  ptr_t                   la_ext_head;
  logic                   la_tail_moved_q;
  logic                   la_head_moved_q;
  ptr_t                   la_bc_head_q;
  ptr_t                   la_bc_tail_q;
  logic                   la_sel_valid;
  logic [QID_W-1:0]       la_sel_qid;
  ptr_t                   la_sel_old_tail;
  ptr_t                   la_sel_head;
  ptr_t                   la_sel_tail;
  logic                   la_match;

  assign la_qid     = {pid_q[11:4], bearer_q + 2'd1};
  assign la_accept  = ahead_q & eo_valid_q & eo_ready;
  assign la_hit     = la_wait_q & eo_resp_valid & eo_resp_desc.nonempty;
  assign ahead_busy = ahead_q & (eo_valid_q | la_wait_q);
  assign la_switch  = bearer_done & ~last_bearer & ahead_q;
  assign la_cancel  = bearer_done & last_bearer & ahead_q;
  assign ahead_next = la_issue | (ahead_q & ~bearer_done);
  assign la_start   = la_go_q & ~walk_active_q & ~walk_start_q & ~la_cancel;
  assign hold_next  = (la_started_q | la_start) & ahead_next;

  always_ff @(posedge gclk) begin
    la_table_hot_q <= DESC_TABLES'(1) << la_qid[2:0];
  end

  always_comb begin
    la_sel_valid    = 1'b0;
    la_sel_qid      = '0;
    la_sel_old_tail = '0;
    la_sel_head     = '0;
    la_sel_tail     = '0;
    for (int t = 0; t < DESC_TABLES; t++) begin
      la_sel_valid    = la_sel_valid | (la_table_hot_q[t] & bc_valid[t]);
      la_sel_qid      = la_sel_qid | ({QID_W{la_table_hot_q[t]}} & bc_qid[t]);
      la_sel_old_tail = la_sel_old_tail | ({PTR_W{la_table_hot_q[t]}} & bc_old_tail[t]);
      la_sel_head     = la_sel_head | ({PTR_W{la_table_hot_q[t]}} & bc_head[t]);
      la_sel_tail     = la_sel_tail | ({PTR_W{la_table_hot_q[t]}} & bc_tail[t]);
    end
  end

  assign la_known_tail = la_tail_moved_q ? la_bc_tail_q : la_known_tail_q;
  assign la_ext_head   = la_head_moved_q ? la_bc_head_q : la_ext_head_q;
  assign la_match      = la_watch_q
                       & la_sel_valid
                       & (la_sel_qid == la_qid)
                       & (la_sel_old_tail == la_known_tail);

  always_ff @(posedge gclk) begin
    if (core_rst) begin
      ahead_q         <= 1'b0;
      la_wait_q       <= 1'b0;
      la_watch_q      <= 1'b0;
      la_ext_valid_q  <= 1'b0;
      la_tail_moved_q <= 1'b0;
      la_head_moved_q <= 1'b0;
      la_go_q         <= 1'b0;
      la_started_q    <= 1'b0;
    end else begin
      ahead_q         <= ahead_next;
      la_tail_moved_q <= la_match;
      la_head_moved_q <= la_match & ~la_ext_valid_q;
      if (la_accept) begin
        la_wait_q <= 1'b1;
      end else if (eo_resp_valid) begin
        la_wait_q <= 1'b0;
      end
      if (la_hit) begin
        la_watch_q     <= 1'b1;
        la_ext_valid_q <= 1'b0;
      end else if (la_match) begin
        la_ext_valid_q <= 1'b1;
      end
      if (la_hit) begin
        la_go_q <= 1'b1;
      end else if (la_start || la_cancel) begin
        la_go_q <= 1'b0;
      end
      if (bearer_done) begin
        la_started_q <= 1'b0;
      end else if (la_start) begin
        la_started_q <= 1'b1;
      end
      if (bearer_done) begin
        la_watch_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (la_wait_q) begin
      la_head_q       <= eo_resp_desc.head;
      la_tail_q       <= eo_resp_desc.tail;
      la_known_tail_q <= eo_resp_desc.tail;
      la_nonempty_q   <= eo_resp_desc.nonempty;
    end else begin
      la_known_tail_q <= la_known_tail;
    end
    la_ext_head_q <= la_ext_head;
    la_bc_head_q  <= la_sel_head;
    la_bc_tail_q  <= la_sel_tail;
  end

  // ---------------------------------------------------------------------------
  // Append broadcasts

  logic                   watch_q;
  ptr_t                   known_tail_q;
  ptr_t                   known_tail;
  ptr_t                   walk_end_q;
  logic                   ext_valid_q;
  ptr_t                   ext_head_q;
  ptr_t                   ext_head;
  logic                   tail_moved_q;
  logic                   head_moved_q;
  ptr_t                   bc_head_q;
  ptr_t                   bc_tail_q;
  logic [DESC_TABLES-1:0] table_hot_q;
  logic                   bc_sel_valid;
  logic [QID_W-1:0]       bc_sel_qid;
  ptr_t                   bc_sel_old_tail;
  ptr_t                   bc_sel_head;
  ptr_t                   bc_sel_tail;
  logic                   bc_match;

  // One-hot copy of the open queue's table. It follows qid one cycle late,
  // which is early enough: the watch opens three cycles after a bearer change
  // at the earliest. A look-ahead switch hands over the second watch's copy
  // with the bearer.
  always_ff @(posedge gclk) begin
    table_hot_q <= la_switch ? la_table_hot_q : DESC_TABLES'(1) << table_sel;
  end

  always_comb begin
    bc_sel_valid    = 1'b0;
    bc_sel_qid      = '0;
    bc_sel_old_tail = '0;
    bc_sel_head     = '0;
    bc_sel_tail     = '0;
    for (int t = 0; t < DESC_TABLES; t++) begin
      bc_sel_valid    = bc_sel_valid | (table_hot_q[t] & bc_valid[t]);
      bc_sel_qid      = bc_sel_qid | ({QID_W{table_hot_q[t]}} & bc_qid[t]);
      bc_sel_old_tail = bc_sel_old_tail | ({PTR_W{table_hot_q[t]}} & bc_old_tail[t]);
      bc_sel_head     = bc_sel_head | ({PTR_W{table_hot_q[t]}} & bc_head[t]);
      bc_sel_tail     = bc_sel_tail | ({PTR_W{table_hot_q[t]}} & bc_tail[t]);
    end
  end

  // A broadcast for the open queue whose old tail is the tail we know means
  // that tail now links to bc_head.
  assign bc_match = watch_q
                  & bc_sel_valid
                  & (bc_sel_qid == qid)
                  & (bc_sel_old_tail == known_tail);

  // The match only sets a flag. The selected broadcast is registered in
  // every cycle and taken over from the flag in the next one, which keeps
  // the compare off the pointer registers' enables.
  assign known_tail = tail_moved_q ? bc_tail_q : known_tail_q;
  assign ext_head   = head_moved_q ? bc_head_q : ext_head_q;

  always_ff @(posedge gclk) begin
    bc_head_q <= la_switch ? la_sel_head : bc_sel_head;
    bc_tail_q <= la_switch ? la_sel_tail : bc_sel_tail;
  end

  // ---------------------------------------------------------------------------
  // Walk control

  logic       walk_start_q;
  ptr_t       walk_first_q;
  ptr_t       walk_last_q;
  logic       walk_stop_q;
  logic       walk_ready_q;
  logic       walk_ready_port_q;
  logic       walk_ready_next;
  logic       walk_active_q;
  logic       next_first_q;
  logic [3:0] walk_seg_q;
  logic [3:0] parse_seg_q;
  logic       open_wait;
  logic       open_hit;
  logic       resume;
  logic       segment_done;

  assign open_wait    = (state_q == ST_OPEN_WAIT);
  assign open_hit     = open_wait & eo_resp_valid & eo_resp_desc.nonempty;
  assign segment_done = walk_push & walk_entry.seg_end;

  // The walker ends at the tail it was given. If an append moved the tail
  // since, a new walk picks up from the appended head.
  assign resume = running
                & ~ahead_q
                & ~la_go_q
                & ~walk_active_q
                & ~walk_start_q
                & ext_valid_q
                & ~stop_now;

  assign walk_entry.seg_end = (walk_ptr == walk_end_q);
  assign walk_entry.first   = next_first_q;
  assign walk_entry.eop     = walk_link.eop;
  assign walk_entry.fill_m1 = walk_link.fill_m1;
  assign walk_entry.ptr     = walk_ptr;

  assign walk_push  = walk_valid & walk_ready_q & fetching & ~walk_stop_q;
  assign walk_clear = (state_q == ST_DRAIN);

  // The ready counts a push in every cycle it was high and ignores pops, so
  // it needs only local flops. The FIFO has one entry more to keep one push a
  // cycle. The port has its own copy, which can be placed near the walker.
  assign walk_ready_next = walk_clear | ((32'(walk_count) + 32'(walk_ready_q)) < WALK_DEPTH);

  always_ff @(posedge gclk) begin
    if (core_rst) begin
      walk_start_q      <= 1'b0;
      walk_stop_q       <= 1'b0;
      walk_ready_q      <= 1'b0;
      walk_ready_port_q <= 1'b0;
      walk_active_q     <= 1'b0;
      watch_q           <= 1'b0;
      ext_valid_q       <= 1'b0;
      tail_moved_q      <= 1'b0;
      head_moved_q      <= 1'b0;
    end else begin
      tail_moved_q      <= la_switch ? la_match : bc_match & ~open_wait;
      head_moved_q      <= la_switch ? la_match & ~la_ext_valid_q
                                     : bc_match & (~ext_valid_q | resume) & ~open_wait;
      walk_start_q      <= 1'b0;
      walk_stop_q       <= 1'b0;
      walk_ready_q      <= walk_ready_next & ~hold_next;
      walk_ready_port_q <= walk_ready_next & ~hold_next;

      if (segment_done) begin
        walk_active_q <= 1'b0;
      end

      if (open_hit) begin
        walk_start_q  <= 1'b1;
        walk_active_q <= 1'b1;
        watch_q       <= 1'b1;
        ext_valid_q   <= 1'b0;
      end else if (resume) begin
        walk_start_q  <= 1'b1;
        walk_active_q <= 1'b1;
        ext_valid_q   <= bc_match;
      end else if (bc_match) begin
        ext_valid_q <= 1'b1;
      end

      if (stop_now) begin
        watch_q <= 1'b0;
        if (!la_started_q) begin
          walk_stop_q   <= walk_active_q & ~segment_done;
          walk_active_q <= 1'b0;
        end
      end

      if (la_start) begin
        walk_start_q  <= 1'b1;
        walk_active_q <= 1'b1;
      end

      if (la_switch) begin
        watch_q     <= 1'b1;
        ext_valid_q <= la_ext_valid_q | la_match;
      end
      if (la_cancel && la_started_q) begin
        walk_stop_q   <= walk_active_q;
        walk_active_q <= 1'b0;
      end
    end
  end

  // These follow the descriptor for as long as we wait for it, so that
  // eo_resp_valid only reaches the few flops that start the walk.
  always_ff @(posedge gclk) begin
    if (open_wait) begin
      walk_first_q <= eo_resp_desc.head;
      walk_last_q  <= eo_resp_desc.tail;
      walk_end_q   <= eo_resp_desc.tail;
      // An empty queue's tail field is stale and may name a reused cell
      known_tail_q <= eo_resp_desc.nonempty ? eo_resp_desc.tail : '1;
      walk_seg_q   <= '0;
      next_first_q <= 1'b1;
    end else begin
      if (la_start) begin
        walk_first_q <= la_head_q;
        walk_last_q  <= la_tail_q;
        walk_end_q   <= la_tail_q;
        next_first_q <= 1'b1;
      end else if (resume) begin
        walk_first_q <= ext_head;
        walk_last_q  <= known_tail;
        walk_end_q   <= known_tail;
        walk_seg_q   <= walk_seg_q + 4'd1;
      end
      if (la_switch) begin
        walk_seg_q <= '0;
      end
      known_tail_q <= la_switch ? la_known_tail : known_tail;
      if (walk_push && !la_start) begin
        next_first_q <= walk_link.eop;
      end
    end
    ext_head_q <= la_switch ? la_ext_head : ext_head;
  end

  assign walk_start = walk_start_q;
  assign walk_first = walk_first_q;
  assign walk_last  = walk_last_q;
  assign walk_stop  = walk_stop_q;
  assign walk_ready = walk_ready_port_q;

  fqm_fifo #(
    .WIDTH (META_W),
    .DEPTH (WALK_DEPTH)
  ) u_walk_fifo (
    .clk        (gclk),
    .core_rst   (core_rst),
    .clear      (walk_clear),
    .push       (walk_push),
    .push_data  (walk_entry),
    .pop        (walk_pop),
    .head_valid (walk_head_valid),
    .head_data  (walk_head),
    .count      (walk_count),
    .full       ()
  );

  // ---------------------------------------------------------------------------
  // Bank read requests

  // Two request slots used in turn. A new read goes into a free slot, so the
  // crossbar's grant (rd_ready, late in the cycle) only moves the head and
  // clears one valid flop.
  logic [1:0] rd_slot_valid_q;
  ptr_t [1:0] rd_slot_ptr_q;
  logic       rd_head_q;
  logic       rd_tail_q;
  logic       rd_accept;
  logic       credit;

  // A credit is a slot in the read data buffer. It comes back in the cycle
  // the oldest read leaves, so a full buffer still issues one read a cycle.
  assign credit    = (32'(meta_count) < READ_DEPTH) | meta_pop;
  assign read_load = fetching
                   & ~stale_q
                   & walk_head_valid
                   & credit
                   & ~rd_slot_valid_q[rd_tail_q];
  assign walk_pop  = read_load;
  assign rd_valid  = rd_slot_valid_q[rd_head_q];
  assign rd_ptr    = rd_slot_ptr_q[rd_head_q];
  assign rd_accept = rd_valid & rd_ready;

  always_ff @(posedge gclk) begin
    if (core_rst) begin
      rd_slot_valid_q <= '0;
      rd_head_q       <= 1'b0;
      rd_tail_q       <= 1'b0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (read_load && rd_tail_q == 1'(k)) begin
          rd_slot_valid_q[k] <= 1'b1;
        end else if (rd_accept && rd_head_q == 1'(k)) begin
          rd_slot_valid_q[k] <= 1'b0;
        end
      end
      if (read_load) begin
        rd_tail_q <= ~rd_tail_q;
      end
      if (rd_accept) begin
        rd_head_q <= ~rd_head_q;
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int k = 0; k < 2; k++) begin
      if (read_load && rd_tail_q == 1'(k)) begin
        rd_slot_ptr_q[k] <= walk_head.ptr;
      end
    end
  end

  fqm_fifo #(
    .WIDTH (META_W),
    .DEPTH (READ_DEPTH)
  ) u_meta_fifo (
    .clk        (gclk),
    .core_rst   (core_rst),
    .clear      (1'b0),
    .push       (read_load),
    .push_data  (walk_head),
    .pop        (meta_pop),
    .head_valid (),
    .head_data  (meta_head),
    .count      (meta_count),
    .full       ()
  );

  // ---------------------------------------------------------------------------
  // Read data buffer

  // Responses land in a ring of READ_DEPTH cells with one-hot pointers, so a
  // pop moves a pointer instead of shifting 256-bit entries.
  logic [READ_DEPTH-1:0]                cell_full_q;
  logic [READ_DEPTH-1:0]                cell_wr_q;
  logic [READ_DEPTH-1:0]                cell_rd_q;
  logic [READ_DEPTH-1:0][CELL_BITS-1:0] cell_data_q;
  logic [READ_DEPTH-1:0]                cell_long_q;
  logic [READ_DEPTH-1:0][11:0]          cell_len_p2_q;
  logic [READ_DEPTH-1:0][11:0]          cell_len_p3_q;

  assign meta_pop = consume;

  always_ff @(posedge gclk) begin
    if (core_rst) begin
      cell_full_q <= '0;
      cell_wr_q   <= READ_DEPTH'(1);
      cell_rd_q   <= READ_DEPTH'(1);
    end else begin
      cell_full_q <= (cell_full_q & ~({READ_DEPTH{consume}} & cell_rd_q))
                   | ({READ_DEPTH{rd_resp_valid}} & cell_wr_q);
      if (rd_resp_valid) begin
        cell_wr_q <= {cell_wr_q[READ_DEPTH-2:0], cell_wr_q[READ_DEPTH-1]};
      end
      if (consume) begin
        cell_rd_q <= {cell_rd_q[READ_DEPTH-2:0], cell_rd_q[READ_DEPTH-1]};
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int k = 0; k < READ_DEPTH; k++) begin
      if (rd_resp_valid && cell_wr_q[k]) begin
        cell_data_q[k]   <= rd_resp_data;
        cell_long_q[k]   <= |rd_resp_data[10:8];
        cell_len_p2_q[k] <= 12'(rd_resp_data[10:0]) + 12'd2;
        cell_len_p3_q[k] <= 12'(rd_resp_data[10:0]) + 12'd3;
      end
    end
  end

  // The length plus each subheader is formed as the cell arrives, so the
  // bytes left after a PDU need one subtract, not two in a row.
  always_comb begin
    head_valid  = 1'b0;
    head_cell   = '0;
    head_long   = 1'b0;
    head_len_p2 = '0;
    head_len_p3 = '0;
    for (int k = 0; k < READ_DEPTH; k++) begin
      head_valid  = head_valid | (cell_rd_q[k] & cell_full_q[k]);
      head_cell   = head_cell | ({CELL_BITS{cell_rd_q[k]}} & cell_data_q[k]);
      head_long   = head_long | (cell_rd_q[k] & cell_long_q[k]);
      head_len_p2 = head_len_p2 | ({12{cell_rd_q[k]}} & cell_len_p2_q[k]);
      head_len_p3 = head_len_p3 | ({12{cell_rd_q[k]}} & cell_len_p3_q[k]);
    end
  end

  // ---------------------------------------------------------------------------
  // Parse: PDU selection and subheaders

  logic [10:0]          pdu_len;
  logic                 fits;
  logic                 more_queued;
  logic [7:0]           lcid_short;
  logic [7:0]           lcid_long;
  logic [QBYTES_W-1:0]  used_bytes_q;
  logic [QBYTES_W-1:0]  used_bytes_add;
  logic [COUNT_W-1:0]   used_cells_q;
  ptr_t                 run_head_q;
  ptr_t                 last_ptr_q;

  assign pdu_len    = head_cell[10:0];
  // A PDU fits when its length is at most the bytes left less its subheader.
  // Both differences are kept in registers, so no adder sits before the
  // compare.
  assign pdu_room   = head_long ? left_m3_q : left_m2_q;
  assign room_after = pdu_room - 17'(pdu_len);
  assign fits       = $signed(17'(pdu_len)) <= pdu_room;
  assign lcid_short = {2'b00, 6'd4 + 6'(bearer_q)};
  assign lcid_long  = {2'b01, 6'd4 + 6'(bearer_q)};

  // More of the queue is on its way when a later walk has started or an
  // append was seen past the tail that this cell ends.
  assign more_queued = (walk_seg_q != parse_seg_q) | (ext_valid_q & ~ahead_q);

  assign run_take   = running & head_valid & parse_free;
  assign consume    = run_take | (stale_q & head_valid);
  assign take       = ~(meta_head.first & ~fits);
  assign stop_nofit = run_take & meta_head.first & ~fits;
  assign stop_tail  = run_take & take & meta_head.eop & meta_head.seg_end & ~more_queued;
  assign stop_now   = stop_nofit | stop_tail;

  // Reads issued before a stop come back after it and are dropped. The next
  // bearer is opened meanwhile, and its reads wait until the last of these
  // has left the buffer.
  always_ff @(posedge gclk) begin
    if (core_rst) begin
      stale_q <= 1'b0;
    end else begin
      stale_q <= stop_now | (stale_q & (meta_count != '0));
    end
  end

  assign used_bytes_add = used_bytes_q + (meta_head.first ? QBYTES_W'(pdu_len) : '0);

  always_ff @(posedge gclk) begin
    if (open_wait || la_switch) begin
      run_head_q   <= open_wait ? eo_resp_desc.head : la_head_q;
      used_bytes_q <= '0;
      used_cells_q <= '0;
      parse_seg_q  <= '0;
    end else if (run_take && take) begin
      used_bytes_q <= used_bytes_add;
      used_cells_q <= used_cells_q + COUNT_W'(1);
      last_ptr_q   <= meta_head.ptr;
      if (meta_head.seg_end) begin
        parse_seg_q <= parse_seg_q + 4'd1;
      end
    end
  end

  // Parse register, also loaded with padding at the end of the block
  logic       pad_load;
  logic [5:0] pad_bytes;

  assign pad_bytes = (pad_left_q >= 15'd32) ? 6'd32 : 6'(pad_left_q);
  assign pad_load  = (state_q == ST_PAD) & parse_free & (pad_left_q != '0);

  always_ff @(posedge gclk) begin
    if (core_rst) begin
      parse_valid_q    <= 1'b0;
      header_pending_q <= 1'b0;
    end else if (run_take && take) begin
      parse_valid_q    <= 1'b1;
      header_pending_q <= meta_head.first & head_long;
    end else if (pad_load) begin
      parse_valid_q    <= 1'b1;
      header_pending_q <= 1'b0;
    end else if (item_take) begin
      if (header_pending_q) begin
        header_pending_q <= 1'b0;
      end else begin
        parse_valid_q <= 1'b0;
      end
    end
  end

  // The data is loaded on every cell taken from the buffer, also one that
  // does not fit. That keeps the fit decision off 256 enables; parse_valid_q
  // stays low for such a cell.
  always_ff @(posedge gclk) begin
    if (run_take) begin
      header_q <= {pdu_len[7:0], 5'b00000, pdu_len[10:8], lcid_long};
      if (meta_head.first && head_long) begin
        parse_data_q     <= {16'h0000, head_cell[CELL_BITS-1:16]};
        parse_bytes_m1_q <= 5'd29;
      end else if (meta_head.first) begin
        parse_data_q     <= {head_cell[CELL_BITS-1:16], pdu_len[7:0], lcid_short};
        parse_bytes_m1_q <= meta_head.fill_m1;
      end else begin
        parse_data_q     <= head_cell;
        parse_bytes_m1_q <= meta_head.fill_m1;
      end
    end else if (pad_load) begin
      parse_data_q     <= {{(CELL_BITS-8){1'b0}}, (pad_mark_q ? 8'h3F : 8'h00)};
      parse_bytes_m1_q <= 5'(pad_bytes - 6'd1);
    end
  end

  // ---------------------------------------------------------------------------
  // Aligner

  logic [CELL_BITS-1:0] item_data;
  logic [4:0]           item_bytes_m1;

  assign item_data     = header_pending_q ? {{(CELL_BITS-24){1'b0}}, header_q} : parse_data_q;
  assign item_bytes_m1 = header_pending_q ? 5'd2 : parse_bytes_m1_q;
  assign parse_free    = ~parse_valid_q | (item_take & ~header_pending_q);

  fqm_asm_align u_align (
    .clk           (gclk),
    .core_rst      (core_rst),
    .item_valid    (parse_valid_q),
    .item_data     (item_data),
    .item_bytes_m1 (item_bytes_m1),
    .item_take     (item_take),
    .cell_room     (out_room & ptr_valid),
    .cell_valid    (cell_valid),
    .cell_data     (cell_data)
  );

  assign out_push = cell_valid;

  // ---------------------------------------------------------------------------
  // Bank write pair

  // Output cells alternate between two registers. A cell is only written
  // into a free one, so the crossbar's write grant (wr_ready, late in the
  // cycle) moves the head and one valid flop and never a 256-bit enable.
  logic [1:0]                  out_valid_q;
  logic [1:0][CELL_BITS-1:0]   out_data_q;
  ptr_t [1:0]                  out_ptr_q;
  logic                        out_head_q;
  logic                        out_tail_q;
  logic                        wr_accept;

  assign out_room  = ~out_valid_q[out_tail_q];
  assign wr_valid  = out_valid_q[out_head_q];
  assign wr_ptr    = out_ptr_q[out_head_q];
  assign wr_data   = out_data_q[out_head_q];
  assign wr_accept = wr_valid & wr_ready;

  always_ff @(posedge gclk) begin
    if (core_rst) begin
      out_valid_q <= '0;
      out_head_q  <= 1'b0;
      out_tail_q  <= 1'b0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (out_push && out_tail_q == 1'(k)) begin
          out_valid_q[k] <= 1'b1;
        end else if (wr_accept && out_head_q == 1'(k)) begin
          out_valid_q[k] <= 1'b0;
        end
      end
      if (out_push) begin
        out_tail_q <= ~out_tail_q;
      end
      if (wr_accept) begin
        out_head_q <= ~out_head_q;
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int k = 0; k < 2; k++) begin
      if (out_push && out_tail_q == 1'(k)) begin
        out_data_q[k] <= cell_data;
        out_ptr_q[k]  <= ptr_head;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Allocation and block links

  // A taken cell passes a register before it is counted, queued and linked,
  // so the allocator's offer (alloc_valid) reaches only two flops. The limits
  // on take_en_q assume a take in every cycle it was high.
  logic               take_en_q;
  logic               take_asked_q;
  logic               take_cell;
  logic               new_cell_valid_q;
  ptr_t               new_cell_q;
  logic [COUNT_W-1:0] taken_q;
  logic [COUNT_W-1:0] written_q;
  logic               all_written_q;
  ptr_t               first_cell_q;
  ptr_t               prev_cell_q;
  logic               last_link_q;
  logic               all_taken_q;
  logic               link_push;
  logic               last_link_push;
  link_t              link_entry;
  logic [2:0]         ptr_count;
  logic [2:0]         link_count;
  logic               link_full;
  logic               link_valid;
  logic               write_done;
  logic               taking;

  assign take_cell      = take_en_q & alloc_valid;
  assign alloc_take     = take_cell;
  assign link_push      = new_cell_valid_q & (taken_q != '0);
  assign last_link_push = ~last_link_q & all_taken_q & ~link_full & taking;
  assign taking         = (state_q != ST_IDLE) & (state_q != ST_POST) & ~setup_q;

  always_comb begin
    link_entry = '0;
    if (link_push) begin
      link_entry.next    = new_cell_q;
      link_entry.fill_m1 = 5'd31;
    end else begin
      link_entry.fill_m1 = len_m1_q[4:0];
      link_entry.eob     = 1'b1;
    end
  end

  // The limits are compared for none, one and two cells on their way, and
  // a copy of new_cell_valid_q picks the result, so the widely loaded
  // new_cell_valid_q stays off the compares.
  logic       take_seen_q;
  logic [2:0] take_room;
  logic [1:0] take_ahead;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      take_room[k] = ((taken_q + COUNT_W'(k)) < cells_q)
                   & ((32'(ptr_count) + k) < ALLOC_DEPTH)
                   & ((32'(link_count) + k) < LINK_DEPTH);
    end
  end

  assign take_ahead = 2'(take_seen_q) + 2'(take_en_q);

  always_ff @(posedge gclk) begin
    if (core_rst) begin
      take_en_q        <= 1'b0;
      take_asked_q     <= 1'b0;
      new_cell_valid_q <= 1'b0;
      take_seen_q      <= 1'b0;
    end else begin
      new_cell_valid_q <= take_cell;
      take_seen_q      <= take_cell;
      take_asked_q     <= take_en_q;
      take_en_q        <= taking & take_room[take_ahead];
    end
  end

  // Cell asked for in the last cycle and not offered. It is formed from
  // flops to keep alloc_valid off another load.
  assign cell_wait = take_asked_q & ~take_seen_q;

  always_ff @(posedge gclk) begin
    new_cell_q <= alloc_ptr;
  end

  always_ff @(posedge gclk) begin
    all_taken_q   <= (taken_q == cells_q) & ~ready_q & ~setup_q;
    all_written_q <= (written_q == cells_q) & ~ready_q & ~setup_q;

    if (ready_q) begin
      taken_q     <= '0;
      written_q   <= '0;
      last_link_q <= 1'b0;
    end else begin
      if (new_cell_valid_q) begin
        taken_q     <= taken_q + COUNT_W'(1);
        prev_cell_q <= new_cell_q;
        if (taken_q == '0) begin
          first_cell_q <= new_cell_q;
        end
      end
      if (last_link_push) begin
        last_link_q <= 1'b1;
      end
      if (out_push) begin
        written_q <= written_q + COUNT_W'(1);
      end
    end
  end

  fqm_fifo #(
    .WIDTH (PTR_W),
    .DEPTH (ALLOC_DEPTH)
  ) u_ptr_fifo (
    .clk        (gclk),
    .core_rst   (core_rst),
    .clear      (1'b0),
    .push       (new_cell_valid_q),
    .push_data  (new_cell_q),
    .pop        (out_push),
    .head_valid (ptr_valid),
    .head_data  (ptr_head),
    .count      (ptr_count),
    .full       ()
  );

  // Link writes wait in a ring like the read data, so lw_ready only moves
  // the read pointer and clears a full flag.
  logic [LINK_DEPTH-1:0]        link_full_q;
  logic [LINK_DEPTH-1:0]        link_wr_q;
  logic [LINK_DEPTH-1:0]        link_rd_q;
  ptr_t [LINK_DEPTH-1:0]        link_ptr_q;
  link_t [LINK_DEPTH-1:0]       link_data_q;
  logic                         link_in;
  logic                         link_out;

  assign link_in  = link_push | last_link_push;
  assign link_out = link_valid & lw_ready;
  assign lw_valid = link_valid;

  always_ff @(posedge gclk) begin
    if (core_rst) begin
      link_full_q <= '0;
      link_wr_q   <= LINK_DEPTH'(1);
      link_rd_q   <= LINK_DEPTH'(1);
    end else begin
      link_full_q <= (link_full_q & ~({LINK_DEPTH{link_out}} & link_rd_q))
                   | ({LINK_DEPTH{link_in}} & link_wr_q);
      if (link_in) begin
        link_wr_q <= {link_wr_q[LINK_DEPTH-2:0], link_wr_q[LINK_DEPTH-1]};
      end
      if (link_out) begin
        link_rd_q <= {link_rd_q[LINK_DEPTH-2:0], link_rd_q[LINK_DEPTH-1]};
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int k = 0; k < LINK_DEPTH; k++) begin
      if (link_in && link_wr_q[k]) begin
        link_ptr_q[k]  <= prev_cell_q;
        link_data_q[k] <= link_entry;
      end
    end
  end

  always_comb begin
    link_valid = 1'b0;
    link_full  = 1'b0;
    link_count = '0;
    lw_ptr     = '0;
    lw_data    = '0;
    for (int k = 0; k < LINK_DEPTH; k++) begin
      link_valid = link_valid | (link_rd_q[k] & link_full_q[k]);
      link_full  = link_full | (link_wr_q[k] & link_full_q[k]);
      link_count = link_count + 3'(link_full_q[k]);
      lw_ptr     = lw_ptr | ({PTR_W{link_rd_q[k]}} & link_ptr_q[k]);
      lw_data    = lw_data | ({$bits(link_t){link_rd_q[k]}} & link_data_q[k]);
    end
  end

  // Every cell has gone into the write pair and the pair is empty
  assign write_done = all_written_q & ~|out_valid_q;

  // ---------------------------------------------------------------------------
  // Close and splice

  close_state_t           close_q;
  logic                   ec_valid_q;
  logic [QID_W-1:0]       ec_qid_q;
  ptr_t                   ec_head_q;
  logic                   ec_empty_q;
  ptr_t                   ec_last_q;
  logic [QBYTES_W-1:0]    ec_bytes_q;
  logic [DESC_TABLES-1:0] close_hot_q;
  ptr_t                   close_head_q;
  logic [COUNT_W-1:0]     close_cells_q;
  logic                   close_ext_valid_q;
  ptr_t                   close_ext_head_q;
  logic                   close_match;
  logic                   sp_valid_q;
  logic                   cl_bc_valid;
  logic [QID_W-1:0]       cl_bc_qid;
  ptr_t                   cl_bc_old_tail;
  ptr_t                   cl_bc_head;

  // A stop while the close is busy waits in a second set of registers, so
  // the next bearer need not wait for the last close before it parses.
  logic                   pend_valid_q;
  logic [QID_W-1:0]       pend_qid_q;
  logic                   pend_empty_q;
  ptr_t                   pend_head_q;
  ptr_t                   pend_last_q;
  logic [QBYTES_W-1:0]    pend_bytes_q;
  logic [COUNT_W-1:0]     pend_cells_q;
  logic [DESC_TABLES-1:0] pend_hot_q;
  ptr_t                   pend_run_head_q;
  logic                   pend_ext_valid_q;
  ptr_t                   pend_ext_head_q;
  logic                   pend_match;
  logic                   pend_load;
  logic                   promote;
  logic                   close_free;
  logic                   pd_bc_valid;
  logic [QID_W-1:0]       pd_bc_qid;
  ptr_t                   pd_bc_old_tail;
  ptr_t                   pd_bc_head;

  assign close_idle  = (close_q == CL_IDLE);
  assign close_free  = close_idle & ~pend_valid_q;
  assign close_start = stop_tail | (stop_nofit & (used_cells_q != '0));
  assign pend_load   = ~close_free & ~pend_valid_q & run_take;
  assign promote     = close_idle & pend_valid_q;

  always_comb begin
    pd_bc_valid    = 1'b0;
    pd_bc_qid      = '0;
    pd_bc_old_tail = '0;
    pd_bc_head     = '0;
    for (int t = 0; t < DESC_TABLES; t++) begin
      pd_bc_valid    = pd_bc_valid | (pend_hot_q[t] & bc_valid[t]);
      pd_bc_qid      = pd_bc_qid | ({QID_W{pend_hot_q[t]}} & bc_qid[t]);
      pd_bc_old_tail = pd_bc_old_tail | ({PTR_W{pend_hot_q[t]}} & bc_old_tail[t]);
      pd_bc_head     = pd_bc_head | ({PTR_W{pend_hot_q[t]}} & bc_head[t]);
    end
  end

  assign pend_match = pend_valid_q
                    & pend_empty_q
                    & ~pend_ext_valid_q
                    & pd_bc_valid
                    & (pd_bc_qid == pend_qid_q)
                    & (pd_bc_old_tail == pend_last_q);

  always_ff @(posedge gclk) begin
    if (core_rst) begin
      pend_valid_q <= 1'b0;
    end else if (promote) begin
      pend_valid_q <= 1'b0;
    end else if (close_start && !close_free) begin
      pend_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge gclk) begin
    if (pend_load) begin
      pend_qid_q       <= qid;
      pend_empty_q     <= stop_tail;
      pend_head_q      <= meta_head.ptr;
      pend_last_q      <= stop_tail ? meta_head.ptr : last_ptr_q;
      pend_bytes_q     <= stop_tail ? used_bytes_add : used_bytes_q;
      pend_cells_q     <= stop_tail ? used_cells_q + COUNT_W'(1) : used_cells_q;
      pend_hot_q       <= table_hot_q;
      pend_run_head_q  <= run_head_q;
      pend_ext_valid_q <= stop_tail & (bc_match | ext_valid_q);
      pend_ext_head_q  <= ext_valid_q ? ext_head : bc_sel_head;
    end else begin
      if (pend_valid_q && !pend_ext_valid_q) begin
        pend_ext_head_q <= pd_bc_head;
      end
      if (pend_match) begin
        pend_ext_valid_q <= 1'b1;
      end
    end
  end

  always_comb begin
    cl_bc_valid    = 1'b0;
    cl_bc_qid      = '0;
    cl_bc_old_tail = '0;
    cl_bc_head     = '0;
    for (int t = 0; t < DESC_TABLES; t++) begin
      cl_bc_valid    = cl_bc_valid | (close_hot_q[t] & bc_valid[t]);
      cl_bc_qid      = cl_bc_qid | ({QID_W{close_hot_q[t]}} & bc_qid[t]);
      cl_bc_old_tail = cl_bc_old_tail | ({PTR_W{close_hot_q[t]}} & bc_old_tail[t]);
      cl_bc_head     = cl_bc_head | ({PTR_W{close_hot_q[t]}} & bc_head[t]);
    end
  end

  // An empty claim fails only when an append landed behind the last cell we
  // took, so we keep watching for it until the response.
  assign close_match = ((close_q == CL_REQ) | (close_q == CL_WAIT))
                     & ec_empty_q
                     & ~close_ext_valid_q
                     & cl_bc_valid
                     & (cl_bc_qid == ec_qid_q)
                     & (cl_bc_old_tail == ec_last_q);

  always_ff @(posedge gclk) begin
    if (core_rst) begin
      close_q    <= CL_IDLE;
      ec_valid_q <= 1'b0;
      sp_valid_q <= 1'b0;
    end else begin
      case (close_q)
        CL_IDLE: begin
          if (promote || (close_start && close_free)) begin
            close_q    <= CL_REQ;
            ec_valid_q <= 1'b1;
          end
        end
        CL_REQ: begin
          if (ec_ready) begin
            close_q    <= CL_WAIT;
            ec_valid_q <= 1'b0;
          end
        end
        CL_WAIT: begin
          if (ec_resp_valid) begin
            if (ec_resp_ok || !ec_empty_q) begin
              close_q    <= CL_SPLICE;
              sp_valid_q <= 1'b1;
            end else begin
              close_q <= CL_RETRY;
            end
          end
        end
        CL_RETRY: begin
          close_q    <= CL_REQ;
          ec_valid_q <= 1'b1;
        end
        default: begin
          if (sp_ready) begin
            close_q    <= CL_IDLE;
            sp_valid_q <= 1'b0;
          end
        end
      endcase
    end
  end

  // While the close is idle these registers are loaded with every cell the
  // parse stage takes, so only the selects wait for the fit decision. They
  // hold from the edge that starts the close.
  always_ff @(posedge gclk) begin
    if (promote) begin
      ec_qid_q          <= pend_qid_q;
      ec_empty_q        <= pend_empty_q;
      ec_head_q         <= pend_head_q;
      ec_last_q         <= pend_last_q;
      ec_bytes_q        <= pend_bytes_q;
      close_cells_q     <= pend_cells_q;
      close_hot_q       <= pend_hot_q;
      close_head_q      <= pend_run_head_q;
      close_ext_valid_q <= pend_ext_valid_q | pend_match;
      close_ext_head_q  <= pend_ext_valid_q ? pend_ext_head_q : pd_bc_head;
    end else if (close_free && run_take) begin
      ec_qid_q          <= qid;
      ec_empty_q        <= stop_tail;
      ec_head_q         <= meta_head.ptr;
      ec_last_q         <= stop_tail ? meta_head.ptr : last_ptr_q;
      ec_bytes_q        <= stop_tail ? used_bytes_add : used_bytes_q;
      close_cells_q     <= stop_tail ? used_cells_q + COUNT_W'(1) : used_cells_q;
      close_hot_q       <= table_hot_q;
      close_head_q      <= run_head_q;
      close_ext_valid_q <= stop_tail & (bc_match | ext_valid_q);
      close_ext_head_q  <= ext_valid_q ? ext_head : bc_sel_head;
    end else begin
      // The head is taken from every broadcast until one matches, then held
      if (!close_idle && !close_ext_valid_q) begin
        close_ext_head_q <= cl_bc_head;
      end
      if (close_match) begin
        close_ext_valid_q <= 1'b1;
      end
      if (close_q == CL_RETRY) begin
        ec_empty_q <= 1'b0;
        ec_head_q  <= close_ext_head_q;
      end
    end
  end

  assign ec_valid = ec_valid_q;
  assign ec_qid   = ec_qid_q;
  assign ec_head  = ec_head_q;
  assign ec_empty = ec_empty_q;
  assign ec_last  = ec_last_q;
  assign ec_bytes = ec_bytes_q;
  assign sp_valid = sp_valid_q;
  assign sp_head  = close_head_q;
  assign sp_tail  = ec_last_q;
  assign sp_count = close_cells_q;

  // ---------------------------------------------------------------------------
  // Block sequence

  logic hw_valid_q;
  logic hw_done_q;
  logic ef_valid_q;
  logic ef_posted_q;

  always_ff @(posedge gclk) begin
    if (core_rst) begin
      state_q    <= ST_IDLE;
      eo_valid_q <= 1'b0;
      hw_valid_q <= 1'b0;
      hw_done_q   <= 1'b0;
      ef_valid_q  <= 1'b0;
      ef_posted_q <= 1'b0;
    end else begin
      case (state_q)
        ST_IDLE: begin
          hw_done_q   <= 1'b0;
          ef_posted_q <= 1'b0;
          if (dispatch) begin
            state_q <= ST_CHECK;
          end
        end
        ST_CHECK: begin
          if (bytes_left_q < 16'd3) begin
            state_q <= ST_PAD;
          end else begin
            state_q    <= ST_OPEN;
            eo_valid_q <= 1'b1;
          end
        end
        ST_OPEN: begin
          if (eo_valid_q && eo_ready) begin
            eo_valid_q <= 1'b0;
            state_q    <= ST_OPEN_WAIT;
          end
        end
        // The next bearer is opened and walked while the last one's close and
        // stale reads are still out. Its cells are read once the stale ones
        // have gone and parsed once a waiting stop has moved into the close
        // registers, because only two stops can be held.
        ST_OPEN_WAIT: begin
          if (eo_resp_valid) begin
            if (!eo_resp_desc.nonempty) begin
              state_q <= ST_NEXT;
            end else begin
              state_q <= (!pend_valid_q && !stale_q) ? ST_RUN : ST_HOLD;
            end
          end
        end
        ST_HOLD: begin
          if (!pend_valid_q && !stale_q) begin
            state_q <= ST_RUN;
          end
        end
        ST_RUN: begin
          if (stop_now) begin
            state_q <= ST_DRAIN;
          end
          if (la_issue) begin
            eo_valid_q <= 1'b1;
          end
          if (la_accept) begin
            eo_valid_q <= 1'b0;
          end
        end
        ST_DRAIN, ST_NEXT: begin
          if (la_accept) begin
            eo_valid_q <= 1'b0;
          end
          if (bearer_done) begin
            if (last_bearer) begin
              state_q <= ST_PAD;
            end else if (!ahead_q) begin
              state_q    <= ST_OPEN;
              eo_valid_q <= 1'b1;
            end else if (!la_nonempty_q) begin
              state_q <= ST_NEXT;
            end else begin
              state_q <= (!pend_valid_q && !stale_q) ? ST_RUN : ST_HOLD;
            end
          end
        end
        ST_PAD: begin
          if (pad_left_q == '0) begin
            state_q <= ST_END;
          end
        end
        // The entry is posted once the last cell is linked, while the last
        // writes finish, and the block goes to egress only after both. The
        // HARQ unit takes the process as owned from the block's first beat,
        // and a retransmission or free may read the entry from then on.
        // hw_ready reaches the post flops but not the state, because it
        // comes late from the HARQ unit's table arbitration.
        ST_END: begin
          if (last_link_q && !hw_done_q) begin
            hw_valid_q <= 1'b1;
          end
          if (hw_ready) begin
            hw_valid_q <= 1'b0;
            hw_done_q  <= 1'b1;
          end
          if (write_done && last_link_q && !link_valid) begin
            state_q <= ST_POST;
            if (hw_done_q || hw_ready) begin
              ef_valid_q  <= 1'b1;
              ef_posted_q <= 1'b1;
            end
          end
        end
        default: begin
          if (hw_ready) begin
            hw_valid_q <= 1'b0;
            hw_done_q  <= 1'b1;
          end
          if (!ef_posted_q && (hw_done_q || hw_ready)) begin
            ef_valid_q  <= 1'b1;
            ef_posted_q <= 1'b1;
          end
          if (ef_ready) begin
            ef_valid_q <= 1'b0;
          end
          if (finish) begin
            state_q <= ST_IDLE;
          end
        end
      endcase
    end
  end

  assign finish = (state_q == ST_POST)
                & ~hw_valid_q
                & ef_posted_q
                & ~ef_valid_q
                & close_idle
                & ~pend_valid_q
                & (meta_count == '0);

  always_ff @(posedge gclk) begin
    // Padding runs to the end of the last cell. Only the bytes up to the
    // block size count, the rest are zeros that egress drops.
    if ((state_q == ST_CHECK && bytes_left_q < 16'd3) || (bearer_done && last_bearer)) begin
      pad_left_q <= 15'(bytes_left_q) + 15'(pad_round_q);
      pad_mark_q <= (bytes_left_q != '0);
    end else if (pad_load) begin
      pad_left_q <= pad_left_q - 15'(pad_bytes);
      pad_mark_q <= 1'b0;
    end
  end

  assign eo_valid = eo_valid_q;
  assign eo_qid   = {pid_q[11:4], bearer_q + 2'(ahead_q)};

  // The look-ahead open goes out as soon as a bearer runs. From then on the
  // bearer takes no more appends, which leaves the walker to the next one.
  assign la_issue = running
                  & ~ahead_q
                  & ~eo_valid_q
                  & (bearer_q != 2'd3)
                  & (bytes_left_q >= 16'd3);

  assign hw_valid          = hw_valid_q;
  assign hw_pid            = pid_q;
  assign hw_entry.parity   = 1'b0;
  assign hw_entry.len_m1   = len_m1_q;
  assign hw_entry.tail     = prev_cell_q;
  assign hw_entry.head     = first_cell_q;

  assign ef_valid  = ef_valid_q;
  assign ef_pid    = pid_q;
  assign ef_head   = first_cell_q;
  assign ef_tail   = prev_cell_q;
  assign ef_len_m1 = len_m1_q;
  assign ef_tag    = tag_q;

endmodule
