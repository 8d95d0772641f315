// One chain walker of the link manager. Every read is issued from registers,
// so an entry's next pointer reaches a memory two cycles after the entry is
// read, and we keep two reads going to still read a cell a cycle: the read
// after next starts from the entry's hint, the link manager's guess at the
// cell two ahead, which is checked against the next pointer of the entry in
// between while that entry is at the pins. A read whose cell still had a
// write pending is dropped with the reads behind it and issued again, and
// entries reach the reader through an eight-entry FIFO.
module fqm_walker
  import fqm_pkg::*;
(
  input  logic                       clk,
  input  logic                       core_rst,
  input  logic                       clear,

  // Walk port
  input  logic                       walk_start,
  input  ptr_t                       walk_first,
  input  ptr_t                       walk_last,
  input  logic                       walk_stop,
  output logic                       walk_valid,
  output ptr_t                       walk_ptr,
  output link_t                      walk_link,
  input  logic                       walk_ready,

  // Link memory read data, raw at the pins and registered
  input  logic [NUM_BANKS-1:0][31:0] mem_raw,
  input  logic [NUM_BANKS-1:0][31:0] mem_rdata,

  // The cell whose data is at the pins, and whether a link write to it was
  // pending when the macro read it
  output ptr_t                       check_ptr,
  output logic [NUM_BANKS-1:0]       check_sel,
  input  logic                       check_hit,

  // Read request, from registers, and whether it already lost a cycle
  output logic                       read_valid,
  output ptr_t                       read_ptr,
  output logic [NUM_BANKS-1:0]       read_sel,
  output logic                       read_waited,
  input  logic                       read_grant
);

  localparam int DEPTH = 8;

  logic restart;
  assign restart = clear | walk_stop | walk_start;

  function automatic logic [NUM_BANKS-1:0] bank_onehot(input ptr_t ptr);
    logic [NUM_BANKS-1:0] result;
    for (int m = 0; m < NUM_BANKS; m++) begin
      result[m] = ptr[11:8] == 4'(m);
    end
    return result;
  endfunction

  // Walk state. The next read (cell, bank, a guess or known, and where its
  // cell is held), the guess for the read after it, the read at the pins
  // and the entry in the data stage.
  ptr_t                 last_q;
  logic                 next_q;
  ptr_t                 next_ptr_q;
  logic [NUM_BANKS-1:0] next_sel_q;
  logic                 next_guess_q;
  logic [1:0]           next_from_q;
  logic [1:0]           next_from_sel_q;
  logic                 ahead_q;
  ptr_t                 ahead_ptr_q;
  logic [NUM_BANKS-1:0] ahead_sel_q;
  logic                 raw_q;
  ptr_t                 raw_ptr_q;
  logic [NUM_BANKS-1:0] raw_sel_q;
  logic                 raw_last_q;
  logic                 data_q;
  logic                 data_hit_q;
  ptr_t                 data_ptr_q;
  logic [NUM_BANKS-1:0] data_sel_q;
  ptr_t                 data_next_q;
  logic [NUM_BANKS-1:0] data_next_sel_q;
  logic                 data_eob_q;

  assign check_ptr = raw_ptr_q;
  assign check_sel = raw_sel_q;

  // Room ahead of the reader. The flag is registered and counts every
  // entry that may be in the FIFO or in flight after this edge, ignoring the
  // reader's pops, so that the request comes straight from flops. The FIFO
  // is deep enough that this never holds back a walk at one read a cycle.
  logic [3:0] fifo_count;
  logic       room_q;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      room_q <= 1'b0;
    end else begin
      room_q <= (fifo_count + 4'(raw_q) + 4'(data_q) + 4'd1) < 4'(DEPTH);
    end
  end

  // Next pointer, hint and eob of the read at the pins. The banks of next
  // and hint are decoded at every memory's pins, ahead of the select.
  ptr_t                 raw_next;
  ptr_t                 raw_hint;
  logic                 raw_eob;
  logic [NUM_BANKS-1:0] raw_next_sel;
  logic [NUM_BANKS-1:0] raw_hint_sel;

  always_comb begin
    raw_next     = '0;
    raw_hint     = '0;
    raw_eob      = 1'b0;
    raw_next_sel = '0;
    raw_hint_sel = '0;
    for (int m = 0; m < NUM_BANKS; m++) begin
      raw_next     = raw_next | ({PTR_W{raw_sel_q[m]}} & mem_raw[m][11:0]);
      raw_hint     = raw_hint | ({PTR_W{raw_sel_q[m]}} & mem_raw[m][30:19]);
      raw_eob      = raw_eob | (raw_sel_q[m] & mem_raw[m][18]);
      raw_next_sel = raw_next_sel | ({NUM_BANKS{raw_sel_q[m]}} & bank_onehot(mem_raw[m][11:0]));
      raw_hint_sel = raw_hint_sel | ({NUM_BANKS{raw_sel_q[m]}} & bank_onehot(mem_raw[m][30:19]));
    end
  end

  // A hit on the entry in the data stage drops it and every read behind it
  logic kill;
  assign kill = data_q & data_hit_q;

  // The next read's cell. A cell taken from the pins is left in the
  // registers that the pins load at every edge (the data stage's next and
  // the hint ahead), and copied into next_ptr_q one edge later if it is
  // still waiting, so the pins drive no multiplexer into the next read.
  localparam logic [1:0] FROM_HELD = 2'd0;
  localparam logic [1:0] FROM_NEXT = 2'd1;
  localparam logic [1:0] FROM_HINT = 2'd2;

  ptr_t                 next_cell;
  logic [NUM_BANKS-1:0] next_cell_sel;
  logic                 next_last;

  // The select has a source register of its own, because it fans out to all
  // 16 memories. Each source is compared with the walk's last cell ahead of
  // the multiplexer.
  always_comb begin
    case (next_from_q)
      FROM_NEXT: begin
        next_cell = data_next_q;
        next_last = data_next_q == last_q;
      end
      FROM_HINT: begin
        next_cell = ahead_ptr_q;
        next_last = ahead_ptr_q == last_q;
      end
      default: begin
        next_cell = next_ptr_q;
        next_last = next_ptr_q == last_q;
      end
    endcase
    case (next_from_sel_q)
      FROM_NEXT: next_cell_sel = data_next_sel_q;
      FROM_HINT: next_cell_sel = ahead_sel_q;
      default:   next_cell_sel = next_sel_q;
    endcase
  end

  logic waited_q;

  assign read_valid  = next_q & room_q & ~kill;
  assign read_ptr    = next_cell;
  assign read_sel    = next_cell_sel;
  assign read_waited = waited_q;

  // With a live entry at the pins, a guessed next read is checked against
  // its next pointer. A wrong guess that was granted in this cycle is
  // dropped with its data.
  logic live;
  logic chain_end;
  logic wrong;
  logic issue;

  assign live      = raw_q & ~kill;
  assign chain_end = raw_last_q | raw_eob;
  assign wrong     = next_guess_q & (next_cell != raw_next);
  assign issue     = read_valid & read_grant;

  // Which pointer the next read takes
  logic load_next;
  logic load_hint;
  logic load_ahead;
  logic load_retry;
  logic next_clear;
  logic keep_next;

  always_comb begin
    load_next  = 1'b0;
    load_hint  = 1'b0;
    load_ahead = 1'b0;
    load_retry = 1'b0;
    next_clear = 1'b0;
    keep_next  = 1'b0;
    if (kill) begin
      load_retry = 1'b1;
    end else if (live) begin
      if (chain_end) begin
        next_clear = 1'b1;
      end else if (!next_q || wrong) begin
        load_next = 1'b1;
      end else if (issue) begin
        load_hint  = ~next_last;
        next_clear = next_last;
      end else begin
        keep_next = 1'b1;
      end
    end else if (issue) begin
      load_ahead = ahead_q & ~next_last;
      next_clear = ~ahead_q | next_last;
    end else begin
      keep_next = 1'b1;
    end
  end

  // A granted read counts unless the walk ends before it, its cell was a
  // wrong guess, or a kill drops it
  logic raw_keep;
  assign raw_keep = issue & ~kill & ~(live & (chain_end | wrong));

  always_ff @(posedge clk) begin
    if (core_rst || restart) begin
      next_q       <= walk_start & ~clear & ~core_rst;
      next_guess_q <= 1'b0;
      next_from_q  <= FROM_HELD;
      next_from_sel_q <= FROM_HELD;
      ahead_q      <= 1'b0;
      raw_q        <= 1'b0;
      data_q       <= 1'b0;
      waited_q     <= 1'b0;
    end else begin
      raw_q    <= raw_keep;
      data_q   <= live;
      waited_q <= read_valid & ~read_grant;
      if (load_retry || load_next) begin
        next_q       <= 1'b1;
        next_guess_q <= 1'b0;
      end else if (load_hint || load_ahead) begin
        next_q       <= 1'b1;
        next_guess_q <= 1'b1;
      end else if (next_clear) begin
        next_q       <= 1'b0;
        next_guess_q <= 1'b0;
      end else if (live) begin
        next_guess_q <= 1'b0;
      end
      if (load_next) begin
        next_from_q     <= FROM_NEXT;
        next_from_sel_q <= FROM_NEXT;
      end else if (load_hint) begin
        next_from_q     <= FROM_HINT;
        next_from_sel_q <= FROM_HINT;
      end else begin
        next_from_q     <= FROM_HELD;
        next_from_sel_q <= FROM_HELD;
      end
      if (kill) begin
        ahead_q <= 1'b0;
      end else if (live) begin
        ahead_q <= ~chain_end & (load_next | keep_next);
      end else if (issue) begin
        ahead_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (restart) begin
      last_q     <= walk_last;
      next_ptr_q <= walk_first;
      next_sel_q <= bank_onehot(walk_first);
    end else if (load_retry) begin
      next_ptr_q <= data_ptr_q;
      next_sel_q <= data_sel_q;
    end else if (load_ahead) begin
      next_ptr_q <= ahead_ptr_q;
      next_sel_q <= ahead_sel_q;
    end else begin
      next_ptr_q <= next_cell;
      next_sel_q <= next_cell_sel;
    end
    if (live) begin
      ahead_ptr_q <= raw_hint;
      ahead_sel_q <= raw_hint_sel;
    end
    raw_ptr_q  <= next_cell;
    raw_sel_q  <= next_cell_sel;
    raw_last_q <= next_last;
    data_hit_q  <= check_hit;
    data_ptr_q  <= raw_ptr_q;
    data_sel_q  <= raw_sel_q;
    data_next_q     <= raw_next;
    data_next_sel_q <= raw_next_sel;
    data_eob_q      <= raw_eob;
  end

  // The rest of the entry comes from the output register
  logic [6:0] data_rest;

  always_comb begin
    data_rest = '0;
    for (int m = 0; m < NUM_BANKS; m++) begin
      data_rest = data_rest | ({7{data_sel_q[m]}} & {mem_rdata[m][31], mem_rdata[m][17:12]});
    end
  end

  // Entries towards the reader: parity, eob, eop, fill_m1 and next. The
  // entries stay where they were written and a pop only moves the read
  // pointer, because walk_ready arrives late from the reader and should not
  // drive the enables of every entry. The head entry is also kept in a
  // register of its own, so that walk_link leaves from flops.
  logic [DEPTH-1:0][19:0] entry_q;
  logic [2:0]             write_index_q;
  logic [2:0]             read_index_q;
  logic [3:0]             fifo_count_q;
  logic                   push;
  logic                   pop;
  logic                   fifo_valid;
  logic [19:0]            head_entry_q;
  logic [19:0]            push_entry;
  logic [19:0]            head_stay;
  logic [19:0]            head_advance;

  assign push       = data_q & ~data_hit_q;
  assign pop        = walk_valid & walk_ready;
  assign fifo_count = fifo_count_q;
  assign fifo_valid = fifo_count_q != 4'd0;
  assign push_entry = {data_rest[6], data_eob_q, data_rest[5:0], data_next_q};

  always_ff @(posedge clk) begin
    if (core_rst || restart) begin
      write_index_q <= '0;
      read_index_q  <= '0;
      fifo_count_q  <= '0;
    end else begin
      if (push) begin
        write_index_q <= write_index_q + 3'd1;
      end
      if (pop) begin
        read_index_q <= read_index_q + 3'd1;
      end
      fifo_count_q <= fifo_count_q + 4'(push) - 4'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry_q[write_index_q] <= push_entry;
    end
  end

  // Head entry after this edge. It is the entry pushed now if that lands
  // at the new read pointer, which only happens with an empty FIFO, or
  // with one entry that is popped.
  assign head_stay    = (push && fifo_count_q == 4'd0) ? push_entry : entry_q[read_index_q];
  assign head_advance = (push && fifo_count_q == 4'd1) ? push_entry : entry_q[read_index_q + 3'd1];

  always_ff @(posedge clk) begin
    head_entry_q <= pop ? head_advance : head_stay;
  end

  // The head entry's cell is the next field of the entry before it
  ptr_t head_ptr_q;

  always_ff @(posedge clk) begin
    if (restart) begin
      head_ptr_q <= walk_first;
    end else if (pop) begin
      head_ptr_q <= head_entry_q[11:0];
    end
  end

  assign walk_valid = fifo_valid;
  assign walk_ptr   = head_ptr_q;

  always_comb begin
    walk_link         = '0;
    walk_link.next    = head_entry_q[11:0];
    walk_link.fill_m1 = head_entry_q[16:12];
    walk_link.eop     = head_entry_q[17];
    walk_link.eob     = head_entry_q[18];
    walk_link.parity  = head_entry_q[19];
  end

endmodule
