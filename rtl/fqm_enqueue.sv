// Enqueue packs ingress beats into 32-byte cells behind a two-byte length word,
// links the cells of each PDU and posts its append. Every beat but the last is
// full, so even beats always fill cell bytes 2 to 17 and odd beats fill bytes
// 18 to 31 and spill two bytes into the next cell. We hold the first cell in
// one of two head buffers and keep each pending write in its own register, so
// the next PDU can start while the last writes and the append of this one wait.
module fqm_enqueue
  import fqm_pkg::*;
(
  input  logic                 clk,
  input  logic                 core_rst,
  input  logic                 flush,
  input  logic [COUNT_W-1:0]   free_count,
  input  logic [COUNT_W-1:0]   reserve_floor,

  input  logic                 bt_valid,
  input  logic [127:0]         bt_data,
  input  logic [4:0]           bt_bytes,
  input  logic                 bt_first,
  input  logic                 bt_last,
  input  logic [QID_W-1:0]     bt_qid,
  output logic                 bt_ready,

  input  logic                 alloc_valid,
  input  ptr_t                 alloc_ptr,
  output logic                 alloc_take,

  output logic                 wr_valid,
  output ptr_t                 wr_ptr,
  output logic [CELL_BITS-1:0] wr_data,
  input  logic                 wr_ready,

  output logic                 lw_valid,
  output ptr_t                 lw_ptr,
  output link_t                lw_data,
  input  logic                 lw_ready,

  output logic                 app_valid,
  output logic [QID_W-1:0]     app_qid,
  output ptr_t                 app_head,
  output ptr_t                 app_tail,
  output logic [4:0]           app_tail_fill_m1,
  output logic [PDU_LEN_W-1:0] app_bytes,
  output logic [6:0]           app_cells,
  output logic                 app_drop,
  input  logic                 app_ready,

  output logic                 idle
);

  // Pending write registers, in mask bit order
  localparam int P_DATA  = 0;
  localparam int P_LAST  = 1;
  localparam int P_CHAIN = 2;
  localparam int P_END   = 3;

  typedef struct packed {
    logic [QID_W-1:0]     qid;
    ptr_t                 head;
    ptr_t                 tail;
    logic [4:0]           tail_fill_m1;
    logic [PDU_LEN_W-1:0] bytes;
    logic [6:0]           cells;
    logic                 drop;
    logic                 buffer;
  } append_t;

  // Beat position
  logic [6:0] beat_index_q;
  logic [6:0] beat_index;
  logic       odd;
  logic       past_head;
  logic       spill;

  assign beat_index = bt_first ? 7'd0 : beat_index_q;
  assign odd        = beat_index[0];
  assign past_head  = beat_index[6:1] != 6'd0;
  assign spill      = odd & (bt_bytes[4] | (bt_bytes[3:0] == 4'hf));

  // What this beat loads
  logic need_cell;
  logic load_data;
  logic load_last;
  logic load_chain;
  logic load_end;

  assign need_cell  = bt_first | spill;
  assign load_data  = past_head & odd;
  assign load_last  = bt_last & (spill | (past_head & ~odd));
  assign load_chain = spill;
  assign load_end   = bt_last;

  // Acceptance
  logic       data_valid_q;
  logic       last_valid_q;
  logic       chain_valid_q;
  logic       end_valid_q;
  logic [1:0] head_pending_q;
  logic       buffer_q;
  logic [1:0] slot_valid_q;
  logic       room;
  logic       cell_ok;
  logic       accept;
  logic       data_taken;
  logic       last_taken;
  logic       chain_taken;
  logic       end_taken;

  // A register whose write is taken in this cycle can load again at once,
  // so a one-cycle bank conflict does not stall ingress.
  assign room = ~(load_data & data_valid_q & ~data_taken)
              & ~(load_last & last_valid_q & ~last_taken)
              & ~(load_chain & chain_valid_q & ~chain_taken)
              & ~(load_end & end_valid_q & ~end_taken)
              & ~(bt_first & head_pending_q[buffer_q])
              & ~(bt_last & slot_valid_q[1]);

  // free_count shows a take one edge late, so a take in the last cycle
  // raises the bar by one and the pool never drops below the floor.
  logic took_q;

  always_ff @(posedge clk) begin
    if (core_rst || flush) begin
      took_q <= 1'b0;
    end else begin
      took_q <= alloc_take;
    end
  end

  assign cell_ok    = alloc_valid & (free_count > reserve_floor + COUNT_W'(took_q));
  assign bt_ready   = room & (~need_cell | cell_ok);
  assign accept     = bt_valid & bt_ready;
  assign alloc_take = accept & need_cell;

  always_ff @(posedge clk) begin
    if (core_rst || flush) begin
      beat_index_q <= '0;
    end else if (accept) begin
      beat_index_q <= bt_last ? 7'd0 : beat_index + 7'd1;
    end
  end

  // Cell pointers
  ptr_t head_ptr_q [2];
  ptr_t cell_ptr_q;
  ptr_t head_ptr;
  ptr_t tail_ptr;

  assign head_ptr = bt_first ? alloc_ptr : head_ptr_q[buffer_q];

  always_comb begin
    if (spill) begin
      tail_ptr = alloc_ptr;
    end else if (past_head) begin
      tail_ptr = cell_ptr_q;
    end else begin
      tail_ptr = head_ptr;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && bt_first) begin
      head_ptr_q[buffer_q] <= alloc_ptr;
    end
    if (accept && spill) begin
      cell_ptr_q <= alloc_ptr;
    end
  end

  // PDU totals at the last beat
  logic [PDU_LEN_W-1:0] pdu_bytes;
  logic [6:0]           pdu_cells;
  logic [4:0]           tail_fill_m1;

  assign pdu_bytes = {beat_index, 4'b0000} + PDU_LEN_W'(bt_bytes);
  assign pdu_cells = 7'(beat_index[6:1]) + 7'd1 + 7'(spill);

  always_comb begin
    if (!odd) begin
      tail_fill_m1 = bt_bytes + 5'd1;
    end else if (spill) begin
      tail_fill_m1 = bt_bytes - 5'd15;
    end else begin
      tail_fill_m1 = bt_bytes + 5'd17;
    end
  end

  // Head buffers, cell bytes 2 to 31
  // The wide data registers load from any offered beat whose target is free,
  // not only from a taken one, to keep them off the acceptance path. A beat
  // that waits simply loads again.
  logic [1:0][239:0]          head_data_q;
  logic [1:0][PDU_LEN_W-1:0]  head_bytes_q;

  always_ff @(posedge clk) begin
    if (bt_valid && bt_first && !head_pending_q[buffer_q]) begin
      head_data_q[buffer_q][127:0] <= bt_data;
    end
    if (bt_valid && beat_index == 7'd1) begin
      head_data_q[buffer_q][239:128] <= bt_data[111:0];
    end
    if (accept && bt_last) begin
      head_bytes_q[buffer_q] <= pdu_bytes;
    end
  end

  // Later cells: two carried bytes, then the even beat
  logic [15:0]  carry_q;
  logic [127:0] even_q;

  always_ff @(posedge clk) begin
    if (accept && odd) begin
      carry_q <= bt_data[127:112];
    end
    if (bt_valid && !odd) begin
      even_q <= bt_data;
    end
  end

  // Pending bank writes
  // The last cell holds at most 18 bytes: the carry and an even beat, or
  // the two bytes that a last odd beat spills.
  ptr_t                 data_ptr_q;
  logic [CELL_BITS-1:0] data_cell_q;
  ptr_t                 last_ptr_q;
  logic [143:0]         last_cell_q;

  always_ff @(posedge clk) begin
    if (bt_valid && load_data && (!data_valid_q || data_taken)) begin
      data_ptr_q  <= cell_ptr_q;
      data_cell_q <= {bt_data[111:0], even_q, carry_q};
    end
    if (bt_valid && load_last && (!last_valid_q || last_taken)) begin
      last_ptr_q  <= spill ? alloc_ptr : cell_ptr_q;
      last_cell_q <= spill ? {128'd0, bt_data[127:112]} : {bt_data, carry_q};
    end
  end

  // Pending link writes
  ptr_t       chain_ptr_q;
  ptr_t       chain_next_q;
  ptr_t       end_ptr_q;
  logic [4:0] end_fill_m1_q;

  always_ff @(posedge clk) begin
    if (accept && load_chain) begin
      chain_ptr_q  <= past_head ? cell_ptr_q : head_ptr_q[buffer_q];
      chain_next_q <= alloc_ptr;
    end
    if (accept && load_end) begin
      end_ptr_q     <= tail_ptr;
      end_fill_m1_q <= tail_fill_m1;
    end
  end

  // Bank write port
  // A presented write stays selected until it is taken, so the port's
  // payload never changes under a raised valid.
  logic       wr_locked_q;
  logic [1:0] wr_sel_q;
  logic [1:0] wr_sel;
  logic       head_sel;
  logic [1:0] head_taken;

  assign head_sel = (&head_pending_q) ? buffer_q : head_pending_q[1];

  always_comb begin
    if (wr_locked_q) begin
      wr_sel = wr_sel_q;
    end else if (data_valid_q) begin
      wr_sel = 2'd0;
    end else if (last_valid_q) begin
      wr_sel = 2'd1;
    end else begin
      wr_sel = {1'b1, head_sel};
    end
  end

  assign wr_valid = data_valid_q | last_valid_q | (|head_pending_q);

  always_comb begin
    case (wr_sel)
      2'd0: begin
        wr_ptr  = data_ptr_q;
        wr_data = data_cell_q;
      end
      2'd1: begin
        wr_ptr  = last_ptr_q;
        wr_data = {112'd0, last_cell_q};
      end
      default: begin
        wr_ptr  = head_ptr_q[wr_sel[0]];
        wr_data = {head_data_q[wr_sel[0]], 5'd0, head_bytes_q[wr_sel[0]]};
      end
    endcase
  end

  assign data_taken    = wr_ready & (wr_sel == 2'd0);
  assign last_taken    = wr_ready & (wr_sel == 2'd1);
  assign head_taken[0] = wr_ready & (wr_sel == 2'd2);
  assign head_taken[1] = wr_ready & (wr_sel == 2'd3);

  always_ff @(posedge clk) begin
    if (core_rst || flush) begin
      wr_locked_q <= 1'b0;
    end else begin
      wr_locked_q <= wr_valid & ~wr_ready;
    end
  end

  always_ff @(posedge clk) begin
    wr_sel_q <= wr_sel;
  end

  // Link write port
  logic lw_locked_q;
  logic lw_end_q;
  logic lw_end;

  assign lw_end   = lw_locked_q ? lw_end_q : ~chain_valid_q;
  assign lw_valid = chain_valid_q | end_valid_q;

  always_comb begin
    lw_data = '0;
    if (lw_end) begin
      lw_ptr          = end_ptr_q;
      lw_data.eop     = 1'b1;
      lw_data.fill_m1 = end_fill_m1_q;
    end else begin
      lw_ptr          = chain_ptr_q;
      lw_data.next    = chain_next_q;
      lw_data.fill_m1 = 5'd31;
    end
  end

  assign chain_taken = lw_ready & ~lw_end;
  assign end_taken   = lw_ready & lw_end;

  always_ff @(posedge clk) begin
    if (core_rst || flush) begin
      lw_locked_q <= 1'b0;
    end else begin
      lw_locked_q <= lw_valid & ~lw_ready;
    end
  end

  always_ff @(posedge clk) begin
    lw_end_q <= lw_end;
  end

  // Pending flags
  logic [3:0] pending_next;
  logic [3:0] taken;

  assign taken = {end_taken, chain_taken, last_taken, data_taken};

  always_comb begin
    pending_next[P_DATA]  = (data_valid_q & ~data_taken) | (accept & load_data);
    pending_next[P_LAST]  = (last_valid_q & ~last_taken) | (accept & load_last);
    pending_next[P_CHAIN] = (chain_valid_q & ~chain_taken) | (accept & load_chain);
    pending_next[P_END]   = (end_valid_q & ~end_taken) | (accept & load_end);
  end

  always_ff @(posedge clk) begin
    if (core_rst || flush) begin
      data_valid_q   <= 1'b0;
      last_valid_q   <= 1'b0;
      chain_valid_q  <= 1'b0;
      end_valid_q    <= 1'b0;
      head_pending_q <= '0;
      buffer_q       <= 1'b0;
    end else begin
      data_valid_q  <= pending_next[P_DATA];
      last_valid_q  <= pending_next[P_LAST];
      chain_valid_q <= pending_next[P_CHAIN];
      end_valid_q   <= pending_next[P_END];
      for (int b = 0; b < 2; b++) begin
        if (accept && bt_last && buffer_q == 1'(b)) begin
          head_pending_q[b] <= 1'b1;
        end else if (head_taken[b]) begin
          head_pending_q[b] <= 1'b0;
        end
      end
      if (accept && bt_last) begin
        buffer_q <= ~buffer_q;
      end
    end
  end

  // Waiting appends, oldest in slot 0
  append_t       slot_q [2];
  logic [1:0][3:0] mask_q;
  append_t       new_append;
  logic [3:0]    mask_kept [2];
  logic [3:0]    new_mask;
  logic          push;
  logic          pop;

  assign app_valid        = slot_valid_q[0] & (mask_q[0] == 4'd0) & ~head_pending_q[slot_q[0].buffer];
  assign app_qid          = slot_q[0].qid;
  assign app_head         = slot_q[0].head;
  assign app_tail         = slot_q[0].tail;
  assign app_tail_fill_m1 = slot_q[0].tail_fill_m1;
  assign app_bytes        = slot_q[0].bytes;
  assign app_cells        = slot_q[0].cells;
  assign app_drop         = slot_q[0].drop;

  assign push = accept & bt_last;
  assign pop  = app_valid & app_ready;

  always_comb begin
    new_append.qid          = bt_qid;
    new_append.head         = head_ptr;
    new_append.tail         = tail_ptr;
    new_append.tail_fill_m1 = tail_fill_m1;
    new_append.bytes        = pdu_bytes;
    new_append.cells        = pdu_cells;
    new_append.drop         = bt_bytes == 5'd0;
    new_append.buffer       = buffer_q;
  end

  // A register that holds a write of an older PDU cannot be loaded again
  // before that write is taken, so the masks never overlap.
  assign mask_kept[0] = mask_q[0] & ~taken & {4{slot_valid_q[0]}};
  assign mask_kept[1] = mask_q[1] & ~taken & {4{slot_valid_q[1]}};
  assign new_mask     = pending_next & ~mask_kept[0] & ~mask_kept[1];

  always_ff @(posedge clk) begin
    if (core_rst || flush) begin
      slot_valid_q <= '0;
    end else begin
      case ({push, pop})
        2'b01: slot_valid_q <= {1'b0, slot_valid_q[1]};
        2'b10: slot_valid_q <= {slot_valid_q[0], 1'b1};
        2'b11: slot_valid_q <= {slot_valid_q[1], 1'b1};
        default: slot_valid_q <= slot_valid_q;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    mask_q[0] <= mask_kept[0];
    mask_q[1] <= mask_kept[1];
    if (pop) begin
      slot_q[0] <= slot_q[1];
      mask_q[0] <= mask_kept[1];
    end
    if (push) begin
      if (pop ? slot_valid_q[1] : slot_valid_q[0]) begin
        slot_q[1] <= new_append;
        mask_q[1] <= new_mask;
      end else begin
        slot_q[0] <= new_append;
        mask_q[0] <= new_mask;
      end
    end
  end

  // A beat that asked for a cell in the last cycle and got none counts as
  // idle, because once BIST has closed the ports no cell may come, and the
  // flush then drops its PDU. The flag comes from flops, so the floor compare
  // gains no load.
  logic cell_asked_q;

  always_ff @(posedge clk) begin
    if (core_rst || flush) begin
      cell_asked_q <= 1'b0;
    end else begin
      cell_asked_q <= bt_valid & need_cell;
    end
  end

  assign idle = (~bt_valid | (cell_asked_q & ~took_q))
              & ~data_valid_q & ~last_valid_q & ~chain_valid_q & ~end_valid_q
              & (head_pending_q == 2'b00) & (slot_valid_q == 2'b00);

endmodule
