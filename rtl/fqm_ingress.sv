// Ingress stream: a two-entry skid buffer behind a registered ing_tready, then
// PDU framing. The byte count and the keep check are worked out as a beat is
// stored, and the first-beat flag, the queue id and the length limit as it
// leaves. A PDU that passes 2,047 bytes is cut short by a last beat with no
// bytes, which tells enqueue to drop it, and the rest of it is thrown away.
module fqm_ingress
  import fqm_pkg::*;
(
  input  logic                clk,
  input  logic                core_rst,
  input  logic                cfg_rst,
  input  logic                traffic_en,
  input  logic                flush,

  input  logic [127:0]        ing_tdata,
  input  logic [15:0]         ing_tkeep,
  input  logic                ing_tlast,
  input  logic [9:0]          ing_tuser,
  input  logic                ing_tvalid,
  output logic                ing_tready,

  output logic                bt_valid,
  output logic [127:0]        bt_data,
  output logic [4:0]          bt_bytes,
  output logic                bt_first,
  output logic                bt_last,
  output logic [QID_W-1:0]    bt_qid,
  input  logic                bt_ready,

  output logic [NUM_ERRS-1:0] err_event
);

  typedef struct packed {
    logic [127:0]     data;
    logic [4:0]       bytes;
    logic             last;
    logic [QID_W-1:0] user;
  } beat_t;

  logic ready_q;
  logic accept;

  assign ing_tready = ready_q;
  assign accept     = ing_tvalid & ready_q;

  // Byte count and keep check
  logic [4:0] last_bytes;
  logic       keep_bad;

  always_comb begin
    last_bytes = 5'd1;
    for (int i = 0; i < 16; i++) begin
      if (ing_tkeep[i]) begin
        last_bytes = 5'(i + 1);
      end
    end
  end

  assign keep_bad = ing_tlast ? (ing_tkeep == 16'h0000) : (ing_tkeep != 16'hffff);

  // Discard after a flush or a core reset
  // A PDU cut off by the drop of traffic_en or by rst_n alone is still
  // arriving when traffic resumes, so its remaining beats are taken and
  // dropped up to ing_tlast. The upstream is not reset with rst_n, so the
  // port's own PDU state is kept through core_rst, and only both resets
  // together clear it, as at power-up.
  logic in_pdu_q;
  logic in_pdu_next;
  logic discard_q;
  logic store;

  assign store       = accept & ~discard_q;
  assign in_pdu_next = accept ? ~ing_tlast : in_pdu_q;

  always_ff @(posedge clk) begin
    if (core_rst && cfg_rst) begin
      in_pdu_q  <= 1'b0;
      discard_q <= 1'b0;
    end else begin
      in_pdu_q <= in_pdu_next;
      if (core_rst || flush) begin
        discard_q <= in_pdu_next;
      end else if (accept && ing_tlast) begin
        discard_q <= 1'b0;
      end
    end
  end

  // Skid buffer
  beat_t      entry_q [2];
  logic [1:0] count_q;
  logic       write_index_q;
  logic       read_index_q;
  beat_t      head;
  logic       head_valid;
  logic       pop;
  logic [1:0] count_next;

  assign head       = entry_q[read_index_q];
  assign head_valid = count_q != 2'd0;
  assign count_next = count_q + 2'(store) - 2'(pop);

  always_ff @(posedge clk) begin
    if (core_rst || flush) begin
      count_q       <= 2'd0;
      write_index_q <= 1'b0;
      read_index_q  <= 1'b0;
      ready_q       <= 1'b0;
    end else begin
      count_q <= count_next;
      if (store) begin
        write_index_q <= ~write_index_q;
      end
      if (pop) begin
        read_index_q <= ~read_index_q;
      end
      ready_q <= traffic_en & (count_next != 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (store) begin
      entry_q[write_index_q].data  <= ing_tdata;
      entry_q[write_index_q].bytes <= ing_tlast ? last_bytes : 5'd16;
      entry_q[write_index_q].last  <= ing_tlast;
      entry_q[write_index_q].user  <= ing_tuser;
    end
  end

  // Framing
  // Every beat but the last counts as 16 bytes, so a PDU can only pass the
  // limit on a full beat with index 127.
  logic             first_q;
  logic [6:0]       beat_index_q;
  logic [QID_W-1:0] qid_q;
  logic             drop_q;
  logic             too_long;

  assign too_long = (&beat_index_q) & head.bytes[4];

  assign bt_valid = head_valid & ~drop_q;
  assign bt_data  = head.data;
  assign bt_bytes = too_long ? 5'd0 : head.bytes;
  assign bt_first = first_q;
  assign bt_last  = head.last | too_long;
  assign bt_qid   = first_q ? head.user : qid_q;

  assign pop = head_valid & (drop_q | bt_ready);

  always_ff @(posedge clk) begin
    if (core_rst || flush) begin
      first_q      <= 1'b1;
      beat_index_q <= '0;
      drop_q       <= 1'b0;
    end else if (pop) begin
      if (drop_q) begin
        drop_q <= ~head.last;
      end else begin
        first_q      <= bt_last;
        beat_index_q <= bt_last ? 7'd0 : beat_index_q + 7'd1;
        drop_q       <= too_long & ~head.last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop && first_q) begin
      qid_q <= head.user;
    end
  end

  // Error events
  logic keep_event_q;
  logic long_event_q;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      keep_event_q <= 1'b0;
      long_event_q <= 1'b0;
    end else begin
      keep_event_q <= store & keep_bad;
      long_event_q <= pop & ~drop_q & too_long;
    end
  end

  always_comb begin
    err_event               = '0;
    err_event[ERR_ING_KEEP] = keep_event_q;
    err_event[ERR_ING_LONG] = long_event_q;
  end

endmodule
