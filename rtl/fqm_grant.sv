// Grant intake and admission. Grants land in a two-entry skid, and a
// retransmission in either entry goes straight to the HARQ unit, so it never
// waits behind a new grant. New grants queue in order, and the head first
// releases its process, then starts on the lowest idle engine once its UE is
// free, its HARQ table has no free pending and the pool covers its cells.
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
  input  logic                        hc_ready,
  input  logic [HARQ_TABLES-1:0]      harq_free_idle,

  output logic                        idle,
  output logic [NUM_ERRS-1:0]         err_event
);

  localparam int NE     = NUM_ENGINES;
  localparam int FIFO_W = $clog2(NEW_GRANTS);

  typedef struct packed {
    logic             retx;
    logic             format_err;
    logic             size_err;
    logic [PID_W-1:0] pid;
    logic [15:0]      bytes;
    logic [15:0]      tag;
  } slot_t;

  typedef struct packed {
    logic [PID_W-1:0]   pid;
    logic [15:0]        bytes;
    logic [15:0]        tag;
    logic [COUNT_W-1:0] cells;
  } waiting_t;

  // Checks on arrival
  slot_t incoming;
  logic  arrive;

  assign arrive              = grt_valid & grt_ready;
  assign incoming.retx       = grt_data[12];
  assign incoming.pid        = {grt_data[7:0], grt_data[11:8]};
  assign incoming.bytes      = grt_data[31:16];
  assign incoming.tag        = grt_data[47:32];
  assign incoming.format_err = (|grt_data[15:13])
                             | (|grt_data[63:48])
                             | (~grt_data[12] & (grt_data[31:16] == 16'd0));
  assign incoming.size_err   = ~grt_data[12] & (grt_data[31:16] > {1'b0, max_block});

  // Skid, entry 0 is the older one
  slot_t [1:0] slot;
  logic  [1:0] slot_valid;

  // Retransmission candidate
  logic retx_sel;
  logic retx_here;
  logic retx_good;
  logic retx_drop;
  logic retx_leave;

  assign retx_sel   = ~(slot_valid[0] & slot[0].retx);
  assign retx_here  = slot_valid[retx_sel] & slot[retx_sel].retx;
  assign retx_good  = retx_here & ~slot[retx_sel].format_err;
  assign retx_drop  = retx_here & slot[retx_sel].format_err;
  assign retx_leave = retx_drop | (retx_good & hc_ready);

  // New-grant candidate
  logic             new_sel;
  logic             new_here;
  logic             new_bad;
  logic             new_leave;
  logic             fifo_push;
  logic [FIFO_W:0]  fifo_count;

  assign new_sel   = ~(slot_valid[0] & ~slot[0].retx);
  assign new_here  = slot_valid[new_sel] & ~slot[new_sel].retx;
  assign new_bad   = slot[new_sel].format_err | slot[new_sel].size_err;

  // Only one drop reaches the event vector per cycle, so a bad new grant
  // waits a cycle behind a bad retransmission.
  assign new_leave = new_here & (new_bad ? ~retx_drop : (fifo_count != (FIFO_W + 1)'(NEW_GRANTS)));
  assign fifo_push = new_here & ~new_bad & new_leave;

  // Skid update
  logic [1:0] leave;
  logic       keep0;
  logic       keep1;
  slot_t [1:0] slot_next;
  logic  [1:0] slot_valid_next;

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

  always_comb begin
    slot_next       = slot;
    slot_valid_next = 2'b00;
    if (keep0) begin
      slot_valid_next[0] = 1'b1;
      if (keep1) begin
        slot_valid_next[1] = 1'b1;
      end else if (arrive) begin
        slot_next[1]       = incoming;
        slot_valid_next[1] = 1'b1;
      end
    end else if (keep1) begin
      slot_next[0]       = slot[1];
      slot_valid_next[0] = 1'b1;
      if (arrive) begin
        slot_next[1]       = incoming;
        slot_valid_next[1] = 1'b1;
      end
    end else if (arrive) begin
      slot_next[0]       = incoming;
      slot_valid_next[0] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst || flush) begin
      slot_valid <= 2'b00;
    end else begin
      slot_valid <= slot_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    slot <= slot_next;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      grt_ready <= 1'b0;
    end else begin
      grt_ready <= traffic_en & ~flush & ~slot_valid_next[1];
    end
  end

  // Waiting new grants
  waiting_t [NEW_GRANTS-1:0] fifo;
  logic     [FIFO_W-1:0]     fifo_wr;
  logic     [FIFO_W-1:0]     fifo_rd;
  waiting_t                  head;
  logic                      head_valid;
  logic                      dispatch;

  assign head       = fifo[fifo_rd];
  assign head_valid = fifo_count != '0;

  always_ff @(posedge clk) begin
    if (core_rst || flush) begin
      fifo_wr    <= '0;
      fifo_rd    <= '0;
      fifo_count <= '0;
    end else begin
      if (fifo_push) begin
        fifo_wr <= fifo_wr + 1'b1;
      end
      if (dispatch) begin
        fifo_rd <= fifo_rd + 1'b1;
      end
      fifo_count <= fifo_count + (FIFO_W + 1)'(fifo_push) - (FIFO_W + 1)'(dispatch);
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      fifo[fifo_wr].pid   <= slot[new_sel].pid;
      fifo[fifo_wr].bytes <= slot[new_sel].bytes;
      fifo[fifo_wr].tag   <= slot[new_sel].tag;
      fifo[fifo_wr].cells <= cells_for_bytes(slot[new_sel].bytes);
    end
  end

  // Release of the head's process, once, before it can start. It waits until
  // no engine serves the UE, so that an earlier block for the same process
  // has written its entry and the release finds it.
  logic release_want;
  logic released;
  logic ue_busy;
  logic need_fresh;

  assign release_want = head_valid & need_fresh & ~released & ~ue_busy;

  assign hc_valid = retx_good | release_want;
  assign hc_retx  = retx_good;
  assign hc_pid   = retx_good ? slot[retx_sel].pid : head.pid;
  assign hc_tag   = slot[retx_sel].tag;

  always_ff @(posedge clk) begin
    if (core_rst || flush) begin
      released <= 1'b0;
    end else if (dispatch) begin
      released <= 1'b0;
    end else if (release_want && !retx_good && hc_ready) begin
      released <= 1'b1;
    end
  end

  // Cells promised to running engines. Takes are counted a cycle late, which
  // only overstates the promise.
  logic [COUNT_W-1:0] promised;
  logic [COUNT_W-1:0] take_count;
  logic [COUNT_W-1:0] takes;
  logic [COUNT_W-1:0] dispatch_cells;
  logic [COUNT_W:0]   promised_next;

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

  assign dispatch_cells = dispatch ? head.cells : '0;
  assign promised_next  = {1'b0, promised} + {1'b0, dispatch_cells} - {1'b0, takes};

  always_ff @(posedge clk) begin
    if (core_rst || flush) begin
      promised <= '0;
    end else if (promised_next[COUNT_W]) begin
      promised <= '0;
    end else begin
      promised <= promised_next[COUNT_W-1:0];
    end
  end

  // The pool test uses the sum registered a cycle earlier. It is only trusted
  // when the head has not changed since, and takes in between only make it
  // more cautious.
  logic [COUNT_W:0] need;
  logic             pool_ok;

  always_ff @(posedge clk) begin
    if (core_rst || flush) begin
      need_fresh <= 1'b0;
    end else begin
      need_fresh <= head_valid & ~dispatch;
    end
  end

  always_ff @(posedge clk) begin
    need <= {1'b0, promised} + {1'b0, head.cells};
  end

  assign pool_ok = need_fresh & ({1'b0, free_count} >= need);

  // Engine choice
  logic [NE-1:0] first_idle;

  always_comb begin
    ue_busy = 1'b0;
    for (int e = 0; e < NE; e++) begin
      if (eng_busy[e] && eng_ue[e] == head.pid[11:4]) begin
        ue_busy = 1'b1;
      end
    end
  end

  always_comb begin
    first_idle = '0;
    for (int e = NE - 1; e >= 0; e--) begin
      if (dsp_ready[e]) begin
        first_idle = NE'(1) << e;
      end
    end
  end

  assign dispatch = head_valid
                  & released
                  & pool_ok
                  & ~ue_busy
                  & (|dsp_ready)
                  & harq_free_idle[head.pid[0]];

  assign dsp_valid = dispatch ? first_idle : '0;
  assign dsp_pid   = head.pid;
  assign dsp_bytes = head.bytes;
  assign dsp_tag   = head.tag;

  assign idle = (slot_valid == 2'b00) & ~head_valid;

  // Events
  always_ff @(posedge clk) begin
    if (core_rst) begin
      err_event <= '0;
    end else begin
      err_event                   <= '0;
      err_event[ERR_GRANT_FORMAT] <= retx_drop | (new_leave & slot[new_sel].format_err);
      err_event[ERR_GRANT_SIZE]   <= new_leave & ~slot[new_sel].format_err & slot[new_sel].size_err;
    end
  end

endmodule
