// Queue descriptors live in eight register-file tables (queue q in table
// q[2:0], row q[9:3]), and one pipeline of read, data, compute and write serves
// them all, so exactly one operation enters per cycle. Compute takes the
// descriptor from the data register or from one of the three younger results
// that have not reached the macro yet, matched by queue id. An append that
// rewrites the old tail's link or splices its cells back waits in the write
// stage until the link manager has taken the request, and holds the pipeline.
module fqm_desc
  import fqm_pkg::*;
#(
  parameter int NUM_ENGINES = 4
) (
  input  logic                                  clk,
  input  logic                                  core_rst,
  input  logic                                  scan_en,
  input  logic                                  init_start,
  output logic                                  init_done,
  input  logic [QBYTES_W-1:0]                   queue_limit,
  input  logic                                  err_inject,
  output logic                                  parity_err,
  output logic                                  drop_event,

  // Appends from enqueue
  input  logic                                  app_valid,
  input  logic [QID_W-1:0]                      app_qid,
  input  ptr_t                                  app_head,
  input  ptr_t                                  app_tail,
  input  logic [4:0]                            app_tail_fill_m1,
  input  logic [PDU_LEN_W-1:0]                  app_bytes,
  input  logic [6:0]                            app_cells,
  input  logic                                  app_drop,
  output logic                                  app_ready,

  // Broadcasts, one per table
  output logic [DESC_TABLES-1:0]                bc_valid,
  output logic [DESC_TABLES-1:0][QID_W-1:0]     bc_qid,
  output ptr_t [DESC_TABLES-1:0]                bc_old_tail,
  output ptr_t [DESC_TABLES-1:0]                bc_head,
  output ptr_t [DESC_TABLES-1:0]                bc_tail,

  // Engine opens
  input  logic [NUM_ENGINES-1:0]                eo_valid,
  input  logic [NUM_ENGINES-1:0][QID_W-1:0]     eo_qid,
  output logic [NUM_ENGINES-1:0]                eo_ready,
  output logic [NUM_ENGINES-1:0]                eo_resp_valid,
  output desc_t [NUM_ENGINES-1:0]               eo_resp_desc,

  // Engine closes
  input  logic [NUM_ENGINES-1:0]                ec_valid,
  input  logic [NUM_ENGINES-1:0][QID_W-1:0]     ec_qid,
  input  ptr_t [NUM_ENGINES-1:0]                ec_head,
  input  logic [NUM_ENGINES-1:0]                ec_empty,
  input  ptr_t [NUM_ENGINES-1:0]                ec_last,
  input  logic [NUM_ENGINES-1:0][QBYTES_W-1:0]  ec_bytes,
  output logic [NUM_ENGINES-1:0]                ec_ready,
  output logic [NUM_ENGINES-1:0]                ec_resp_valid,
  output logic [NUM_ENGINES-1:0]                ec_resp_ok,

  // Status reads from the CSR block
  input  logic                                  qs_valid,
  input  logic [QID_W-1:0]                      qs_qid,
  output logic                                  qs_ready,
  output logic                                  qs_resp_valid,
  output desc_t                                 qs_resp,

  // Old tail rewrites
  output logic                                  lw_valid,
  output ptr_t                                  lw_ptr,
  output link_t                                 lw_data,
  input  logic                                  lw_ready,

  // Dropped PDUs back to the free lists
  output logic                                  sp_valid,
  output ptr_t                                  sp_head,
  output ptr_t                                  sp_tail,
  output logic [COUNT_W-1:0]                    sp_count,
  input  logic                                  sp_ready,

  // BIST
  input  logic                                  bist_sel,
  input  bist_cmd_t                             bist_cmd,
  output logic [DESC_TABLES-1:0]                bist_fail,
  output logic [DESC_TABLES-1:0][10:0]          bist_fail_addr
);

  localparam int NE = NUM_ENGINES;
  localparam int NT = DESC_TABLES;
  localparam int EW = (NE > 1) ? $clog2(NE) : 1;

  localparam logic [1:0] OP_APPEND = 2'd0;
  localparam logic [1:0] OP_CLOSE  = 2'd1;
  localparam logic [1:0] OP_OPEN   = 2'd2;
  localparam logic [1:0] OP_STATUS = 2'd3;

  // Operation in flight. ptr_a is the append head or the close head, ptr_b
  // the append tail or the claimed last cell, flag the drop or empty bit.
  typedef struct packed {
    logic [1:0]          kind;
    logic [QID_W-1:0]    qid;
    logic [EW-1:0]       engine;
    ptr_t                ptr_a;
    ptr_t                ptr_b;
    logic [4:0]          fill_m1;
    logic [6:0]          cells;
    logic                flag;
    logic [QBYTES_W-1:0] amount;
  } op_t;

  // Initialization
  logic       init_busy_q;
  logic       init_done_q;
  logic [6:0] init_row_q;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      init_busy_q <= 1'b0;
      init_done_q <= 1'b0;
      init_row_q  <= '0;
    end else if (init_start) begin
      init_busy_q <= 1'b1;
      init_done_q <= 1'b0;
      init_row_q  <= '0;
    end else if (init_busy_q) begin
      init_row_q <= init_row_q + 7'd1;
      if (init_row_q == 7'd127) begin
        init_busy_q <= 1'b0;
        init_done_q <= 1'b1;
      end
    end
  end

  assign init_done = init_done_q;

  // Pipeline state used ahead of its stage
  logic                advance;
  logic                c_valid_q;
  op_t                 c_op_q;
  logic                w_valid_q;
  logic                w_write_q;
  logic                w_need_link_q;
  logic                w_need_splice_q;
  logic                w_broadcast_q;
  logic                w_inject_q;
  logic [QID_W-1:0]    w_qid_q;
  logic [62:0]         w_desc_q;
  ptr_t                w_old_tail_q;
  logic [4:0]          w_old_fill_m1_q;
  ptr_t                w_head_q;
  ptr_t                w_tail_q;
  logic [6:0]          w_cells_q;
  logic                h1_valid_q;
  logic [QID_W-1:0]    h1_qid_q;
  logic [62:0]         h1_desc_q;
  logic [62:0]         h2_desc_q;

  // The pipeline moves on in the cycle after the link manager took the
  // request, so its ready reaches two flags and not the stage enables.
  assign advance = ~(w_need_link_q | w_need_splice_q);

  // Source selection
  // Closes, opens and status reads are picked first among themselves, from
  // engine and CSR flops, and the pick then meets the append in a 2:1 mux,
  // so the late append valid passes one gate before the table inputs. A
  // side request that loses the side pick joins a batch, and only batch
  // members are picked until it is empty. A side pick that loses to an
  // append goes first in the next cycle that the pipeline is open, so no
  // source can hold another off.
  localparam int NS = 2 * NE + 1;

  logic          pipe_open;
  logic          accept;
  logic          use_app;
  op_t           chosen;
  op_t           append_op;

  always_comb begin
    append_op         = '0;
    append_op.kind    = OP_APPEND;
    append_op.qid     = app_qid;
    append_op.ptr_a   = app_head;
    append_op.ptr_b   = app_tail;
    append_op.fill_m1 = app_tail_fill_m1;
    append_op.cells   = app_cells;
    append_op.flag    = app_drop;
    append_op.amount  = QBYTES_W'(app_bytes);
  end

  // Side pick: closes (engine 0 first), opens, status read
  logic [NS-1:0] side_request;
  logic [NS-1:0] side_mask_q;
  logic [NS-1:0] side_eligible;
  logic [NS-1:0] side_grant;
  logic          side_offered;
  logic          side_turn_q;
  logic          take_side;
  op_t           side_pick;

  assign side_request  = {qs_valid, eo_valid, ec_valid};
  assign side_eligible = side_request & side_mask_q;

  always_comb begin
    side_offered = 1'b0;
    side_grant   = '0;
    side_pick    = '0;

    for (int e = 0; e < NE; e++) begin
      if (!side_offered && side_eligible[e]) begin
        side_offered     = 1'b1;
        side_grant[e]    = 1'b1;
        side_pick.kind   = OP_CLOSE;
        side_pick.qid    = ec_qid[e];
        side_pick.engine = EW'(e);
        side_pick.ptr_a  = ec_head[e];
        side_pick.ptr_b  = ec_last[e];
        side_pick.flag   = ec_empty[e];
        side_pick.amount = ec_bytes[e];
      end
    end

    for (int e = 0; e < NE; e++) begin
      if (!side_offered && side_eligible[NE + e]) begin
        side_offered       = 1'b1;
        side_grant[NE + e] = 1'b1;
        side_pick.kind     = OP_OPEN;
        side_pick.qid      = eo_qid[e];
        side_pick.engine   = EW'(e);
      end
    end

    if (!side_offered && side_eligible[NS-1]) begin
      side_offered     = 1'b1;
      side_grant[NS-1] = 1'b1;
      side_pick.kind   = OP_STATUS;
      side_pick.qid    = qs_qid;
    end
  end

  // Append or side pick
  // Nothing enters while the write stage waits, so a held pipeline never has
  // a read in flight and the table outputs stay put.
  assign pipe_open = init_done_q & advance;
  assign use_app   = app_valid & ~side_turn_q;
  assign take_side = pipe_open & ~use_app;
  assign accept    = pipe_open & (use_app | side_offered);
  assign chosen    = use_app ? append_op : side_pick;
  assign app_ready = pipe_open & use_app;
  assign ec_ready  = side_grant[NE-1:0] & {NE{take_side}};
  assign eo_ready  = side_grant[2*NE-1:NE] & {NE{take_side}};
  assign qs_ready  = side_grant[NS-1] & take_side;

  // The batch is kept as all ones when empty. A request that drops out
  // leaves it, so the mask never shuts out every requester.
  always_ff @(posedge clk) begin
    if (core_rst || init_start) begin
      side_mask_q <= '1;
      side_turn_q <= 1'b0;
    end else if (pipe_open) begin
      side_turn_q <= side_offered & use_app;
      if (!use_app || !side_offered) begin
        side_mask_q <= (|(side_eligible & ~side_grant)) ? (side_eligible & ~side_grant) : '1;
      end
    end
  end

  // Tables
  logic [NT-1:0][63:0] table_data;
  logic [63:0]         write_data;
  logic [6:0]          write_row;

  assign write_row  = init_busy_q ? init_row_q : w_qid_q[9:3];
  assign write_data = init_busy_q ? 64'd0 : {(^w_desc_q) ^ w_inject_q, w_desc_q};

  for (genvar t = 0; t < NT; t++) begin : g_table
    logic read_here;
    logic write_here;

    // Both table matches are made ahead of the append select, so the late
    // append valid meets only the 2:1 mux on its way to the read enable.
    assign read_here  = pipe_open & (use_app ? (app_qid[2:0] == 3'(t))
                                             : side_offered & (side_pick.qid[2:0] == 3'(t)));
    assign write_here = init_busy_q | (advance & w_write_q & (w_qid_q[2:0] == 3'(t)));

    fqm_mem_desc u_mem (
      .clk            (clk),
      .core_rst       (core_rst),
      .scan_en        (scan_en),
      .rd_en          (read_here),
      .rd_row         (chosen.qid[9:3]),
      .rd_data        (table_data[t]),
      .wr_en          (write_here),
      .wr_row         (write_row),
      .wr_data        (write_data),
      .bist_sel       (bist_sel),
      .bist_cmd       (bist_cmd),
      .bist_fail      (bist_fail[t]),
      .bist_fail_addr (bist_fail_addr[t])
    );
  end

  // Data stage
  logic              d_valid_q;
  op_t               d_op_q;
  logic [63:0]       d_read;
  logic [QBYTES_W:0] d_room_q;
  logic [3:0]        d_pick;
  logic              d_over;

  always_ff @(posedge clk) begin
    if (core_rst || init_start) begin
      d_valid_q <= 1'b0;
    end else if (advance) begin
      d_valid_q <= accept;
    end
  end

  // The room under the limit for an append is subtracted as it is read, so
  // that the data stage has only the compare left.
  always_ff @(posedge clk) begin
    if (accept) begin
      d_op_q   <= chosen;
      d_room_q <= {1'b0, queue_limit} - (QBYTES_W + 1)'(app_bytes);
    end
  end

  assign d_read = table_data[d_op_q.qid[2:0]];

  // Descriptor source, one-hot. The first three are the results that will sit
  // in write, history 1 and history 2 when this operation computes, and the
  // youngest match wins.
  always_comb begin
    d_pick = 4'b1000;
    if (c_valid_q && c_op_q.qid == d_op_q.qid) begin
      d_pick = 4'b0001;
    end else if (w_valid_q && w_qid_q == d_op_q.qid) begin
      d_pick = 4'b0010;
    end else if (h1_valid_q && h1_qid_q == d_op_q.qid) begin
      d_pick = 4'b0100;
    end
  end

  // The limit check is done here for the two older results, to keep it off
  // the compute path. The youngest result is still being computed, and the
  // table data come straight from the macro pins, so those two are compared
  // in the compute stage, each against flops.
  desc_t w_view;
  desc_t h1_view;

  assign w_view  = {1'b0, w_desc_q};
  assign h1_view = {1'b0, h1_desc_q};

  always_comb begin
    logic [QBYTES_W-1:0] bytes;
    bytes  = d_pick[1] ? w_view.bytes : h1_view.bytes;
    d_over = d_room_q[QBYTES_W] | (bytes > d_room_q[QBYTES_W-1:0]);
  end

  // Compute stage
  logic [3:0]        c_pick_q;
  logic [QBYTES_W:0] c_room_q;
  logic              c_over_q;
  logic [63:0]       c_data_q;

  always_ff @(posedge clk) begin
    if (core_rst || init_start) begin
      c_valid_q <= 1'b0;
    end else if (advance) begin
      c_valid_q <= d_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      c_op_q   <= d_op_q;
      c_pick_q <= d_pick;
      c_room_q <= d_room_q;
      c_over_q <= d_over;
      c_data_q <= d_read;
    end
  end

  // Descriptor update
  desc_t               current;
  desc_t               updated;
  logic                over;
  logic [QBYTES_W-1:0] operand;
  logic [QBYTES_W-1:0] bytes_next;
  logic [15:0]         drops_next;
  logic                write_back;
  logic                need_link;
  logic                need_splice;
  logic                broadcast;
  logic                count_drop;
  logic                leaving;

  always_comb begin
    current[63]   = 1'b0;
    current[62:0] = ({63{c_pick_q[0]}} & w_desc_q)
                  | ({63{c_pick_q[1]}} & h1_desc_q)
                  | ({63{c_pick_q[2]}} & h2_desc_q)
                  | ({63{c_pick_q[3]}} & c_data_q[62:0]);
  end

  // A close subtracts its bytes as the inverted amount plus a carry.
  assign operand    = (c_op_q.kind == OP_CLOSE) ? ~c_op_q.amount : c_op_q.amount;
  assign bytes_next = current.bytes + operand + QBYTES_W'(c_op_q.kind == OP_CLOSE);
  desc_t c_view;

  assign c_view     = c_data_q;
  assign over       = c_pick_q[0] ? c_room_q[QBYTES_W] | (w_view.bytes > c_room_q[QBYTES_W-1:0])
                    : c_pick_q[3] ? c_room_q[QBYTES_W] | (c_view.bytes > c_room_q[QBYTES_W-1:0])
                    : c_over_q;
  assign drops_next = (&current.drops) ? current.drops : current.drops + 16'd1;

  always_comb begin
    updated     = current;
    write_back  = 1'b0;
    need_link   = 1'b0;
    need_splice = 1'b0;
    broadcast   = 1'b0;
    count_drop  = 1'b0;
    case (c_op_q.kind)
      OP_APPEND: begin
        if (c_op_q.flag || over) begin
          need_splice = 1'b1;
          if (!c_op_q.flag) begin
            count_drop    = 1'b1;
            write_back    = 1'b1;
            updated.drops = drops_next;
          end
        end else begin
          write_back           = 1'b1;
          broadcast            = 1'b1;
          need_link            = current.nonempty;
          if (!current.nonempty) begin
            updated.head = c_op_q.ptr_a;
          end
          updated.tail         = c_op_q.ptr_b;
          updated.tail_fill_m1 = c_op_q.fill_m1;
          updated.nonempty     = 1'b1;
          updated.bytes        = bytes_next;
        end
      end
      OP_CLOSE: begin
        if (!c_op_q.flag) begin
          write_back    = 1'b1;
          updated.head  = c_op_q.ptr_a;
          updated.bytes = bytes_next;
        end else if (current.tail == c_op_q.ptr_b) begin
          write_back       = 1'b1;
          updated.nonempty = 1'b0;
          updated.bytes    = bytes_next;
        end
      end
      default: begin
      end
    endcase
  end

  assign leaving = advance & c_valid_q;

  // Parity error injection
  // The flag rides with the next result that will be written, and the pending
  // bit clears as it is handed over.
  logic inject_pending_q;
  logic inject_take;

  assign inject_take = leaving & write_back & inject_pending_q;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      inject_pending_q <= 1'b0;
    end else begin
      inject_pending_q <= err_inject | (inject_pending_q & ~inject_take);
    end
  end

  // Write stage
  // The table is written once, in the cycle the result leaves this stage.
  always_ff @(posedge clk) begin
    if (core_rst || init_start) begin
      w_valid_q       <= 1'b0;
      w_write_q       <= 1'b0;
      w_need_link_q   <= 1'b0;
      w_need_splice_q <= 1'b0;
      w_broadcast_q   <= 1'b0;
      w_inject_q      <= 1'b0;
    end else if (advance) begin
      w_valid_q       <= c_valid_q;
      w_write_q       <= c_valid_q & write_back;
      w_need_link_q   <= c_valid_q & need_link;
      w_need_splice_q <= c_valid_q & need_splice;
      w_broadcast_q   <= c_valid_q & broadcast;
      w_inject_q      <= inject_take;
    end else begin
      if (lw_ready) begin
        w_need_link_q <= 1'b0;
      end
      if (sp_ready) begin
        w_need_splice_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      w_qid_q         <= c_op_q.qid;
      w_desc_q        <= updated[62:0];
      w_old_tail_q    <= current.nonempty ? current.tail : '1;
      w_old_fill_m1_q <= current.tail_fill_m1;
      w_head_q        <= c_op_q.ptr_a;
      w_tail_q        <= c_op_q.ptr_b;
      w_cells_q       <= c_op_q.cells;
    end
  end

  // Old tail rewrite and splice, straight from the write stage
  assign lw_valid = w_need_link_q;
  assign lw_ptr   = w_old_tail_q;

  always_comb begin
    lw_data         = '0;
    lw_data.next    = w_head_q;
    lw_data.fill_m1 = w_old_fill_m1_q;
    lw_data.eop     = 1'b1;
  end

  assign sp_valid = w_need_splice_q;
  assign sp_head  = w_head_q;
  assign sp_tail  = w_tail_q;
  assign sp_count = COUNT_W'(w_cells_q);

  // History of written results
  // History 1 also carries the broadcast, which is valid for the one cycle
  // after its append left the write stage.
  ptr_t bc_old_tail_q;
  ptr_t bc_head_q;

  always_ff @(posedge clk) begin
    if (core_rst || init_start) begin
      h1_valid_q <= 1'b0;
      bc_valid   <= '0;
    end else begin
      if (advance) begin
        h1_valid_q <= w_valid_q;
      end
      for (int t = 0; t < NT; t++) begin
        bc_valid[t] <= advance & w_broadcast_q & (w_qid_q[2:0] == 3'(t));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      h1_qid_q      <= w_qid_q;
      h1_desc_q     <= w_desc_q;
      h2_desc_q     <= h1_desc_q;
      bc_old_tail_q <= w_old_tail_q;
      bc_head_q     <= w_head_q;
    end
  end

  always_comb begin
    for (int t = 0; t < NT; t++) begin
      bc_qid[t]      = h1_qid_q;
      bc_old_tail[t] = bc_old_tail_q;
      bc_head[t]     = bc_head_q;
      bc_tail[t]     = h1_view.tail;
    end
  end

  // Responses, one cycle after compute, with the result in the write stage
  always_ff @(posedge clk) begin
    if (core_rst || init_start) begin
      eo_resp_valid <= '0;
      ec_resp_valid <= '0;
      qs_resp_valid <= 1'b0;
      parity_err    <= 1'b0;
      drop_event    <= 1'b0;
    end else begin
      for (int e = 0; e < NE; e++) begin
        eo_resp_valid[e] <= leaving & (c_op_q.kind == OP_OPEN) & (c_op_q.engine == EW'(e));
        ec_resp_valid[e] <= leaving & (c_op_q.kind == OP_CLOSE) & (c_op_q.engine == EW'(e));
      end
      qs_resp_valid <= leaving & (c_op_q.kind == OP_STATUS);
      parity_err    <= leaving & c_pick_q[3] & (^c_data_q);
      drop_event    <= leaving & count_drop;
    end
  end

  always_comb begin
    for (int e = 0; e < NE; e++) begin
      eo_resp_desc[e] = {1'b0, w_desc_q};
      ec_resp_ok[e]   = w_write_q;
    end
    qs_resp = {1'b0, w_desc_q};
  end

endmodule
