// One chain walker of the link manager. The raw macro data of each read gives
// the next cell, which we offer to its memory as a continuation in the same
// cycle, and a continuation that loses or has no room waits in a registered
// retry. A read whose cell still had a write pending is found a cycle later,
// and then it and the continuation made from it are dropped and the cell is
// read again. Entries reach the reader through a four-entry FIFO of link
// fields, with the head entry's cell pointer kept apart.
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
  output logic                       reading,
  output ptr_t                       check_ptr,
  input  logic                       check_hit,

  // Reads towards the memories. cont_claim comes from registers and says
  // that the walker may continue to cont_cell, which comes from the pins.
  output logic                       cont_claim,
  output ptr_t                       cont_cell,
  input  logic                       cont_grant,
  output logic                       retry_valid,
  output ptr_t                       retry_ptr,
  output logic [NUM_BANKS-1:0]       retry_sel,
  input  logic                       retry_grant
);

  localparam int DEPTH = 4;

  logic restart;
  assign restart = clear | walk_stop | walk_start;

  // Walk state. raw_q and retry_q are never set together.
  ptr_t                 last_q;
  logic                 retry_q;
  ptr_t                 retry_ptr_q;
  logic                 raw_q;
  ptr_t                 raw_ptr_q;
  logic [NUM_BANKS-1:0] raw_sel_q;
  logic                 raw_last_q;
  logic                 data_q;
  logic                 data_hit_q;
  ptr_t                 data_ptr_q;
  logic [NUM_BANKS-1:0] data_sel_q;
  ptr_t                 data_next_q;
  logic                 data_eob_q;

  assign reading   = raw_q;
  assign check_ptr = raw_ptr_q;

  // Room ahead of the reader
  logic [2:0] fifo_count;
  logic       room;

  assign room = (fifo_count + 3'(raw_q) + 3'(data_q)) < 3'(DEPTH);

  function automatic logic [NUM_BANKS-1:0] bank_onehot(input ptr_t ptr);
    logic [NUM_BANKS-1:0] result;
    for (int m = 0; m < NUM_BANKS; m++) begin
      result[m] = ptr[11:8] == 4'(m);
    end
    return result;
  endfunction

  // Next pointer and eob from the macro that holds the current read
  ptr_t                 raw_next;
  logic                 raw_eob;
  logic [NUM_BANKS-1:0] next_sel;

  always_comb begin
    raw_next = '0;
    raw_eob  = 1'b0;
    for (int m = 0; m < NUM_BANKS; m++) begin
      raw_next = raw_next | ({PTR_W{raw_sel_q[m]}} & mem_raw[m][11:0]);
      raw_eob  = raw_eob | (raw_sel_q[m] & mem_raw[m][18]);
    end
    next_sel = bank_onehot(raw_next);
  end

  // A hit on the entry in the data stage drops it, and with it the read
  // made from its data, which is now at the pins.
  logic kill;
  assign kill = data_q & data_hit_q;

  // Continuation. The claim is made from registers, and eob only decides
  // whether a granted read counts, so that the raw data reaches the memories
  // through the pointer select alone. A memory granted to an entry with eob
  // set reads a row nobody uses. A restart does not withdraw the claim, to
  // keep walk_start and walk_stop out of the loop; the read is issued and its
  // data dropped.
  logic more;
  logic issued;

  assign cont_claim = raw_q & ~kill & ~raw_last_q & room;
  assign cont_cell  = raw_next;
  assign more       = raw_q & ~kill & ~raw_last_q & ~raw_eob;
  assign issued     = cont_grant & ~raw_eob;

  // After a read the retry pointer is the cell its data named, which
  // raw_ptr_q already holds in the next cycle. We point at raw_ptr_q then
  // instead of loading the raw data into the retry register as well, because
  // that load sat behind the restart and kill priority on the macro pins.
  logic follow_q;
  ptr_t retry_cell;

  assign retry_cell  = follow_q ? raw_ptr_q : retry_ptr_q;
  assign retry_valid = retry_q & room & ~kill;
  assign retry_ptr   = retry_cell;

  // Retry bank, one-hot from registers
  logic [NUM_BANKS-1:0] retry_sel_q;

  assign retry_sel = follow_q ? raw_sel_q : retry_sel_q;

  always_ff @(posedge clk) begin
    if (core_rst || restart) begin
      raw_q   <= 1'b0;
      data_q  <= 1'b0;
      retry_q <= walk_start & ~clear;
    end else begin
      raw_q  <= issued | retry_grant;
      data_q <= raw_q & ~kill;
      if (kill || (more && !issued)) begin
        retry_q <= 1'b1;
      end else if (retry_grant) begin
        retry_q <= 1'b0;
      end
    end
  end

  // The read registers load in every cycle and matter only after an issue.
  // With a read at the pins the issue can only be its continuation, and
  // otherwise only the retry.
  always_ff @(posedge clk) begin
    if (restart) begin
      last_q      <= walk_last;
      retry_ptr_q <= walk_first;
      retry_sel_q <= bank_onehot(walk_first);
      follow_q    <= 1'b0;
    end else if (kill) begin
      retry_ptr_q <= data_ptr_q;
      retry_sel_q <= data_sel_q;
      follow_q    <= 1'b0;
    end else begin
      retry_ptr_q <= retry_cell;
      retry_sel_q <= retry_sel;
      follow_q    <= raw_q;
    end
    data_hit_q  <= check_hit;
    raw_ptr_q   <= raw_q ? raw_next : retry_cell;
    raw_sel_q   <= raw_q ? next_sel : retry_sel;
    raw_last_q  <= raw_q ? (raw_next == last_q) : (retry_cell == last_q);
    data_ptr_q  <= raw_ptr_q;
    data_sel_q  <= raw_sel_q;
    data_next_q <= raw_next;
    data_eob_q  <= raw_eob;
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
  // drive the enables of every entry.
  logic [DEPTH-1:0][19:0] entry_q;
  logic [1:0]             write_index_q;
  logic [1:0]             read_index_q;
  logic [2:0]             fifo_count_q;
  logic                   push;
  logic                   pop;
  logic                   fifo_valid;
  logic [19:0]            fifo_head;

  assign push       = data_q & ~data_hit_q;
  assign pop        = walk_valid & walk_ready;
  assign fifo_count = fifo_count_q;
  assign fifo_valid = fifo_count_q != 3'd0;
  assign fifo_head  = entry_q[read_index_q];

  always_ff @(posedge clk) begin
    if (core_rst || restart) begin
      write_index_q <= '0;
      read_index_q  <= '0;
      fifo_count_q  <= '0;
    end else begin
      if (push) begin
        write_index_q <= write_index_q + 2'd1;
      end
      if (pop) begin
        read_index_q <= read_index_q + 2'd1;
      end
      fifo_count_q <= fifo_count_q + 3'(push) - 3'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry_q[write_index_q] <= {data_rest[6], data_eob_q, data_rest[5:0], data_next_q};
    end
  end

  // The head entry's cell is the next field of the entry before it
  ptr_t head_ptr_q;

  always_ff @(posedge clk) begin
    if (restart) begin
      head_ptr_q <= walk_first;
    end else if (pop) begin
      head_ptr_q <= fifo_head[11:0];
    end
  end

  assign walk_valid = fifo_valid;
  assign walk_ptr   = head_ptr_q;

  always_comb begin
    walk_link         = '0;
    walk_link.next    = fifo_head[11:0];
    walk_link.fill_m1 = fifo_head[16:12];
    walk_link.eop     = fifo_head[17];
    walk_link.eob     = fifo_head[18];
    walk_link.parity  = fifo_head[19];
  end

endmodule
