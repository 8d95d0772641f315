// Grant intake and admission. Grants land in a two-entry skid, and a
// retransmission in either entry goes straight to the HARQ unit, so it never
// waits behind a new grant. New grants queue in order behind a head register,
// and each of them releases its process once no engine serves its UE. The
// head starts on the lowest idle engine once it is released, its UE is free
// and the pool covers its cells. We check these a cycle ahead and dispatch
// from registers.
module fqm_grant
  import fqm_pkg::*;
#(
  parameter int NUM_ENGINES = 4
) (
  input  logic                        clk,
  input  logic                        core_rst,
  input  logic                        traffic_en,
  input  logic                        flush,
  input  logic [BLOCK_LEN_W-1:0]      max_block,
  input  logic [COUNT_W-1:0]          free_count,

  input  logic [63:0]                 grt_data,
  input  logic                        grt_valid,
  output logic                        grt_ready,

  input  logic [NUM_ENGINES-1:0]      eng_alloc_take,
  input  logic [NUM_ENGINES-1:0]      eng_busy,
  input  logic [NUM_ENGINES-1:0][7:0] eng_ue,

  output logic [NUM_ENGINES-1:0]      dsp_valid,
  input  logic [NUM_ENGINES-1:0]      dsp_ready,
  output logic [PID_W-1:0]            dsp_pid,
  output logic [15:0]                 dsp_bytes,
  output logic [15:0]                 dsp_tag,

  output logic                        hc_valid,
  output logic                        hc_retx,
  output logic [PID_W-1:0]            hc_pid,
  output logic [15:0]                 hc_tag,
  output logic                        hc_stale,
  input  logic                        hc_ready,
  input  logic [HARQ_TABLES-1:0]      harq_free_idle,

  input  logic [1:0]                  fb_held_valid,
  input  logic [1:0][PID_W-1:0]       fb_held_pid,

  input  logic                        eg_own_valid,
  input  logic [PID_W-1:0]            eg_own_pid,

  output logic                        idle,
  output logic [NUM_ERRS-1:0]         err_event
);

  localparam int NE     = NUM_ENGINES;
  localparam int FIFO_W = $clog2(NEW_GRANTS);

  typedef struct packed {
    logic [PID_W-1:0]   pid;
    logic [15:0]        bytes;
    logic [15:0]        tag;
    logic [COUNT_W-1:0] cells;
  } waiting_t;

  // The limit comes from the CSR block at the south edge, so we keep a copy
  // here and the size check only sees local wires.
  logic [BLOCK_LEN_W-1:0] max_block_q;

  always_ff @(posedge clk) begin
    max_block_q <= max_block;
  end

  // Skid, entry 0 is the older one. Grants are stored as they arrive and
  // checked from the skid, because grt_data comes late from the pins.
  logic [1:0][63:0]       slot;
  logic [1:0]             slot_valid;
  logic [1:0]             slot_retx;
  logic [1:0][PID_W-1:0]  slot_pid;
  logic [1:0][15:0]       slot_bytes;
  logic [1:0][15:0]       slot_tag;
  logic [1:0]             slot_format_err;
  logic [1:0]             slot_size_err;
  logic                   arrive;

  assign arrive = grt_valid & grt_ready;

  // Checks
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      slot_retx[i]       = slot[i][12];
      slot_pid[i]        = {slot[i][7:0], slot[i][11:8]};
      slot_bytes[i]      = slot[i][31:16];
      slot_tag[i]        = slot[i][47:32];
      slot_format_err[i] = (|slot[i][15:13])
                         | (|slot[i][63:48])
                         | (~slot_retx[i] & (slot_bytes[i] == 16'd0));
      slot_size_err[i]   = ~slot_retx[i] & (slot_bytes[i] > {1'b0, max_block_q});
    end
  end

  // Retransmission candidate. retx_sel and retx_here are flops, and hc_pid
  // has its own copies of both, so that it is two lightly loaded mux levels
  // from registers on its way to the HARQ row lookup.
  logic retx_sel;
  logic retx_here;
  logic pid_sel;
  logic pid_retx;
  logic retx_good;
  logic retx_drop;
  logic retx_leave;

  assign retx_good  = retx_here & ~slot_format_err[retx_sel];
  assign retx_drop  = retx_here & slot_format_err[retx_sel];
  assign retx_leave = retx_drop | (retx_good & hc_ready);

  // New-grant candidate
  logic             new_sel;
  logic             new_here;
  logic             new_bad;
  logic             new_leave;
  logic             fifo_push;
  logic [FIFO_W:0]  fifo_count;

  assign new_sel   = ~(slot_valid[0] & ~slot_retx[0]);
  assign new_here  = slot_valid[new_sel] & ~slot_retx[new_sel];
  assign new_bad   = slot_format_err[new_sel] | slot_size_err[new_sel];

  // Only one drop reaches the event vector per cycle, so a bad new grant
  // waits a cycle behind a bad retransmission.
  assign new_leave = new_here & (new_bad ? ~retx_drop : (fifo_count != (FIFO_W + 1)'(NEW_GRANTS)));
  assign fifo_push = new_here & ~new_bad & new_leave;

  // Skid update
  logic [1:0] leave;
  logic       keep0;
  logic       keep1;
  logic [1:0] slot_valid_next;
  logic       load0;
  logic       load1;

  always_comb begin
    leave = 2'b00;
    if (retx_leave) begin
      leave[retx_sel] = 1'b1;
    end
    if (new_leave) begin
      leave[new_sel] = 1'b1;
    end
  end

  assign keep0 = slot_valid[0] & ~leave[0];
  assign keep1 = slot_valid[1] & ~leave[1];

  // Entry 0 takes entry 1 or the pins, entry 1 only the pins
  assign load0 = ~keep0 & (keep1 | arrive);
  assign load1 = arrive & (keep0 ^ keep1);

  always_comb begin
    slot_valid_next[0] = keep0 | keep1 | arrive;
    slot_valid_next[1] = (keep0 & keep1) | load1;
  end

  always_ff @(posedge clk) begin
    if (core_rst || flush) begin
      slot_valid <= 2'b00;
    end else begin
      slot_valid <= slot_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (load0) begin
      slot[0] <= keep1 ? slot[1] : grt_data;
    end
    if (load1) begin
      slot[1] <= grt_data;
    end
  end

  // Stale marks. A retransmission that waits here while egress presents the
  // first beat of its process's new block was accepted before that beat, so
  // it must find the process not owned. The mark moves with its entry, and a
  // grant from the pins starts clear because one taken at the edge that ends
  // that cycle acts on the new block.
  logic [1:0] slot_stale;
  logic [1:0] stale_now;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      stale_now[i] = slot_stale[i] | (eg_own_valid & slot_valid[i] & (slot_pid[i] == eg_own_pid));
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst || flush) begin
      slot_stale <= 2'b00;
    end else begin
      slot_stale[0] <= load0 ? (keep1 & stale_now[1]) : stale_now[0];
      slot_stale[1] <= ~load1 & stale_now[1];
    end
  end

  // Retransmission select for the next cycle. Only the retransmission flag
  // of grt_data is looked at here.
  logic [1:0] retx_next;
  logic       retx_sel_next;

  assign retx_next[0]  = load0 ? (keep1 ? slot_retx[1] : grt_data[12]) : slot_retx[0];
  assign retx_next[1]  = load1 ? grt_data[12] : slot_retx[1];
  assign retx_sel_next = ~(slot_valid_next[0] & retx_next[0]);

  always_ff @(posedge clk) begin
    if (core_rst || flush) begin
      retx_sel  <= 1'b1;
      retx_here <= 1'b0;
      pid_sel   <= 1'b1;
      pid_retx  <= 1'b0;
    end else begin
      retx_sel  <= retx_sel_next;
      retx_here <= slot_valid_next[retx_sel_next] & retx_next[retx_sel_next];
      pid_sel   <= retx_sel_next;
      pid_retx  <= slot_valid_next[retx_sel_next] & retx_next[retx_sel_next];
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      grt_ready <= 1'b0;
    end else begin
      grt_ready <= traffic_en & ~flush & ~slot_valid_next[1];
    end
  end

  // Waiting new grants, an array behind a head register. Together they hold
  // NEW_GRANTS grants.
  waiting_t [NEW_GRANTS-1:0] fifo;
  logic     [FIFO_W-1:0]     fifo_wr;
  logic     [FIFO_W-1:0]     fifo_rd;
  logic     [FIFO_W:0]       stored;
  waiting_t                  head;
  logic                      head_valid;
  logic                      launch;
  logic                      head_free;
  logic                      refill;
  logic                      to_head;
  logic                      to_fifo;

  assign head_free = ~head_valid | launch;
  assign refill    = head_free & (stored != '0);
  assign to_head   = fifo_push & head_free & (stored == '0);
  assign to_fifo   = fifo_push & ~to_head;

  always_ff @(posedge clk) begin
    if (core_rst || flush) begin
      fifo_wr    <= '0;
      fifo_rd    <= '0;
      stored     <= '0;
      fifo_count <= '0;
      head_valid <= 1'b0;
    end else begin
      if (to_fifo) begin
        fifo_wr <= fifo_wr + 1'b1;
      end
      if (refill) begin
        fifo_rd <= fifo_rd + 1'b1;
      end
      stored     <= stored + (FIFO_W + 1)'(to_fifo) - (FIFO_W + 1)'(refill);
      fifo_count <= fifo_count + (FIFO_W + 1)'(fifo_push) - (FIFO_W + 1)'(launch);
      head_valid <= refill | to_head | (head_valid & ~launch);
    end
  end

  waiting_t pushed;

  assign pushed.pid   = slot_pid[new_sel];
  assign pushed.bytes = slot_bytes[new_sel];
  assign pushed.tag   = slot_tag[new_sel];
  assign pushed.cells = cells_for_bytes(slot_bytes[new_sel]);

  always_ff @(posedge clk) begin
    if (to_fifo) begin
      fifo[fifo_wr] <= pushed;
    end
    if (refill) begin
      head <= fifo[fifo_rd];
    end else if (to_head) begin
      head <= pushed;
    end
  end

  // Head checks, registered a cycle ahead. Each one is only set when the
  // head stays through the edge, so it always speaks of the current head.
  logic          head_stays;
  logic          ue_busy;
  logic          ue_free_q;
  logic          pool_ok_q;
  logic          need_fresh;
  logic          released;
  logic [NE-1:0] dsp_sent;
  logic          in_flight;

  assign head_stays = head_valid & ~launch;

  always_comb begin
    ue_busy = 1'b0;
    for (int e = 0; e < NE; e++) begin
      if (eng_busy[e] && eng_ue[e] == head.pid[11:4]) begin
        ue_busy = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst || flush) begin
      ue_free_q  <= 1'b0;
      need_fresh <= 1'b0;
    end else begin
      ue_free_q  <= head_stays & ~ue_busy;
      need_fresh <= head_stays;
    end
  end

  // Dispatch in flight
  always_ff @(posedge clk) begin
    if (core_rst || flush) begin
      dsp_sent <= '0;
    end else begin
      dsp_sent <= dsp_valid;
    end
  end

  assign in_flight = (|dsp_valid) | (|dsp_sent);

  // Array entry checks, registered like the head's. An entry just written or
  // just moved to the head reads as busy for that cycle.
  logic [NEW_GRANTS-1:0]             fifo_live;
  logic [NEW_GRANTS-1:0]             fifo_released;
  logic [NEW_GRANTS-1:0]             fifo_written;
  logic [NEW_GRANTS-1:0]             fifo_leaving;
  logic [NEW_GRANTS-1:0][FIFO_W-1:0] fifo_age;
  logic [NEW_GRANTS-1:0]             fifo_busy;
  logic [NEW_GRANTS-1:0]             fifo_ue_free;
  logic [NEW_GRANTS-1:0]             fifo_repeat_next;
  logic [NEW_GRANTS-1:0]             fifo_repeat;

  always_comb begin
    for (int i = 0; i < NEW_GRANTS; i++) begin
      fifo_written[i] = to_fifo & (fifo_wr == FIFO_W'(i));
      fifo_leaving[i] = refill & (fifo_rd == FIFO_W'(i));
      fifo_age[i]     = FIFO_W'(i) - fifo_rd;
    end
  end

  always_comb begin
    for (int i = 0; i < NEW_GRANTS; i++) begin
      fifo_busy[i] = 1'b0;
      for (int e = 0; e < NE; e++) begin
        if (eng_busy[e] && eng_ue[e] == fifo[i].pid[11:4]) begin
          fifo_busy[i] = 1'b1;
        end
      end
    end
  end

  // An entry also waits while an older grant for the same process waits,
  // because the block of that grant has to be built before this release can
  // free it.
  always_comb begin
    for (int i = 0; i < NEW_GRANTS; i++) begin
      fifo_repeat_next[i] = head_valid & (head.pid == fifo[i].pid);
      for (int j = 0; j < NEW_GRANTS; j++) begin
        if (j != i && fifo_live[j] && fifo_age[j] < fifo_age[i] && fifo[j].pid == fifo[i].pid) begin
          fifo_repeat_next[i] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst || flush) begin
      fifo_live    <= '0;
      fifo_ue_free <= '0;
      fifo_repeat  <= '0;
    end else begin
      fifo_live    <= (fifo_live & ~fifo_leaving) | fifo_written;
      fifo_ue_free <= fifo_live & ~fifo_written & ~fifo_leaving & ~fifo_busy;
      fifo_repeat  <= fifo_repeat_next;
    end
  end

  // Feedback still in the feedback skid. An ACK or NACK accepted before a new
  // grant has to reach the HARQ unit ahead of that grant's release, or the
  // release clears the process and the feedback then finds it not owned. The
  // skid can hold feedback for as long as a free queue stays full, so a
  // release waits while either entry is for its process. The flags are
  // registered like the UE checks and only ever hold a release longer.
  function automatic logic fb_held(input logic [PID_W-1:0] pid);
    return (fb_held_valid[0] & (fb_held_pid[0] == pid))
         | (fb_held_valid[1] & (fb_held_pid[1] == pid));
  endfunction

  logic                  head_fb_held;
  logic [NEW_GRANTS-1:0] fifo_fb_held;

  always_ff @(posedge clk) begin
    head_fb_held <= fb_held(head.pid);
    for (int i = 0; i < NEW_GRANTS; i++) begin
      fifo_fb_held[i] <= fb_held(fifo[i].pid);
    end
  end

  // Releases. Every waiting grant releases its process once, oldest first,
  // as soon as no engine serves its UE. The choice is registered, so hc_pid
  // comes from a flop. hc_ready reaches only the offer valid and two more
  // flops: the taken offer is marked in its entry one edge later, and the
  // offer skips that cycle.
  logic                  head_can_release;
  logic [NEW_GRANTS-1:0] fifo_can_release;
  logic                  fifo_pick_valid;
  logic [FIFO_W-1:0]     fifo_pick;
  logic                  offer_valid;
  logic                  offer_head;
  logic [FIFO_W-1:0]     offer_index;
  logic [PID_W-1:0]      offer_pid;
  logic                  release_live;
  logic                  release_take;
  logic                  taken;
  logic                  taken_head;
  logic [FIFO_W-1:0]     taken_index;
  logic [NEW_GRANTS-1:0] taken_entry;

  always_comb begin
    for (int i = 0; i < NEW_GRANTS; i++) begin
      taken_entry[i] = taken & ~taken_head & (taken_index == FIFO_W'(i));
    end
  end

  assign head_can_release = head_valid & ~released & ue_free_q & ~head_fb_held & ~(taken & taken_head);
  assign fifo_can_release = fifo_live
                          & ~fifo_released
                          & ~taken_entry
                          & fifo_ue_free
                          & ~fifo_fb_held
                          & ~fifo_repeat
                          & ~fifo_leaving;

  always_comb begin
    fifo_pick_valid = 1'b0;
    fifo_pick       = '0;
    for (int k = NEW_GRANTS - 1; k >= 0; k--) begin
      if (fifo_can_release[fifo_rd + FIFO_W'(k)]) begin
        fifo_pick_valid = 1'b1;
        fifo_pick       = fifo_rd + FIFO_W'(k);
      end
    end
  end

  assign release_live = offer_valid & ~in_flight;
  assign release_take = release_live & ~retx_here & hc_ready;

  // in_flight also clears the offer, because the UE checks behind it are two
  // registers old and do not yet show the engine just dispatched.
  always_ff @(posedge clk) begin
    if (core_rst || flush) begin
      offer_valid <= 1'b0;
      taken       <= 1'b0;
    end else begin
      offer_valid <= (head_can_release | fifo_pick_valid) & ~release_take & ~in_flight;
      taken       <= release_take;
    end
  end

  always_ff @(posedge clk) begin
    offer_head  <= head_can_release;
    offer_index <= fifo_pick;
    offer_pid   <= head_can_release ? head.pid : fifo[fifo_pick].pid;
    taken_head  <= offer_head;
    taken_index <= offer_index;
  end

  // A retransmission that is dropped for its format also holds back the
  // release for that cycle, so that hc_pid can be selected by retx_here.
  assign hc_valid = retx_good | (release_live & ~retx_here);
  assign hc_retx  = retx_good;
  assign hc_pid   = pid_retx ? slot_pid[pid_sel] : offer_pid;
  assign hc_tag   = slot_tag[retx_sel];
  assign hc_stale = slot_stale[retx_sel];

  always_ff @(posedge clk) begin
    for (int i = 0; i < NEW_GRANTS; i++) begin
      if (core_rst || flush || fifo_written[i]) begin
        fifo_released[i] <= 1'b0;
      end else if (taken_entry[i]) begin
        fifo_released[i] <= 1'b1;
      end
    end
  end

  // A grant moving up to the head keeps its release, also one taken at this
  // edge or at the last.
  logic moving_taken;

  assign moving_taken = (release_take & ~offer_head & (offer_index == fifo_rd)) | taken_entry[fifo_rd];

  always_ff @(posedge clk) begin
    if (core_rst || flush) begin
      released <= 1'b0;
    end else if (refill) begin
      released <= fifo_released[fifo_rd] | moving_taken;
    end else if (to_head || launch) begin
      released <= 1'b0;
    end else if (taken && taken_head) begin
      released <= 1'b1;
    end
  end

  // Cells promised to running engines. Takes are counted a cycle late, which
  // only overstates the promise.
  logic [COUNT_W-1:0] promised;
  logic [COUNT_W-1:0] take_count;
  logic [COUNT_W-1:0] takes;

  always_comb begin
    take_count = '0;
    for (int e = 0; e < NE; e++) begin
      take_count = take_count + COUNT_W'(eng_alloc_take[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst || flush) begin
      takes <= '0;
    end else begin
      takes <= take_count;
    end
  end

  // Both sums are formed and clamped at zero before the launch is known, so
  // the launch only picks one of them.
  logic [COUNT_W:0]   promised_kept;
  logic [COUNT_W:0]   promised_grown;
  logic [COUNT_W-1:0] kept_clamped;
  logic [COUNT_W-1:0] grown_clamped;

  assign promised_kept  = {1'b0, promised} - {1'b0, takes};
  assign promised_grown = {1'b0, promised} + {1'b0, head.cells} - {1'b0, takes};
  assign kept_clamped   = promised_kept[COUNT_W] ? '0 : promised_kept[COUNT_W-1:0];
  assign grown_clamped  = promised_grown[COUNT_W] ? '0 : promised_grown[COUNT_W-1:0];

  always_ff @(posedge clk) begin
    if (core_rst || flush) begin
      promised <= '0;
    end else begin
      promised <= launch ? grown_clamped : kept_clamped;
    end
  end

  // Pool test. The sum is registered one cycle and the compare the next, so
  // free_count from the link manager reaches only the pool_ok_q flop. Takes in
  // between only lower the promise, so the stale sum errs on the safe side.
  logic [COUNT_W:0] need;

  always_ff @(posedge clk) begin
    need <= {1'b0, promised} + {1'b0, head.cells};
  end

  always_ff @(posedge clk) begin
    if (core_rst || flush) begin
      pool_ok_q <= 1'b0;
    end else begin
      pool_ok_q <= need_fresh & head_stays & ({1'b0, free_count} >= need);
    end
  end

  // Engine choice, also a cycle ahead
  logic [NE-1:0] first_idle;
  logic [NE-1:0] first_idle_q;

  always_comb begin
    first_idle = '0;
    for (int e = NE - 1; e >= 0; e--) begin
      if (dsp_ready[e]) begin
        first_idle = NE'(1) << e;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst || flush) begin
      first_idle_q <= '0;
    end else begin
      first_idle_q <= first_idle;
    end
  end

  assign launch = head_valid
                & released
                & pool_ok_q
                & ue_free_q
                & (|first_idle_q)
                & ~in_flight;

  // An idle engine stays ready until it is dispatched, so dsp_valid is taken
  // in the cycle after the launch, and the engine shows busy in first_idle_q
  // and ue_free_q two cycles after that. in_flight covers the gap.
  always_ff @(posedge clk) begin
    if (core_rst || flush) begin
      dsp_valid <= '0;
    end else if (launch) begin
      dsp_valid <= first_idle_q;
    end else begin
      dsp_valid <= dsp_valid & ~dsp_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      dsp_pid   <= head.pid;
      dsp_bytes <= head.bytes;
      dsp_tag   <= head.tag;
    end
  end

  // Idle from a flop. Once empty, the unit only leaves idle through a grant
  // taken from the port, so idle may rise a cycle late but never early.
  // With traffic off, new grants that still wait are left to the flush,
  // because the cells they may wait for cannot come back.
  logic [1:0] retx_held;
  logic       empty;
  logic       only_new_left;

  assign retx_held     = slot_valid & slot_retx;
  assign empty         = (slot_valid == 2'b00) & ~head_valid;
  assign only_new_left = (retx_held == 2'b00) & ~offer_valid & ~taken;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      idle <= 1'b0;
    end else begin
      idle <= (traffic_en ? empty : only_new_left) & ~(|dsp_valid) & ~arrive;
    end
  end

  // Events
  always_ff @(posedge clk) begin
    if (core_rst) begin
      err_event <= '0;
    end else begin
      err_event                   <= '0;
      err_event[ERR_GRANT_FORMAT] <= retx_drop | (new_leave & slot_format_err[new_sel]);
      err_event[ERR_GRANT_SIZE]   <= new_leave & ~slot_format_err[new_sel] & slot_size_err[new_sel];
    end
  end

endmodule
