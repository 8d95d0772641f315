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

  // Bank reads in flight or buffered. Five covers the read loop, so the
  // engine can take one cell per cycle.
  localparam int READ_DEPTH  = 5;
  localparam int WALK_DEPTH  = 2;
  localparam int ALLOC_DEPTH = 2;
  localparam int LINK_DEPTH  = 2;
  localparam int OUT_DEPTH   = 2;
  localparam int READ_CNT_W  = $clog2(READ_DEPTH + 1);

  typedef enum logic [3:0] {
    ST_IDLE,
    ST_CHECK,
    ST_OPEN,
    ST_OPEN_WAIT,
    ST_RUN,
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
  logic dispatch;
  logic finish;

  assign dispatch = dsp_valid & ready_q;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      busy_q  <= 1'b0;
      ready_q <= 1'b0;
    end else if (dispatch) begin
      busy_q  <= 1'b1;
      ready_q <= 1'b0;
    end else if (finish) begin
      busy_q  <= 1'b0;
      ready_q <= 1'b1;
    end else begin
      ready_q <= ~busy_q;
    end
  end

  assign busy      = busy_q;
  assign idle      = ~busy_q;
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

  logic [QID_W-1:0]    qid;
  logic [2:0]          table_sel;

  assign qid       = {pid_q[11:4], bearer_q};
  assign table_sel = qid[2:0];
  assign ue        = pid_q[11:4];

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
  logic                 meta_head_valid;
  cell_meta_t           meta_head;
  logic [READ_CNT_W-1:0] meta_count;

  logic                 data_push;
  logic                 data_pop;
  logic                 data_head_valid;
  logic [CELL_BITS-1:0] data_head;

  logic                 head_valid;
  logic [CELL_BITS-1:0] head_cell;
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
  logic                 out_full;
  logic                 out_valid;
  logic                 ptr_valid;
  ptr_t                 ptr_head;
  logic                 cell_valid;
  logic [CELL_BITS-1:0] cell_data;

  logic                 stop_now;
  logic                 stop_nofit;
  logic                 stop_tail;
  logic                 close_idle;
  logic                 close_start;

  // ---------------------------------------------------------------------------
  // Append broadcasts

  logic       watch_q;
  ptr_t       known_tail_q;
  ptr_t       walk_end_q;
  logic       ext_valid_q;
  ptr_t       ext_head_q;
  logic       bc_match;
  ptr_t       bc_sel_head;
  ptr_t       bc_sel_tail;

  // A broadcast for the open queue whose old tail is the tail we know means
  // that tail now links to bc_head.
  assign bc_sel_head = bc_head[table_sel];
  assign bc_sel_tail = bc_tail[table_sel];
  assign bc_match    = watch_q
                     & bc_valid[table_sel]
                     & (bc_qid[table_sel] == qid)
                     & (bc_old_tail[table_sel] == known_tail_q);

  // ---------------------------------------------------------------------------
  // Walk control

  logic       walk_start_q;
  ptr_t       walk_first_q;
  ptr_t       walk_last_q;
  logic       walk_stop_q;
  logic       walk_ready_q;
  logic       walk_active_q;
  logic       next_first_q;
  logic [3:0] walk_seg_q;
  logic [3:0] parse_seg_q;
  logic       open_hit;
  logic       resume;
  logic       segment_done;

  assign open_hit     = (state_q == ST_OPEN_WAIT) & eo_resp_valid & eo_resp_desc.nonempty;
  assign segment_done = walk_push & walk_entry.seg_end;

  // The walker ends at the tail it was given. If an append moved the tail
  // since, a new walk picks up from the appended head.
  assign resume = (state_q == ST_RUN)
                & ~walk_active_q
                & ~walk_start_q
                & ext_valid_q
                & ~stop_now;

  assign walk_entry.seg_end = (walk_ptr == walk_end_q);
  assign walk_entry.first   = next_first_q;
  assign walk_entry.eop     = walk_link.eop;
  assign walk_entry.fill_m1 = walk_link.fill_m1;
  assign walk_entry.ptr     = walk_ptr;

  assign walk_push  = walk_valid & walk_ready_q & (state_q == ST_RUN) & ~walk_stop_q;
  assign walk_clear = (state_q == ST_DRAIN);

  always_ff @(posedge gclk) begin
    if (core_rst) begin
      walk_start_q  <= 1'b0;
      walk_stop_q   <= 1'b0;
      walk_ready_q  <= 1'b0;
      walk_active_q <= 1'b0;
      watch_q       <= 1'b0;
      ext_valid_q   <= 1'b0;
    end else begin
      walk_start_q <= 1'b0;
      walk_stop_q  <= 1'b0;

      if (walk_clear) begin
        walk_ready_q <= 1'b1;
      end else begin
        walk_ready_q <= (32'(walk_count) + 32'(walk_push) - 32'(walk_pop)) < WALK_DEPTH;
      end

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
        watch_q       <= 1'b0;
        walk_stop_q   <= walk_active_q & ~segment_done;
        walk_active_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (open_hit) begin
      walk_first_q <= eo_resp_desc.head;
      walk_last_q  <= eo_resp_desc.tail;
      walk_end_q   <= eo_resp_desc.tail;
      known_tail_q <= eo_resp_desc.tail;
      walk_seg_q   <= '0;
      next_first_q <= 1'b1;
    end else begin
      if (resume) begin
        walk_first_q <= ext_head_q;
        walk_last_q  <= known_tail_q;
        walk_end_q   <= known_tail_q;
        walk_seg_q   <= walk_seg_q + 4'd1;
      end
      if (bc_match) begin
        known_tail_q <= bc_sel_tail;
      end
      if (walk_push) begin
        next_first_q <= walk_link.eop;
      end
    end

    if (bc_match && (!ext_valid_q || resume)) begin
      ext_head_q <= bc_sel_head;
    end
  end

  assign walk_start = walk_start_q;
  assign walk_first = walk_first_q;
  assign walk_last  = walk_last_q;
  assign walk_stop  = walk_stop_q;
  assign walk_ready = walk_ready_q;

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
  // Bank reads

  logic rd_valid_q;
  ptr_t rd_ptr_q;
  logic credit;

  // A credit is a slot in the read data FIFO. It comes back in the cycle the
  // oldest read leaves, so a full FIFO still issues one read a cycle.
  assign credit    = (32'(meta_count) < READ_DEPTH) | meta_pop;
  assign read_load = (state_q == ST_RUN)
                   & walk_head_valid
                   & credit
                   & (~rd_valid_q | rd_ready);
  assign walk_pop  = read_load;

  always_ff @(posedge gclk) begin
    if (core_rst) begin
      rd_valid_q <= 1'b0;
    end else if (read_load) begin
      rd_valid_q <= 1'b1;
    end else if (rd_ready) begin
      rd_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (read_load) begin
      rd_ptr_q <= walk_head.ptr;
    end
  end

  assign rd_valid = rd_valid_q;
  assign rd_ptr   = rd_ptr_q;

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
    .head_valid (meta_head_valid),
    .head_data  (meta_head),
    .count      (meta_count),
    .full       ()
  );

  // Read data, with a bypass past the FIFO when it is empty
  assign head_valid = data_head_valid | rd_resp_valid;
  assign head_cell  = data_head_valid ? data_head : rd_resp_data;
  assign data_pop   = consume & data_head_valid;
  assign data_push  = rd_resp_valid & ~(consume & ~data_head_valid);
  assign meta_pop   = consume;

  fqm_fifo #(
    .WIDTH (CELL_BITS),
    .DEPTH (READ_DEPTH)
  ) u_data_fifo (
    .clk        (gclk),
    .core_rst   (core_rst),
    .clear      (1'b0),
    .push       (data_push),
    .push_data  (rd_resp_data),
    .pop        (data_pop),
    .head_valid (data_head_valid),
    .head_data  (data_head),
    .count      (),
    .full       ()
  );

  // ---------------------------------------------------------------------------
  // Parse: PDU selection and subheaders

  logic [10:0]          pdu_len;
  logic                 long_header;
  logic [11:0]          need;
  logic                 fits;
  logic                 take;
  logic                 more_queued;
  logic [7:0]           lcid_short;
  logic [7:0]           lcid_long;
  logic [QBYTES_W-1:0]  used_bytes_q;
  logic [QBYTES_W-1:0]  used_bytes_next;
  logic [COUNT_W-1:0]   used_cells_q;
  ptr_t                 run_head_q;
  ptr_t                 last_ptr_q;

  assign pdu_len     = head_cell[10:0];
  assign long_header = |pdu_len[10:8];
  assign need        = 12'(pdu_len) + (long_header ? 12'd3 : 12'd2);
  assign fits        = 16'(need) <= bytes_left_q;
  assign lcid_short  = {2'b00, 6'd4 + 6'(bearer_q)};
  assign lcid_long   = {2'b01, 6'd4 + 6'(bearer_q)};

  // More of the queue is on its way when a later walk has started or an
  // append was seen past the tail that this cell ends.
  assign more_queued = (walk_seg_q != parse_seg_q) | ext_valid_q;

  assign run_take   = (state_q == ST_RUN) & head_valid & parse_free;
  assign consume    = run_take | ((state_q == ST_DRAIN) & head_valid);
  assign take       = ~(meta_head.first & ~fits);
  assign stop_nofit = run_take & meta_head.first & ~fits;
  assign stop_tail  = run_take & take & meta_head.eop & meta_head.seg_end & ~more_queued;
  assign stop_now   = stop_nofit | stop_tail;

  assign used_bytes_next = used_bytes_q + ((meta_head.first & take) ? QBYTES_W'(pdu_len) : '0);

  always_ff @(posedge gclk) begin
    if (open_hit) begin
      run_head_q   <= eo_resp_desc.head;
      used_bytes_q <= '0;
      used_cells_q <= '0;
      parse_seg_q  <= '0;
    end else if (run_take && take) begin
      used_bytes_q <= used_bytes_next;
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
  logic [4:0] pad_round;

  assign pad_round = 5'd0 - bytes_q[4:0];

  assign pad_bytes = (pad_left_q >= 15'd32) ? 6'd32 : 6'(pad_left_q);
  assign pad_load  = (state_q == ST_PAD) & parse_free & (pad_left_q != '0);

  always_ff @(posedge gclk) begin
    if (core_rst) begin
      parse_valid_q    <= 1'b0;
      header_pending_q <= 1'b0;
    end else if (run_take && take) begin
      parse_valid_q    <= 1'b1;
      header_pending_q <= meta_head.first & long_header;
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

  always_ff @(posedge gclk) begin
    if (run_take && take) begin
      if (meta_head.first && long_header) begin
        parse_data_q     <= {16'h0000, head_cell[CELL_BITS-1:16]};
        parse_bytes_m1_q <= 5'd29;
        header_q         <= {pdu_len[7:0], 5'b00000, pdu_len[10:8], lcid_long};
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
  // Aligner and output cells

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
    .cell_room     (~out_full & ptr_valid),
    .cell_valid    (cell_valid),
    .cell_data     (cell_data)
  );

  assign out_push = cell_valid;

  fqm_fifo #(
    .WIDTH (PTR_W + CELL_BITS),
    .DEPTH (OUT_DEPTH)
  ) u_out_fifo (
    .clk        (gclk),
    .core_rst   (core_rst),
    .clear      (1'b0),
    .push       (out_push),
    .push_data  ({ptr_head, cell_data}),
    .pop        (wr_valid & wr_ready),
    .head_valid (out_valid),
    .head_data  ({wr_ptr, wr_data}),
    .count      (),
    .full       (out_full)
  );

  assign wr_valid = out_valid;

  // ---------------------------------------------------------------------------
  // Allocation and block links

  logic               take_en_q;
  logic               take_cell;
  logic [COUNT_W-1:0] taken_q;
  logic [COUNT_W-1:0] written_q;
  ptr_t               first_cell_q;
  ptr_t               prev_cell_q;
  logic               last_link_q;
  logic               link_push;
  logic               last_link_push;
  link_t              link_entry;
  logic [1:0]         ptr_count;
  logic [1:0]         link_count;
  logic               link_full;
  logic               link_valid;
  logic               link_done;
  logic               write_done;
  logic               taking;

  assign take_cell      = take_en_q & alloc_valid;
  assign alloc_take     = take_cell;
  assign link_push      = take_cell & (taken_q != '0);
  assign last_link_push = ~last_link_q & (taken_q == cells_q) & ~link_full & taking;

  always_comb begin
    link_entry = '0;
    if (link_push) begin
      link_entry.next    = alloc_ptr;
      link_entry.fill_m1 = 5'd31;
    end else begin
      link_entry.fill_m1 = 5'(bytes_q - 16'd1);
      link_entry.eob     = 1'b1;
    end
  end

  assign taking = (state_q != ST_IDLE) & (state_q != ST_POST);

  always_ff @(posedge gclk) begin
    if (core_rst) begin
      take_en_q <= 1'b0;
    end else begin
      take_en_q <= taking
                 & ~dispatch
                 & ((taken_q + COUNT_W'(take_cell)) < cells_q)
                 & ((32'(ptr_count) + 32'(take_cell) - 32'(out_push)) < ALLOC_DEPTH)
                 & ((32'(link_count) + 32'(link_push | last_link_push)
                     - 32'(link_valid & lw_ready)) < LINK_DEPTH);
    end
  end

  always_ff @(posedge gclk) begin
    if (dispatch) begin
      taken_q     <= '0;
      written_q   <= '0;
      last_link_q <= 1'b0;
    end else begin
      if (take_cell) begin
        taken_q     <= taken_q + COUNT_W'(1);
        prev_cell_q <= alloc_ptr;
        if (taken_q == '0) begin
          first_cell_q <= alloc_ptr;
        end
      end
      if (last_link_push) begin
        last_link_q <= 1'b1;
      end
      if (wr_valid && wr_ready) begin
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
    .push       (take_cell),
    .push_data  (alloc_ptr),
    .pop        (out_push),
    .head_valid (ptr_valid),
    .head_data  (ptr_head),
    .count      (ptr_count),
    .full       ()
  );

  fqm_fifo #(
    .WIDTH (PTR_W + $bits(link_t)),
    .DEPTH (LINK_DEPTH)
  ) u_link_fifo (
    .clk        (gclk),
    .core_rst   (core_rst),
    .clear      (1'b0),
    .push       (link_push | last_link_push),
    .push_data  ({prev_cell_q, link_entry}),
    .pop        (link_valid & lw_ready),
    .head_valid (link_valid),
    .head_data  ({lw_ptr, lw_data}),
    .count      (link_count),
    .full       (link_full)
  );

  assign lw_valid   = link_valid;
  assign link_done  = last_link_q & ~link_valid;
  assign write_done = (written_q == cells_q);

  // ---------------------------------------------------------------------------
  // Close and splice

  close_state_t       close_q;
  logic               ec_valid_q;
  logic [QID_W-1:0]   ec_qid_q;
  ptr_t               ec_head_q;
  logic               ec_empty_q;
  ptr_t               ec_last_q;
  logic [QBYTES_W-1:0] ec_bytes_q;
  logic [2:0]         close_table_q;
  ptr_t               close_head_q;
  logic [COUNT_W-1:0] close_cells_q;
  logic               close_ext_valid_q;
  ptr_t               close_ext_head_q;
  logic               close_match;
  logic               sp_valid_q;

  assign close_idle  = (close_q == CL_IDLE);
  assign close_start = stop_tail | (stop_nofit & (used_cells_q != '0));

  // An empty claim fails only when an append landed behind the last cell we
  // took, so we keep watching for it until the response.
  assign close_match = ((close_q == CL_REQ) | (close_q == CL_WAIT))
                     & ec_empty_q
                     & ~close_ext_valid_q
                     & bc_valid[close_table_q]
                     & (bc_qid[close_table_q] == ec_qid_q)
                     & (bc_old_tail[close_table_q] == ec_last_q);

  always_ff @(posedge gclk) begin
    if (core_rst) begin
      close_q    <= CL_IDLE;
      ec_valid_q <= 1'b0;
      sp_valid_q <= 1'b0;
    end else begin
      case (close_q)
        CL_IDLE: begin
          if (close_start) begin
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

  always_ff @(posedge gclk) begin
    if (close_idle && close_start) begin
      ec_qid_q          <= qid;
      ec_empty_q        <= stop_tail;
      ec_head_q         <= meta_head.ptr;
      ec_last_q         <= stop_tail ? meta_head.ptr : last_ptr_q;
      ec_bytes_q        <= stop_tail ? used_bytes_next : used_bytes_q;
      close_cells_q     <= stop_tail ? used_cells_q + COUNT_W'(1) : used_cells_q;
      close_table_q     <= table_sel;
      close_head_q      <= run_head_q;
      close_ext_valid_q <= stop_tail & bc_match;
      close_ext_head_q  <= bc_sel_head;
    end else begin
      if (close_match) begin
        close_ext_valid_q <= 1'b1;
        close_ext_head_q  <= bc_head[close_table_q];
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

  logic eo_valid_q;
  logic hw_valid_q;
  logic ef_valid_q;

  always_ff @(posedge gclk) begin
    if (core_rst) begin
      state_q    <= ST_IDLE;
      eo_valid_q <= 1'b0;
      hw_valid_q <= 1'b0;
      ef_valid_q <= 1'b0;
    end else begin
      case (state_q)
        ST_IDLE: begin
          if (dispatch) begin
            state_q <= ST_CHECK;
          end
        end
        ST_CHECK: begin
          if (bytes_left_q < 16'd3) begin
            state_q <= ST_PAD;
          end else begin
            state_q <= ST_OPEN;
          end
        end
        ST_OPEN: begin
          if (eo_valid_q && eo_ready) begin
            eo_valid_q <= 1'b0;
            state_q    <= ST_OPEN_WAIT;
          end else if (close_idle) begin
            eo_valid_q <= 1'b1;
          end
        end
        ST_OPEN_WAIT: begin
          if (eo_resp_valid) begin
            state_q <= eo_resp_desc.nonempty ? ST_RUN : ST_NEXT;
          end
        end
        ST_RUN: begin
          if (stop_now) begin
            state_q <= ST_DRAIN;
          end
        end
        ST_DRAIN: begin
          if (meta_count == '0 && !walk_stop_q) begin
            state_q <= ST_NEXT;
          end
        end
        ST_NEXT: begin
          state_q <= (bearer_q == 2'd3) ? ST_PAD : ST_CHECK;
        end
        ST_PAD: begin
          if (pad_left_q == '0) begin
            state_q <= ST_END;
          end
        end
        ST_END: begin
          if (write_done && link_done) begin
            state_q    <= ST_POST;
            hw_valid_q <= 1'b1;
            ef_valid_q <= 1'b1;
          end
        end
        default: begin
          if (hw_ready) begin
            hw_valid_q <= 1'b0;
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
                & ~ef_valid_q
                & close_idle
                & (meta_count == '0);

  always_ff @(posedge gclk) begin
    if (dispatch) begin
      pid_q        <= dsp_pid;
      tag_q        <= dsp_tag;
      bytes_q      <= dsp_bytes;
      len_m1_q     <= 14'(dsp_bytes - 16'd1);
      cells_q      <= cells_for_bytes(dsp_bytes);
      bytes_left_q <= dsp_bytes;
      bearer_q     <= 2'd0;
    end else begin
      if (run_take && take && meta_head.first) begin
        bytes_left_q <= bytes_left_q - 16'(need);
      end
      if (state_q == ST_NEXT && bearer_q != 2'd3) begin
        bearer_q <= bearer_q + 2'd1;
      end
    end

    // Padding runs to the end of the last cell. Only the bytes up to the
    // block size count, the rest are zeros that egress drops.
    if ((state_q == ST_CHECK && bytes_left_q < 16'd3) || (state_q == ST_NEXT && bearer_q == 2'd3)) begin
      pad_left_q <= 15'(bytes_left_q) + 15'(pad_round);
      pad_mark_q <= (bytes_left_q != '0);
    end else if (pad_load) begin
      pad_left_q <= pad_left_q - 15'(pad_bytes);
      pad_mark_q <= 1'b0;
    end
  end

  assign eo_valid = eo_valid_q;
  assign eo_qid   = qid;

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
