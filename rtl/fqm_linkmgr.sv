// Link and free-list manager: the 16 link memories, eight free lists with
// prefetch FIFOs, the allocators' offer registers, splices, link writes and
// the chain walkers. Link writes wait in one register per writer (with a skid
// entry behind it), per free list or for hint rewrites, move oldest first into
// a one-entry write stage at their memory, and issue from there. Every memory picks one
// operation a cycle from registered requests, walk reads included, so no path
// runs from a macro's pins to another macro's address in one cycle. A link
// write also stores a hint, the cell that the writer's allocator handed out
// after the written next cell, which lets the walkers keep two reads going,
// and an append rewrites the hint before the old tail.
module fqm_linkmgr
  import fqm_pkg::*;
#(
  parameter int NUM_ENGINES = 4
) (
  input  logic                            clk,
  input  logic                            core_rst,
  input  logic                            scan_en,

  // Initialization and pool size
  input  logic                            init_start,
  output logic                            init_done,
  output logic [COUNT_W-1:0]              free_count,

  // Allocation
  output logic [NUM_ENGINES:0]            alloc_valid,
  output ptr_t [NUM_ENGINES:0]            alloc_ptr,
  input  logic [NUM_ENGINES:0]            alloc_take,

  // Engine dispatch, for the cells each block will take
  input  logic [NUM_ENGINES-1:0]          dispatch,
  input  logic [15:0]                     dispatch_bytes,

  // Walks
  input  logic [NUM_ENGINES:0]            walk_start,
  input  ptr_t [NUM_ENGINES:0]            walk_first,
  input  ptr_t [NUM_ENGINES:0]            walk_last,
  input  logic [NUM_ENGINES:0]            walk_stop,
  output logic [NUM_ENGINES:0]            walk_valid,
  output ptr_t [NUM_ENGINES:0]            walk_ptr,
  output link_t [NUM_ENGINES:0]           walk_link,
  input  logic [NUM_ENGINES:0]            walk_ready,

  // Link writes
  input  logic [NUM_ENGINES+1:0]          lw_valid,
  input  ptr_t [NUM_ENGINES+1:0]          lw_ptr,
  input  link_t [NUM_ENGINES+1:0]         lw_data,
  output logic [NUM_ENGINES+1:0]          lw_ready,

  // Splices
  input  logic [NUM_ENGINES+1:0]          sp_valid,
  input  ptr_t [NUM_ENGINES+1:0]          sp_head,
  input  ptr_t [NUM_ENGINES+1:0]          sp_tail,
  input  logic [NUM_ENGINES+1:0][COUNT_W-1:0] sp_count,
  output logic [NUM_ENGINES+1:0]          sp_ready,

  // Parity
  input  logic                            err_inject,
  output logic                            parity_err,

  // BIST
  input  logic                            bist_sel,
  input  bist_cmd_t                       bist_cmd,
  output logic [NUM_BANKS-1:0]            bist_fail,
  output logic [NUM_BANKS-1:0][10:0]      bist_fail_addr
);

  localparam int NE  = NUM_ENGINES;
  localparam int NR  = NE + 1;
  localparam int NA  = NE + 1;
  localparam int NLW = NE + 2;
  localparam int NS  = NE + 2;
  localparam int NB  = NUM_BANKS;
  localparam int NL  = NUM_LISTS;
  localparam int NWS = NLW + NL + 1;
  localparam int SPLICE_SRC = NLW;
  localparam int REHINT_SRC = NLW + NL;

  // Pending write entry: hint, eob, eop, fill_m1 and next. Parity is added
  // at the memory, from the write stage, to keep the XOR tree off the write
  // inputs.
  localparam int WORD_W = 31;

  function automatic logic [NB-1:0] bank_onehot(input ptr_t ptr);
    logic [NB-1:0] result;
    for (int m = 0; m < NB; m++) begin
      result[m] = ptr[11:8] == 4'(m);
    end
    return result;
  endfunction

  function automatic logic [WORD_W-1:0] stored_word(input ptr_t hint, input ptr_t next, input logic [4:0] fill_m1, input logic eop, input logic eob);
    return {hint, eob, eop, fill_m1, next};
  endfunction

  function automatic logic [31:0] memory_word(input logic [WORD_W-1:0] word, input logic flip);
    return {(^word) ^ flip, word};
  endfunction

  // Initialization, started a cycle after init_start
  logic       init_q;
  logic       init_busy_q;
  logic [7:0] init_row_q;
  logic       init_done_q;
  logic       init_done_next;
  logic       init_last;
  logic       traffic;

  assign init_last      = init_busy_q & (init_row_q == 8'hff);
  assign init_done_next = ~init_start & ~init_q & (init_done_q | init_last);
  assign traffic        = init_done_q;
  assign init_done      = init_done_q;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      init_q      <= 1'b0;
      init_busy_q <= 1'b0;
      init_done_q <= 1'b0;
      init_row_q  <= '0;
    end else begin
      init_q      <= init_start;
      init_done_q <= init_done_next;
      if (init_q) begin
        init_busy_q <= 1'b1;
        init_row_q  <= '0;
      end else if (init_busy_q) begin
        init_row_q <= init_row_q + 8'd1;
        if (init_last) begin
          init_busy_q <= 1'b0;
        end
      end
    end
  end

  // Memory ports
  logic [NB-1:0]       mem_ce;
  logic [NB-1:0]       mem_we;
  logic [NB-1:0][7:0]  mem_addr;
  logic [NB-1:0][31:0] mem_wdata;
  logic [NB-1:0][31:0] mem_raw;
  logic [NB-1:0][31:0] mem_rdata;

  // Write registers, one per link writer, one per free list for splice link
  // writes and one for hint rewrites, and a skid entry behind each link
  // writer's register. Slots 0 to NWS-1 are the registers (splices from
  // SPLICE_SRC, then REHINT_SRC), slots NWS and up the skid entries.
  localparam int NSLOT = NWS + NLW;

  logic [NWS-1:0]              write_valid_q;
  ptr_t [NWS-1:0]              write_ptr_q;
  logic [NWS-1:0][NB-1:0]      write_sel_q;
  logic [NWS-1:0][WORD_W-1:0]  write_word_q;
  logic [NLW-1:0]              skid_valid_q;
  ptr_t [NLW-1:0]              skid_ptr_q;
  logic [NLW-1:0][WORD_W-1:0]  skid_word_q;
  logic [NLW-1:0]              lw_ready_q;
  logic [NSLOT-1:0][NSLOT-1:0] older_q;
  logic [NWS-1:0]              write_issue;
  logic [NWS-1:0]              write_accept;
  ptr_t [NWS-1:0]              write_new_ptr;
  logic [NWS-1:0][WORD_W-1:0]  write_new_word;
  ptr_t [NLW-1:0]              write_hint;
  logic                        rehint_valid_q;
  ptr_t                        rehint_cell_q;
  ptr_t                        rehint_next_q;
  ptr_t                        rehint_hint_q;

  // Write stage, one entry per memory
  logic [NB-1:0]              stage_valid_q;
  logic [NB-1:0][7:0]         stage_row_q;
  logic [NB-1:0][WORD_W-1:0]  stage_word_q;
  logic [NB-1:0]              stage_flip_q;
  logic [NB-1:0]              stage_free;
  logic [NB-1:0]              stage_fill;
  logic [NB-1:0]              stage_issue;

  // Walkers
  ptr_t [NR-1:0]         check_ptr;
  logic [NR-1:0][NB-1:0] check_sel;
  logic [NR-1:0]         check_hit;
  logic [NR-1:0]         walk_read_valid;
  ptr_t [NR-1:0]         walk_read_ptr;
  logic [NR-1:0][NB-1:0] walk_read_sel;
  logic [NR-1:0]         walk_read_waited;
  logic [NR-1:0]         walk_read_grant;

  for (genvar r = 0; r < NR; r++) begin : g_walker
    fqm_walker u_walker (
      .clk         (clk),
      .core_rst    (core_rst),
      .clear       (init_q),
      .walk_start  (walk_start[r]),
      .walk_first  (walk_first[r]),
      .walk_last   (walk_last[r]),
      .walk_stop   (walk_stop[r]),
      .walk_valid  (walk_valid[r]),
      .walk_ptr    (walk_ptr[r]),
      .walk_link   (walk_link[r]),
      .walk_ready  (walk_ready[r]),
      .mem_raw     (mem_raw),
      .mem_rdata   (mem_rdata),
      .check_ptr   (check_ptr[r]),
      .check_sel   (check_sel[r]),
      .check_hit   (check_hit[r]),
      .read_valid  (walk_read_valid[r]),
      .read_ptr    (walk_read_ptr[r]),
      .read_sel    (walk_read_sel[r]),
      .read_waited (walk_read_waited[r]),
      .read_grant  (walk_read_grant[r])
    );
  end

  // A walk read that met a pending link write to its cell is repeated. The
  // check is made from the walker's registered pointer in the cycle the data
  // leaves the macro, one cycle after the issue, so the writes accepted at
  // the read's own edge are already in the registers. The walker acts on the
  // result one cycle later, which keeps the compare out of the walk loop.
  always_comb begin
    for (int r = 0; r < NR; r++) begin
      check_hit[r] = 1'b0;
      for (int m = 0; m < NB; m++) begin
        check_hit[r] = check_hit[r] | (check_sel[r][m] & stage_valid_q[m] & (stage_row_q[m] == check_ptr[r][7:0]));
      end
      for (int w = 0; w < NLW; w++) begin
        check_hit[r] = check_hit[r] | (write_valid_q[w] & (write_ptr_q[w] == check_ptr[r]))
                                    | (skid_valid_q[w] & (skid_ptr_q[w] == check_ptr[r]));
      end
    end
  end

  // Free lists
  logic               splice_fast;
  logic               splice_load;
  logic               splice_link;
  logic [2:0]         list_sel_q;
  ptr_t               splice_head;
  ptr_t               splice_tail;
  logic [COUNT_W-1:0] splice_count;

  logic               add_valid_q;
  logic               add_fast_q;
  logic [NL-1:0]      add_here_q;
  logic [COUNT_W-1:0] add_count_q;
  logic [COUNT_W-1:0] add_term_q;

  logic [NL-1:0] list_hold;
  logic [NL-1:0] list_pop_last;
  logic [NL-1:0] list_read_req;
  ptr_t [NL-1:0] list_read_ptr;
  logic [NL-1:0][NB-1:0] list_read_sel;
  logic [NL-1:0] list_read_grant;
  logic [NL-1:0] list_empty;
  ptr_t [NL-1:0] list_tail;
  logic [NL-1:0] fifo_valid;
  ptr_t [NL-1:0] fifo_ptr;
  logic [NL-1:0] fifo_take;

  for (genvar k = 0; k < NL; k++) begin : g_list
    // Each list has its own copy of the traffic flag, which reaches the
    // memory arbitration through the list's request
    logic traffic_list_q;

    always_ff @(posedge clk) begin
      if (core_rst) begin
        traffic_list_q <= 1'b0;
      end else begin
        traffic_list_q <= init_done_next;
      end
    end

    fqm_freelist u_list (
      .clk          (clk),
      .core_rst     (core_rst),
      .clear        (init_q),
      .enable       (traffic_list_q),
      .init_load    (init_last),
      .init_head    (ptr_t'({4'(2 * k), 8'h00})),
      .init_tail    (ptr_t'({4'(2 * k + 1), 8'hff})),
      .splice_load  (splice_load & (list_sel_q == 3'(k))),
      .splice_fast  (splice_fast & (list_sel_q == 3'(k))),
      .splice_link  (splice_link & (list_sel_q == 3'(k))),
      .splice_head  (splice_head),
      .splice_tail  (splice_tail),
      .add_valid    (add_here_q[k]),
      .add_fast     (add_fast_q),
      .add_count    (add_count_q),
      .hold         (list_hold[k]),
      .pop_last     (list_pop_last[k]),
      .read_req     (list_read_req[k]),
      .read_ptr     (list_read_ptr[k]),
      .read_sel     (list_read_sel[k]),
      .read_grant   (list_read_grant[k]),
      .mem_rdata    (mem_rdata),
      .empty        (list_empty[k]),
      .tail         (list_tail[k]),
      .fifo_valid   (fifo_valid[k]),
      .fifo_ptr     (fifo_ptr[k]),
      .fifo_take    (fifo_take[k])
    );
  end

  // A list's head read is repeated when any write to the head's memory was
  // pending, checked in the cycle the data is at the pins. The flag of each
  // memory is registered and also takes the link writes accepted at that
  // edge, so it covers every write accepted up to the edge at which the macro
  // sampled the read. Comparing whole cells would cost eight lists a compare
  // against every write slot, and a repeated pop is cheap. The list's own
  // splice link write may target the head, so that one counts as a hit for
  // the list as a whole while it waits in its register.
  logic [NB-1:0] write_here;
  logic [NB-1:0] write_here_q;

  always_comb begin
    write_here = stage_valid_q;
    for (int x = 0; x < NWS; x++) begin
      write_here = write_here | (write_sel_q[x] & {NB{write_valid_q[x]}});
    end
    for (int w = 0; w < NLW; w++) begin
      write_here = write_here | (bank_onehot(skid_ptr_q[w]) & {NB{skid_valid_q[w]}})
                              | (bank_onehot(lw_ptr[w]) & {NB{write_accept[w]}});
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst || init_q) begin
      write_here_q <= '0;
    end else begin
      write_here_q <= write_here;
    end
  end

  always_comb begin
    for (int k = 0; k < NL; k++) begin
      list_hold[k] = write_valid_q[SPLICE_SRC + k] | (|(write_here_q & list_read_sel[k]));
    end
  end

  // Splice mode, decided from registers before the request is seen
  logic          pool_empty;
  logic          free_zero_q;
  logic          mode_fast;
  logic          mode_load;
  logic          splice_open;
  logic [NS-1:0] splice_grant;
  logic          splice_any;

  assign pool_empty  = free_zero_q & ~add_valid_q;
  assign mode_fast   = pool_empty;
  assign mode_load   = ~pool_empty & (list_empty[list_sel_q] | list_pop_last[list_sel_q]);
  // Whether a splice only loads a list head is known late, so every splice
  // but the fast path waits while the chosen list's splice link write is
  // pending. The lists take splices in rotation, so each register has eight
  // cycles to issue before its list comes round again.
  assign splice_open = traffic & (pool_empty | ~write_valid_q[SPLICE_SRC + 32'(list_sel_q)]);

  fqm_rr_arb #(
    .N (NS)
  ) u_splice_arb (
    .clk      (clk),
    .core_rst (core_rst),
    .req      (sp_valid & {NS{splice_open}}),
    .grant    (splice_grant)
  );

  assign sp_ready    = splice_grant;
  assign splice_any  = |splice_grant;
  assign splice_fast = splice_any & mode_fast;
  assign splice_load = splice_any & mode_load;
  assign splice_link = splice_any & ~mode_fast & ~mode_load;

  always_comb begin
    splice_head  = '0;
    splice_tail  = '0;
    splice_count = '0;
    for (int s = 0; s < NS; s++) begin
      splice_head  = splice_head  | ({PTR_W{splice_grant[s]}} & sp_head[s]);
      splice_tail  = splice_tail  | ({PTR_W{splice_grant[s]}} & sp_tail[s]);
      splice_count = splice_count | ({COUNT_W{splice_grant[s]}} & sp_count[s]);
    end
  end

  // The spliced count reaches the list and free_count a cycle later. Each
  // list also gets its own registered flag, because the list's pop request
  // waits for it on the way to the memory arbitration.
  always_ff @(posedge clk) begin
    if (core_rst || init_q) begin
      list_sel_q  <= '0;
      add_valid_q <= 1'b0;
      add_here_q  <= '0;
    end else begin
      add_valid_q <= splice_any;
      for (int k = 0; k < NL; k++) begin
        add_here_q[k] <= splice_any & (list_sel_q == 3'(k));
      end
      if (splice_any) begin
        list_sel_q <= list_sel_q + 3'd1;
      end
    end
    add_fast_q  <= splice_fast;
    add_count_q <= splice_count;
  end

  always_ff @(posedge clk) begin
    if (core_rst || init_q || !splice_any || mode_fast) begin
      add_term_q <= '0;
    end else begin
      add_term_q <= splice_count;
    end
  end

  // Write registers. lw_ready comes from a flop: a writer may send while its
  // skid entry is empty, and the write lands in the register if that is free
  // or moving to its stage, else in the skid entry.
  logic [NLW-1:0] write_free;
  logic [NLW-1:0] skid_move;
  logic [NLW-1:0] load_main;
  logic [NLW-1:0] load_skid;

  always_comb begin
    for (int w = 0; w < NLW; w++) begin
      write_accept[w]   = lw_valid[w] & lw_ready_q[w];
      write_new_ptr[w]  = lw_ptr[w];
      write_new_word[w] = stored_word(write_hint[w], lw_data[w].next, lw_data[w].fill_m1, lw_data[w].eop, lw_data[w].eob);
      write_free[w]     = ~write_valid_q[w] | write_issue[w];
      skid_move[w]      = skid_valid_q[w] & write_free[w];
      load_main[w]      = write_accept[w] & write_free[w];
      load_skid[w]      = write_accept[w] & ~write_free[w];
    end
    for (int k = 0; k < NL; k++) begin
      write_accept[SPLICE_SRC + k]   = splice_link & (list_sel_q == 3'(k));
      write_new_ptr[SPLICE_SRC + k]  = list_tail[k];
      write_new_word[SPLICE_SRC + k] = stored_word(splice_head, splice_head, 5'd0, 1'b0, 1'b0);
    end
    write_accept[REHINT_SRC]   = rehint_valid_q & ~write_valid_q[REHINT_SRC];
    write_new_ptr[REHINT_SRC]  = rehint_cell_q;
    write_new_word[REHINT_SRC] = stored_word(rehint_hint_q, rehint_next_q, 5'd31, 1'b0, 1'b0);
  end

  assign lw_ready = lw_ready_q;

  always_ff @(posedge clk) begin
    if (core_rst || init_q) begin
      write_valid_q <= '0;
      skid_valid_q  <= '0;
      lw_ready_q    <= '0;
    end else begin
      for (int w = 0; w < NLW; w++) begin
        write_valid_q[w] <= (write_valid_q[w] & ~write_issue[w]) | skid_valid_q[w] | write_accept[w];
        skid_valid_q[w]  <= (skid_valid_q[w] & ~write_free[w]) | load_skid[w];
        lw_ready_q[w]    <= (traffic | init_last) & ~init_start & ~((skid_valid_q[w] & ~write_free[w]) | load_skid[w]);
      end
      for (int x = SPLICE_SRC; x < NWS; x++) begin
        write_valid_q[x] <= (write_valid_q[x] & ~write_issue[x]) | write_accept[x];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < NLW; w++) begin
      if (skid_move[w]) begin
        write_ptr_q[w]  <= skid_ptr_q[w];
        write_sel_q[w]  <= bank_onehot(skid_ptr_q[w]);
        write_word_q[w] <= skid_word_q[w];
      end else if (load_main[w]) begin
        write_ptr_q[w]  <= write_new_ptr[w];
        write_sel_q[w]  <= bank_onehot(write_new_ptr[w]);
        write_word_q[w] <= write_new_word[w];
      end
      if (load_skid[w]) begin
        skid_ptr_q[w]  <= write_new_ptr[w];
        skid_word_q[w] <= write_new_word[w];
      end
    end
    for (int x = SPLICE_SRC; x < NWS; x++) begin
      if (write_accept[x]) begin
        write_ptr_q[x]  <= write_new_ptr[x];
        write_sel_q[x]  <= bank_onehot(write_new_ptr[x]);
        write_word_q[x] <= write_new_word[x];
      end
    end
  end

  // Write order. Every pending write knows which ones were accepted before
  // it (same-cycle arrivals are ordered by slot), and only the oldest write
  // held for a memory moves to its stage. Two writes to one cell therefore
  // reach the memory in the order they were accepted, without comparing
  // cells. An entry that moves from a skid slot to its register takes its
  // row and column along.
  logic [NSLOT-1:0]      slot_occupied;
  logic [NSLOT-1:0][3:0] slot_bank;
  logic [NSLOT-1:0]      slot_new;
  logic [NSLOT-1:0]      slot_kept;
  logic [NSLOT-1:0]      slot_moved;
  logic [NWS-1:0]        write_blocked;
  logic [NWS-1:0]        write_oldest;

  always_comb begin
    for (int x = 0; x < NWS; x++) begin
      slot_occupied[x] = write_valid_q[x];
      slot_bank[x]     = write_ptr_q[x][11:8];
    end
    for (int w = 0; w < NLW; w++) begin
      slot_occupied[NWS + w] = skid_valid_q[w];
      slot_bank[NWS + w]     = skid_ptr_q[w][11:8];
    end
    for (int x = 0; x < NWS; x++) begin
      write_blocked[x] = 1'b0;
      for (int y = 0; y < NSLOT; y++) begin
        write_blocked[x] = write_blocked[x] | (older_q[x][y] & slot_occupied[y] & (slot_bank[y] == slot_bank[x]));
      end
      write_oldest[x] = write_valid_q[x] & ~write_blocked[x];
      write_issue[x]  = write_oldest[x] & (|(write_sel_q[x] & stage_free));
    end
  end

  always_comb begin
    for (int x = 0; x < NWS; x++) begin
      slot_moved[x] = 1'b0;
      slot_kept[x]  = write_valid_q[x] & ~write_issue[x];
      slot_new[x]   = (x >= SPLICE_SRC) ? write_accept[x] : 1'b0;
    end
    for (int w = 0; w < NLW; w++) begin
      slot_kept[NWS + w]  = skid_valid_q[w] & ~write_free[w];
      slot_moved[NWS + w] = 1'b0;
      slot_new[NWS + w]   = load_skid[w];
      slot_new[w]         = load_main[w];
      slot_moved[w]       = skid_move[w];
    end
  end

  // Rows and columns after a skid entry moves up
  logic [NSLOT-1:0][NSLOT-1:0] older_rows;
  logic [NSLOT-1:0][NSLOT-1:0] older_moved;

  always_comb begin
    older_rows = older_q;
    for (int w = 0; w < NLW; w++) begin
      if (skid_move[w]) begin
        older_rows[w] = older_q[NWS + w];
      end
    end
    older_moved = older_rows;
    for (int x = 0; x < NSLOT; x++) begin
      for (int w = 0; w < NLW; w++) begin
        if (skid_move[w]) begin
          older_moved[x][w] = older_rows[x][NWS + w];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int x = 0; x < NSLOT; x++) begin
      for (int y = 0; y < NSLOT; y++) begin
        if (core_rst || init_q || x == y) begin
          older_q[x][y] <= 1'b0;
        end else if (slot_new[x]) begin
          older_q[x][y] <= slot_kept[y] | slot_moved[y] | (slot_new[y] & (y < x));
        end else if (slot_kept[y] || slot_moved[y]) begin
          older_q[x][y] <= older_moved[x][y];
        end else begin
          older_q[x][y] <= 1'b0;
        end
      end
    end
  end

  // Stage fill. A memory's stage takes a write when it is empty, or when it
  // is sure to issue in this cycle, which is known from registers alone.
  // Only one write held for a memory is the oldest, so the data is picked
  // by that alone, and whether the stage is free only enables the load.
  logic [NB-1:0]             fill_any;
  logic [NB-1:0][7:0]        fill_row;
  logic [NB-1:0][WORD_W-1:0] fill_word;

  always_comb begin
    for (int m = 0; m < NB; m++) begin
      fill_any[m]  = 1'b0;
      fill_row[m]  = '0;
      fill_word[m] = '0;
      for (int x = 0; x < NWS; x++) begin
        fill_any[m]  = fill_any[m] | (write_oldest[x] & write_sel_q[x][m]);
        fill_row[m]  = fill_row[m] | ({8{write_oldest[x] & write_sel_q[x][m]}} & write_ptr_q[x][7:0]);
        fill_word[m] = fill_word[m] | ({WORD_W{write_oldest[x] & write_sel_q[x][m]}} & write_word_q[x]);
      end
      stage_fill[m] = fill_any[m] & stage_free[m];
    end
  end

  // Link parity error injection goes to the first write that enters a stage
  logic          inject_q;
  logic [NB-1:0] write_inject;

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int m = 0; m < NB; m++) begin
      write_inject[m] = inject_q & stage_fill[m] & ~seen;
      seen            = seen | stage_fill[m];
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      inject_q <= 1'b0;
    end else if (err_inject) begin
      inject_q <= 1'b1;
    end else if (|stage_fill) begin
      inject_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst || init_q) begin
      stage_valid_q <= '0;
    end else begin
      stage_valid_q <= (stage_valid_q & ~stage_issue) | stage_fill;
    end
    for (int m = 0; m < NB; m++) begin
      if (stage_fill[m]) begin
        stage_row_q[m]  <= fill_row[m];
        stage_word_q[m] <= fill_word[m];
        stage_flip_q[m] <= write_inject[m];
      end
    end
  end

  // Grants gathered from the memories
  logic [NB-1:0][NL-1:0]  list_grant_m;
  logic [NB-1:0]          walk_open;
  logic [NB-1:0]          parity_bad;

  always_comb begin
    list_read_grant = '0;
    for (int m = 0; m < NB; m++) begin
      list_read_grant = list_read_grant | list_grant_m[m];
    end
  end

  // Banks of the list reads
  logic [NL-1:0][NB-1:0] list_sel;

  always_comb begin
    for (int k = 0; k < NL; k++) begin
      list_sel[k] = list_read_sel[k] & {NB{list_read_req[k]}};
    end
  end

  // Walk reads. A memory is open to walks in a cycle when it has neither a
  // write to issue nor a list read, which depends on neither walker. Walkers
  // that ask for the same open memory are ordered from one rotating turn
  // shared by all memories, so every walker finds its grant from its own
  // select and the open flags, and the memories work out the same winner
  // from the requests. The grant then never waits for a memory's answer.
  localparam int TURN_W = (NR > 1) ? $clog2(NR) : 1;

  logic [TURN_W-1:0]     walk_turn_q;
  logic [NR-1:0][NR-1:0] walk_ahead;
  logic [NB-1:0][NR-1:0] walk_win;

  always_ff @(posedge clk) begin
    if (core_rst || walk_turn_q == TURN_W'(NR - 1)) begin
      walk_turn_q <= '0;
    end else begin
      walk_turn_q <= walk_turn_q + TURN_W'(1);
    end
  end

  always_comb begin
    for (int r = 0; r < NR; r++) begin
      for (int q = 0; q < NR; q++) begin
        walk_ahead[r][q] = ((q + NR - int'(walk_turn_q)) % NR) < ((r + NR - int'(walk_turn_q)) % NR);
      end
    end
  end

  always_comb begin
    for (int r = 0; r < NR; r++) begin
      walk_read_grant[r] = walk_read_valid[r] & (|(walk_read_sel[r] & walk_open));
      for (int q = 0; q < NR; q++) begin
        if (walk_ahead[r][q] && walk_read_valid[q] && (|(walk_read_sel[r] & walk_read_sel[q]))) begin
          walk_read_grant[r] = 1'b0;
        end
      end
    end
    for (int m = 0; m < NB; m++) begin
      for (int r = 0; r < NR; r++) begin
        walk_win[m][r] = walk_open[m] & walk_read_valid[r] & walk_read_sel[r][m];
        for (int q = 0; q < NR; q++) begin
          if (walk_ahead[r][q] && walk_read_valid[q] && walk_read_sel[q][m]) begin
            walk_win[m][r] = 1'b0;
          end
        end
      end
    end
  end

  for (genvar m = 0; m < NB; m++) begin : g_link
    // Copies of the initialization and traffic flags at every memory, because
    // the shared ones fan out across the whole cluster
    logic init_here_q;
    logic traffic_here_q;

    always_ff @(posedge clk) begin
      if (core_rst) begin
        init_here_q    <= 1'b0;
        traffic_here_q <= 1'b0;
      end else begin
        init_here_q    <= init_q | (init_here_q & (init_row_q != 8'hff));
        traffic_here_q <= init_done_next;
      end
    end

    // Read requests of this memory
    logic [NR-1:0] walk_req;
    logic [NR-1:0] walk_urgent;
    logic [NL-1:0] list_req;

    always_comb begin
      for (int r = 0; r < NR; r++) begin
        walk_req[r]    = walk_read_valid[r] & walk_read_sel[r][m];
        walk_urgent[r] = walk_req[r] & walk_read_waited[r];
      end
      for (int k = 0; k < NL; k++) begin
        list_req[k] = list_sel[k][m];
      end
    end

    // The staged write goes first unless a list read or a walk read that
    // has already waited a cycle lost to it in the last cycle, so that
    // reads and writes alternate under load. The write then sits out that
    // cycle even if the read has gone, which keeps every request out of the
    // write decision. A walk read in its first cycle does not make the write
    // wait, because the walkers read every cycle and would otherwise hold
    // back the link writes and, behind them, the pops. List reads go before
    // walk reads for the same reason, and rotate in a ring.
    logic          read_waited_q;
    logic          any_walk;
    logic          any_urgent;
    logic          any_list;
    logic          write_go;
    logic [NL-1:0] list_win;

    assign any_walk       = |walk_req;
    assign any_list       = |list_req;
    assign any_urgent     = any_list | (|walk_urgent);
    assign write_go       = traffic_here_q & stage_valid_q[m] & ~read_waited_q;
    assign walk_open[m]   = traffic_here_q & ~write_go & ~any_list;
    assign stage_free[m]  = ~stage_valid_q[m] | write_go;
    assign stage_issue[m] = write_go;

    always_ff @(posedge clk) begin
      if (core_rst || init_q) begin
        read_waited_q <= 1'b0;
      end else begin
        read_waited_q <= write_go & any_urgent;
      end
    end

    fqm_rr_arb #(
      .N (NL)
    ) u_list_arb (
      .clk      (clk),
      .core_rst (core_rst),
      .req      (list_req & {NL{traffic_here_q & ~write_go}}),
      .grant    (list_win)
    );

    assign list_grant_m[m] = list_win;

    // Pick. The walk rows come last, because the walkers' requests arrive
    // late.
    logic       pick_any;
    logic [7:0] pick_row;

    always_comb begin
      pick_any = write_go | (traffic_here_q & (any_list | any_walk));
      pick_row = {8{write_go}} & stage_row_q[m];
      for (int k = 0; k < NL; k++) begin
        pick_row = pick_row | ({8{list_win[k]}} & list_read_ptr[k][7:0]);
      end
      for (int r = 0; r < NR; r++) begin
        pick_row = pick_row | ({8{walk_win[m][r]}} & walk_read_ptr[r][7:0]);
      end
    end

    // Issue. The write data is the stage whatever the pick, because only
    // we_in decides whether it is written.
    ptr_t init_next;
    logic gate_en;

    assign init_next = (m % 2 == 0) ? ptr_t'({4'(m + 1), init_row_q}) : ptr_t'({4'(m - 1), init_row_q + 8'd1});

    assign mem_ce[m]    = init_here_q | pick_any;
    assign mem_we[m]    = init_here_q | write_go;
    assign mem_addr[m]  = init_here_q ? init_row_q : pick_row;
    assign mem_wdata[m] = init_here_q ? memory_word(stored_word(init_next, init_next, 5'd0, 1'b0, 1'b0), 1'b0)
                                      : memory_word(stage_word_q[m], stage_flip_q[m]);

    assign gate_en = init_here_q | stage_valid_q[m] | any_list | any_walk;

    // Parity of every functional read, taken from the output register. The
    // output register also feeds the walkers and the lists, so its bits are
    // spread out, and each byte's parity is registered before the four are
    // combined.
    logic       pick_read_q;
    logic       read_q;
    logic [3:0] parity_byte_q;

    always_ff @(posedge clk) begin
      if (core_rst) begin
        pick_read_q   <= 1'b0;
        read_q        <= 1'b0;
        parity_byte_q <= '0;
      end else begin
        pick_read_q <= ~init_here_q & pick_any & ~write_go;
        read_q      <= pick_read_q;
        for (int b = 0; b < 4; b++) begin
          parity_byte_q[b] <= read_q & (^mem_rdata[m][8*b +: 8]);
        end
      end
    end

    assign parity_bad[m] = ^parity_byte_q;

    fqm_mem_link u_mem (
      .clk            (clk),
      .core_rst       (core_rst),
      .scan_en        (scan_en),
      .gate_en        (gate_en),
      .ce             (mem_ce[m]),
      .we             (mem_we[m]),
      .addr           (mem_addr[m]),
      .wdata          (mem_wdata[m]),
      .rd_raw         (mem_raw[m]),
      .rd_data        (mem_rdata[m]),
      .bist_sel       (bist_sel),
      .bist_cmd       (bist_cmd),
      .bist_fail      (bist_fail[m]),
      .bist_fail_addr (bist_fail_addr[m])
    );
  end

  // Each memory registers its parity check before the 16 are combined
  logic [NB-1:0] parity_bad_q;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      parity_bad_q <= '0;
      parity_err   <= 1'b0;
    end else begin
      parity_bad_q <= parity_bad;
      parity_err   <= |parity_bad_q;
    end
  end

  // Offers. Each allocator has an offer register with a spare behind it, and
  // the spare is full only while the offer is. Every allocator with room for
  // another cell is matched with a prefetch FIFO from registered state alone:
  // enqueue first, then the engines with an empty offer, then the other
  // engines, the engines counted from a rotating start. A take therefore
  // never reaches the FIFOs. It only moves the spare or the new cell into the
  // offer, so an allocator can still take a cell every cycle. The allocators'
  // start moves once per turn of the lists' start, so that every engine meets
  // every list whatever NA.
  //
  // Every counted cell must stay within reach of whoever the pool admits. An
  // engine is filled only up to the cells its block has still to take, so an
  // idle engine holds none. Enqueue keeps its cells, but once the lists and
  // FIFOs are dry while an engine still waits, its offer is hidden and lent
  // to that engine, one cell a cycle.

  localparam int OWED_W = BLOCK_LEN_W - 4;

  logic [NA-1:0]         offer_valid_q;
  ptr_t [NA-1:0]         offer_ptr_q;
  logic [NA-1:0]         spare_valid_q;
  ptr_t [NA-1:0]         spare_ptr_q;
  logic                  extra_valid_q;
  ptr_t                  extra_ptr_q;
  logic [NA-1:0]         take;
  logic [NA-1:0]         eligible;
  logic [NA-1:0][1:0]    alloc_class;
  logic [NA-1:0][3:0]    alloc_pos;
  logic [NA-1:0][3:0]    alloc_rank;
  logic [NL-1:0][3:0]    fifo_pos;
  logic [NL-1:0][3:0]    fifo_rank;
  logic [NA-1:0][NL-1:0] refill;
  logic [NA-1:0]         refill_lent;
  logic [NA-1:0]         refill_any;
  ptr_t [NA-1:0]         refill_ptr;
  logic [3:0]            alloc_start_q;
  logic [2:0]            fifo_start_q;
  logic                  hide_q;
  logic                  lend;
  logic                  lent;

  assign take = alloc_take & offer_valid_q;
  assign lend = hide_q & offer_valid_q[0] & ~(|fifo_valid);
  assign lent = |refill_lent;

  // Cells owed to each engine's block, loaded a cycle after its dispatch
  logic [NE-1:0]             start_q;
  logic [15:0]               start_bytes_q;
  logic [NE-1:0][OWED_W-1:0] owed_q;
  logic [NE-1:0]             owed_any_q;

  always_ff @(posedge clk) begin
    if (core_rst || init_q) begin
      start_q <= '0;
    end else begin
      start_q <= dispatch;
    end
    if (|dispatch) begin
      start_bytes_q <= dispatch_bytes;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < NE; e++) begin
      if (core_rst || init_q) begin
        owed_q[e]     <= '0;
        owed_any_q[e] <= 1'b0;
      end else if (start_q[e]) begin
        owed_q[e]     <= OWED_W'(cells_for_bytes(start_bytes_q));
        owed_any_q[e] <= 1'b1;
      end else if (refill_any[e + 1]) begin
        owed_q[e]     <= owed_q[e] - OWED_W'(1);
        owed_any_q[e] <= owed_q[e] != OWED_W'(1);
      end
    end
  end

  // Enqueue's offer is hidden a cycle ahead, so that enqueue cannot take it
  // in the cycle it is lent.
  //
  // While three or more lists hold cells, the engines also leave the first
  // two FIFO heads in turn to enqueue, even with its registers full. Five
  // busy engines drain the FIFOs, and without these cells ingress stalls in
  // the cycles in which no list delivers. With fewer lists the engines could
  // see only reserved heads and wait for ever.
  logic [3:0] lists_held;
  logic [1:0] keep_q;

  always_comb begin
    lists_held = '0;
    for (int k = 0; k < NL; k++) begin
      lists_held = lists_held + 4'(!list_empty[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst || init_q) begin
      hide_q <= 1'b0;
      keep_q <= '0;
    end else begin
      hide_q <= (|owed_any_q) & ~(|fifo_valid) & (&list_empty);
      keep_q <= (lists_held >= 4'd3) ? 2'd2 : 2'd0;
    end
  end

  // Ranks
  always_comb begin
    eligible[0] = traffic & ~extra_valid_q & ~hide_q;
    for (int a = 1; a < NA; a++) begin
      eligible[a] = traffic & ~spare_valid_q[a] & owed_any_q[a - 1];
    end
    for (int a = 0; a < NA; a++) begin
      alloc_pos[a]   = (4'(a) >= alloc_start_q) ? 4'(a) - alloc_start_q : 4'(a + NA) - alloc_start_q;
      alloc_class[a] = {~eligible[a], offer_valid_q[a]};
    end
    alloc_rank[0] = '0;
    for (int a = 1; a < NA; a++) begin
      alloc_rank[a] = (keep_q != '0) ? 4'(keep_q) : 4'(eligible[0]);
      for (int b = 1; b < NA; b++) begin
        if (alloc_class[b] < alloc_class[a] || (alloc_class[b] == alloc_class[a] && alloc_pos[b] < alloc_pos[a])) begin
          alloc_rank[a] = alloc_rank[a] + 4'd1;
        end
      end
    end
    for (int k = 0; k < NL; k++) begin
      fifo_pos[k] = 4'(3'(k) - fifo_start_q);
    end
    for (int k = 0; k < NL; k++) begin
      fifo_rank[k] = '0;
      for (int j = 0; j < NL; j++) begin
        if (fifo_valid[j] && fifo_pos[j] < fifo_pos[k]) begin
          fifo_rank[k] = fifo_rank[k] + 4'd1;
        end
      end
    end

    // Match
    refill_lent[0] = 1'b0;
    for (int a = 1; a < NA; a++) begin
      refill_lent[a] = lend & eligible[a] & (alloc_rank[a] == '0);
    end
    for (int a = 0; a < NA; a++) begin
      refill_ptr[a] = {PTR_W{refill_lent[a]}} & offer_ptr_q[0];
      for (int k = 0; k < NL; k++) begin
        refill[a][k]  = eligible[a] & fifo_valid[k] & (alloc_rank[a] == fifo_rank[k]);
        refill_ptr[a] = refill_ptr[a] | ({PTR_W{refill[a][k]}} & fifo_ptr[k]);
      end
      refill_any[a] = (|refill[a]) | refill_lent[a];
    end
    fifo_take = '0;
    for (int a = 0; a < NA; a++) begin
      fifo_take = fifo_take | refill[a];
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst || init_q) begin
      alloc_start_q <= '0;
      fifo_start_q  <= '0;
    end else begin
      fifo_start_q <= fifo_start_q + 3'd1;
      if (fifo_start_q == 3'd7) begin
        alloc_start_q <= (alloc_start_q == 4'(NA - 1)) ? 4'd0 : alloc_start_q + 4'd1;
      end
    end
  end

  // Engines
  always_ff @(posedge clk) begin
    for (int a = 1; a < NA; a++) begin
      if (core_rst || init_q) begin
        offer_valid_q[a] <= 1'b0;
        spare_valid_q[a] <= 1'b0;
      end else if (spare_valid_q[a]) begin
        if (take[a]) begin
          offer_ptr_q[a]   <= spare_ptr_q[a];
          spare_valid_q[a] <= 1'b0;
        end
      end else if (offer_valid_q[a] && !take[a]) begin
        if (refill_any[a]) begin
          spare_valid_q[a] <= 1'b1;
          spare_ptr_q[a]   <= refill_ptr[a];
        end
      end else begin
        offer_valid_q[a] <= refill_any[a];
        offer_ptr_q[a]   <= refill_ptr[a];
      end
    end
  end

  // Enqueue has a second spare. Its three registers fill from the offer
  // down, a take or a loan shifts them up, and a new cell lands in the
  // first one left empty. With the pool empty, the spliced head goes
  // straight to its offer. Enqueue cannot take while its offer is hidden,
  // so the late take only selects within the other branch.
  logic shift;

  assign shift = hide_q ? lent : take[0];

  always_ff @(posedge clk) begin
    if (core_rst || init_q) begin
      offer_valid_q[0] <= 1'b0;
      spare_valid_q[0] <= 1'b0;
      extra_valid_q    <= 1'b0;
    end else if (splice_fast) begin
      offer_valid_q[0] <= 1'b1;
      offer_ptr_q[0]   <= splice_head;
    end else if (shift) begin
      offer_valid_q[0] <= spare_valid_q[0] | refill_any[0];
      offer_ptr_q[0]   <= spare_valid_q[0] ? spare_ptr_q[0] : refill_ptr[0];
      spare_valid_q[0] <= extra_valid_q | (spare_valid_q[0] & refill_any[0]);
      spare_ptr_q[0]   <= extra_valid_q ? extra_ptr_q : refill_ptr[0];
      extra_valid_q    <= extra_valid_q & refill_any[0];
      extra_ptr_q      <= refill_ptr[0];
    end else if (!offer_valid_q[0]) begin
      offer_valid_q[0] <= refill_any[0];
      offer_ptr_q[0]   <= refill_ptr[0];
    end else if (!spare_valid_q[0]) begin
      spare_valid_q[0] <= refill_any[0];
      spare_ptr_q[0]   <= refill_ptr[0];
    end else if (!extra_valid_q) begin
      extra_valid_q <= refill_any[0];
      extra_ptr_q   <= refill_ptr[0];
    end
  end

  assign alloc_valid = offer_valid_q & ~NA'(hide_q);
  assign alloc_ptr   = offer_ptr_q;

  // Hints. A writer links its cells in the order its allocator handed them
  // out, so the cell after the written next cell is most likely the one
  // taken after it, or the offer if next was the last take. The walkers
  // check every hint before they use the data it led to, so a wrong one only
  // costs a read. Splices store next as their hint, which is never right.
  localparam int HISTORY = 3;
  localparam int STARTS  = 4;
  localparam int APPEND  = NLW - 1;

  // The takes arrive late, so the history shifts one edge after a take,
  // from a copy of the offer, and the lookup adds the cell taken in the last
  // cycle in front of it.
  ptr_t [NA-1:0][HISTORY-1:0] taken_q;
  ptr_t [NA-1:0][HISTORY-1:0] taken;
  logic [NA-1:0]              took_q;
  ptr_t [NA-1:0]              took_ptr_q;

  always_ff @(posedge clk) begin
    for (int a = 0; a < NA; a++) begin
      if (core_rst) begin
        took_q[a]  <= 1'b0;
        taken_q[a] <= '0;
      end else begin
        took_q[a] <= take[a];
        if (took_q[a]) begin
          taken_q[a] <= {taken_q[a][HISTORY-2:0], took_ptr_q[a]};
        end
      end
      took_ptr_q[a] <= offer_ptr_q[a];
    end
  end

  always_comb begin
    for (int a = 0; a < NA; a++) begin
      taken[a] = took_q[a] ? {taken_q[a][HISTORY-2:0], took_ptr_q[a]} : taken_q[a];
    end
  end

  // An append links a new PDU behind a queue's old tail, and its hint is
  // the PDU's second cell. Enqueue's link write of a PDU's first cell is
  // the one that does not continue its previous write, and the last few
  // of those are kept with their next cell.
  ptr_t                last_next_q;
  ptr_t                last_cell_q;
  logic                last_open_q;
  logic                last_full_q;
  logic [STARTS-1:0]   start_valid_q;
  ptr_t [STARTS-1:0]   start_cell_q;
  ptr_t [STARTS-1:0]   start_next_q;
  logic                continues;
  logic                chain_start;

  assign continues   = lw_ptr[0] == last_next_q;
  assign chain_start = write_accept[0] & ~lw_data[0].eop & ~continues;

  always_ff @(posedge clk) begin
    if (core_rst || init_q) begin
      start_valid_q <= '0;
    end else if (chain_start) begin
      start_valid_q <= {start_valid_q[STARTS-2:0], 1'b1};
    end
    if (chain_start) begin
      start_cell_q <= {start_cell_q[STARTS-2:0], lw_ptr[0]};
      start_next_q <= {start_next_q[STARTS-2:0], lw_data[0].next};
    end
    if (write_accept[0] && !lw_data[0].eop) begin
      last_next_q <= lw_data[0].next;
      last_cell_q <= lw_ptr[0];
      last_full_q <= (lw_data[0].fill_m1 == 5'd31) & ~lw_data[0].eob;
    end
  end

  // Whether enqueue's last write was a cell inside a PDU. A tail write
  // clears it, so a tail is only paired with the write just before it.
  always_ff @(posedge clk) begin
    if (core_rst || init_q) begin
      last_open_q <= 1'b0;
    end else if (write_accept[0]) begin
      last_open_q <= ~lw_data[0].eop;
    end
  end

  // The cell before an old tail was written long before the join, with the
  // hint of whatever enqueue took next, so each append also rewrites that
  // entry with the new PDU's first cell as its hint. Enqueue's tail writes
  // leave the cell before each tail in a two-way table, and the append
  // looks it up a cycle after its acceptance. The rewrite stores next again,
  // so it must be accepted before the cell can be freed and written by its
  // next owner. It is dropped unless its register is free at the next edge,
  // which keeps it within two edges of the append.
  //
  // Tails waiting for a join were taken over a few rows of every bank, so
  // the set mixes the bank into the row, and the rest of the row is the tag.
  // A tail write picks its way in one cycle and writes it in the next, and
  // a hit frees its way a cycle after the lookup, so that no compare drives
  // the table's enables.
  localparam int SET_W = 6;
  localparam int TAG_W = 6;
  localparam int SETS  = 1 << SET_W;

  function automatic logic [SET_W-1:0] set_of(input ptr_t ptr);
    return {ptr[11:8] ^ ptr[5:2], ptr[1:0]};
  endfunction

  logic                               tail_note_q;
  logic                               tail_known_q;
  ptr_t                               tail_cell_q;
  ptr_t                               tail_before_q;
  logic                               fill_q;
  logic                               fill_known_q;
  logic [SET_W-1:0]                   fill_set_q;
  logic                               fill_way_q;
  logic [TAG_W-1:0]                   fill_tag_q;
  ptr_t                               fill_cell_q;
  logic [SETS-1:0][1:0]               before_valid_q;
  logic [SETS-1:0][1:0][TAG_W-1:0]    before_tag_q;
  ptr_t [SETS-1:0][1:0]               before_cell_q;
  logic [SETS-1:0]                    before_recent_q;
  logic                               join_q;
  logic [SET_W-1:0]                   join_set_q;
  ptr_t                               join_tail_q;
  ptr_t                               join_head_q;
  logic                               used_q;
  logic [SET_W-1:0]                   used_set_q;
  logic                               used_way_q;

  // Lookup of the old tail, and the way that a tail write takes: the one
  // that holds the same cell, else an empty one, else the older one
  logic [1:0]       join_hit;
  logic [SET_W-1:0] tail_set;
  logic [1:0]       tail_match;
  logic             tail_way;

  always_comb begin
    tail_set = set_of(tail_cell_q);
    for (int k = 0; k < 2; k++) begin
      join_hit[k]   = before_valid_q[join_set_q][k] & (before_tag_q[join_set_q][k] == join_tail_q[7:2]);
      tail_match[k] = before_valid_q[tail_set][k] & (before_tag_q[tail_set][k] == tail_cell_q[7:2]);
    end
    if (tail_match[0]) begin
      tail_way = 1'b0;
    end else if (tail_match[1]) begin
      tail_way = 1'b1;
    end else if (!before_valid_q[tail_set][0]) begin
      tail_way = 1'b0;
    end else if (!before_valid_q[tail_set][1]) begin
      tail_way = 1'b1;
    end else begin
      tail_way = ~before_recent_q[tail_set];
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst || init_q) begin
      tail_note_q    <= 1'b0;
      fill_q         <= 1'b0;
      join_q         <= 1'b0;
      used_q         <= 1'b0;
      rehint_valid_q <= 1'b0;
      before_valid_q <= '0;
    end else begin
      tail_note_q    <= write_accept[0] & lw_data[0].eop;
      fill_q         <= tail_note_q;
      join_q         <= write_accept[APPEND];
      used_q         <= join_q & (|join_hit);
      rehint_valid_q <= join_q & (|join_hit);
      if (used_q) begin
        before_valid_q[used_set_q][used_way_q] <= 1'b0;
      end
      if (fill_q) begin
        before_valid_q[fill_set_q][fill_way_q] <= fill_known_q;
      end
    end
    tail_known_q  <= continues & last_open_q & last_full_q;
    tail_cell_q   <= lw_ptr[0];
    tail_before_q <= last_cell_q;
    fill_known_q  <= tail_known_q;
    fill_set_q    <= tail_set;
    fill_way_q    <= tail_way;
    fill_tag_q    <= tail_cell_q[7:2];
    fill_cell_q   <= tail_before_q;
    if (fill_q) begin
      before_tag_q[fill_set_q][fill_way_q]  <= fill_tag_q;
      before_cell_q[fill_set_q][fill_way_q] <= fill_cell_q;
      before_recent_q[fill_set_q]           <= fill_way_q;
    end
    join_set_q    <= set_of(lw_ptr[APPEND]);
    join_tail_q   <= lw_ptr[APPEND];
    join_head_q   <= lw_data[APPEND].next;
    used_set_q    <= join_set_q;
    used_way_q    <= join_hit[1];
    rehint_cell_q <= before_cell_q[join_set_q][join_hit[1]];
    rehint_next_q <= join_tail_q;
    rehint_hint_q <= join_head_q;
  end

  always_comb begin
    for (int w = 0; w < NLW; w++) begin
      write_hint[w] = lw_data[w].next;
    end
    for (int i = STARTS - 1; i >= 0; i--) begin
      if (start_valid_q[i] && lw_data[APPEND].next == start_cell_q[i]) begin
        write_hint[APPEND] = start_next_q[i];
      end
    end
    for (int a = 0; a < NA; a++) begin
      for (int i = HISTORY - 1; i > 0; i--) begin
        if (lw_data[a].next == taken[a][i]) begin
          write_hint[a] = taken[a][i - 1];
        end
      end
      if (offer_valid_q[a] && lw_data[a].next == taken[a][0]) begin
        write_hint[a] = offer_ptr_q[a];
      end
      if (offer_valid_q[a] && spare_valid_q[a] && lw_data[a].next == offer_ptr_q[a]) begin
        write_hint[a] = spare_ptr_q[a];
      end
    end
  end

  // Pool size. A splice is counted a cycle after its acceptance, except on
  // the fast path, where the pool was empty and the count is simply loaded.
  // The count to add is registered with the splice, so every candidate sum
  // comes from flops, and the takes only pick one. Enqueue's take comes
  // last, because it arrives latest, and the zero flag of the splice mode
  // is picked the same way.
  logic [COUNT_W-1:0]         free_count_q;
  logic [NA:0][COUNT_W-1:0]   free_minus;
  logic [NA:0]                free_minus_zero;
  logic [1:0][COUNT_W-1:0]    free_next;
  logic [1:0]                 free_next_zero;

  for (genvar n = 0; n <= NA; n++) begin : g_free_sum
    fqm_sum3 #(
      .WIDTH (COUNT_W)
    ) u_sum (
      .a   (free_count_q),
      .b   (add_term_q),
      .c   (-COUNT_W'(n)),
      .sum (free_minus[n])
    );

    assign free_minus_zero[n] = free_minus[n] == '0;
  end

  always_comb begin
    int others;
    others = 0;
    for (int a = 1; a < NA; a++) begin
      others = others + int'(take[a]);
    end
    free_next      = '0;
    free_next_zero = '0;
    for (int n = 0; n < NA; n++) begin
      if (others == n) begin
        free_next[0]      = free_minus[n];
        free_next_zero[0] = free_minus_zero[n];
        free_next[1]      = offer_valid_q[0] ? free_minus[n + 1] : free_minus[n];
        free_next_zero[1] = offer_valid_q[0] ? free_minus_zero[n + 1] : free_minus_zero[n];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst || init_q) begin
      free_count_q <= '0;
      free_zero_q  <= 1'b1;
    end else if (init_last) begin
      free_count_q <= COUNT_W'(NUM_CELLS);
      free_zero_q  <= 1'b0;
    end else if (splice_fast) begin
      free_count_q <= splice_count;
      free_zero_q  <= splice_count == '0;
    end else begin
      free_count_q <= free_next[alloc_take[0]];
      free_zero_q  <= free_next_zero[alloc_take[0]];
    end
  end

  assign free_count = free_count_q;

endmodule
