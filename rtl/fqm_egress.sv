// Egress. Finished blocks and retransmissions wait in an eight-entry request
// queue. The block being fetched reads its head cell at once and walks its
// chain for the rest, and reads are only issued while the cell buffer has room
// for their data, because bank responses cannot be held off. Cells leave as
// two 16-byte beats through a beat register and a register for the high half.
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
  localparam int CELLBUF = 4;
  localparam int CB_W    = $clog2(CELLBUF);

  typedef struct packed {
    logic [PID_W-1:0] pid;
    ptr_t             head;
    ptr_t             tail;
    logic [13:0]      len_m1;
    logic [15:0]      tag;
  } request_t;

  // Per-cell facts for the beats, queued as the read is issued
  typedef struct packed {
    logic        last;
    logic        one_beat;
    logic [15:0] keep;
    logic [15:0] tag;
  } cell_info_t;

  typedef struct packed {
    logic [127:0] data;
    logic [15:0]  keep;
    logic         last;
    logic [15:0]  tag;
  } beat_t;

  // Incoming requests, retransmissions first, then engines in rotation
  request_t [NE-1:0] ef_request;
  request_t          er_request;
  request_t          in_request;
  logic [NE-1:0]     ef_after;
  logic [NE-1:0]     ef_masked;
  logic [NE-1:0]     ef_pick;
  logic              in_valid;
  logic              in_take;
  logic [Q_W:0]      q_count;
  logic              q_room;

  always_comb begin
    for (int e = 0; e < NE; e++) begin
      ef_request[e].pid    = ef_pid[e];
      ef_request[e].head   = ef_head[e];
      ef_request[e].tail   = ef_tail[e];
      ef_request[e].len_m1 = ef_len_m1[e];
      ef_request[e].tag    = ef_tag[e];
    end
  end

  assign er_request.pid    = er_pid;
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
    in_request = er_request;
    if (!er_valid) begin
      in_request = '0;
      for (int e = 0; e < NE; e++) begin
        if (ef_pick[e]) begin
          in_request = ef_request[e];
        end
      end
    end
  end

  assign q_room   = q_count != (Q_W + 1)'(EG_DEPTH);
  assign in_valid = er_valid | (|ef_valid);
  assign in_take  = in_valid & q_room;
  assign er_ready = q_room;
  assign ef_ready = (q_room && !er_valid) ? ef_pick : '0;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      ef_after <= '1;
    end else if (q_room && !er_valid && (|ef_valid)) begin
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
  logic        cur_walking;
  logic [8:0]  cur_left;
  logic        cur_done;
  logic        cur_open;

  // Request queue
  request_t [EG_DEPTH-1:0] q_mem;
  logic [EG_DEPTH-1:0]     q_slot_valid;
  logic [Q_W-1:0]          q_wr;
  logic [Q_W-1:0]          q_rd;
  logic                    q_push;
  logic                    q_pop;
  logic                    load_in;

  // The next block is only loaded once the current one has left, so that the
  // late bank grant does not reach the queue and the block registers.
  assign cur_open = ~cur_valid;
  assign q_pop    = cur_open & (q_count != '0);
  assign load_in  = cur_open & (q_count == '0) & in_take;
  assign q_push   = in_take & ~load_in;

  always_ff @(posedge clk) begin
    if (core_rst || flush) begin
      q_wr         <= '0;
      q_rd         <= '0;
      q_count      <= '0;
      q_slot_valid <= '0;
    end else begin
      if (q_push) begin
        q_wr               <= q_wr + 1'b1;
        q_slot_valid[q_wr] <= 1'b1;
      end
      if (q_pop) begin
        q_rd               <= q_rd + 1'b1;
        q_slot_valid[q_rd] <= 1'b0;
      end
      q_count <= q_count + (Q_W + 1)'(q_push) - (Q_W + 1)'(q_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (q_push) begin
      q_mem[q_wr] <= in_request;
    end
  end

  // Reads: the head cell from the request itself when nothing is queued, so
  // a retransmission asks for it in the cycle its er_valid rises
  logic [CB_W:0] info_count;
  logic          credit;
  logic          bypass;
  logic          head_request;
  logic          walk_request;
  logic          granted;
  request_t      read_block;
  logic          read_last;

  assign credit       = info_count != (CB_W + 1)'(CELLBUF);
  assign bypass       = ~cur_valid & (q_count == '0) & in_valid;
  assign head_request = cur_valid & ~cur_head_done;
  assign walk_request = cur_valid & cur_head_done & cur_walking & (cur_left != '0) & walk_valid;

  assign rd_valid = credit & (head_request | walk_request | bypass);
  assign rd_ptr   = !cur_valid ? in_request.head : (cur_head_done ? walk_link.next : cur.head);
  assign granted  = rd_valid & rd_ready;

  assign read_block = cur_valid ? cur : in_request;
  assign read_last  = (cur_valid && cur_head_done) ? (cur_left == 9'd1) : (read_block.len_m1[13:5] == '0);

  // Walk for the cells after the head. It is stopped once the last one is
  // read, so the tail's own entry is never waited for.
  assign walk_start = cur_valid & ~cur_walking & (cur_left != '0);
  assign walk_first = cur.head;
  assign walk_last  = cur.tail;
  assign walk_ready = walk_request & credit & rd_ready;
  assign walk_stop  = walk_ready & (cur_left == 9'd1);

  assign cur_done = (head_request & granted & (cur_left == '0)) | walk_stop;

  // A one-cell block whose head read goes out straight from the request is
  // finished before it would become current.
  logic bypass_whole;

  assign bypass_whole = bypass & granted & (in_request.len_m1[13:5] == '0);

  always_ff @(posedge clk) begin
    if (core_rst || flush) begin
      cur_valid <= 1'b0;
    end else if (cur_open) begin
      cur_valid <= q_pop | (load_in & ~bypass_whole);
    end else if (cur_done) begin
      cur_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cur_open) begin
      cur           <= q_pop ? q_mem[q_rd] : in_request;
      cur_head_done <= ~q_pop & bypass & granted;
      cur_walking   <= 1'b0;
      cur_left      <= q_pop ? q_mem[q_rd].len_m1[13:5] : in_request.len_m1[13:5];
    end else begin
      if (head_request && granted) begin
        cur_head_done <= 1'b1;
      end
      if (walk_start) begin
        cur_walking <= 1'b1;
      end
      if (walk_ready) begin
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

  // Cell facts, in read order
  cell_info_t [CELLBUF-1:0] info_mem;
  logic [CB_W-1:0]          info_wr;
  logic [CB_W-1:0]          info_rd;
  cell_info_t               info_in;
  cell_info_t               info_head;
  logic                     cell_load;

  assign info_in.last     = read_last;
  assign info_in.one_beat = read_last & ~read_block.len_m1[4];
  assign info_in.keep     = 16'hFFFF >> (4'd15 - read_block.len_m1[3:0]);
  assign info_in.tag      = read_block.tag;
  assign info_head        = info_mem[info_rd];

  always_ff @(posedge clk) begin
    if (core_rst) begin
      info_wr    <= '0;
      info_rd    <= '0;
      info_count <= '0;
    end else begin
      if (granted) begin
        info_wr <= info_wr + 1'b1;
      end
      if (cell_load) begin
        info_rd <= info_rd + 1'b1;
      end
      info_count <= info_count + (CB_W + 1)'(granted) - (CB_W + 1)'(cell_load);
    end
  end

  always_ff @(posedge clk) begin
    if (granted) begin
      info_mem[info_wr] <= info_in;
    end
  end

  // Cell data that arrived before the beat registers could take it
  logic [CELLBUF-1:0][CELL_BITS-1:0] data_mem;
  logic [CB_W-1:0]                   data_wr;
  logic [CB_W-1:0]                   data_rd;
  logic [CB_W:0]                     data_count;
  logic                              data_push;
  logic                              data_pop;
  logic                              cell_avail;
  logic [CELL_BITS-1:0]              cell_data;

  assign cell_avail = (info_count != '0) & ((data_count != '0) | rd_resp_valid);
  assign cell_data  = (data_count != '0) ? data_mem[data_rd] : rd_resp_data;
  assign data_pop   = cell_load & (data_count != '0);
  assign data_push  = rd_resp_valid & ~(cell_load & (data_count == '0));

  always_ff @(posedge clk) begin
    if (core_rst) begin
      data_wr    <= '0;
      data_rd    <= '0;
      data_count <= '0;
    end else begin
      if (data_push) begin
        data_wr <= data_wr + 1'b1;
      end
      if (data_pop) begin
        data_rd <= data_rd + 1'b1;
      end
      data_count <= data_count + (CB_W + 1)'(data_push) - (CB_W + 1)'(data_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (data_push) begin
      data_mem[data_wr] <= rd_resp_data;
    end
  end

  // Beat register and high half
  logic  out_valid;
  beat_t high_beat;
  logic  high_valid;
  logic  out_free;
  logic  high_move;
  beat_t low_in;
  beat_t high_in;

  assign out_free  = ~out_valid | eg_tready;
  assign high_move = high_valid & out_free;
  assign cell_load = cell_avail & ~high_valid & out_free;

  assign low_in.data  = cell_data[127:0];
  assign low_in.keep  = info_head.one_beat ? info_head.keep : 16'hFFFF;
  assign low_in.last  = info_head.one_beat;
  assign low_in.tag   = info_head.tag;
  assign high_in.data = cell_data[255:128];
  assign high_in.keep = info_head.last ? info_head.keep : 16'hFFFF;
  assign high_in.last = info_head.last;
  assign high_in.tag  = info_head.tag;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      out_valid  <= 1'b0;
      high_valid <= 1'b0;
    end else begin
      if (high_move || cell_load) begin
        out_valid <= 1'b1;
      end else if (eg_tready) begin
        out_valid <= 1'b0;
      end
      if (cell_load) begin
        high_valid <= ~info_head.one_beat;
      end else if (high_move) begin
        high_valid <= 1'b0;
      end
    end
  end

  // Keep, last and tag are reset so that the pins are known from reset on
  logic [127:0] out_data;
  logic [15:0]  out_keep;
  logic         out_last;
  logic [15:0]  out_tag;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      out_keep <= '0;
      out_last <= 1'b0;
      out_tag  <= '0;
    end else if (high_move) begin
      out_keep <= high_beat.keep;
      out_last <= high_beat.last;
      out_tag  <= high_beat.tag;
    end else if (cell_load) begin
      out_keep <= low_in.keep;
      out_last <= low_in.last;
      out_tag  <= low_in.tag;
    end
  end

  always_ff @(posedge clk) begin
    if (high_move) begin
      out_data <= high_beat.data;
    end else if (cell_load) begin
      out_data <= low_in.data;
    end
    if (cell_load) begin
      high_beat <= high_in;
    end
  end

  assign eg_tvalid = out_valid;
  assign eg_tdata  = out_data;
  assign eg_tkeep  = out_keep;
  assign eg_tlast  = out_last;
  assign eg_tuser  = out_tag;

  assign idle = (q_count == '0) & ~cur_valid & (info_count == '0) & ~out_valid & ~high_valid;

endmodule
