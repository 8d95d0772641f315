// Unit testbench for fqm_grant, fqm_harq, fqm_feedback and fqm_egress
module fqm_harq_tb;
  import fqm_pkg::*;

  parameter int NUM_ENGINES = 4;

  localparam int NE = NUM_ENGINES;

  // Engine states
  localparam int ENG_IDLE  = 0;
  localparam int ENG_WAIT  = 1;
  localparam int ENG_ALLOC = 2;
  localparam int ENG_POST  = 3;

  logic clk = 1'b0;
  logic core_rst = 1'b1;
  logic scan_en = 1'b0;
  logic traffic_en = 1'b0;
  logic flush = 1'b0;
  logic err_inject = 1'b0;
  logic [BLOCK_LEN_W-1:0] max_block = 15'd4096;
  logic [COUNT_W-1:0] free_count = '0;

  always #1 clk = ~clk;

  // Ports of the units
  logic [63:0]                    grt_data = '0;
  logic                           grt_valid = 1'b0;
  logic                           grt_ready;
  logic [31:0]                    fb_data = '0;
  logic                           fb_valid = 1'b0;
  logic                           fb_ready;
  logic [127:0]                   eg_tdata;
  logic [15:0]                    eg_tkeep;
  logic                           eg_tlast;
  logic [15:0]                    eg_tuser;
  logic                           eg_tvalid;
  logic                           eg_tready = 1'b0;

  logic [NE-1:0]                  eng_alloc_take = '0;
  logic [NE-1:0]                  eng_busy = '0;
  logic [NE-1:0][7:0]             eng_ue = '0;
  logic [NE-1:0]                  dsp_valid;
  logic [NE-1:0]                  dsp_ready = '1;
  logic [PID_W-1:0]               dsp_pid;
  logic [15:0]                    dsp_bytes;
  logic [15:0]                    dsp_tag;

  logic [NE-1:0]                  hw_valid = '0;
  logic [NE-1:0][PID_W-1:0]       hw_pid = '0;
  harq_t [NE-1:0]                 hw_entry = '0;
  logic [NE-1:0]                  hw_ready;
  logic [NE-1:0]                  ef_valid = '0;
  logic [NE-1:0][PID_W-1:0]       ef_pid = '0;
  ptr_t [NE-1:0]                  ef_head = '0;
  ptr_t [NE-1:0]                  ef_tail = '0;
  logic [NE-1:0][13:0]            ef_len_m1 = '0;
  logic [NE-1:0][15:0]            ef_tag = '0;
  logic [NE-1:0]                  ef_ready;

  logic                           hc_valid;
  logic                           hc_retx;
  logic [PID_W-1:0]               hc_pid;
  logic [15:0]                    hc_tag;
  logic                           hc_ready;
  logic [HARQ_TABLES-1:0]         harq_free_idle;

  logic                           er_valid;
  logic [PID_W-1:0]               er_pid;
  ptr_t                           er_head;
  ptr_t                           er_tail;
  logic [13:0]                    er_len_m1;
  logic [15:0]                    er_tag;
  logic                           er_ready;

  logic                           fbk_valid;
  logic [PID_W-1:0]               fbk_pid;
  logic                           fbk_ack;
  logic                           fbk_ready;

  logic [EG_HOLDS-1:0]            eg_hold_valid;
  logic [EG_HOLDS-1:0][PID_W-1:0] eg_hold_pid;

  logic                           sp_valid;
  ptr_t                           sp_head;
  ptr_t                           sp_tail;
  logic [COUNT_W-1:0]             sp_count;
  logic                           sp_ready = 1'b1;

  logic                           walk_start;
  ptr_t                           walk_first;
  ptr_t                           walk_last;
  logic                           walk_stop;
  logic                           walk_valid = 1'b0;
  ptr_t                           walk_ptr = '0;
  link_t                          walk_link = '0;
  logic                           walk_ready;

  logic                           rd_valid;
  ptr_t                           rd_ptr;
  logic                           rd_ready = 1'b1;
  logic                           rd_resp_valid = 1'b0;
  logic [CELL_BITS-1:0]           rd_resp_data = '0;

  logic                           grant_idle;
  logic                           egress_idle;
  logic [NUM_ERRS-1:0]            err_grant;
  logic [NUM_ERRS-1:0]            err_harq;
  logic [NUM_ERRS-1:0]            err_feedback;
  logic                           bist_sel = 1'b0;
  bist_cmd_t                      bist_cmd = '0;
  logic [HARQ_TABLES-1:0]         bist_fail;
  logic [HARQ_TABLES-1:0][10:0]   bist_fail_addr;

  fqm_grant #(
    .NUM_ENGINES (NE)
  ) u_grant (
    .clk            (clk),
    .core_rst       (core_rst),
    .traffic_en     (traffic_en),
    .flush          (flush),
    .max_block      (max_block),
    .free_count     (free_count),
    .grt_data       (grt_data),
    .grt_valid      (grt_valid),
    .grt_ready      (grt_ready),
    .eng_alloc_take (eng_alloc_take),
    .eng_busy       (eng_busy),
    .eng_ue         (eng_ue),
    .dsp_valid      (dsp_valid),
    .dsp_ready      (dsp_ready),
    .dsp_pid        (dsp_pid),
    .dsp_bytes      (dsp_bytes),
    .dsp_tag        (dsp_tag),
    .hc_valid       (hc_valid),
    .hc_retx        (hc_retx),
    .hc_pid         (hc_pid),
    .hc_tag         (hc_tag),
    .hc_ready       (hc_ready),
    .harq_free_idle (harq_free_idle),
    .idle           (grant_idle),
    .err_event      (err_grant)
  );

  fqm_harq #(
    .NUM_ENGINES (NE)
  ) u_harq (
    .clk            (clk),
    .core_rst       (core_rst),
    .scan_en        (scan_en),
    .flush          (flush),
    .hc_valid       (hc_valid),
    .hc_retx        (hc_retx),
    .hc_pid         (hc_pid),
    .hc_tag         (hc_tag),
    .hc_ready       (hc_ready),
    .free_idle      (harq_free_idle),
    .fbk_valid      (fbk_valid),
    .fbk_pid        (fbk_pid),
    .fbk_ack        (fbk_ack),
    .fbk_ready      (fbk_ready),
    .hw_valid       (hw_valid),
    .hw_pid         (hw_pid),
    .hw_entry       (hw_entry),
    .hw_ready       (hw_ready),
    .er_valid       (er_valid),
    .er_pid         (er_pid),
    .er_head        (er_head),
    .er_tail        (er_tail),
    .er_len_m1      (er_len_m1),
    .er_tag         (er_tag),
    .er_ready       (er_ready),
    .eg_hold_valid  (eg_hold_valid),
    .eg_hold_pid    (eg_hold_pid),
    .sp_valid       (sp_valid),
    .sp_head        (sp_head),
    .sp_tail        (sp_tail),
    .sp_count       (sp_count),
    .sp_ready       (sp_ready),
    .err_inject     (err_inject),
    .err_event      (err_harq),
    .bist_sel       (bist_sel),
    .bist_cmd       (bist_cmd),
    .bist_fail      (bist_fail),
    .bist_fail_addr (bist_fail_addr)
  );

  fqm_feedback u_feedback (
    .clk        (clk),
    .core_rst   (core_rst),
    .traffic_en (traffic_en),
    .fb_data    (fb_data),
    .fb_valid   (fb_valid),
    .fb_ready   (fb_ready),
    .fbk_valid  (fbk_valid),
    .fbk_pid    (fbk_pid),
    .fbk_ack    (fbk_ack),
    .fbk_ready  (fbk_ready),
    .err_event  (err_feedback)
  );

  fqm_egress #(
    .NUM_ENGINES (NE)
  ) u_egress (
    .clk           (clk),
    .core_rst      (core_rst),
    .flush         (flush),
    .ef_valid      (ef_valid),
    .ef_pid        (ef_pid),
    .ef_head       (ef_head),
    .ef_tail       (ef_tail),
    .ef_len_m1     (ef_len_m1),
    .ef_tag        (ef_tag),
    .ef_ready      (ef_ready),
    .er_valid      (er_valid),
    .er_pid        (er_pid),
    .er_head       (er_head),
    .er_tail       (er_tail),
    .er_len_m1     (er_len_m1),
    .er_tag        (er_tag),
    .er_ready      (er_ready),
    .hold_valid    (eg_hold_valid),
    .hold_pid      (eg_hold_pid),
    .walk_start    (walk_start),
    .walk_first    (walk_first),
    .walk_last     (walk_last),
    .walk_stop     (walk_stop),
    .walk_valid    (walk_valid),
    .walk_ptr      (walk_ptr),
    .walk_link     (walk_link),
    .walk_ready    (walk_ready),
    .rd_valid      (rd_valid),
    .rd_ptr        (rd_ptr),
    .rd_ready      (rd_ready),
    .rd_resp_valid (rd_resp_valid),
    .rd_resp_data  (rd_resp_data),
    .eg_tdata      (eg_tdata),
    .eg_tkeep      (eg_tkeep),
    .eg_tlast      (eg_tlast),
    .eg_tuser      (eg_tuser),
    .eg_tvalid     (eg_tvalid),
    .eg_tready     (eg_tready),
    .idle          (egress_idle)
  );

  // Results
  int passed = 0;
  int failed = 0;
  int cycle = 0;

  function automatic void check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 30) begin
        $display("FAIL at cycle %0d: %s", cycle, what);
      end
    end
  endfunction

  // Behavioural memories and cell ownership
  typedef enum int {
    CELL_FREE,
    CELL_BUILDING,
    CELL_CHAIN
  } cell_state_t;

  logic [CELL_BITS-1:0] cell_mem [NUM_CELLS];
  link_t                link_mem [NUM_CELLS];
  cell_state_t          cell_state [NUM_CELLS];
  int                   pending_reads [NUM_CELLS];
  ptr_t                 pool [$];

  // Process model
  bit    model_owned [NUM_PROCS];
  harq_t model_chain [NUM_PROCS];

  typedef struct {
    int   pid;
    ptr_t tail;
    int   count;
  } free_t;

  free_t exp_free [int];

  // Expected beats, in egress order
  typedef struct packed {
    logic [127:0] data;
    logic [15:0]  keep;
    logic         last;
    logic [15:0]  user;
  } beat_t;

  beat_t exp_beats [$];

  // Stimulus queues and knobs
  logic [63:0] grant_q [$];
  logic [31:0] fb_q [$];
  int          eng_delay = 4;
  int          rd_ready_pct = 100;
  int          sp_ready_pct = 100;
  int          tready_pct = 100;
  int          alloc_pct = 100;

  // Counters and measurements
  int exp_err [NUM_ERRS];
  int seen_err [NUM_ERRS];
  int grant_accept_cycle [int];
  int ack_accept_cycle [int];
  int retx_latency = -1;
  int ack_latency = -1;
  int splices = 0;
  int releases_freed = 0;
  int hw_writes = 0;
  int hw_last_cycle = 0;
  int hw_write_cycle [int];
  int dispatch_cycle [int];
  int last_read_cycle [NUM_PROCS];
  int splice_cycle [NUM_PROCS];
  bit block_start = 1'b1;

  bit measure_eg = 1'b0;
  bit eg_window_open = 1'b0;
  int eg_bytes = 0;
  int eg_cycles = 0;

  bit measure_fb = 1'b0;
  int fb_high = 0;
  int fb_taken = 0;

  // Engines
  int   eng_state [NE];
  int   eng_wait [NE];
  int   eng_pid [NE];
  int   eng_bytes [NE];
  int   eng_tag [NE];
  int   eng_left [NE];
  ptr_t eng_head [NE];
  ptr_t eng_prev [NE];
  bit   eng_hw_done [NE];
  bit   eng_ef_done [NE];

  // Walker 0
  typedef struct packed {
    ptr_t  ptr;
    link_t link;
  } walk_entry_t;

  bit          walker_on = 1'b0;
  bit          walker_done = 1'b0;
  ptr_t        walker_next;
  ptr_t        walker_end;
  walk_entry_t walker_buf [$];
  walk_entry_t walker_pipe [$];

  // Bank read port 0
  typedef struct {
    int                   due;
    logic [CELL_BITS-1:0] data;
  } read_t;

  read_t read_pipe [$];

  function automatic logic [CELL_BITS-1:0] random_cell();
    logic [CELL_BITS-1:0] value;
    for (int i = 0; i < CELL_BITS / 32; i++) begin
      value[i*32 +: 32] = $urandom;
    end
    return value;
  endfunction

  function automatic int cells_of(input int len_m1);
    return len_m1 / 32 + 1;
  endfunction

  function automatic bit chance(input int percent);
    return ($urandom % 100) < percent;
  endfunction

  // Beats of a block, and the cells that egress still has to read
  function automatic void expect_block(input ptr_t head, input int len_m1, input int tag);
    ptr_t current;
    int   cells;
    int   bytes;
    current  = head;
    cells = cells_of(len_m1);
    for (int i = 0; i < cells; i++) begin
      beat_t beat;
      bytes = (i == cells - 1) ? (len_m1 % 32) + 1 : 32;
      pending_reads[current]++;
      beat.data = cell_mem[current][127:0];
      beat.keep = (bytes >= 16) ? 16'hFFFF : 16'((32'd1 << bytes) - 1);
      beat.last = (i == cells - 1) && (bytes <= 16);
      beat.user = 16'(tag);
      exp_beats.push_back(beat);
      if (bytes > 16) begin
        beat.data = cell_mem[current][255:128];
        beat.keep = 16'((33'd1 << (bytes - 16)) - 1);
        beat.last = (i == cells - 1);
        exp_beats.push_back(beat);
      end
      current = link_mem[current].next;
    end
  endfunction

  // Port fields: harq in bits 11:8, ue in bits 7:0
  function automatic logic [11:0] port_pid(input int pid);
    return {4'(pid), 8'(pid >> 4)};
  endfunction

  function automatic logic [63:0] grant_word(input int pid, input bit retx, input int bytes, input int tag);
    return {16'h0, 16'(tag), 16'(bytes), 3'b000, retx, port_pid(pid)};
  endfunction

  // Everything behavioural runs here, in one block, so that each edge sees
  // the units' outputs before any of them moves.
  always @(posedge clk) begin
    cycle++;
    if (!core_rst) begin
      // Events
      for (int k = 0; k < NUM_ERRS; k++) begin
        if (err_grant[k] || err_harq[k] || err_feedback[k]) begin
          seen_err[k]++;
        end
      end

      // Grants and feedback at the pins
      if (grt_valid && grt_ready) begin
        if (grt_data[12]) begin
          grant_accept_cycle[int'(grt_data[47:32])] = cycle;
        end
        void'(grant_q.pop_front());
      end
      if (measure_fb && fb_valid) begin
        fb_high++;
        if (fb_ready) begin
          fb_taken++;
        end
      end
      if (fb_valid && fb_ready) begin
        ack_accept_cycle[int'({fb_data[7:0], fb_data[11:8]})] = cycle;
        void'(fb_q.pop_front());
      end

      // Entry writes
      for (int e = 0; e < NE; e++) begin
        if (hw_valid[e] && hw_ready[e]) begin
          ptr_t current;
          check(!model_owned[hw_pid[e]], $sformatf("entry write for process %0d which is still owned", hw_pid[e]));
          model_owned[hw_pid[e]] = 1'b1;
          model_chain[hw_pid[e]] = hw_entry[e];
          hw_writes++;
          hw_last_cycle = cycle;
          hw_write_cycle[int'(hw_pid[e])] = cycle;
          current = hw_entry[e].head;
          for (int i = 0; i < cells_of(hw_entry[e].len_m1); i++) begin
            cell_state[current] = CELL_CHAIN;
            current = link_mem[current].next;
          end
        end
      end

      // Commands and feedback as the HARQ unit takes them, after the entry
      // writes of the same edge. A retransmission looks at the owned bit
      // before an ACK of the same edge clears it, and a release after.
      if (hc_valid && hc_ready && hc_retx && !model_owned[hc_pid]) begin
        exp_err[ERR_RETX_UNOWNED]++;
      end
      if (fbk_valid && fbk_ready) begin
        if (!model_owned[fbk_pid]) begin
          exp_err[ERR_FB_UNOWNED]++;
        end else if (fbk_ack) begin
          exp_free[int'(model_chain[fbk_pid].head)] = '{pid: fbk_pid,
                                                        tail: model_chain[fbk_pid].tail,
                                                        count: cells_of(model_chain[fbk_pid].len_m1)};
          model_owned[fbk_pid] = 1'b0;
        end
      end

      if (hc_valid && hc_ready && !hc_retx) begin
        if (model_owned[hc_pid]) begin
          exp_free[int'(model_chain[hc_pid].head)] = '{pid: hc_pid,
                                                       tail: model_chain[hc_pid].tail,
                                                       count: cells_of(model_chain[hc_pid].len_m1)};
          model_owned[hc_pid] = 1'b0;
          releases_freed++;
        end
      end

      // Blocks entering egress
      if (er_valid && er_ready) begin
        check(er_head == model_chain[er_pid].head && er_tail == model_chain[er_pid].tail
              && er_len_m1 == model_chain[er_pid].len_m1,
              $sformatf("retransmission of process %0d carries the wrong entry", er_pid));
        expect_block(er_head, er_len_m1, er_tag);
      end
      for (int e = 0; e < NE; e++) begin
        if (ef_valid[e] && ef_ready[e]) begin
          expect_block(ef_head[e], ef_len_m1[e], ef_tag[e]);
        end
      end

      // Bank reads
      if (rd_valid && rd_ready) begin
        check(pending_reads[rd_ptr] > 0, $sformatf("egress read current %0d that no block holds", rd_ptr));
        pending_reads[rd_ptr]--;
        read_pipe.push_back('{due: cycle + 3, data: cell_mem[rd_ptr]});
      end
      if (read_pipe.size() > 0 && read_pipe[0].due == cycle) begin
        rd_resp_valid <= 1'b1;
        rd_resp_data  <= read_pipe[0].data;
        void'(read_pipe.pop_front());
      end else begin
        rd_resp_valid <= 1'b0;
        rd_resp_data  <= 'x;
      end
      for (int i = 0; i < EG_HOLDS; i++) begin
        if (eg_hold_valid[i]) begin
          last_read_cycle[eg_hold_pid[i]] = cycle;
        end
      end

      // Walker
      if (walk_valid && walk_ready) begin
        void'(walker_buf.pop_front());
      end
      if (walk_stop) begin
        walker_on = 1'b0;
        walker_buf.delete();
        walker_pipe.delete();
      end
      foreach (walker_pipe[i]) begin
        walker_buf.push_back(walker_pipe[i]);
      end
      walker_pipe.delete();
      if (walk_start) begin
        walker_on   = 1'b1;
        walker_done = 1'b0;
        walker_next = walk_first;
        walker_end  = walk_last;
        walker_buf.delete();
      end else if (walker_on && !walker_done && walker_buf.size() < 4) begin
        walker_pipe.push_back('{ptr: walker_next, link: link_mem[walker_next]});
        if (walker_next == walker_end || link_mem[walker_next].eob) begin
          walker_done = 1'b1;
        end else begin
          walker_next = link_mem[walker_next].next;
        end
      end
      if (walker_buf.size() > 0) begin
        walk_valid <= 1'b1;
        walk_ptr   <= walker_buf[0].ptr;
        walk_link  <= walker_buf[0].link;
      end else begin
        walk_valid <= 1'b0;
      end

      // Splices back to the pool, only once egress has read every current
      if (sp_valid && !exp_free.exists(int'(sp_head))) begin
        check(1'b0, $sformatf("splice of chain %0d that nothing freed", sp_head));
      end else if (sp_valid) begin
        int pid;
        pid = exp_free[int'(sp_head)].pid;
        if (ack_accept_cycle.exists(pid) && ack_latency < 0) begin
          ack_latency = cycle - ack_accept_cycle[pid];
        end
        ack_accept_cycle.delete(pid);
        if (sp_ready) begin
          ptr_t current;
          free_t expected;
          expected = exp_free[int'(sp_head)];
          check(sp_tail == expected.tail && int'(sp_count) == expected.count,
                $sformatf("splice of process %0d has tail %0d count %0d", pid, sp_tail, sp_count));
          current = sp_head;
          for (int i = 0; i < expected.count; i++) begin
            check(cell_state[current] == CELL_CHAIN, $sformatf("current %0d spliced twice", current));
            check(pending_reads[current] == 0, $sformatf("current %0d freed before egress read it", current));
            cell_state[current] = CELL_FREE;
            pool.push_back(current);
            if (i == expected.count - 1) begin
              check(current == sp_tail, "splice chain ends off its tail");
            end
            current = link_mem[current].next;
          end
          exp_free.delete(int'(sp_head));
          splice_cycle[pid] = cycle;
          splices++;
        end
      end

      // Engines
      for (int e = 0; e < NE; e++) begin
        eng_alloc_take[e] <= 1'b0;
        case (eng_state[e])
          ENG_IDLE: begin
            if (dsp_valid[e]) begin
              check(dsp_ready[e], "dispatch to a busy engine");
              dispatch_cycle[int'(dsp_pid)] = cycle;
              eng_pid[e]   = dsp_pid;
              eng_bytes[e] = dsp_bytes;
              eng_tag[e]   = dsp_tag;
              eng_left[e]  = cells_of(dsp_bytes - 1);
              eng_wait[e]  = eng_delay;
              eng_state[e] = ENG_WAIT;
              eng_busy[e]  <= 1'b1;
              eng_ue[e]    <= dsp_pid[11:4];
              dsp_ready[e] <= 1'b0;
              for (int o = 0; o < NE; o++) begin
                if (o != e && eng_busy[o]) begin
                  check(eng_ue[o] != dsp_pid[11:4], $sformatf("UE %0d dispatched to two engines", dsp_pid[11:4]));
                end
              end
            end
          end
          ENG_WAIT: begin
            eng_wait[e]--;
            if (eng_wait[e] <= 0) begin
              eng_state[e] = ENG_ALLOC;
            end
          end
          ENG_ALLOC: begin
            if (pool.size() > 0 && chance(alloc_pct)) begin
              ptr_t current;
              current = pool.pop_front();
              check(cell_state[current] == CELL_FREE, $sformatf("allocated current %0d is not free", current));
              cell_state[current]  = CELL_BUILDING;
              cell_mem[current]    = random_cell();
              eng_alloc_take[e] <= 1'b1;
              if (eng_left[e] == cells_of(eng_bytes[e] - 1)) begin
                eng_head[e] = current;
              end else begin
                link_mem[eng_prev[e]] = '{parity: 1'b0, zero: '0, eob: 1'b0, eop: 1'b0, fill_m1: 5'd31, next: current};
              end
              eng_prev[e] = current;
              eng_left[e]--;
              if (eng_left[e] == 0) begin
                link_mem[current] = '{parity: 1'b0, zero: '0, eob: 1'b1, eop: 1'b0,
                                   fill_m1: 5'((eng_bytes[e] - 1) % 32), next: ptr_t'($urandom)};
                hw_valid[e]         <= 1'b1;
                hw_pid[e]           <= PID_W'(eng_pid[e]);
                hw_entry[e]         <= '{parity: 1'($urandom), len_m1: 14'(eng_bytes[e] - 1), tail: current, head: eng_head[e]};
                ef_valid[e]         <= 1'b1;
                ef_pid[e]           <= PID_W'(eng_pid[e]);
                ef_head[e]          <= eng_head[e];
                ef_tail[e]          <= current;
                ef_len_m1[e]        <= 14'(eng_bytes[e] - 1);
                ef_tag[e]           <= 16'(eng_tag[e]);
                eng_hw_done[e]      = 1'b0;
                eng_ef_done[e]      = 1'b0;
                eng_state[e]        = ENG_POST;
              end
            end
          end
          default: begin
            if (hw_valid[e] && hw_ready[e]) begin
              hw_valid[e]    <= 1'b0;
              eng_hw_done[e] = 1'b1;
            end
            if (ef_valid[e] && ef_ready[e]) begin
              ef_valid[e]    <= 1'b0;
              eng_ef_done[e] = 1'b1;
            end
            if (eng_hw_done[e] && eng_ef_done[e]) begin
              eng_state[e] = ENG_IDLE;
              eng_busy[e]  <= 1'b0;
              dsp_ready[e] <= 1'b1;
            end
          end
        endcase
      end

      // Egress output against the expected beats
      if (eg_tvalid && eg_tready) begin
        if (exp_beats.size() == 0) begin
          check(1'b0, "egress beat with none expected");
        end else begin
          beat_t expected;
          expected = exp_beats.pop_front();
          check(eg_tdata == expected.data && eg_tkeep == expected.keep
                && eg_tlast == expected.last && eg_tuser == expected.user,
                $sformatf("beat of tag %0d: data %0s keep %h/%h last %0b/%0b user %0d",
                          expected.user, (eg_tdata == expected.data) ? "ok" : "wrong",
                          eg_tkeep, expected.keep, eg_tlast, expected.last, eg_tuser));
        end
        if (block_start && grant_accept_cycle.exists(int'(eg_tuser))) begin
          retx_latency = cycle - grant_accept_cycle[int'(eg_tuser)];
          grant_accept_cycle.delete(int'(eg_tuser));
        end
        block_start = eg_tlast;
        if (measure_eg) begin
          eg_window_open = 1'b1;
          eg_bytes += $countones(eg_tkeep);
        end
      end
      if (eg_window_open) begin
        eg_cycles++;
        if (exp_beats.size() == 0) begin
          eg_window_open = 1'b0;
          measure_eg     = 1'b0;
        end
      end

      // Drive the pins
      grt_valid  <= grant_q.size() > 0;
      grt_data   <= (grant_q.size() > 0) ? grant_q[0] : '0;
      fb_valid   <= fb_q.size() > 0;
      fb_data    <= (fb_q.size() > 0) ? fb_q[0] : '0;
      eg_tready  <= chance(tready_pct);
      rd_ready   <= chance(rd_ready_pct);
      sp_ready   <= chance(sp_ready_pct);
      free_count <= COUNT_W'(pool.size());
    end
  end

  // Sequences
  task automatic send_grant(input int pid, input bit retx, input int bytes, input int tag);
    grant_q.push_back(grant_word(pid, retx, bytes, tag));
  endtask

  task automatic send_fb(input int pid, input bit ack);
    fb_q.push_back({19'h0, ack, port_pid(pid)});
  endtask

  function automatic bit quiet();
    bit engines_idle;
    engines_idle = 1'b1;
    for (int e = 0; e < NE; e++) begin
      if (eng_state[e] != ENG_IDLE) begin
        engines_idle = 1'b0;
      end
    end
    return grant_q.size() == 0 && fb_q.size() == 0 && grant_idle && egress_idle && engines_idle
        && (&harq_free_idle) && exp_free.size() == 0 && exp_beats.size() == 0
        && !grt_valid && !fb_valid && !fbk_valid && !sp_valid && !er_valid;
  endfunction

  task automatic wait_quiet(input string what);
    int waited;
    waited = 0;
    repeat (4) @(posedge clk);
    while (!quiet() && waited < 200000) begin
      @(posedge clk);
      waited++;
    end
    repeat (4) @(posedge clk);
    check(quiet(), $sformatf("%s: units still busy after %0d cycles (grants %0d, feedback %0d, grant idle %0b, egress idle %0b, free idle %b, frees %0d, beats %0d)",
                             what, waited, grant_q.size(), fb_q.size(), grant_idle, egress_idle, harq_free_idle,
                             exp_free.size(), exp_beats.size()));
  endtask

  function automatic int pid_of(input int ue, input int harq);
    return ue * 16 + harq;
  endfunction

  int tag_next = 100;

  task automatic new_block(input int pid, input int bytes);
    send_grant(pid, 1'b0, bytes, tag_next);
    tag_next++;
  endtask

  task automatic retx_block(input int pid);
    send_grant(pid, 1'b1, 0, tag_next);
    tag_next++;
  endtask

  function automatic int owned_count();
    int count;
    count = 0;
    for (int p = 0; p < NUM_PROCS; p++) begin
      count += model_owned[p];
    end
    return count;
  endfunction

  task automatic check_errors(input string what);
    for (int k = 0; k < NUM_ERRS; k++) begin
      check(seen_err[k] == exp_err[k], $sformatf("%s: event %0d seen %0d times, expected %0d",
                                                 what, k, seen_err[k], exp_err[k]));
    end
  endtask

  // Block sizes that cover every beat shape
  int sizes [12] = '{1, 15, 16, 17, 31, 32, 33, 48, 100, 511, 1000, 2047};

  initial begin
    int start;
    int releases;

    for (int c = 0; c < NUM_CELLS; c++) begin
      cell_state[c]    = CELL_FREE;
      pending_reads[c] = 0;
      link_mem[c]      = '0;
      pool.push_back(ptr_t'(c));
    end
    for (int p = 0; p < NUM_PROCS; p++) begin
      model_owned[p] = 1'b0;
    end
    for (int k = 0; k < NUM_ERRS; k++) begin
      exp_err[k]  = 0;
      seen_err[k] = 0;
    end
    for (int e = 0; e < NE; e++) begin
      eng_state[e] = ENG_IDLE;
    end

    repeat (5) @(posedge clk);
    core_rst <= 1'b0;
    repeat (3) @(posedge clk);

    // Control outputs are known from reset on
    check(!$isunknown({grt_ready, fb_ready, eg_tvalid, eg_tlast, eg_tkeep, eg_tuser}), "pins unknown after reset");
    check(!$isunknown({hc_valid, hc_retx, dsp_valid, grant_idle, err_grant}), "grant outputs unknown after reset");
    check(!$isunknown({hw_ready, er_valid, sp_valid, fbk_ready, harq_free_idle, err_harq}), "HARQ outputs unknown after reset");
    check(!$isunknown({fbk_valid, err_feedback}), "feedback outputs unknown after reset");
    check(!$isunknown({ef_ready, er_ready, eg_hold_valid, walk_start, walk_stop, walk_ready, rd_valid, egress_idle}),
          "egress outputs unknown after reset");

    traffic_en <= 1'b1;
    repeat (3) @(posedge clk);

    // New blocks of every shape, in both tables
    for (int i = 0; i < 12; i++) begin
      new_block(pid_of(i, i % 4), sizes[i]);
    end
    wait_quiet("new blocks");
    check(owned_count() == 12, "twelve processes owned after the new blocks");

    // NACKs change nothing, retransmissions resend the same bytes
    for (int i = 0; i < 12; i++) begin
      send_fb(pid_of(i, i % 4), 1'b0);
    end
    wait_quiet("NACKs");
    check(owned_count() == 12, "NACKs kept every process");
    for (int i = 0; i < 12; i++) begin
      retx_block(pid_of(i, i % 4));
    end
    wait_quiet("retransmissions");

    // Retransmission latency without contention
    retx_latency = -1;
    retx_block(pid_of(3, 3));
    wait_quiet("retransmission latency");
    $display("retx_latency_cycles %0d", retx_latency);
    check(retx_latency == 9, $sformatf("retransmission grant to first beat took %0d cycles", retx_latency));

    // ACK latency without contention: splice presented from the second edge
    ack_latency = -1;
    send_fb(pid_of(3, 3), 1'b1);
    wait_quiet("ACK latency");
    $display("ack_to_splice_cycles %0d", ack_latency - 1);
    check(ack_latency == 3, $sformatf("ACK to splice seen at edge %0d", ack_latency));

    // ACK the rest
    for (int i = 0; i < 12; i++) begin
      if (i != 3) begin
        send_fb(pid_of(i, i % 4), 1'b1);
      end
    end
    wait_quiet("ACKs");
    check(owned_count() == 0, "no process owned after the ACKs");
    check(pool.size() == NUM_CELLS, $sformatf("pool holds %0d cells after the ACKs", pool.size()));
    check_errors("basic traffic");

    // Unowned processes
    retx_block(pid_of(40, 1));
    send_fb(pid_of(41, 2), 1'b1);
    send_fb(pid_of(42, 3), 1'b0);
    wait_quiet("unowned");
    check(exp_err[ERR_RETX_UNOWNED] == 1 && exp_err[ERR_FB_UNOWNED] == 2, "unowned cases expected");
    check_errors("unowned");

    // A new grant for a process that is still owned frees the old chain first
    new_block(pid_of(50, 5), 300);
    wait_quiet("first block of a reused process");
    start = releases_freed;
    new_block(pid_of(50, 5), 70);
    new_block(pid_of(50, 5), 33);
    wait_quiet("reused process");
    check(releases_freed == start + 2, "both new grants released the chain before them");
    send_fb(pid_of(50, 5), 1'b1);
    wait_quiet("reused process ACK");
    check(pool.size() == NUM_CELLS, $sformatf("pool holds %0d cells after reuse", pool.size()));

    // ACK while egress still sends the block: the free waits for the reads
    new_block(pid_of(60, 6), 2047);
    wait_quiet("long block");
    tready_pct = 20;
    retx_block(pid_of(60, 6));
    repeat (30) @(posedge clk);
    send_fb(pid_of(60, 6), 1'b1);
    wait_quiet("ACK during egress");
    tready_pct = 100;
    check(splice_cycle[pid_of(60, 6)] > last_read_cycle[pid_of(60, 6)],
          "free of a held process came after its last read");
    check(pool.size() == NUM_CELLS, "pool full after the held free");

    // Egress rate on back-to-back retransmissions of 1,024-byte blocks
    for (int i = 0; i < 8; i++) begin
      new_block(pid_of(70 + i, 1), 1024);
    end
    wait_quiet("rate blocks");
    measure_eg = 1'b1;
    eg_bytes   = 0;
    eg_cycles  = 0;
    for (int i = 0; i < 8; i++) begin
      retx_block(pid_of(70 + i, 1));
    end
    wait_quiet("rate retransmissions");
    $display("egress_bytes_per_cycle %0.3f (%0d bytes in %0d cycles)", real'(eg_bytes) / eg_cycles, eg_bytes, eg_cycles);
    check(real'(eg_bytes) / eg_cycles >= 15.84, "egress rate on retransmissions");

    // The same with bank reads refused a quarter of the time
    rd_ready_pct = 75;
    measure_eg   = 1'b1;
    eg_bytes     = 0;
    eg_cycles    = 0;
    for (int i = 0; i < 8; i++) begin
      retx_block(pid_of(70 + i, 1));
    end
    wait_quiet("rate with bank conflicts");
    $display("egress_bytes_per_cycle with 25%% refused reads %0.3f", real'(eg_bytes) / eg_cycles);
    rd_ready_pct = 100;
    for (int i = 0; i < 8; i++) begin
      send_fb(pid_of(70 + i, 1), 1'b1);
    end
    wait_quiet("rate ACKs");

    // Malformed grants and feedback
    grant_q.push_back(grant_word(pid_of(80, 0), 1'b0, 100, 1) | 64'h0000_0000_0000_2000);
    exp_err[ERR_GRANT_FORMAT]++;
    grant_q.push_back(grant_word(pid_of(80, 0), 1'b1, 0, 2) | 64'h0001_0000_0000_0000);
    exp_err[ERR_GRANT_FORMAT]++;
    send_grant(pid_of(80, 0), 1'b0, 0, 3);
    exp_err[ERR_GRANT_FORMAT]++;
    send_grant(pid_of(80, 0), 1'b0, 4097, 4);
    exp_err[ERR_GRANT_SIZE]++;
    fb_q.push_back(32'h0000_4000 | 32'(port_pid(pid_of(80, 0))));
    exp_err[ERR_FB_FORMAT]++;
    wait_quiet("malformed");
    check(owned_count() == 0, "malformed grants changed nothing");
    check_errors("malformed");

    // Injected parity error, seen by the retransmission read and the free
    @(posedge clk);
    err_inject <= 1'b1;
    @(posedge clk);
    err_inject <= 1'b0;
    new_block(pid_of(90, 2), 64);
    wait_quiet("parity block");
    retx_block(pid_of(90, 2));
    send_fb(pid_of(90, 2), 1'b1);
    exp_err[ERR_HARQ_PARITY] += 2;
    wait_quiet("parity");
    check_errors("parity");

    // One ACK a cycle in one table while four engines write entries there
    for (int i = 0; i < 2000; i++) begin
      new_block(pid_of(i % 256, 2 * (i / 256)), 1 + (i % 32));
    end
    wait_quiet("burst setup");
    check(owned_count() == 2000, $sformatf("%0d processes owned before the burst", owned_count()));
    eng_delay = 150;
    for (int e = 0; e < 4; e++) begin
      new_block(pid_of(252 + e, 14), 512);
    end
    repeat (60) @(posedge clk);
    eng_delay  = 4;
    start      = hw_writes;
    measure_fb = 1'b1;
    fb_high    = 0;
    fb_taken   = 0;
    for (int i = 0; i < 2000; i++) begin
      send_fb(pid_of(i % 256, 2 * (i / 256)), 1'b1);
    end

    // New blocks for other processes of the same table start during the
    // burst, and their entry writes land while the ACKs still arrive. So do
    // the four blocks above where fewer engines held them back.
    for (int i = 0; i < 8; i++) begin
      new_block(pid_of(208 + i, 14), 64);
    end
    while (fb_q.size() > 0) begin
      @(posedge clk);
    end
    measure_fb = 1'b0;
    $display("feedback_per_cycle %0.4f (%0d in %0d cycles, %0d entry writes during the burst)",
             real'(fb_taken) / fb_high, fb_taken, fb_high, hw_writes - start);
    check(real'(fb_taken) / fb_high >= 0.99, "feedback rate in one table");
    check(hw_writes - start == 12, "entry writes landed during the burst");
    wait_quiet("burst");
    for (int e = 0; e < 4; e++) begin
      send_fb(pid_of(252 + e, 14), 1'b1);
    end
    for (int i = 0; i < 8; i++) begin
      send_fb(pid_of(208 + i, 14), 1'b1);
    end
    wait_quiet("burst tail");
    check(pool.size() == NUM_CELLS, $sformatf("pool holds %0d cells after the burst", pool.size()));

    // An entry write waits for the queued free of its own process. Splices
    // are held off so that the ACKed frees stay queued, and the process ACKed
    // last gets a new block at once. Another process of the table is written
    // in the meantime. Its grant goes first so that one engine is enough.
    for (int i = 0; i < 7; i++) begin
      new_block(pid_of(100 + i, 7), 96);
    end
    wait_quiet("queued free setup");
    hw_write_cycle.delete();
    dispatch_cycle.delete();
    sp_ready_pct = 0;
    repeat (2) @(posedge clk);
    for (int i = 0; i < 7; i++) begin
      send_fb(pid_of(100 + i, 7), 1'b1);
    end
    while (fb_q.size() > 0 || fbk_valid) begin
      @(posedge clk);
    end
    repeat (4) @(posedge clk);
    new_block(pid_of(110, 7), 200);
    new_block(pid_of(106, 7), 200);
    start = cycle;
    while (!hw_write_cycle.exists(pid_of(110, 7)) && cycle - start < 400) begin
      @(posedge clk);
    end
    check(hw_write_cycle.exists(pid_of(110, 7)), "entry write of a process with no free waited for the splices");
    repeat (100) @(posedge clk);
    check(dispatch_cycle.exists(pid_of(106, 7)), "new grant behind its own queued free was dispatched");
    check(!hw_write_cycle.exists(pid_of(106, 7)), "entry write went ahead of its own queued free");
    start = cycle;
    sp_ready_pct = 100;
    wait_quiet("queued free");
    check(hw_write_cycle.exists(pid_of(106, 7)) && hw_write_cycle[pid_of(106, 7)] > start,
          "entry write landed once the splices ran");
    check(splice_cycle[pid_of(106, 7)] <= hw_write_cycle[pid_of(106, 7)] + 2,
          "old chain freed before the new entry");
    send_fb(pid_of(106, 7), 1'b1);
    send_fb(pid_of(110, 7), 1'b1);
    wait_quiet("queued free ACKs");
    check(pool.size() == NUM_CELLS, $sformatf("pool holds %0d cells after the queued free", pool.size()));

    // The FIFO head waits for cells that only a release further back can
    // free. The pool is emptied by 32 blocks of 128 cells, one of them owned
    // by the process of the two later grants. The second of those must not
    // release before the first has been built, or the first block is lost.
    for (int i = 0; i < 32; i++) begin
      new_block(pid_of(120 + i, 1), 4096);
    end
    wait_quiet("empty pool");
    check(pool.size() == 0, $sformatf("pool holds %0d cells before the waiting head", pool.size()));
    dispatch_cycle.delete();
    new_block(pid_of(170, 2), 2048);
    repeat (20) @(posedge clk);
    check(!dispatch_cycle.exists(pid_of(170, 2)), "head grant started without cells");
    start = cycle;
    releases = releases_freed;
    new_block(pid_of(120, 1), 64);
    new_block(pid_of(120, 1), 33);
    while (!(dispatch_cycle.exists(pid_of(170, 2)) && dispatch_cycle.exists(pid_of(120, 1))) && cycle - start < 200) begin
      @(posedge clk);
    end
    $display("release_behind_head_cycles %0d", cycle - start);
    check(dispatch_cycle.exists(pid_of(170, 2)) && dispatch_cycle.exists(pid_of(120, 1)),
          "release behind a waiting head freed its cells");
    wait_quiet("release behind the head");
    check(releases_freed == releases + 2, "both grants behind the head released a chain");
    for (int p = 0; p < NUM_PROCS; p++) begin
      if (model_owned[p]) begin
        send_fb(p, 1'b1);
      end
    end
    wait_quiet("release behind the head ACKs");
    check(pool.size() == NUM_CELLS, $sformatf("pool holds %0d cells after the waiting head", pool.size()));

    // Mixed traffic with random stalls everywhere
    rd_ready_pct = 70;
    sp_ready_pct = 60;
    tready_pct   = 70;
    alloc_pct    = 80;
    for (int round = 0; round < 6; round++) begin
      for (int i = 0; i < 40; i++) begin
        int pid;
        pid = pid_of($urandom % 32, $urandom % 16);
        case ($urandom % 4)
          0: new_block(pid, 1 + $urandom % 700);
          1: if (model_owned[pid]) retx_block(pid);
          2: if (model_owned[pid]) send_fb(pid, 1'b0);
          default: if (model_owned[pid]) send_fb(pid, 1'b1);
        endcase
        repeat ($urandom % 6) @(posedge clk);
      end
      wait_quiet($sformatf("mixed round %0d", round));
    end
    for (int p = 0; p < NUM_PROCS; p++) begin
      if (model_owned[p]) begin
        send_fb(p, 1'b1);
      end
    end
    wait_quiet("mixed traffic ACKs");
    check(pool.size() == NUM_CELLS, $sformatf("pool holds %0d cells after mixed traffic", pool.size()));
    check_errors("end");

    $display("%0d splices, %0d entry writes", splices, hw_writes);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("fqm_harq_tb failed");
    end
    $finish;
  end

endmodule
