// One chain walker of the link manager. The raw macro data of each read gives
// the next cell, which we offer to its memory as a continuation in the same
// cycle. A continuation that loses, or that has no room ahead of the reader,
// waits in a registered retry. Entries reach the reader through a four-entry
// FIFO of link fields, and the cell pointer of the head entry is kept apart.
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

  // Reads towards the memories, and whether each candidate meets a
  // pending link write
  input  logic                       cont_hit,
  input  logic                       retry_hit,
  output logic                       kill,
  output ptr_t                       cont_ptr,
  output logic [NUM_BANKS-1:0]       cont_req,
  output logic [7:0]                 cont_row,
  input  logic                       cont_grant,
  output logic                       retry_valid,
  output ptr_t                       retry_ptr,
  input  logic                       retry_grant
);

  localparam int DEPTH = 4;

  logic restart;
  assign restart = clear | walk_stop | walk_start;

  // Walk state
  ptr_t                 last_q;
  logic                 retry_q;
  ptr_t                 retry_ptr_q;
  logic                 raw_q;
  ptr_t                 raw_ptr_q;
  logic [NUM_BANKS-1:0] raw_sel_q;
  logic                 raw_last_q;
  logic                 raw_hit_q;
  logic                 data_q;
  logic [NUM_BANKS-1:0] data_sel_q;
  ptr_t                 data_next_q;
  logic                 data_eob_q;

  // Room ahead of the reader
  logic [2:0] fifo_count;
  logic       room;

  assign room = (fifo_count + 3'(raw_q) + 3'(data_q)) < 3'(DEPTH);

  // Next pointer and eob from the macro that holds the current read
  ptr_t raw_next;
  logic raw_eob;

  always_comb begin
    raw_next = '0;
    raw_eob  = 1'b0;
    for (int m = 0; m < NUM_BANKS; m++) begin
      raw_next = raw_next | ({PTR_W{raw_sel_q[m]}} & mem_raw[m][11:0]);
      raw_eob  = raw_eob | (raw_sel_q[m] & mem_raw[m][18]);
    end
  end

  // Continuation. A restart does not withdraw it, to keep walk_start and
  // walk_stop out of the loop; the read is issued and its data dropped.
  logic more;
  logic go;

  assign kill     = raw_q & raw_hit_q;
  assign cont_ptr = raw_next;
  assign more     = raw_q & ~raw_hit_q & ~raw_last_q & ~raw_eob;
  assign go       = more & room;
  assign cont_row = raw_next[7:0];

  always_comb begin
    for (int m = 0; m < NUM_BANKS; m++) begin
      cont_req[m] = go & (raw_next[11:8] == 4'(m));
    end
  end

  assign retry_valid = retry_q & room;
  assign retry_ptr   = retry_ptr_q;

  // Issue
  logic                 issue;
  ptr_t                 issue_ptr;
  logic [NUM_BANKS-1:0] retry_sel;

  always_comb begin
    for (int m = 0; m < NUM_BANKS; m++) begin
      retry_sel[m] = retry_ptr_q[11:8] == 4'(m);
    end
  end

  // Both candidates are compared ahead of the grant, which only selects
  logic cont_last;
  logic retry_last;

  assign cont_last  = raw_next == last_q;
  assign retry_last = retry_ptr_q == last_q;
  assign issue      = cont_grant | retry_grant;
  assign issue_ptr = cont_grant ? raw_next : retry_ptr_q;

  always_ff @(posedge clk) begin
    if (core_rst || restart) begin
      raw_q   <= 1'b0;
      data_q  <= 1'b0;
      retry_q <= walk_start & ~clear;
    end else begin
      raw_q  <= issue;
      data_q <= raw_q & ~raw_hit_q;
      if (raw_q && (raw_hit_q || (more && !cont_grant))) begin
        retry_q <= 1'b1;
      end else if (retry_grant) begin
        retry_q <= 1'b0;
      end
    end
  end

  // A killed read is repeated for the same cell, because a write to it was
  // still pending when the macro read it.
  always_ff @(posedge clk) begin
    if (restart) begin
      last_q      <= walk_last;
      retry_ptr_q <= walk_first;
    end else if (raw_q && raw_hit_q) begin
      retry_ptr_q <= raw_ptr_q;
    end else if (more && !cont_grant) begin
      retry_ptr_q <= raw_next;
    end
    if (issue) begin
      raw_ptr_q  <= issue_ptr;
      raw_sel_q  <= cont_grant ? cont_req : retry_sel;
      raw_last_q <= cont_grant ? cont_last : retry_last;
      raw_hit_q  <= cont_grant ? cont_hit : retry_hit;
    end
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
  logic                   pop;
  logic                   fifo_valid;
  logic [19:0]            fifo_head;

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
      if (data_q) begin
        write_index_q <= write_index_q + 2'd1;
      end
      if (pop) begin
        read_index_q <= read_index_q + 2'd1;
      end
      fifo_count_q <= fifo_count_q + 3'(data_q) - 3'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (data_q) begin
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
