// Link and free-list manager: the 16 link memories, eight free lists with
// prefetch FIFOs, the allocators' offer registers, splices, link writes and
// the chain walkers. Each memory does one operation a cycle. Queued writes,
// skip reads, pops and walk retries are chosen from flops, and only the
// walkers' same-cycle continuations come from the raw macro data, so the link
// loop is a select, a fixed priority and a mux in front of the address pins.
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
  localparam int NWS = NLW + 1;
  localparam int SPLICE_SRC = NLW;

  // Even parity over bits 30:0 of a memory word
  function automatic logic [31:0] with_parity(input logic [31:0] word, input logic invert);
    logic [31:0] result;
    result     = word;
    result[31] = ^word[30:0] ^ invert;
    return result;
  endfunction

  function automatic logic [NR-1:0] first_walker(input logic [NR-1:0] req);
    logic [NR-1:0] result;
    for (int i = 0; i < NR; i++) begin
      result[i] = req[i];
      for (int j = 0; j < i; j++) begin
        result[i] = result[i] & ~req[j];
      end
    end
    return result;
  endfunction

  function automatic logic [31:0] link_word(input link_t link);
    logic [31:0] word;
    word        = '0;
    word[11:0]  = link.next;
    word[16:12] = link.fill_m1;
    word[17]    = link.eop;
    word[18]    = link.eob;
    word[30:19] = 12'(link.zero);
    return word;
  endfunction

  // Initialization
  logic       init_busy_q;
  logic [7:0] init_row_q;
  logic       init_done_q;
  logic       init_last;
  logic       traffic;

  assign init_last = init_busy_q & (init_row_q == 8'hff);
  assign traffic   = init_done_q;
  assign init_done = init_done_q;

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
      init_row_q <= init_row_q + 8'd1;
      if (init_last) begin
        init_busy_q <= 1'b0;
        init_done_q <= 1'b1;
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

  // Walkers
  logic [NR-1:0] cont_valid;
  ptr_t [NR-1:0] cont_ptr;
  logic [NR-1:0] cont_grant;
  logic [NR-1:0] retry_valid;
  ptr_t [NR-1:0] retry_ptr;
  logic [NR-1:0] retry_grant;
  logic [NR-1:0] walk_kill;

  for (genvar r = 0; r < NR; r++) begin : g_walker
    fqm_walker u_walker (
      .clk         (clk),
      .core_rst    (core_rst),
      .clear       (init_start),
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
      .kill        (walk_kill[r]),
      .cont_valid  (cont_valid[r]),
      .cont_ptr    (cont_ptr[r]),
      .cont_grant  (cont_grant[r]),
      .retry_valid (retry_valid[r]),
      .retry_ptr   (retry_ptr[r]),
      .retry_grant (retry_grant[r])
    );
  end

  // Free lists
  logic               splice_fast;
  logic               splice_load;
  logic               splice_link;
  logic [2:0]         list_sel_q;
  ptr_t               splice_head;
  ptr_t               splice_tail;
  logic [COUNT_W-1:0] splice_count;

  logic [NL-1:0] list_pop_last;
  logic [NL-1:0] list_read_req;
  logic [NL-1:0] list_read_skip;
  ptr_t [NL-1:0] list_read_ptr;
  logic [NL-1:0] list_read_grant;
  logic [NL-1:0] list_empty;
  ptr_t [NL-1:0] list_tail;
  logic [NL-1:0] fifo_valid;
  ptr_t [NL-1:0] fifo_ptr;
  logic [NL-1:0] fifo_take;

  for (genvar k = 0; k < NL; k++) begin : g_list
    fqm_freelist u_list (
      .clk          (clk),
      .core_rst     (core_rst),
      .clear        (init_start),
      .enable       (traffic),
      .init_load    (init_last),
      .init_head    (ptr_t'({4'(2 * k), 8'h00})),
      .init_tail    (ptr_t'({4'(2 * k + 1), 8'hff})),
      .splice_load  (splice_load & (list_sel_q == 3'(k))),
      .splice_fast  (splice_fast & (list_sel_q == 3'(k))),
      .splice_link  (splice_link & (list_sel_q == 3'(k))),
      .splice_head  (splice_head),
      .splice_tail  (splice_tail),
      .splice_count (splice_count),
      .pop_last     (list_pop_last[k]),
      .read_req     (list_read_req[k]),
      .read_skip    (list_read_skip[k]),
      .read_ptr     (list_read_ptr[k]),
      .read_grant   (list_read_grant[k]),
      .mem_raw      (mem_raw),
      .empty        (list_empty[k]),
      .tail         (list_tail[k]),
      .fifo_valid   (fifo_valid[k]),
      .fifo_ptr     (fifo_ptr[k]),
      .fifo_take    (fifo_take[k])
    );
  end

  // Splice source and mode
  logic [NS-1:0] splice_grant;
  logic          splice_any;
  logic          splice_link_want;
  logic          splice_link_won;
  logic          splice_accept;
  ptr_t          splice_at_tail;

  assign splice_any       = traffic & (|sp_valid);
  assign splice_fast      = splice_any & (free_count == '0);
  assign splice_load      = splice_any & ~splice_fast & (list_empty[list_sel_q] | list_pop_last[list_sel_q]);
  assign splice_link_want = splice_any & ~splice_fast & ~splice_load;
  assign splice_link      = splice_link_want & splice_link_won;
  assign splice_accept    = splice_fast | splice_load | splice_link;
  assign splice_at_tail   = list_tail[list_sel_q];

  fqm_rr_arb #(
    .N (NS)
  ) u_splice_arb (
    .clk      (clk),
    .core_rst (core_rst),
    .req      (sp_valid & {NS{splice_accept}}),
    .grant    (splice_grant)
  );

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

  assign sp_ready = splice_grant;

  always_ff @(posedge clk) begin
    if (core_rst || init_start) begin
      list_sel_q <= '0;
    end else if (splice_accept) begin
      list_sel_q <= list_sel_q + 3'd1;
    end
  end

  // Link parity error injection goes to the first functional write accepted
  logic          inject_q;
  logic [NB-1:0] write_accept;
  logic [NB-1:0] write_inject;

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int m = 0; m < NB; m++) begin
      write_inject[m] = inject_q & write_accept[m] & ~seen;
      seen            = seen | write_accept[m];
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      inject_q <= 1'b0;
    end else if (err_inject) begin
      inject_q <= 1'b1;
    end else if (|write_accept) begin
      inject_q <= 1'b0;
    end
  end

  // Link write words, parity computed once per source ahead of the memory
  // muxes. Injection inverts the parity bit of the accepted word.
  logic [NWS-1:0][31:0] source_word;

  always_comb begin
    for (int w = 0; w < NLW; w++) begin
      source_word[w] = with_parity(link_word(lw_data[w]), 1'b0);
    end
    source_word[SPLICE_SRC] = with_parity({20'h0, splice_head}, 1'b0);
  end

  // Per-memory grants gathered for the walkers and lists
  logic [NB-1:0][NR-1:0]  cont_grant_m;
  logic [NB-1:0][NR-1:0]  retry_grant_m;
  logic [NB-1:0][NR-1:0]  kill_m;
  logic [NB-1:0][NL-1:0]  list_grant_m;
  logic [NB-1:0][NWS-1:0] write_grant_m;
  logic [NB-1:0]          parity_bad;

  always_comb begin
    cont_grant      = '0;
    retry_grant     = '0;
    walk_kill       = '0;
    list_read_grant = '0;
    lw_ready        = '0;
    splice_link_won = 1'b0;
    for (int m = 0; m < NB; m++) begin
      cont_grant      = cont_grant | cont_grant_m[m];
      retry_grant     = retry_grant | retry_grant_m[m];
      walk_kill       = walk_kill | kill_m[m];
      list_read_grant = list_read_grant | list_grant_m[m];
      lw_ready        = lw_ready | write_grant_m[m][NLW-1:0];
      splice_link_won = splice_link_won | write_grant_m[m][SPLICE_SRC];
    end
  end

  for (genvar m = 0; m < NB; m++) begin : g_link
    // Write queue, two entries, head in entry 0
    logic [1:0]       wq_valid;
    logic [1:0][7:0]  wq_row;
    logic [1:0][31:0] wq_data;

    // Reads requested from flops
    logic [NL-1:0] pop_req;
    logic [NL-1:0] pop_win;
    logic [NL-1:0] skip_req;
    logic [NL-1:0] skip_win;
    logic [NR-1:0] retry_req;
    logic [NR-1:0] retry_win;

    always_comb begin
      for (int k = 0; k < NL; k++) begin
        pop_req[k]  = list_read_req[k] & ~list_read_skip[k] & (list_read_ptr[k][11:8] == 4'(m));
        skip_req[k] = list_read_req[k] & list_read_skip[k] & (list_read_ptr[k][11:8] == 4'(m));
      end
      for (int r = 0; r < NR; r++) begin
        retry_req[r] = retry_valid[r] & (retry_ptr[r][11:8] == 4'(m));
      end
      skip_win = skip_req & ~(skip_req - NL'(1));
    end

    // Write sources
    logic [NWS-1:0] write_req;
    logic [NWS-1:0] write_win;
    logic [7:0]     accept_row;
    logic [31:0]    accept_word;
    logic           room;

    // List reads and walk retries wait for an empty write queue, because a
    // cell just spliced may still have its own link write queued here. While
    // a skip read, a pop or a retry waits, no new write is taken.
    logic drain_q;

    assign room = traffic & ~wq_valid[1] & ~drain_q & ~(|skip_req);

    always_comb begin
      for (int w = 0; w < NLW; w++) begin
        write_req[w] = lw_valid[w] & (lw_ptr[w][11:8] == 4'(m));
      end
      write_req[SPLICE_SRC] = splice_link_want & (splice_at_tail[11:8] == 4'(m));
    end

    fqm_rr_arb #(
      .N (NWS)
    ) u_write_arb (
      .clk      (clk),
      .core_rst (core_rst),
      .req      (write_req & {NWS{room}}),
      .grant    (write_win)
    );

    assign write_grant_m[m] = write_win;
    assign write_accept[m]  = |write_win;

    always_comb begin
      accept_row  = write_win[SPLICE_SRC] ? splice_at_tail[7:0] : 8'h00;
      accept_word = '0;
      for (int w = 0; w < NLW; w++) begin
        accept_row = accept_row | ({8{write_win[w]}} & lw_ptr[w][7:0]);
      end
      for (int w = 0; w < NWS; w++) begin
        accept_word = accept_word | ({32{write_win[w]}} & source_word[w]);
      end
      accept_word[31] = accept_word[31] ^ write_inject[m];
    end

    fqm_rr_arb #(
      .N (NL)
    ) u_pop_arb (
      .clk      (clk),
      .core_rst (core_rst),
      .req      (pop_req),
      .grant    (pop_win)
    );

    fqm_rr_arb #(
      .N (NR)
    ) u_retry_arb (
      .clk      (clk),
      .core_rst (core_rst),
      .req      (retry_req),
      .grant    (retry_win)
    );

    // Registered choice: queued writes, then a skip read, pops and walk
    // retries, which all need an empty write queue
    logic       urgent_q;
    logic       pick_skip;
    logic       pick_write;
    logic       pick_pop;
    logic       pick_retry;
    logic       pick_any;
    logic [7:0] pick_row;

    always_comb begin
      pick_write = traffic & wq_valid[0];
      pick_skip  = traffic & ~wq_valid[0] & (|skip_req);
      pick_pop   = traffic & ~wq_valid[0] & ~(|skip_req) & (|pop_req);
      pick_retry = traffic & ~wq_valid[0] & ~(|skip_req) & ~(|pop_req) & (|retry_req);
      pick_any   = pick_skip | pick_write | pick_pop | pick_retry;
      pick_row   = init_busy_q ? init_row_q : wq_row[0];
      for (int k = 0; k < NL; k++) begin
        if ((pick_skip && skip_win[k]) || (pick_pop && pop_win[k])) begin
          pick_row = list_read_ptr[k][7:0];
        end
      end
      for (int r = 0; r < NR; r++) begin
        if (pick_retry && retry_win[r]) begin
          pick_row = retry_ptr[r][7:0];
        end
      end
    end

    // Continuations, fixed priority with egress first
    logic [NR-1:0] cont_req;
    logic [NR-1:0] cont_win;
    logic          cont_open;
    logic          cont_any;
    logic [7:0]    cont_row;

    assign cont_open = traffic & ~urgent_q;

    always_comb begin
      for (int r = 0; r < NR; r++) begin
        cont_req[r] = cont_valid[r] & (cont_ptr[r][11:8] == 4'(m));
      end
      cont_win = first_walker(cont_req) & {NR{cont_open}};
      cont_any = |cont_win;
      cont_row = '0;
      for (int r = 0; r < NR; r++) begin
        cont_row = cont_row | ({8{cont_win[r]}} & cont_ptr[r][7:0]);
      end
    end

    // Issue
    logic issue_pick;
    ptr_t init_next;

    assign issue_pick = pick_any & ~cont_any;
    assign init_next  = (m % 2 == 0) ? ptr_t'({4'(m + 1), init_row_q}) : ptr_t'({4'(m - 1), init_row_q + 8'd1});

    assign mem_ce[m]    = init_busy_q | cont_any | pick_any;
    assign mem_we[m]    = init_busy_q | (issue_pick & pick_write);
    assign mem_addr[m]  = cont_any ? cont_row : pick_row;
    assign mem_wdata[m] = init_busy_q ? with_parity({20'h0, init_next}, 1'b0) : wq_data[0];

    assign cont_grant_m[m]  = cont_win;
    assign retry_grant_m[m] = retry_win & {NR{issue_pick & pick_retry}};
    assign list_grant_m[m]  = (pop_win & {NL{issue_pick & pick_pop}}) | (skip_win & {NL{issue_pick & pick_skip}});

    // A registered request that lost to a continuation goes first next cycle
    always_ff @(posedge clk) begin
      if (core_rst || init_start) begin
        urgent_q <= 1'b0;
        drain_q  <= 1'b0;
      end else begin
        urgent_q <= pick_any & cont_any;
        drain_q  <= wq_valid[0] & (|{pop_req, retry_req});
      end
    end

    // Write queue update
    logic       wq_shift;
    logic [1:0] wq_valid_shifted;

    assign wq_shift         = issue_pick & pick_write;
    assign wq_valid_shifted = wq_shift ? {1'b0, wq_valid[1]} : wq_valid;

    always_ff @(posedge clk) begin
      if (core_rst || init_start) begin
        wq_valid <= '0;
      end else begin
        wq_valid <= wq_valid_shifted | {write_accept[m] & wq_valid_shifted[0], write_accept[m] & ~wq_valid_shifted[0]};
      end
    end

    always_ff @(posedge clk) begin
      if (wq_shift) begin
        wq_row[0]    <= wq_row[1];
        wq_data[0]   <= wq_data[1];
      end
      for (int i = 0; i < 2; i++) begin
        if (write_accept[m] && (wq_valid_shifted[0] == (i == 1))) begin
          wq_row[i]    <= accept_row;
          wq_data[i]   <= accept_word;
        end
      end
    end

    // A walk read that met a queued write to its row is repeated
    logic          walk_read_q;
    logic [7:0]    walk_row_q;
    logic [NR-1:0] walk_owner_q;
    logic          row_hit;

    always_ff @(posedge clk) begin
      if (core_rst) begin
        walk_read_q <= 1'b0;
      end else begin
        walk_read_q <= cont_any | (issue_pick & pick_retry);
      end
      walk_row_q   <= mem_addr[m];
      walk_owner_q <= cont_any ? cont_win : retry_win;
    end

    assign row_hit   = (wq_valid[0] & (wq_row[0] == walk_row_q)) | (wq_valid[1] & (wq_row[1] == walk_row_q));
    assign kill_m[m] = walk_owner_q & {NR{walk_read_q & row_hit}};

    // Parity of every functional read
    logic read1_q;
    logic read2_q;

    always_ff @(posedge clk) begin
      if (core_rst) begin
        read1_q <= 1'b0;
        read2_q <= 1'b0;
      end else begin
        read1_q <= ~init_busy_q & mem_ce[m] & ~mem_we[m];
        read2_q <= read1_q;
      end
    end

    assign parity_bad[m] = read2_q & (^mem_rdata[m]);

    fqm_mem_link u_mem (
      .clk            (clk),
      .core_rst       (core_rst),
      .scan_en        (scan_en),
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

  always_ff @(posedge clk) begin
    if (core_rst) begin
      parity_err <= 1'b0;
    end else begin
      parity_err <= |parity_bad;
    end
  end

  // Offers, refilled from the prefetch FIFOs in rotation
  logic [NA-1:0]      offer_valid_q;
  ptr_t [NA-1:0]      offer_ptr_q;
  logic [NA-1:0]      take;
  logic [NA-1:0]      need;
  logic [NA-1:0][3:0] alloc_pos;
  logic [NA-1:0][3:0] alloc_rank;
  logic [NL-1:0][3:0] fifo_pos;
  logic [NL-1:0][3:0] fifo_rank;
  logic [NA-1:0][NL-1:0] refill;
  logic [3:0]         alloc_start_q;
  logic [2:0]         fifo_start_q;

  assign take = alloc_take & offer_valid_q;
  assign need = {NA{traffic}} & (~offer_valid_q | take);

  // The k-th allocator needing a cell, counted from the rotating start, gets
  // the k-th non-empty FIFO counted from its own rotating start.
  always_comb begin
    for (int a = 0; a < NA; a++) begin
      alloc_pos[a] = (4'(a) >= alloc_start_q) ? 4'(a) - alloc_start_q : 4'(a + NA) - alloc_start_q;
    end
    for (int k = 0; k < NL; k++) begin
      fifo_pos[k] = 4'(3'(k) - fifo_start_q);
    end
    for (int a = 0; a < NA; a++) begin
      alloc_rank[a] = '0;
      for (int b = 0; b < NA; b++) begin
        if (need[b] && alloc_pos[b] < alloc_pos[a]) begin
          alloc_rank[a] = alloc_rank[a] + 4'd1;
        end
      end
    end
    for (int k = 0; k < NL; k++) begin
      fifo_rank[k] = '0;
      for (int j = 0; j < NL; j++) begin
        if (fifo_valid[j] && fifo_pos[j] < fifo_pos[k]) begin
          fifo_rank[k] = fifo_rank[k] + 4'd1;
        end
      end
    end
    for (int a = 0; a < NA; a++) begin
      for (int k = 0; k < NL; k++) begin
        refill[a][k] = need[a] & fifo_valid[k] & (alloc_rank[a] == fifo_rank[k]);
      end
    end
    fifo_take = '0;
    for (int a = 0; a < NA; a++) begin
      fifo_take = fifo_take | refill[a];
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst || init_start) begin
      alloc_start_q <= '0;
      fifo_start_q  <= '0;
    end else begin
      alloc_start_q <= (alloc_start_q == 4'(NA - 1)) ? 4'd0 : alloc_start_q + 4'd1;
      fifo_start_q  <= fifo_start_q + 3'd1;
    end
  end

  // With the pool empty, the spliced head goes straight to an offer
  always_ff @(posedge clk) begin
    for (int a = 0; a < NA; a++) begin
      if (core_rst || init_start) begin
        offer_valid_q[a] <= 1'b0;
      end else if (splice_fast && alloc_start_q == 4'(a)) begin
        offer_valid_q[a] <= 1'b1;
        offer_ptr_q[a]   <= splice_head;
      end else if (|refill[a]) begin
        offer_valid_q[a] <= 1'b1;
        for (int k = 0; k < NL; k++) begin
          if (refill[a][k]) begin
            offer_ptr_q[a] <= fifo_ptr[k];
          end
        end
      end else if (take[a]) begin
        offer_valid_q[a] <= 1'b0;
      end
    end
  end

  assign alloc_valid = offer_valid_q;
  assign alloc_ptr   = offer_ptr_q;

  // Pool size
  logic [COUNT_W-1:0] free_count_q;
  logic [COUNT_W-1:0] taken;

  always_comb begin
    taken = '0;
    for (int a = 0; a < NA; a++) begin
      taken = taken + COUNT_W'(take[a]);
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst || init_start) begin
      free_count_q <= '0;
    end else if (init_last) begin
      free_count_q <= COUNT_W'(NUM_CELLS);
    end else begin
      free_count_q <= free_count_q - taken + (splice_accept ? splice_count : '0);
    end
  end

  assign free_count = free_count_q;

endmodule
