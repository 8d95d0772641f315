// Queue descriptors live in eight register-file tables, each with its own
// pipeline of read, data, compute and write, so every operation on a queue sees
// the result of the one before it. Compute takes the descriptor from the output
// register or from one of the three younger results that have not reached the
// macro yet. An append that rewrites the old tail's link or splices its cells
// back holds the whole pipeline of its table until the link manager has taken
// that request, and only then broadcasts.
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
    logic [6:0]          row;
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

  // Per-table state seen by the shared logic
  logic [NT-1:0]                 table_open;
  logic [NT-1:0]                 advance;
  logic [NT-1:0]                 w_valid;
  logic [NT-1:0]                 w_write;
  logic [NT-1:0]                 w_need_link;
  logic [NT-1:0]                 w_need_splice;
  logic [NT-1:0]                 w_inject;
  logic [NT-1:0][62:0]           w_desc;
  ptr_t [NT-1:0]                 w_old_tail;
  logic [NT-1:0][4:0]            w_old_fill_m1;
  ptr_t [NT-1:0]                 w_head;
  ptr_t [NT-1:0]                 w_tail;
  logic [NT-1:0][6:0]            w_cells;
  logic [NT-1:0]                 link_done;
  logic [NT-1:0]                 splice_done;
  logic [NT-1:0]                 inject_now;
  logic [NT-1:0]                 c_leaving;
  op_t  [NT-1:0]                 c_op;
  logic [NT-1:0]                 c_ok;
  logic [NT-1:0]                 c_count_drop;
  logic [NT-1:0]                 c_bad_parity;

  // Source selection per table: appends, closes, opens, status reads
  logic [NT-1:0]         grant_app;
  logic [NT-1:0][NE-1:0] grant_close;
  logic [NT-1:0][NE-1:0] grant_open;
  logic [NT-1:0]         grant_status;
  logic [NT-1:0]         accept;
  op_t  [NT-1:0]         chosen;

  always_comb begin
    for (int t = 0; t < NT; t++) begin
      logic taken;
      grant_app[t]    = 1'b0;
      grant_close[t]  = '0;
      grant_open[t]   = '0;
      grant_status[t] = 1'b0;
      chosen[t]       = '0;
      taken           = 1'b0;

      if (app_valid && app_qid[2:0] == 3'(t)) begin
        taken              = 1'b1;
        grant_app[t]       = 1'b1;
        chosen[t].kind     = OP_APPEND;
        chosen[t].row      = app_qid[9:3];
        chosen[t].ptr_a    = app_head;
        chosen[t].ptr_b    = app_tail;
        chosen[t].fill_m1  = app_tail_fill_m1;
        chosen[t].cells    = app_cells;
        chosen[t].flag     = app_drop;
        chosen[t].amount   = QBYTES_W'(app_bytes);
      end
      for (int e = 0; e < NE; e++) begin
        if (!taken && ec_valid[e] && ec_qid[e][2:0] == 3'(t)) begin
          taken             = 1'b1;
          grant_close[t][e] = 1'b1;
          chosen[t].kind    = OP_CLOSE;
          chosen[t].row     = ec_qid[e][9:3];
          chosen[t].engine  = EW'(e);
          chosen[t].ptr_a   = ec_head[e];
          chosen[t].ptr_b   = ec_last[e];
          chosen[t].flag    = ec_empty[e];
          chosen[t].amount  = ec_bytes[e];
        end
      end
      for (int e = 0; e < NE; e++) begin
        if (!taken && eo_valid[e] && eo_qid[e][2:0] == 3'(t)) begin
          taken            = 1'b1;
          grant_open[t][e] = 1'b1;
          chosen[t].kind   = OP_OPEN;
          chosen[t].row    = eo_qid[e][9:3];
          chosen[t].engine = EW'(e);
        end
      end
      if (!taken && qs_valid && qs_qid[2:0] == 3'(t)) begin
        taken           = 1'b1;
        grant_status[t] = 1'b1;
        chosen[t].kind  = OP_STATUS;
        chosen[t].row   = qs_qid[9:3];
      end

      accept[t]       = taken & table_open[t];
      grant_app[t]    = grant_app[t] & table_open[t];
      grant_close[t]  = grant_close[t] & {NE{table_open[t]}};
      grant_open[t]   = grant_open[t] & {NE{table_open[t]}};
      grant_status[t] = grant_status[t] & table_open[t];
    end
  end

  always_comb begin
    app_ready = |grant_app;
    qs_ready  = |grant_status;
    ec_ready  = '0;
    eo_ready  = '0;
    for (int t = 0; t < NT; t++) begin
      ec_ready = ec_ready | grant_close[t];
      eo_ready = eo_ready | grant_open[t];
    end
  end

  // Room under the limit for the offered append, worked out during the read
  logic [QBYTES_W:0] app_room;

  assign app_room = {1'b0, queue_limit} - (QBYTES_W + 1)'(app_bytes);

  // Tables
  for (genvar t = 0; t < NT; t++) begin : g_table

    // Write stage and the two results behind it
    logic        w_valid_q;
    logic [6:0]  w_row_q;
    logic        h1_valid_q;
    logic [6:0]  h1_row_q;
    logic [62:0] h1_desc_q;
    logic [62:0] h2_desc_q;

    // Read stage
    logic [63:0] read_data;
    logic        mem_write;
    logic [6:0]  mem_write_row;
    logic [63:0] mem_write_data;
    logic        write_parity;

    // A table takes no new operation while its write stage waits for the
    // link manager, so that a stalled pipeline never has a read in flight.
    assign table_open[t] = init_done_q & ~init_busy_q & advance[t];

    assign write_parity   = (^w_desc[t]) ^ w_inject[t] ^ inject_now[t];
    assign mem_write      = init_busy_q | (w_valid[t] & w_write[t]);
    assign mem_write_row  = init_busy_q ? init_row_q : w_row_q;
    assign mem_write_data = init_busy_q ? 64'd0 : {write_parity, w_desc[t]};

    fqm_mem_desc u_mem (
      .clk            (clk),
      .core_rst       (core_rst),
      .scan_en        (scan_en),
      .rd_en          (accept[t]),
      .rd_row         (chosen[t].row),
      .rd_data        (read_data),
      .wr_en          (mem_write),
      .wr_row         (mem_write_row),
      .wr_data        (mem_write_data),
      .bist_sel       (bist_sel),
      .bist_cmd       (bist_cmd),
      .bist_fail      (bist_fail[t]),
      .bist_fail_addr (bist_fail_addr[t])
    );

    // Data stage
    logic                d_valid_q;
    op_t                 d_op_q;
    logic [QBYTES_W:0]   d_room_q;
    logic [2:0]          d_match;
    logic [QBYTES_W-1:0] d_operand;

    // Compute stage
    logic                c_valid_q;
    op_t                 c_op_q;
    logic                c_first_q;
    logic [2:0]          c_match_q;
    logic [QBYTES_W-1:0] c_operand_q;
    logic [QBYTES_W:0]   c_room_q;
    logic [62:0]         c_hold_q;

    // Bypass compares are worked out a stage early, against the results that
    // will sit in write, history 1 and history 2. A close subtracts its bytes
    // as the inverted amount plus a carry.
    assign d_match[0] = c_valid_q & (c_op_q.row == d_op_q.row);
    assign d_match[1] = w_valid_q & (w_row_q == d_op_q.row);
    assign d_match[2] = h1_valid_q & (h1_row_q == d_op_q.row);
    assign d_operand  = (d_op_q.kind == OP_APPEND) ? d_op_q.amount : ~d_op_q.amount;

    always_ff @(posedge clk) begin
      if (core_rst || init_start) begin
        d_valid_q <= 1'b0;
      end else if (advance[t]) begin
        d_valid_q <= accept[t];
      end
    end

    always_ff @(posedge clk) begin
      if (advance[t] && accept[t]) begin
        d_op_q   <= chosen[t];
        d_room_q <= app_room;
      end
    end

    // Descriptor update
    // While the stage is held, the output register already carries the next
    // read, so the descriptor of the first cycle is kept in c_hold_q.
    desc_t       current;
    desc_t       updated;
    logic        over;
    logic [15:0] drops_inc;
    logic        write_back;
    logic        need_link;
    logic        need_splice;
    logic        broadcast;
    logic        ok;
    logic        count_drop;

    always_comb begin
      current = '0;
      if (!c_first_q) begin
        current[62:0] = c_hold_q;
      end else if (c_match_q[0]) begin
        current[62:0] = w_desc[t];
      end else if (c_match_q[1]) begin
        current[62:0] = h1_desc_q;
      end else if (c_match_q[2]) begin
        current[62:0] = h2_desc_q;
      end else begin
        current[62:0] = read_data[62:0];
      end
    end

    assign over      = c_room_q[QBYTES_W] | (current.bytes > c_room_q[QBYTES_W-1:0]);
    assign drops_inc = (&current.drops) ? current.drops : current.drops + 16'd1;

    always_comb begin
      updated     = current;
      write_back  = 1'b0;
      need_link   = 1'b0;
      need_splice = 1'b0;
      broadcast   = 1'b0;
      ok          = 1'b1;
      count_drop  = 1'b0;
      case (c_op_q.kind)
        OP_APPEND: begin
          if (c_op_q.flag || over) begin
            need_splice = 1'b1;
            if (!c_op_q.flag) begin
              count_drop    = 1'b1;
              write_back    = 1'b1;
              updated.drops = drops_inc;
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
            updated.bytes        = current.bytes + c_operand_q;
          end
        end
        OP_CLOSE: begin
          if (c_op_q.flag) begin
            ok = current.tail == c_op_q.ptr_b;
            if (ok) begin
              write_back       = 1'b1;
              updated.nonempty = 1'b0;
              updated.bytes    = current.bytes + c_operand_q + QBYTES_W'(1);
            end
          end else begin
            write_back    = 1'b1;
            updated.head  = c_op_q.ptr_a;
            updated.bytes = current.bytes + c_operand_q + QBYTES_W'(1);
          end
        end
        default: begin
        end
      endcase
    end

    assign c_op[t]         = c_op_q;
    assign c_ok[t]         = ok;
    assign c_count_drop[t] = count_drop;
    assign c_leaving[t]    = advance[t] & c_valid_q;
    assign c_bad_parity[t] = c_valid_q & c_first_q & (c_match_q == 3'd0) & (^read_data);

    always_ff @(posedge clk) begin
      if (core_rst || init_start) begin
        c_valid_q <= 1'b0;
        c_first_q <= 1'b0;
      end else if (advance[t]) begin
        c_valid_q <= d_valid_q;
        c_first_q <= 1'b1;
      end else begin
        c_first_q <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      c_hold_q <= current[62:0];
      if (advance[t] && d_valid_q) begin
        c_op_q      <= d_op_q;
        c_match_q   <= d_match;
        c_operand_q <= d_operand;
        c_room_q    <= d_room_q;
      end
    end

    // Write stage
    logic        w_write_q;
    logic        w_need_link_q;
    logic        w_need_splice_q;
    logic        w_broadcast_q;
    logic        w_inject_q;
    logic [62:0] w_desc_q;
    ptr_t        w_old_tail_q;
    logic [4:0]  w_old_fill_m1_q;
    ptr_t        w_head_q;
    ptr_t        w_tail_q;
    logic [6:0]  w_cells_q;

    // The pipeline moves on in the cycle after the request was taken, so the
    // link manager's ready reaches two flags and not the stage enables.
    assign advance[t] = ~(w_valid_q & (w_need_link_q | w_need_splice_q));

    always_ff @(posedge clk) begin
      if (core_rst || init_start) begin
        w_valid_q       <= 1'b0;
        w_need_link_q   <= 1'b0;
        w_need_splice_q <= 1'b0;
        w_broadcast_q   <= 1'b0;
        w_inject_q      <= 1'b0;
        h1_valid_q      <= 1'b0;
      end else if (advance[t]) begin
        w_valid_q       <= c_valid_q;
        w_need_link_q   <= c_valid_q & need_link;
        w_need_splice_q <= c_valid_q & need_splice;
        w_broadcast_q   <= c_valid_q & broadcast;
        w_inject_q      <= 1'b0;
        h1_valid_q      <= w_valid_q;
      end else begin
        if (link_done[t]) begin
          w_need_link_q <= 1'b0;
        end
        if (splice_done[t]) begin
          w_need_splice_q <= 1'b0;
        end
        if (inject_now[t]) begin
          w_inject_q <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (advance[t]) begin
        h1_row_q  <= w_row_q;
        h1_desc_q <= w_desc_q;
        h2_desc_q <= h1_desc_q;
      end
      if (advance[t] && c_valid_q) begin
        w_write_q       <= write_back;
        w_row_q         <= c_op_q.row;
        w_desc_q        <= updated[62:0];
        w_old_tail_q    <= current.nonempty ? current.tail : '1;
        w_old_fill_m1_q <= current.tail_fill_m1;
        w_head_q        <= c_op_q.ptr_a;
        w_tail_q        <= c_op_q.ptr_b;
        w_cells_q       <= c_op_q.cells;
      end
    end

    assign w_valid[t]       = w_valid_q;
    assign w_write[t]       = w_write_q;
    assign w_need_link[t]   = w_valid_q & w_need_link_q;
    assign w_need_splice[t] = w_valid_q & w_need_splice_q;
    assign w_inject[t]      = w_inject_q;
    assign w_desc[t]        = w_desc_q;
    assign w_old_tail[t]    = w_old_tail_q;
    assign w_old_fill_m1[t] = w_old_fill_m1_q;
    assign w_head[t]        = w_head_q;
    assign w_tail[t]        = w_tail_q;
    assign w_cells[t]       = w_cells_q;

    // Broadcast as the append leaves the write stage
    always_ff @(posedge clk) begin
      if (core_rst || init_start) begin
        bc_valid[t] <= 1'b0;
      end else begin
        bc_valid[t] <= advance[t] & w_valid_q & w_broadcast_q;
      end
    end

    always_ff @(posedge clk) begin
      if (advance[t] && w_valid_q && w_broadcast_q) begin
        bc_qid[t]      <= {w_row_q, 3'(t)};
        bc_old_tail[t] <= w_old_tail_q;
        bc_head[t]     <= w_head_q;
        bc_tail[t]     <= w_tail_q;
      end
    end

  end

  // Old tail rewrites and splices
  // Each port serves one table at a time from an owner register, so its valid
  // and payload come from flops. The next owner is picked in rotation at the
  // edge that retires the current one.
  logic [NT-1:0] link_request;
  logic [NT-1:0] splice_request;
  logic          link_busy_q;
  logic [2:0]    link_owner_q;
  logic [NT-1:0] link_mine_q;
  logic          splice_busy_q;
  logic [2:0]    splice_owner_q;
  logic [NT-1:0] splice_mine_q;
  logic [NT-1:0] link_waiting;
  logic [NT-1:0] splice_waiting;

  assign link_request   = w_need_link;
  assign splice_request = w_need_splice;

  function automatic logic [2:0] rotate_pick(input logic [NT-1:0] request, input logic [2:0] last);
    logic [2:0] pick;
    logic       found;
    pick  = last;
    found = 1'b0;
    for (int i = 1; i <= NT; i++) begin
      logic [2:0] index;
      index = 3'(32'(last) + i);
      if (!found && request[index]) begin
        pick  = index;
        found = 1'b1;
      end
    end
    return pick;
  endfunction

  assign lw_valid = link_busy_q;
  assign lw_ptr   = w_old_tail[link_owner_q];

  always_comb begin
    lw_data         = '0;
    lw_data.next    = w_head[link_owner_q];
    lw_data.fill_m1 = w_old_fill_m1[link_owner_q];
    lw_data.eop     = 1'b1;
  end

  assign sp_valid = splice_busy_q;
  assign sp_head  = w_head[splice_owner_q];
  assign sp_tail  = w_tail[splice_owner_q];
  assign sp_count = COUNT_W'(w_cells[splice_owner_q]);

  assign link_done      = link_mine_q & {NT{lw_ready}};
  assign splice_done    = splice_mine_q & {NT{sp_ready}};
  assign link_waiting   = link_request & ~link_mine_q;
  assign splice_waiting = splice_request & ~splice_mine_q;

  always_ff @(posedge clk) begin
    if (core_rst || init_start) begin
      link_busy_q    <= 1'b0;
      link_owner_q   <= '0;
      link_mine_q    <= '0;
      splice_busy_q  <= 1'b0;
      splice_owner_q <= '0;
      splice_mine_q  <= '0;
    end else begin
      if (!link_busy_q || lw_ready) begin
        link_busy_q  <= |link_waiting;
        link_owner_q <= rotate_pick(link_waiting, link_owner_q);
        link_mine_q  <= NT'(|link_waiting) << rotate_pick(link_waiting, link_owner_q);
      end
      if (!splice_busy_q || sp_ready) begin
        splice_busy_q  <= |splice_waiting;
        splice_owner_q <= rotate_pick(splice_waiting, splice_owner_q);
        splice_mine_q  <= NT'(|splice_waiting) << rotate_pick(splice_waiting, splice_owner_q);
      end
    end
  end

  // Parity error injection
  // The flag goes to the lowest table whose write stage writes, and stays
  // with that result while it waits, because a held result is written again
  // every cycle.
  logic inject_pending_q;

  always_comb begin
    logic found;
    found      = 1'b0;
    inject_now = '0;
    for (int t = 0; t < NT; t++) begin
      if (!found && inject_pending_q && w_valid[t] && w_write[t] && !w_inject[t]) begin
        inject_now[t] = 1'b1;
        found         = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      inject_pending_q <= 1'b0;
    end else if (err_inject) begin
      inject_pending_q <= 1'b1;
    end else if (|inject_now) begin
      inject_pending_q <= 1'b0;
    end
  end

  // Responses, one cycle after compute
  logic [NE-1:0][2:0] open_table_q;
  logic [2:0]         status_table_q;

  always_ff @(posedge clk) begin
    if (core_rst || init_start) begin
      eo_resp_valid <= '0;
      ec_resp_valid <= '0;
      qs_resp_valid <= 1'b0;
      parity_err    <= 1'b0;
      drop_event    <= 1'b0;
    end else begin
      eo_resp_valid <= '0;
      ec_resp_valid <= '0;
      qs_resp_valid <= 1'b0;
      parity_err    <= |c_bad_parity;
      drop_event    <= |(c_leaving & c_count_drop);
      for (int t = 0; t < NT; t++) begin
        if (c_leaving[t]) begin
          case (c_op[t].kind)
            OP_OPEN:   eo_resp_valid[c_op[t].engine] <= 1'b1;
            OP_CLOSE:  ec_resp_valid[c_op[t].engine] <= 1'b1;
            OP_STATUS: qs_resp_valid                 <= 1'b1;
            default: begin
            end
          endcase
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < NT; t++) begin
      if (c_leaving[t]) begin
        case (c_op[t].kind)
          OP_OPEN:   open_table_q[c_op[t].engine] <= 3'(t);
          OP_CLOSE:  ec_resp_ok[c_op[t].engine]   <= c_ok[t];
          OP_STATUS: status_table_q               <= 3'(t);
          default: begin
          end
        endcase
      end
    end
  end

  always_comb begin
    for (int e = 0; e < NE; e++) begin
      eo_resp_desc[e] = {1'b0, w_desc[open_table_q[e]]};
    end
    qs_resp = {1'b0, w_desc[status_table_q]};
  end

endmodule
