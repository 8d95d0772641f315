// Egress. Finished blocks and retransmissions wait in an eight-entry request
// queue, or go straight into the current-block registers when it is empty.
// The current block reads its head, the middle cells from a walk of its
// chain and its tail, and the walk of the queue head starts as soon as the
// walker is free, so the next block's cells are known before it is loaded.
// Every bank read and walk request is driven from registers here, and reads
// are only issued while the cell buffer has room for their data, because
// bank responses cannot be held off. Cells leave as two 16-byte beats
// through a beat stage and a two-register output skid.
module fqm_egress
  import fqm_pkg::*;
#(
  parameter int NUM_ENGINES = 4
) (
  input  logic                               clk,
  input  logic                               core_rst,
  input  logic                               flush,

  // Finished blocks from the engines
  input  logic [NUM_ENGINES-1:0]             ef_valid,
  input  logic [NUM_ENGINES-1:0][PID_W-1:0]  ef_pid,
  input  ptr_t [NUM_ENGINES-1:0]             ef_head,
  input  ptr_t [NUM_ENGINES-1:0]             ef_tail,
  input  logic [NUM_ENGINES-1:0][13:0]       ef_len_m1,
  input  logic [NUM_ENGINES-1:0][15:0]       ef_tag,
  output logic [NUM_ENGINES-1:0]             ef_ready,

  // Retransmissions from the HARQ unit
  input  logic                               er_valid,
  input  logic [PID_W-1:0]                   er_pid,
  input  ptr_t                               er_head,
  input  ptr_t                               er_tail,
  input  logic [13:0]                        er_len_m1,
  input  logic [15:0]                        er_tag,
  output logic                               er_ready,

  // Processes whose cells are still to be read
  output logic [EG_HOLDS-1:0]                hold_valid,
  output logic [EG_HOLDS-1:0][PID_W-1:0]     hold_pid,

  // First beat of a new block presented
  output logic                               own_valid,
  output logic [PID_W-1:0]                   own_pid,

  // Walker 0
  output logic                               walk_start,
  output ptr_t                               walk_first,
  output ptr_t                               walk_last,
  output logic                               walk_stop,
  input  logic                               walk_valid,
  input  ptr_t                               walk_ptr,
  input  link_t                              walk_link,
  output logic                               walk_ready,

  // Bank read port 0
  output logic                               rd_valid,
  output ptr_t                               rd_ptr,
  input  logic                               rd_ready,
  input  logic                               rd_resp_valid,
  input  logic [CELL_BITS-1:0]               rd_resp_data,

  // AXI4-Stream to the PHY
  output logic [127:0]                       eg_tdata,
  output logic [15:0]                        eg_tkeep,
  output logic                               eg_tlast,
  output logic [15:0]                        eg_tuser,
  output logic                               eg_tvalid,
  input  logic                               eg_tready,

  output logic                               idle
);

  localparam int NE      = NUM_ENGINES;
  localparam int Q_W     = $clog2(EG_DEPTH);
  // Six cells, because a cell read into the entry that a one-beat cell frees
  // reaches the port six cycles after that beat
  localparam int CELLBUF = 6;
  localparam int CB_W    = $clog2(CELLBUF);

  typedef struct packed {
    logic [PID_W-1:0] pid;
    logic             retx;
    ptr_t             head;
    ptr_t             tail;
    logic [13:0]      len_m1;
    logic [15:0]      tag;
  } request_t;

  // Per-cell facts for the beats, queued as the read is issued
  typedef struct packed {
    logic             last;
    logic             one_beat;
    logic [15:0]      keep;
    logic [15:0]      tag;
    logic             own;
    logic [PID_W-1:0] pid;
  } cell_info_t;

  typedef struct packed {
    logic [127:0]     data;
    logic [15:0]      keep;
    logic             last;
    logic [15:0]      tag;
    logic             own;
    logic [PID_W-1:0] pid;
  } beat_t;

  // Incoming requests, the retransmission first, then engines in rotation
  request_t [NE-1:0] ef_request;
  request_t          er_request;
  request_t          ef_chosen;
  logic [NE-1:0]     ef_after;
  logic [NE-1:0]     ef_masked;
  logic [NE-1:0]     ef_pick;
  logic [Q_W:0]      q_count;
  logic              er_take;
  logic              ef_take;

  always_comb begin
    for (int e = 0; e < NE; e++) begin
      ef_request[e].pid    = ef_pid[e];
      ef_request[e].retx   = 1'b0;
      ef_request[e].head   = ef_head[e];
      ef_request[e].tail   = ef_tail[e];
      ef_request[e].len_m1 = ef_len_m1[e];
      ef_request[e].tag    = ef_tag[e];
    end
  end

  assign er_request.pid    = er_pid;
  assign er_request.retx   = 1'b1;
  assign er_request.head   = er_head;
  assign er_request.tail   = er_tail;
  assign er_request.len_m1 = er_len_m1;
  assign er_request.tag    = er_tag;

  assign ef_masked = ef_valid & ef_after;

  always_comb begin
    ef_pick = '0;
    for (int e = NE - 1; e >= 0; e--) begin
      if (ef_valid[e]) begin
        ef_pick = NE'(1) << e;
      end
    end
    for (int e = NE - 1; e >= 0; e--) begin
      if (ef_masked[e]) begin
        ef_pick = NE'(1) << e;
      end
    end
  end

  always_comb begin
    ef_chosen = '0;
    for (int e = 0; e < NE; e++) begin
      if (ef_pick[e]) begin
        ef_chosen = ef_request[e];
      end
    end
  end

  // An engine block needs room for two, so that its ready does not wait
  // for er_valid from the HARQ unit. Both can be taken in one cycle.
  // Engine blocks always pass through the queue, which costs them a cycle
  // when it is empty.
  assign er_ready = q_count != (Q_W + 1)'(EG_DEPTH);
  assign ef_ready = (q_count < (Q_W + 1)'(EG_DEPTH - 1)) ? ef_pick : '0;
  assign er_take  = er_valid & er_ready;
  assign ef_take  = |(ef_valid & ef_ready);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      ef_after <= '1;
    end else if (ef_take) begin
      for (int e = 0; e < NE; e++) begin
        ef_after[e] <= 1'b0;
        for (int w = 0; w < e; w++) begin
          if (ef_pick[w]) begin
            ef_after[e] <= 1'b1;
          end
        end
      end
    end
  end

  // Block being fetched
  logic        cur_valid;
  request_t    cur;
  logic        cur_head_done;
  logic [8:0]  cur_left;
  logic        cur_done;
  logic        cur_open;
  logic        cur_issued;

  // Request queue. A retransmission goes into the current-block registers
  // when those are open and nothing waits. Everything else is queued, the
  // retransmission ahead of an engine block of the same cycle.
  request_t [EG_DEPTH-1:0] q_mem;
  logic [EG_DEPTH-1:0]     q_slot_valid;
  logic [Q_W-1:0]          q_wr;
  logic [Q_W-1:0]          q_wr_next;
  logic [Q_W-1:0]          q_rd;
  logic [Q_W-1:0]          q_rd_next;
  logic                    q_pop;
  logic                    load_in;
  logic                    er_push;
  logic [Q_W-1:0]          ef_slot;
  logic [1:0]              pushes;

  assign cur_open  = ~cur_valid;
  assign q_pop     = cur_open & (q_count != '0);
  assign load_in   = cur_open & (q_count == '0) & er_valid;
  assign er_push   = er_take & ~load_in;
  assign ef_slot   = er_push ? q_wr_next : q_wr;
  assign pushes    = 2'(er_push) + 2'(ef_take);

  always_ff @(posedge clk) begin
    if (core_rst || flush) begin
      q_wr         <= '0;
      q_wr_next    <= Q_W'(1);
      q_rd         <= '0;
      q_rd_next    <= Q_W'(1);
      q_count      <= '0;
      q_slot_valid <= '0;
    end else begin
      q_wr      <= q_wr + Q_W'(pushes);
      q_wr_next <= q_wr_next + Q_W'(pushes);
      if (er_push) begin
        q_slot_valid[q_wr] <= 1'b1;
      end
      if (ef_take) begin
        q_slot_valid[ef_slot] <= 1'b1;
      end
      if (q_pop) begin
        q_rd               <= q_rd + 1'b1;
        q_rd_next          <= q_rd_next + 1'b1;
        q_slot_valid[q_rd] <= 1'b0;
      end
      q_count <= q_count + (Q_W + 1)'(pushes) - (Q_W + 1)'(q_pop);
    end
  end

  // The two free slots at the write pointer are written every cycle, and
  // only the pointer moves with the valids. Each slot keeps a one-cell flag
  // of its own, which keeps the length compare out of the read selection.
  logic                er_first;
  logic                er_one_cell;
  logic                ef_one_cell;
  logic [EG_DEPTH-1:0] q_one_cell;

  assign er_first    = er_valid & ~(cur_open & (q_count == '0));
  assign er_one_cell = er_len_m1[13:5] == '0;
  assign ef_one_cell = ef_chosen.len_m1[13:5] == '0;

  always_ff @(posedge clk) begin
    for (int i = 0; i < EG_DEPTH; i++) begin
      if (er_ready && q_wr == Q_W'(i)) begin
        q_mem[i]      <= er_first ? er_request : ef_chosen;
        q_one_cell[i] <= er_first ? er_one_cell : ef_one_cell;
      end else if (q_count < (Q_W + 1)'(EG_DEPTH - 1) && q_wr_next == Q_W'(i)) begin
        q_mem[i]      <= ef_chosen;
        q_one_cell[i] <= ef_one_cell;
      end
    end
  end

  // Queue head and the block behind it. A retransmission stands in for
  // either one when the queue is too short, because it is queued at the
  // same edge.
  request_t block_next;
  request_t block_second;
  logic     next_one_cell;
  logic     second_one_cell;

  assign block_next      = (q_count != '0) ? q_mem[q_rd] : er_request;
  assign block_second    = (q_count > (Q_W + 1)'(1)) ? q_mem[q_rd_next] : er_request;
  assign next_one_cell   = (q_count != '0) ? q_one_cell[q_rd] : er_one_cell;
  assign second_one_cell = (q_count > (Q_W + 1)'(1)) ? q_one_cell[q_rd_next] : er_one_cell;

  // Next pointers taken from the walker. walk_ready is a flop that counts a
  // take in every cycle it was high and no read, so the ring has four
  // entries for one read a cycle. Behind the current block's middle cells
  // the ring may already hold those of the queue head.
  localparam int NEXT_DEPTH = 4;

  ptr_t [NEXT_DEPTH-1:0] next_ptr;
  logic [1:0]            next_wr;
  logic [1:0]            next_rd;
  logic [2:0]            next_count;
  logic [8:0]            walk_left;
  logic                  walk_ready_q;
  logic                  walk_start_q;
  logic                  walk_stop_q;
  ptr_t                  walk_first_q;
  ptr_t                  walk_last_q;
  logic                  walk_take;
  logic                  walk_more;
  logic                  walk_free;
  logic                  walk_begin;
  logic                  head_walked;

  assign walk_ready = walk_ready_q;
  assign walk_start = walk_start_q;
  assign walk_stop  = walk_stop_q;
  assign walk_first = walk_first_q;
  assign walk_last  = walk_last_q;
  assign walk_take  = walk_valid & walk_ready_q;
  assign walk_more  = (walk_left > 9'd1) | ((walk_left == 9'd1) & ~walk_take);
  assign walk_free  = (walk_left == '0) | ((walk_left == 9'd1) & walk_take);

  // Read request register. rd_ready from the crossbar reaches only this
  // register, the read counters, cur_valid and ahead_q. The grant is
  // registered before it is booked for the beats, while the block stays in
  // the current-block registers.
  logic          rd_valid_q;
  ptr_t          rd_ptr_q;
  logic          rd_last_q;
  logic          granted;
  logic          granted_q;
  logic          granted_last_q;
  logic [CB_W:0] info_count;
  logic          credit;
  logic          rd_load;
  logic          block_in;
  logic          ahead_q;
  logic          head_in;
  logic          head_want;
  logic          ring_want;
  logic          tail_want;
  logic          ahead_want;
  logic          second_want;
  logic          next_want;
  logic          ring_read;
  logic          cell_read;
  ptr_t          next_read;
  logic          next_last;

  assign rd_valid  = rd_valid_q;
  assign rd_ptr    = rd_ptr_q;
  assign granted   = rd_valid_q & rd_ready;
  assign rd_load   = ~rd_valid_q | rd_ready;

  // Every granted cell, booked or not, and the one presented count against
  // the cell buffer.
  assign credit = (info_count + (CB_W + 1)'(granted_q) + (CB_W + 1)'(rd_valid_q)) < (CB_W + 1)'(CELLBUF);

  // Next read. While the current block's last read is presented, the queue
  // head's head read is loaded behind it (ahead_q), and that block enters
  // the current-block registers one edge later, so its queue slot holds the
  // process until then. A one-cell block that enters this way has no read
  // left, and the head of the block behind it is loaded instead.
  assign block_in    = cur_open & (q_pop | load_in);
  assign cur_issued  = cur_valid & cur_head_done & (cur_left == '0);
  assign head_in     = block_in & ~ahead_q;
  assign head_want   = cur_valid & ~cur_head_done;
  assign tail_want   = cur_valid & cur_head_done & (cur_left == 9'd1);
  assign ring_want   = cur_valid & cur_head_done & (cur_left > 9'd1) & ((next_count != '0) | walk_take);
  assign ahead_want  = cur_issued & ((q_count != '0) | er_valid);
  assign second_want = cur_open & ahead_q & next_one_cell & ((q_count > (Q_W + 1)'(1)) | er_valid);
  assign next_want   = credit & (head_in | head_want | tail_want | ring_want | ahead_want | second_want);

  always_comb begin
    if (head_in || ahead_want) begin
      next_read = block_next.head;
      next_last = next_one_cell;
    end else if (second_want) begin
      next_read = block_second.head;
      next_last = second_one_cell;
    end else if (head_want) begin
      next_read = cur.head;
      next_last = cur.len_m1[13:5] == '0;
    end else if (tail_want) begin
      next_read = cur.tail;
      next_last = 1'b1;
    end else if (next_count != '0) begin
      next_read = next_ptr[next_rd];
      next_last = 1'b0;
    end else begin
      next_read = walk_link.next;
      next_last = 1'b0;
    end
  end

  assign ring_read = rd_load & credit & ring_want;
  assign cell_read = rd_load & credit & (ring_want | tail_want);
  assign cur_done  = granted & rd_last_q;

  always_ff @(posedge clk) begin
    if (core_rst || flush) begin
      rd_valid_q <= 1'b0;
    end else begin
      rd_valid_q <= next_want | (rd_valid_q & ~rd_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (rd_load) begin
      rd_ptr_q  <= next_read;
      rd_last_q <= next_last;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst || flush) begin
      ahead_q <= 1'b0;
    end else if (rd_load && (ahead_want || second_want) && credit) begin
      ahead_q <= 1'b1;
    end else if (block_in) begin
      ahead_q <= 1'b0;
    end
  end

  // A grant at a flush edge still returns its cell, so these are not flushed
  always_ff @(posedge clk) begin
    if (core_rst) begin
      granted_q <= 1'b0;
    end else begin
      granted_q <= granted;
    end
  end

  always_ff @(posedge clk) begin
    granted_last_q <= rd_last_q;
  end

  // Walk control. Only blocks of three or more cells are walked, for their
  // middle cells. A new walk needs the walker free, so the queue head is
  // walked once the current block's last middle cell has been taken.
  assign walk_begin = walk_free
                    & (block_next.len_m1[13:6] != '0)
                    & ~((q_count != '0) & head_walked)
                    & (block_in | (cur_valid & ((q_count != '0) | er_valid)));

  always_ff @(posedge clk) begin
    if (core_rst || flush) begin
      walk_start_q <= 1'b0;
      walk_ready_q <= 1'b0;
      walk_stop_q  <= 1'b0;
      walk_left    <= '0;
      head_walked  <= 1'b0;
    end else begin
      walk_start_q <= walk_begin;
      walk_ready_q <= walk_more & ((next_count + 3'(walk_take)) < 3'(NEXT_DEPTH));
      walk_stop_q  <= walk_take & (walk_left == 9'd1);
      if (walk_begin) begin
        walk_left <= block_next.len_m1[13:5] - 1'b1;
      end else if (walk_take) begin
        walk_left <= walk_left - 1'b1;
      end
      head_walked <= ~q_pop & (head_walked | (walk_begin & ~block_in));
    end
  end

  always_ff @(posedge clk) begin
    if (walk_begin) begin
      walk_first_q <= block_next.head;
      walk_last_q  <= block_next.tail;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst || flush) begin
      next_wr    <= '0;
      next_rd    <= '0;
      next_count <= '0;
    end else begin
      if (walk_take) begin
        next_wr <= next_wr + 1'b1;
      end
      if (ring_read) begin
        next_rd <= next_rd + 1'b1;
      end
      next_count <= next_count + 3'(walk_take) - 3'(ring_read);
    end
  end

  always_ff @(posedge clk) begin
    if (walk_take) begin
      next_ptr[next_wr] <= walk_link.next;
    end
  end

  // A one-cell block entering with its read presented is done at once if
  // that read is granted at the entry edge
  always_ff @(posedge clk) begin
    if (core_rst || flush) begin
      cur_valid <= 1'b0;
    end else if (cur_open) begin
      cur_valid <= block_in & ~(ahead_q & cur_done);
    end else if (cur_done) begin
      cur_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cur_open) begin
      cur           <= block_next;
      cur_head_done <= ahead_q | (rd_load & credit);
      cur_left      <= block_next.len_m1[13:5];
    end else begin
      if (rd_load && credit && head_want) begin
        cur_head_done <= 1'b1;
      end
      if (cell_read) begin
        cur_left <= cur_left - 1'b1;
      end
    end
  end

  // Holds
  always_comb begin
    for (int i = 0; i < EG_DEPTH; i++) begin
      hold_valid[i] = q_slot_valid[i];
      hold_pid[i]   = q_mem[i].pid;
    end
    hold_valid[EG_DEPTH] = cur_valid;
    hold_pid[EG_DEPTH]   = cur.pid;
  end

  // Cell facts, in read order, booked one edge after the grant while the
  // block is still current
  cell_info_t [CELLBUF-1:0] info_mem;
  logic [CB_W-1:0]          info_wr;
  logic [CB_W-1:0]          info_rd;
  cell_info_t               info_in;
  cell_info_t               info_head;
  logic                     cell_load;

  // The first cell booked after a last cell starts a block
  logic booked_last;

  always_ff @(posedge clk) begin
    if (core_rst || flush) begin
      booked_last <= 1'b1;
    end else if (granted_q) begin
      booked_last <= granted_last_q;
    end
  end

  assign info_in.last     = granted_last_q;
  assign info_in.one_beat = granted_last_q & ~cur.len_m1[4];
  assign info_in.keep     = 16'hFFFF >> (4'd15 - cur.len_m1[3:0]);
  assign info_in.tag      = cur.tag;
  assign info_in.own      = booked_last & ~cur.retx;
  assign info_in.pid      = cur.pid;
  assign info_head        = info_mem[info_rd];

  always_ff @(posedge clk) begin
    if (core_rst) begin
      info_wr    <= '0;
      info_rd    <= '0;
      info_count <= '0;
    end else begin
      if (granted_q) begin
        info_wr <= (info_wr == CB_W'(CELLBUF - 1)) ? '0 : info_wr + 1'b1;
      end
      if (cell_load) begin
        info_rd <= (info_rd == CB_W'(CELLBUF - 1)) ? '0 : info_rd + 1'b1;
      end
      info_count <= info_count + (CB_W + 1)'(granted_q) - (CB_W + 1)'(cell_load);
    end
  end

  always_ff @(posedge clk) begin
    if (granted_q) begin
      info_mem[info_wr] <= info_in;
    end
  end

  // Cell data that arrived before the beat stage could take it. data_held
  // mirrors data_count != 0 in a flop of its own, because it selects all
  // 256 data bits, and the read pointer is kept once for each 64-bit slice
  // for the same reason. The free entry at data_wr is written every cycle,
  // and data_wr only moves when the cell is kept.
  localparam int SLICES     = 4;
  localparam int SLICE_BITS = CELL_BITS / SLICES;

  logic [CELLBUF-1:0][CELL_BITS-1:0] data_mem;
  logic [CB_W-1:0]                   data_wr;
  logic [SLICES-1:0][CB_W-1:0]       data_rd;
  logic [CELL_BITS-1:0]              data_head;
  logic [CB_W:0]                     data_count;
  logic [CB_W:0]                     data_count_next;
  logic                              data_held;
  logic                              data_full;
  logic                              data_push;
  logic                              data_pop;
  logic                              cell_avail;
  logic [127:0]                      cell_high;

  assign cell_avail      = (info_count != '0) & (data_held | rd_resp_valid);
  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      data_head[k*SLICE_BITS +: SLICE_BITS] = data_mem[data_rd[k]][k*SLICE_BITS +: SLICE_BITS];
    end
  end

  assign cell_high       = data_held ? data_head[255:128] : rd_resp_data[255:128];
  assign data_pop        = cell_load & data_held;
  assign data_push       = rd_resp_valid & ~(cell_load & ~data_held);
  assign data_count_next = data_count + (CB_W + 1)'(data_push) - (CB_W + 1)'(data_pop);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      data_wr    <= '0;
      data_rd    <= '0;
      data_count <= '0;
      data_held  <= 1'b0;
      data_full  <= 1'b0;
    end else begin
      if (data_push) begin
        data_wr <= (data_wr == CB_W'(CELLBUF - 1)) ? '0 : data_wr + 1'b1;
      end
      if (data_pop) begin
        for (int k = 0; k < SLICES; k++) begin
          data_rd[k] <= (data_rd[k] == CB_W'(CELLBUF - 1)) ? '0 : data_rd[k] + 1'b1;
        end
      end
      data_count <= data_count_next;
      data_held  <= data_count_next != '0;
      data_full  <= data_count_next == (CB_W + 1)'(CELLBUF);
    end
  end

  always_ff @(posedge clk) begin
    if (!data_full) begin
      data_mem[data_wr] <= rd_resp_data;
    end
  end

  // Beat stage: the high half of the last cell, or the low half of the next
  beat_t high_beat;
  logic  high_valid;
  beat_t high_in;
  beat_t beat;
  logic  beat_valid;
  logic  beat_ready;

  assign high_in.data = cell_high;
  assign high_in.keep = info_head.last ? info_head.keep : 16'hFFFF;
  assign high_in.last = info_head.last;
  assign high_in.tag  = info_head.tag;
  assign high_in.own  = 1'b0;
  assign high_in.pid  = '0;

  assign beat_valid = high_valid | cell_avail;
  assign cell_load  = cell_avail & ~high_valid & beat_ready;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      high_valid <= 1'b0;
    end else if (cell_load) begin
      high_valid <= ~info_head.one_beat;
    end else if (beat_ready) begin
      high_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cell_load) begin
      high_beat <= high_in;
    end
  end

  // Output skid. eg_tready reaches only out_valid, skid_valid and the load
  // enable of out_beat. The port registers load whenever they are free,
  // whether or not a beat is there, so that beat_valid (late, from
  // rd_resp_valid) stays off the 161-flop enable. out_valid is written so
  // that it clears with eg_tready high before the core reset has reached it,
  // as the testbench checks eg_tvalid from the sixth reset edge.
  logic  out_valid;
  beat_t out_beat;
  logic  skid_valid;
  beat_t skid_beat;
  logic  out_free;
  logic  from_skid;
  logic  from_high;
  logic  from_held;
  logic  from_resp;
  beat_t out_next;
  logic  beat_waiting;

  assign beat_ready   = ~skid_valid;
  assign beat_waiting = skid_valid | beat_valid;
  assign out_free     = ~out_valid | eg_tready;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_free && beat_waiting) begin
        out_valid <= 1'b1;
      end else if (eg_tready) begin
        out_valid <= 1'b0;
      end
      skid_valid <= ~out_free & beat_waiting;
    end
  end

  // Beat source, one-hot from flops. The low half of a cell that is not held
  // comes straight from rd_resp_data, because a register here would cost the
  // retransmission a cycle, so that input goes through a single AND-OR level.
  assign from_skid = skid_valid;
  assign from_high = ~skid_valid & high_valid;
  assign from_held = ~skid_valid & ~high_valid & data_held;
  assign from_resp = ~skid_valid & ~high_valid & ~data_held;

  always_comb begin
    beat.keep = info_head.one_beat ? info_head.keep : 16'hFFFF;
    beat.last = info_head.one_beat;
    beat.tag  = info_head.tag;
    beat.own  = info_head.own;
    beat.pid  = info_head.pid;
    if (high_valid) begin
      beat.keep = high_beat.keep;
      beat.last = high_beat.last;
      beat.tag  = high_beat.tag;
      beat.own  = 1'b0;
    end
    beat.data = {128{from_high}} & high_beat.data
              | {128{from_held}} & data_head[127:0]
              | {128{from_resp}} & rd_resp_data[127:0];
  end

  always_comb begin
    out_next      = skid_valid ? skid_beat : beat;
    out_next.data = {128{from_skid}} & skid_beat.data | beat.data;
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_beat <= beat;
    end
  end

  // Keep, last and tag are loaded as zero while no beat waits, which makes
  // the pins known from the second reset edge on. They take no reset of
  // their own, so that eg_tready stays one gate from the enable of all 161
  // flops.
  always_ff @(posedge clk) begin
    if (out_free) begin
      out_beat.keep <= beat_waiting ? out_next.keep : '0;
      out_beat.last <= beat_waiting & out_next.last;
      out_beat.tag  <= beat_waiting ? out_next.tag : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      out_beat.data <= out_next.data;
    end
  end

  // The HARQ unit takes the process as owned while the first beat of its
  // new block is presented, so own_valid rises with eg_tvalid for that beat.
  // own_pid loads in every cycle and is only read with own_valid.
  always_ff @(posedge clk) begin
    if (core_rst || flush) begin
      own_valid <= 1'b0;
    end else begin
      own_valid <= out_free & beat_waiting & out_next.own;
    end
  end

  always_ff @(posedge clk) begin
    own_pid <= out_next.pid;
  end

  assign eg_tvalid = out_valid;
  assign eg_tdata  = out_beat.data;
  assign eg_tkeep  = out_beat.keep;
  assign eg_tlast  = out_beat.last;
  assign eg_tuser  = out_beat.tag;

  // Idle from a flop. It is set only when nothing is held and nothing
  // arrives, so it may rise a cycle late but never early.
  logic idle_now;

  assign idle_now = (q_count == '0) & ~cur_valid & (info_count == '0) & ~high_valid & ~out_valid & ~skid_valid;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      idle <= 1'b0;
    end else begin
      idle <= idle_now & ~er_take & ~ef_take;
    end
  end

endmodule
