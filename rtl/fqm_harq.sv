// HARQ process tables. Each process has an owned bit in flops, and each of the
// two 1RW tables serves one access per cycle: a retransmission read first, then
// an engine's entry write, then a chain free. An ACK only touches the owned
// bits and queues its free, and frees read the table in the cycles left over.
// An entry write waits while a free for its own process is still pending. A
// written entry stays hidden from feedback and retransmissions until egress
// presents the first beat of its block.
// Reads for retransmissions and for an ACK that meets an empty queue are issued
// as the request arrives. The owned bit is looked up over two cycles while the
// macro reads (the row of 64 bits as the request arrives, the bit from that
// row in the next), and the data is dropped when the process turns out not to
// be owned.
module fqm_harq
  import fqm_pkg::*;
#(
  parameter int NUM_ENGINES = 4
) (
  input  logic                                clk,
  input  logic                                core_rst,
  input  logic                                scan_en,
  input  logic                                flush,

  // Commands from the grant unit
  input  logic                                hc_valid,
  input  logic                                hc_retx,
  input  logic [PID_W-1:0]                    hc_pid,
  input  logic [15:0]                         hc_tag,
  input  logic                                hc_stale,
  output logic                                hc_ready,
  output logic [HARQ_TABLES-1:0]              free_idle,

  // Feedback
  input  logic                                fbk_valid,
  input  logic [PID_W-1:0]                    fbk_pid,
  input  logic                                fbk_ack,
  output logic                                fbk_ready,

  // Both entries of the feedback skid
  input  logic [1:0]                          fb_held_valid,
  input  logic [1:0]                          fb_held_ack,
  input  logic [1:0][PID_W-1:0]               fb_held_pid,

  // Entry writes from the engines
  input  logic [NUM_ENGINES-1:0]              hw_valid,
  input  logic [NUM_ENGINES-1:0][PID_W-1:0]   hw_pid,
  input  harq_t [NUM_ENGINES-1:0]             hw_entry,
  output logic [NUM_ENGINES-1:0]              hw_ready,

  // Retransmissions to egress
  output logic                                er_valid,
  output logic [PID_W-1:0]                    er_pid,
  output ptr_t                                er_head,
  output ptr_t                                er_tail,
  output logic [13:0]                         er_len_m1,
  output logic [15:0]                         er_tag,
  input  logic                                er_ready,

  // Processes that egress still reads
  input  logic [EG_HOLDS-1:0]                 eg_hold_valid,
  input  logic [EG_HOLDS-1:0][PID_W-1:0]      eg_hold_pid,

  // First beat of a new block presented on egress
  input  logic                                eg_own_valid,
  input  logic [PID_W-1:0]                    eg_own_pid,

  // Chain frees to the free lists
  output logic                                sp_valid,
  output ptr_t                                sp_head,
  output ptr_t                                sp_tail,
  output logic [COUNT_W-1:0]                  sp_count,
  input  logic                                sp_ready,

  input  logic                                err_inject,
  output logic [NUM_ERRS-1:0]                 err_event,

  // BIST
  input  logic                                bist_sel,
  input  bist_cmd_t                           bist_cmd,
  output logic [HARQ_TABLES-1:0]              bist_fail,
  output logic [HARQ_TABLES-1:0][10:0]        bist_fail_addr
);

  localparam int NE       = NUM_ENGINES;
  localparam int NT       = HARQ_TABLES;
  localparam int ROW_W    = PID_W - 1;
  localparam int FQ_DEPTH = 128;
  localparam int FQ_W     = $clog2(FQ_DEPTH);
  localparam int ER_DEPTH = 2;
  localparam int SP_DEPTH = 3;
  localparam int SP_W     = 2;
  localparam int NUM_CAND = 2 * NT + 1;

  typedef struct packed {
    logic [PID_W-1:0] pid;
    logic [15:0]      tag;
    harq_t            entry;
  } retx_t;

  typedef struct packed {
    ptr_t               head;
    ptr_t               tail;
    logic [COUNT_W-1:0] count;
  } splice_t;

  // Table ports
  logic [NT-1:0]            table_ce;
  logic [NT-1:0]            table_we;
  logic [NT-1:0][ROW_W-1:0] table_addr;
  harq_t [NT-1:0]           table_wdata;
  harq_t [NT-1:0]           table_rdata;

  logic [NUM_PROCS-1:0] owned;

  // Command stage
  logic             h_valid;
  logic             h_retx;
  logic [PID_W-1:0] h_pid;
  logic [15:0]      h_tag;

  // Retransmission data stage and its overflow entries
  logic                 d_valid;
  logic                 d_table;
  logic [PID_W-1:0]     d_pid;
  logic [15:0]          d_tag;
  harq_t                d_entry;
  retx_t [ER_DEPTH-1:0] er_fifo;
  logic                 er_wr;
  logic                 er_rd;
  logic [1:0]           er_count;
  logic                 er_held;
  logic [ER_DEPTH-1:0]  er_slot_valid;

  // Feedback stage, and the ACKs that found their process owned
  logic             g_valid;
  logic             g_ack;
  logic             g_owned;
  logic             g_spec;
  logic [PID_W-1:0] g_pid;
  logic             g2_valid;
  logic [PID_W-1:0] g2_pid;
  logic [NT-1:0]    g_push;

  // Releases waiting for their free
  logic [NT-1:0]            release_valid;
  logic [NT-1:0][ROW_W-1:0] release_row;

  // Free queues, an array behind a head register
  logic [NT-1:0][FQ_DEPTH-1:0][ROW_W-1:0] fq_mem;
  logic [NT-1:0][FQ_W-1:0]                fq_wr;
  logic [NT-1:0][FQ_W-1:0]                fq_rd;
  logic [NT-1:0][FQ_W:0]                  fq_stored;
  logic [NT-1:0]                          fq_head_valid;
  logic [NT-1:0][ROW_W-1:0]               fq_head_row;
  logic [NT-1:0][FQ_W+1:0]                fq_count;
  logic [NT-1:0]                          fq_pop;
  logic [NT-1:0][FQ_DEPTH-1:0]            fq_live;

  // Free read stages and splice overflow entries
  logic                   fm_valid;
  logic                   fm_table;
  logic                   fm_spec;
  logic                   fd_valid;
  logic                   fd_table;
  splice_t [SP_DEPTH-1:0] sp_fifo;
  logic [SP_W-1:0]        sp_wr;
  logic [SP_W-1:0]        sp_rd;
  logic [SP_W-1:0]        sp_fill;

  // Command acceptance
  logic          hc_table;
  logic [2:0]    retx_inflight;
  logic          retx_room;
  logic          release_room;
  logic          hc_take;
  logic [NT-1:0] retx_block;
  logic [NT-1:0] retx_read;

  // Written entries whose block egress has not yet presented
  localparam int PEND_DEPTH = 16;
  localparam int PEND_W     = $clog2(PEND_DEPTH + 1);

  logic [PEND_DEPTH-1:0]            pend_valid;
  logic [PEND_DEPTH-1:0][PID_W-1:0] pend_pid;
  logic [PEND_W-1:0]                pend_count;
  logic                             pend_room;
  logic                             g_hidden;
  logic                             h_hidden;

  function automatic logic pend_hit(input logic [PID_W-1:0] pid);
    logic hit;
    hit = 1'b0;
    for (int i = 0; i < PEND_DEPTH; i++) begin
      if (pend_valid[i] && pend_pid[i] == pid) begin
        hit = 1'b1;
      end
    end
    return hit;
  endfunction

  // The entry that egress takes in this cycle no longer counts, so that
  // back-to-back retransmissions are taken one a cycle.
  assign hc_table      = hc_pid[0];
  assign retx_inflight = 3'(h_valid & h_retx) + 3'(d_valid) + 3'(er_count) - 3'(er_valid & er_ready);
  assign retx_room     = retx_inflight < 3'(ER_DEPTH);
  assign release_room  = ~release_valid[hc_table] & ~(h_valid & ~h_retx & (h_pid[0] == hc_table));
  assign hc_ready      = hc_retx ? retx_room : release_room;
  assign hc_take       = hc_valid & hc_ready;

  always_comb begin
    for (int t = 0; t < NT; t++) begin
      retx_block[t] = hc_valid & hc_retx & (hc_table == 1'(t));
      retx_read[t]  = retx_block[t] & retx_room;
    end
  end

  // Feedback acceptance, with room kept for the ACKs in the two stages
  logic          fbk_take;
  logic          ack_take;
  logic [NT-1:0] g_pending;

  always_comb begin
    fbk_ready = 1'b1;
    for (int t = 0; t < NT; t++) begin
      g_pending[t] = g_valid & g_ack & (g_pid[0] == 1'(t));
      if ((fq_count[t] + (FQ_W + 2)'(g_pending[t]) + (FQ_W + 2)'(g_push[t])) >= (FQ_W + 2)'(FQ_DEPTH)) begin
        fbk_ready = 1'b0;
      end
    end
  end

  assign fbk_take = fbk_valid & fbk_ready;
  assign ack_take = fbk_take & fbk_ack;

  // Owned lookups, one cycle after each port
  logic h_lookup;
  logic h_owned;

  // ACKs in the feedback skid, one edge old
  logic [1:0]            skid_ack_q;
  logic [1:0][PID_W-1:0] skid_pid_q;
  logic                  h_skid_ack;

  // Feedback accepted before egress presents the first beat of its process's
  // new block must find the process not owned, also when it reaches us after
  // that beat. The skid entries that hold such feedback are marked as the
  // beat is presented, and the marks follow the entries as the skid moves.
  logic stale_head_q;
  logic stale_skid_q;
  logic stale_head;
  logic stale_skid;

  assign stale_head = stale_head_q | (eg_own_valid & fb_held_valid[0] & (fb_held_pid[0] == eg_own_pid));
  assign stale_skid = stale_skid_q | (eg_own_valid & fb_held_valid[1] & (fb_held_pid[1] == eg_own_pid));

  always_ff @(posedge clk) begin
    if (core_rst || flush) begin
      stale_head_q <= 1'b0;
      stale_skid_q <= 1'b0;
    end else if (!fb_held_valid[0] || fbk_take) begin
      stale_head_q <= fb_held_valid[1] & stale_skid;
      stale_skid_q <= 1'b0;
    end else begin
      stale_head_q <= stale_head;
      stale_skid_q <= fb_held_valid[1] & stale_skid;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst || flush) begin
      skid_ack_q <= '0;
    end else begin
      skid_ack_q <= fb_held_valid & fb_held_ack & ~{stale_skid, stale_head};
    end
  end

  always_ff @(posedge clk) begin
    skid_pid_q <= fb_held_pid;
  end

  assign h_skid_ack = (skid_ack_q[0] & (skid_pid_q[0] == h_pid))
                    | (skid_ack_q[1] & (skid_pid_q[1] == h_pid));

  // The two stages look at the table of owned bits in the same cycle and their
  // clears land at the same edge. When an ACK and a release meet on one
  // process, the ACK keeps the free and the release does nothing.
  // A retransmission is also refused when an ACK for its process sat in the
  // feedback skid as the command was accepted. That ACK came first, but it
  // clears the owned bit only after this lookup.
  assign h_owned = h_lookup
                 & ~(~h_retx & g_valid & g_ack & ~g_hidden & (g_pid == h_pid))
                 & ~(h_retx & (h_skid_ack | h_hidden));

  // Entry writes, one engine per table in rotation
  logic [NT-1:0][NE-1:0]    hw_cand;
  logic [NT-1:0][NE-1:0]    hw_after;
  logic [NT-1:0][NE-1:0]    hw_masked;
  logic [NT-1:0][NE-1:0]    hw_pick;
  logic [NT-1:0]            hw_write;
  logic [NT-1:0][ROW_W-1:0] hw_row;
  harq_t [NT-1:0]           hw_data;

  logic [NE-1:0] hw_clear;

  always_comb begin
    for (int t = 0; t < NT; t++) begin
      for (int e = 0; e < NE; e++) begin
        hw_cand[t][e] = hw_valid[e] & hw_clear[e] & pend_room & (hw_pid[e][0] == 1'(t));
      end
      hw_masked[t] = hw_cand[t] & hw_after[t];
      hw_pick[t]   = '0;
      for (int e = NE - 1; e >= 0; e--) begin
        if (hw_cand[t][e]) begin
          hw_pick[t] = NE'(1) << e;
        end
      end
      for (int e = NE - 1; e >= 0; e--) begin
        if (hw_masked[t][e]) begin
          hw_pick[t] = NE'(1) << e;
        end
      end
      hw_write[t] = (|hw_cand[t]) & ~retx_block[t];
      hw_row[t]   = '0;
      hw_data[t]  = '0;
      for (int e = 0; e < NE; e++) begin
        if (hw_pick[t][e]) begin
          hw_row[t]  = hw_pid[e][PID_W-1:1];
          hw_data[t] = hw_entry[e];
        end
      end
    end
  end

  always_comb begin
    for (int e = 0; e < NE; e++) begin
      hw_ready[e] = 1'b0;
      for (int t = 0; t < NT; t++) begin
        if (hw_write[t] && hw_pick[t][e]) begin
          hw_ready[e] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < NT; t++) begin
      if (core_rst) begin
        hw_after[t] <= '1;
      end else if (hw_write[t]) begin
        for (int e = 0; e < NE; e++) begin
          hw_after[t][e] <= 1'b0;
          for (int w = 0; w < e; w++) begin
            if (hw_pick[t][w]) begin
              hw_after[t][e] <= 1'b1;
            end
          end
        end
      end
    end
  end

  // Parity injection on the next entry write
  logic          inject_pending;
  logic [NT-1:0] inject_now;

  assign inject_now[0] = inject_pending & hw_write[0];
  assign inject_now[1] = inject_pending & hw_write[1] & ~hw_write[0];

  always_ff @(posedge clk) begin
    if (core_rst) begin
      inject_pending <= 1'b0;
    end else if (err_inject) begin
      inject_pending <= 1'b1;
    end else if (|hw_write) begin
      inject_pending <= 1'b0;
    end
  end

  // Held processes: egress and retransmissions on their way to it. We work
  // from a copy of the egress list one cycle old, so er_moved covers the
  // process that went to egress at the last edge.
  logic [NUM_CAND-1:0][PID_W-1:0] cand_pid;
  logic [NUM_CAND-1:0]            held;
  logic [EG_HOLDS-1:0]            hold_valid_q;
  logic [EG_HOLDS-1:0][PID_W-1:0] hold_pid_q;
  logic                           er_moved;
  logic [PID_W-1:0]               er_moved_pid;

  always_ff @(posedge clk) begin
    if (core_rst || flush) begin
      hold_valid_q <= '0;
      er_moved     <= 1'b0;
    end else begin
      hold_valid_q <= eg_hold_valid;
      er_moved     <= er_valid & er_ready;
    end
  end

  always_ff @(posedge clk) begin
    hold_pid_q   <= eg_hold_pid;
    er_moved_pid <= er_pid;
  end

  always_comb begin
    for (int t = 0; t < NT; t++) begin
      cand_pid[t]      = {fq_head_row[t], 1'(t)};
      cand_pid[NT + t] = {release_row[t], 1'(t)};
    end
    cand_pid[2 * NT] = fbk_pid;
  end

  always_comb begin
    for (int k = 0; k < NUM_CAND; k++) begin
      held[k] = (h_valid & h_retx & (h_pid == cand_pid[k]))
              | (d_valid & (d_pid == cand_pid[k]))
              | (er_moved & (er_moved_pid == cand_pid[k]));
      for (int i = 0; i < ER_DEPTH; i++) begin
        if (er_slot_valid[i] && er_fifo[i].pid == cand_pid[k]) begin
          held[k] = 1'b1;
        end
      end
      for (int i = 0; i < EG_HOLDS; i++) begin
        if (hold_valid_q[i] && hold_pid_q[i] == cand_pid[k]) begin
          held[k] = 1'b1;
        end
      end
    end
  end

  // Free issue: a release first, then the queue head, then an ACK that finds
  // its table's queue empty. One free a cycle, limited by splice room.
  logic [NT-1:0]            spec_ok;
  logic [NT-1:0]            use_release;
  logic [NT-1:0]            use_queue;
  logic [NT-1:0]            use_spec;
  logic [NT-1:0]            free_want;
  logic [NT-1:0]            free_pick;
  logic [NT-1:0]            free_issue;
  logic [NT-1:0][ROW_W-1:0] free_row;
  logic                     free_turn;
  logic                     spec_issue;
  logic [2:0]               sp_inflight;
  logic                     sp_room;

  always_comb begin
    for (int t = 0; t < NT; t++) begin
      spec_ok[t]     = ack_take
                     & (fbk_pid[0] == 1'(t))
                     & (fq_count[t] == '0)
                     & ~(g_pending[t] & ~g_spec)
                     & ~g_push[t]
                     & ~held[2 * NT];
      use_release[t] = release_valid[t] & ~held[NT + t];
      use_queue[t]   = ~use_release[t] & fq_head_valid[t] & ~held[t];
      use_spec[t]    = ~use_release[t] & ~use_queue[t] & spec_ok[t];
      free_want[t]   = ~retx_block[t] & ~hw_write[t] & (use_release[t] | use_queue[t] | use_spec[t]);
      if (use_release[t]) begin
        free_row[t] = release_row[t];
      end else if (use_queue[t]) begin
        free_row[t] = fq_head_row[t];
      end else begin
        free_row[t] = fbk_pid[PID_W-1:1];
      end
    end
  end

  assign sp_inflight  = 3'(fm_valid) + 3'(fd_valid) + 3'(sp_fill);
  assign sp_room      = sp_inflight < 3'(SP_DEPTH);
  assign free_pick[0] = free_want[0] & (~free_want[1] | ~free_turn);
  assign free_pick[1] = free_want[1] & (~free_want[0] | free_turn);
  assign free_issue   = sp_room ? free_pick : '0;
  assign fq_pop       = free_issue & use_queue;
  assign spec_issue   = |(free_issue & use_spec);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      free_turn <= 1'b0;
    end else if (free_issue[0]) begin
      free_turn <= 1'b1;
    end else if (free_issue[1]) begin
      free_turn <= 1'b0;
    end
  end

  // Table access
  always_comb begin
    for (int t = 0; t < NT; t++) begin
      table_ce[t]           = retx_read[t] | hw_write[t] | free_issue[t];
      table_we[t]           = hw_write[t];
      table_wdata[t]        = hw_data[t];
      table_wdata[t].parity = (^hw_data[t][37:0]) ^ inject_now[t];
      if (retx_block[t]) begin
        table_addr[t] = hc_pid[PID_W-1:1];
      end else if (hw_write[t]) begin
        table_addr[t] = hw_row[t];
      end else begin
        table_addr[t] = free_row[t];
      end
    end
  end

  for (genvar t = 0; t < NT; t++) begin : g_table
    fqm_mem_harq u_mem (
      .clk            (clk),
      .core_rst       (core_rst),
      .scan_en        (scan_en),
      .ce             (table_ce[t]),
      .we             (table_we[t]),
      .addr           (table_addr[t]),
      .wdata          (table_wdata[t]),
      .rdata          (table_rdata[t]),
      .bist_sel       (bist_sel),
      .bist_cmd       (bist_cmd),
      .bist_fail      (bist_fail[t]),
      .bist_fail_addr (bist_fail_addr[t])
    );
  end

  // Owned bits, as 64 rows of 64 with a row and a column line per port. Reset
  // and flush drive every line of the ACK port, so that the clear needs no
  // gate of its own in each bit.
  localparam int SIDE = 64;

  logic             owned_wipe;
  logic [SIDE-1:0]  ack_row;
  logic [SIDE-1:0]  ack_col;
  logic [SIDE-1:0]  release_row_line;
  logic [SIDE-1:0]  release_col_line;
  logic [NT-1:0][SIDE-1:0] set_row;
  logic [NT-1:0][SIDE-1:0] set_col;
  logic [NUM_PROCS-1:0]    owned_next;

  assign owned_wipe = core_rst | flush;

  always_comb begin
    for (int i = 0; i < SIDE; i++) begin
      ack_row[i]          = owned_wipe | (g_valid & g_ack & ~g_hidden & (g_pid[11:6] == 6'(i)));
      ack_col[i]          = owned_wipe | (g_pid[5:0] == 6'(i));
      release_row_line[i] = h_valid & ~h_retx & (h_pid[11:6] == 6'(i));
      release_col_line[i] = h_pid[5:0] == 6'(i);
      for (int t = 0; t < NT; t++) begin
        set_row[t][i] = ~owned_wipe & hw_write[t] & (hw_row[t][10:5] == 6'(i));
        set_col[t][i] = {hw_row[t][4:0], 1'(t)} == 6'(i);
      end
    end
  end

  for (genvar r = 0; r < SIDE; r++) begin : g_owned_row
    for (genvar c = 0; c < SIDE; c++) begin : g_owned_col
      assign owned_next[r * SIDE + c] = (owned[r * SIDE + c]
                                         & ~(ack_row[r] & ack_col[c])
                                         & ~(release_row_line[r] & release_col_line[c]))
                                      | (set_row[c % NT][r] & set_col[c % NT][c]);
    end
  end

  always_ff @(posedge clk) begin
    owned <= owned_next;
  end

  // Owned rows for the two ports, taken from the flops as the request
  // arrives. The updates that land at the same edge are kept beside them and
  // applied to the selected bit, so the result equals owned[pid] a cycle later.
  logic [SIDE-1:0]          h_row_bits;
  logic [SIDE-1:0]          g_row_bits;
  logic                     wipe_d;
  logic                     ack_d;
  logic [PID_W-1:0]         ack_pid_d;
  logic                     release_d;
  logic [PID_W-1:0]         release_pid_d;
  logic [NT-1:0]            set_d;
  logic [NT-1:0][PID_W-1:0] set_pid_d;

  // The row is picked by a one-hot AND-OR rather than a mux tree, to keep
  // the load on hc_pid and fbk_pid small. Both also address the tables.
  logic [SIDE-1:0] h_row_pick;
  logic [SIDE-1:0] g_row_pick;
  logic [SIDE-1:0] h_row_next;
  logic [SIDE-1:0] g_row_next;

  always_comb begin
    h_row_next = '0;
    g_row_next = '0;
    for (int r = 0; r < SIDE; r++) begin
      h_row_pick[r] = hc_pid[11:6] == 6'(r);
      g_row_pick[r] = fbk_pid[11:6] == 6'(r);
      h_row_next    = h_row_next | (owned[r * SIDE +: SIDE] & {SIDE{h_row_pick[r]}});
      g_row_next    = g_row_next | (owned[r * SIDE +: SIDE] & {SIDE{g_row_pick[r]}});
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      wipe_d    <= 1'b1;
      ack_d     <= 1'b0;
      release_d <= 1'b0;
      set_d     <= '0;
    end else begin
      wipe_d    <= flush;
      ack_d     <= g_valid & g_ack;
      release_d <= h_valid & ~h_retx;
      set_d     <= hw_write;
    end
  end

  always_ff @(posedge clk) begin
    h_row_bits    <= h_row_next;
    g_row_bits    <= g_row_next;
    ack_pid_d     <= g_pid;
    release_pid_d <= h_pid;
    for (int t = 0; t < NT; t++) begin
      set_pid_d[t] <= {hw_row[t], 1'(t)};
    end
  end

  function automatic logic owned_now(input logic row_bit, input logic [PID_W-1:0] pid);
    logic set_hit;
    set_hit = 1'b0;
    for (int t = 0; t < NT; t++) begin
      if (set_d[t] && set_pid_d[t] == pid) begin
        set_hit = 1'b1;
      end
    end
    return ~wipe_d
         & ((row_bit
             & ~(ack_d & (ack_pid_d == pid))
             & ~(release_d & (release_pid_d == pid)))
            | set_hit);
  endfunction

  assign h_lookup = owned_now(h_row_bits[h_pid[5:0]], h_pid);
  assign g_owned  = owned_now(g_row_bits[g_pid[5:0]], g_pid) & ~g_hidden;

  // Command stage
  always_ff @(posedge clk) begin
    if (core_rst || flush) begin
      h_valid <= 1'b0;
    end else begin
      h_valid <= hc_take;
    end
  end

  always_ff @(posedge clk) begin
    h_retx <= hc_retx;
    h_pid  <= hc_pid;
    h_tag  <= hc_tag;
  end

  // Releases that found their process owned
  always_ff @(posedge clk) begin
    for (int t = 0; t < NT; t++) begin
      if (core_rst || flush) begin
        release_valid[t] <= 1'b0;
      end else if (h_valid && !h_retx && h_owned && h_pid[0] == 1'(t)) begin
        release_valid[t] <= 1'b1;
      end else if (free_issue[t] && use_release[t]) begin
        release_valid[t] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < NT; t++) begin
      if (h_valid && !h_retx && h_pid[0] == 1'(t)) begin
        release_row[t] <= h_pid[PID_W-1:1];
      end
    end
  end

  // Feedback stage
  always_ff @(posedge clk) begin
    if (core_rst || flush) begin
      g_valid  <= 1'b0;
      g2_valid <= 1'b0;
    end else begin
      g_valid  <= fbk_take;
      g2_valid <= g_valid & g_ack & g_owned & ~g_spec;
    end
  end

  always_ff @(posedge clk) begin
    g_pid  <= fbk_pid;
    g_ack  <= fbk_ack;
    g_spec <= spec_issue;
    g2_pid <= g_pid;
  end

  always_comb begin
    for (int t = 0; t < NT; t++) begin
      g_push[t] = g2_valid & (g2_pid[0] == 1'(t));
    end
  end

  // Free queues
  logic [NT-1:0] fq_refill;
  logic [NT-1:0] fq_to_head;
  logic [NT-1:0] fq_to_mem;

  always_comb begin
    for (int t = 0; t < NT; t++) begin
      fq_count[t]   = (FQ_W + 2)'(fq_stored[t]) + (FQ_W + 2)'(fq_head_valid[t]);
      fq_refill[t]  = (~fq_head_valid[t] | fq_pop[t]) & (fq_stored[t] != '0);
      fq_to_head[t] = g_push[t] & ~fq_head_valid[t] & (fq_stored[t] == '0);
      fq_to_mem[t]  = g_push[t] & ~fq_to_head[t];
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < NT; t++) begin
      if (core_rst || flush) begin
        fq_wr[t]         <= '0;
        fq_rd[t]         <= '0;
        fq_stored[t]     <= '0;
        fq_head_valid[t] <= 1'b0;
      end else begin
        if (fq_refill[t]) begin
          fq_rd[t] <= fq_rd[t] + 1'b1;
        end
        if (fq_to_mem[t]) begin
          fq_wr[t] <= fq_wr[t] + 1'b1;
        end
        fq_stored[t]     <= fq_stored[t] + (FQ_W + 1)'(fq_to_mem[t]) - (FQ_W + 1)'(fq_refill[t]);
        fq_head_valid[t] <= fq_refill[t] | fq_to_head[t] | (fq_head_valid[t] & ~fq_pop[t]);
      end
    end
  end

  // Array entries not yet moved to the head register. The bit is cleared one
  // edge after the move, to keep the late refill off these flops. For that
  // cycle the process shows in the head and in the array, which can only hold
  // a write longer, and the write pointer cannot reach the entry before then.
  logic [NT-1:0]           fq_moved;
  logic [NT-1:0][FQ_W-1:0] fq_moved_index;

  always_ff @(posedge clk) begin
    if (core_rst || flush) begin
      fq_moved <= '0;
    end else begin
      fq_moved <= fq_refill;
    end
  end

  always_ff @(posedge clk) begin
    fq_moved_index <= fq_rd;
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < NT; t++) begin
      if (core_rst || flush) begin
        fq_live[t] <= '0;
      end else begin
        if (fq_moved[t]) begin
          fq_live[t][fq_moved_index[t]] <= 1'b0;
        end
        if (fq_to_mem[t]) begin
          fq_live[t][fq_wr[t]] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < NT; t++) begin
      if (fq_refill[t]) begin
        fq_head_row[t] <= fq_mem[t][fq_rd[t]];
      end else if (fq_to_head[t]) begin
        fq_head_row[t] <= g2_pid[PID_W-1:1];
      end
      if (fq_to_mem[t]) begin
        fq_mem[t][fq_wr[t]] <= g2_pid[PID_W-1:1];
      end
    end
  end

  // Entry write hold. A write for process P waits while a free for P is on
  // its way to the table (command and feedback ports, release, feedback
  // stages, free queue), so that the free reads the old entry first. The
  // compare runs on a copy of hw_pid from the last edge and counts only while
  // the request stays unchanged, so every write waits at least one cycle.
  // The free queue arrays are compared a cycle earlier and registered, in
  // four groups per table with their own copies of the process. Frees only
  // reach the arrays through the second feedback stage, which that compare
  // covers too, so with hw_pid steady over two edges the registered result
  // and the direct compares of the other places miss nothing.
  localparam int FQ_GROUPS = 4;
  localparam int FQ_GROUP  = FQ_DEPTH / FQ_GROUPS;

  logic [NE-1:0][PID_W-1:0]                         hw_pid_q;
  logic [NE-1:0][NT-1:0][FQ_GROUPS-1:0][PID_W-1:0]  hw_pid_copy_q;
  logic [NE-1:0][NT-1:0][FQ_GROUPS-1:0]             hw_group_hit;
  logic [NE-1:0][NT-1:0][FQ_GROUPS-1:0]             hw_group_hit_q;
  logic [NE-1:0]                                    hw_g2_hit_q;
  logic [NE-1:0]                                    hw_same;
  logic [NE-1:0]                                    hw_same_q;
  logic [NE-1:0]                                    hw_pending;

  always_comb begin
    for (int e = 0; e < NE; e++) begin
      for (int t = 0; t < NT; t++) begin
        for (int g = 0; g < FQ_GROUPS; g++) begin
          hw_group_hit[e][t][g] = 1'b0;
          for (int k = g * FQ_GROUP; k < (g + 1) * FQ_GROUP; k++) begin
            if (fq_live[t][k] && {fq_mem[t][k], 1'(t)} == hw_pid_copy_q[e][t][g]) begin
              hw_group_hit[e][t][g] = 1'b1;
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < NE; e++) begin
      hw_pid_q[e]       <= hw_pid[e];
      hw_pid_copy_q[e]  <= {(NT * FQ_GROUPS){hw_pid[e]}};
      hw_group_hit_q[e] <= hw_group_hit[e];
      hw_g2_hit_q[e]    <= g2_valid & (g2_pid == hw_pid_q[e]);
      hw_same_q[e]      <= hw_same[e];
    end
  end

  always_comb begin
    for (int e = 0; e < NE; e++) begin
      hw_same[e]    = hw_pid[e] == hw_pid_q[e];
      hw_pending[e] = (hc_valid & ~hc_retx & (hc_pid == hw_pid_q[e]))
                    | (fbk_valid & fbk_ack & (fbk_pid == hw_pid_q[e]))
                    | (h_valid & ~h_retx & (h_pid == hw_pid_q[e]))
                    | (g_valid & g_ack & (g_pid == hw_pid_q[e]))
                    | (g2_valid & (g2_pid == hw_pid_q[e]))
                    | hw_g2_hit_q[e]
                    | (|hw_group_hit_q[e])
                    | pend_hit(hw_pid_q[e]);
      for (int t = 0; t < NT; t++) begin
        if (hw_pid_q[e][0] == 1'(t)) begin
          if (release_valid[t] && release_row[t] == hw_pid_q[e][PID_W-1:1]) begin
            hw_pending[e] = 1'b1;
          end
          if (fq_head_valid[t] && fq_head_row[t] == hw_pid_q[e][PID_W-1:1]) begin
            hw_pending[e] = 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst || flush) begin
      hw_clear <= '0;
    end else begin
      hw_clear <= hw_valid & ~hw_ready & hw_same & hw_same_q & ~hw_pending;
    end
  end

  // Hidden entries. An entry write files its process here, and egress takes
  // it out as it presents the block's first beat. Table 0 takes the lowest
  // free slot and table 1 the highest. A write waits while fewer than two
  // slots are free, and while its own process is still filed, so a process
  // has one slot at most.
  logic [PEND_DEPTH-1:0] pend_low;
  logic [PEND_DEPTH-1:0] pend_high;
  logic [PEND_DEPTH-1:0] pend_done;
  logic [PEND_W-1:0]     pend_count_next;

  always_comb begin
    pend_low  = '0;
    pend_high = '0;
    for (int i = PEND_DEPTH - 1; i >= 0; i--) begin
      if (!pend_valid[i]) begin
        pend_low = PEND_DEPTH'(1) << i;
      end
    end
    for (int i = 0; i < PEND_DEPTH; i++) begin
      if (!pend_valid[i]) begin
        pend_high = PEND_DEPTH'(1) << i;
      end
      pend_done[i] = pend_valid[i] & eg_own_valid & (pend_pid[i] == eg_own_pid);
    end
  end

  assign pend_count_next = pend_count + PEND_W'(hw_write[0]) + PEND_W'(hw_write[1]) - PEND_W'(|pend_done);

  always_ff @(posedge clk) begin
    if (core_rst || flush) begin
      pend_valid <= '0;
      pend_count <= '0;
      pend_room  <= 1'b1;
    end else begin
      pend_valid <= (pend_valid & ~pend_done)
                  | ({PEND_DEPTH{hw_write[0]}} & pend_low)
                  | ({PEND_DEPTH{hw_write[1]}} & pend_high);
      pend_count <= pend_count_next;
      pend_room  <= pend_count_next <= PEND_W'(PEND_DEPTH - 2);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < PEND_DEPTH; i++) begin
      if (hw_write[0] && pend_low[i]) begin
        pend_pid[i] <= {hw_row[0], 1'b0};
      end else if (hw_write[1] && pend_high[i]) begin
        pend_pid[i] <= {hw_row[1], 1'b1};
      end
    end
  end

  // Hidden lookups, registered beside the owned rows. Feedback also finds a
  // process hidden when its entry is written at the edge that accepts it, or
  // when its skid entry was marked. A retransmission finds it hidden when its
  // grant skid entry was marked in the same way (hc_stale).
  logic g_write_hit;

  always_comb begin
    g_write_hit = 1'b0;
    for (int t = 0; t < NT; t++) begin
      if (hw_write[t] && {hw_row[t], 1'(t)} == fbk_pid) begin
        g_write_hit = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    g_hidden <= pend_hit(fbk_pid) | g_write_hit | stale_head_q;
    h_hidden <= pend_hit(hc_pid) | hc_stale;
  end

  // Free read stages. The splice port has its own valid flop and its own
  // copy of the table select, and each table's cell count is formed before
  // the select, so that the link manager sees little more than the wire.
  logic fd_valid_next;
  logic fd_sel;
  logic sp_valid_q;

  assign fd_valid_next = fm_valid & (~fm_spec | g_owned);

  always_ff @(posedge clk) begin
    if (core_rst || flush) begin
      fm_valid <= 1'b0;
      fd_valid <= 1'b0;
    end else begin
      fm_valid <= |free_issue;
      fd_valid <= fd_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    fm_table <= free_issue[1];
    fm_spec  <= spec_issue;
    fd_table <= fm_table;
    fd_sel   <= fm_table;
  end


  // Splices, straight from the table output unless some are waiting
  splice_t [NT-1:0]      table_splice;
  splice_t               fd_splice;
  splice_t               sp_out;
  logic                  sp_push;
  logic                  sp_pop;
  logic [SP_W-1:0]       sp_fill_next;
  logic                  sp_held;

  always_comb begin
    for (int t = 0; t < NT; t++) begin
      table_splice[t].head  = table_rdata[t].head;
      table_splice[t].tail  = table_rdata[t].tail;
      table_splice[t].count = COUNT_W'(table_rdata[t].len_m1[13:5]) + 1'b1;
    end
  end

  assign fd_splice    = table_splice[fd_sel];
  assign sp_out       = sp_held ? sp_fifo[sp_rd] : fd_splice;
  assign sp_valid     = sp_valid_q;
  assign sp_head      = sp_out.head;
  assign sp_tail      = sp_out.tail;
  assign sp_count     = sp_out.count;
  assign sp_push      = fd_valid & ((sp_fill != '0) | ~sp_ready);
  assign sp_pop       = (sp_fill != '0) & sp_ready;
  assign sp_fill_next = sp_fill + SP_W'(sp_push) - SP_W'(sp_pop);

  // sp_valid_q equals fd_valid | (sp_fill != 0) and sp_held equals
  // sp_fill != 0, both formed from the next values
  always_ff @(posedge clk) begin
    if (core_rst || flush) begin
      sp_wr      <= '0;
      sp_rd      <= '0;
      sp_fill    <= '0;
      sp_held    <= 1'b0;
      sp_valid_q <= 1'b0;
    end else begin
      if (sp_push) begin
        sp_wr <= (sp_wr == SP_W'(SP_DEPTH - 1)) ? '0 : sp_wr + 1'b1;
      end
      if (sp_pop) begin
        sp_rd <= (sp_rd == SP_W'(SP_DEPTH - 1)) ? '0 : sp_rd + 1'b1;
      end
      sp_fill    <= sp_fill_next;
      sp_held    <= sp_fill_next != '0;
      sp_valid_q <= fd_valid_next | (sp_fill_next != '0);
    end
  end

  // The free entry is written every cycle, so sp_ready from the link
  // manager only moves the pointers.
  always_ff @(posedge clk) begin
    if (sp_fill != SP_W'(SP_DEPTH)) begin
      sp_fifo[sp_wr] <= fd_splice;
    end
  end

  // Retransmission data stage
  always_ff @(posedge clk) begin
    if (core_rst || flush) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= h_valid & h_retx & h_owned;
    end
  end

  always_ff @(posedge clk) begin
    d_table <= h_pid[0];
    d_pid   <= h_pid;
    d_tag   <= h_tag;
  end

  assign d_entry = table_rdata[d_table];

  // Retransmissions to egress, straight from the table output unless some
  // are waiting
  retx_t d_retx;
  retx_t er_out;
  logic  er_push;
  logic  er_pop;

  assign d_retx.pid   = d_pid;
  assign d_retx.tag   = d_tag;
  assign d_retx.entry = d_entry;

  assign er_out    = er_held ? er_fifo[er_rd] : d_retx;
  assign er_valid  = (er_count != '0) | d_valid;
  assign er_pid    = er_out.pid;
  assign er_head   = er_out.entry.head;
  assign er_tail   = er_out.entry.tail;
  assign er_len_m1 = er_out.entry.len_m1;
  assign er_tag    = er_out.tag;
  assign er_push   = d_valid & ((er_count != '0) | ~er_ready);
  assign er_pop    = (er_count != '0) & er_ready;

  assign er_slot_valid[0] = (er_count == 2'd2) | ((er_count == 2'd1) & ~er_rd);
  assign er_slot_valid[1] = (er_count == 2'd2) | ((er_count == 2'd1) & er_rd);

  // er_held mirrors er_count != 0 in a flop of its own, because it selects
  // all the retransmission fields on their way to egress.
  logic [1:0] er_count_next;

  assign er_count_next = er_count + 2'(er_push) - 2'(er_pop);

  always_ff @(posedge clk) begin
    if (core_rst || flush) begin
      er_wr    <= 1'b0;
      er_rd    <= 1'b0;
      er_count <= '0;
      er_held  <= 1'b0;
    end else begin
      if (er_push) begin
        er_wr <= ~er_wr;
      end
      if (er_pop) begin
        er_rd <= ~er_rd;
      end
      er_count <= er_count_next;
      er_held  <= er_count_next != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (er_push) begin
      er_fifo[er_wr] <= d_retx;
    end
  end

  // Free pending per table
  always_comb begin
    for (int t = 0; t < NT; t++) begin
      free_idle[t] = (fq_count[t] == '0)
                   & ~release_valid[t]
                   & ~(h_valid & ~h_retx & (h_pid[0] == 1'(t)))
                   & ~g_pending[t]
                   & ~g_push[t]
                   & ~(fm_valid & (fm_table == 1'(t)))
                   & ~(fd_valid & (fd_table == 1'(t)));
    end
  end

  // Events. Parity is checked on each table's output register, before the
  // select.
  logic [NT-1:0] table_parity_bad;

  always_comb begin
    for (int t = 0; t < NT; t++) begin
      table_parity_bad[t] = ^table_rdata[t];
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      err_event <= '0;
    end else begin
      err_event                   <= '0;
      err_event[ERR_RETX_UNOWNED] <= h_valid & h_retx & ~h_owned;
      err_event[ERR_FB_UNOWNED]   <= g_valid & ~g_owned;
      err_event[ERR_HARQ_PARITY]  <= (d_valid & table_parity_bad[d_table]) | (fd_valid & table_parity_bad[fd_table]);
    end
  end

endmodule
