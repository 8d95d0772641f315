// ACK/NACK intake: a two-entry skid in front of the HARQ unit
module fqm_feedback
  import fqm_pkg::*;
(
  input  logic                clk,
  input  logic                core_rst,
  input  logic                traffic_en,

  input  logic [31:0]         fb_data,
  input  logic                fb_valid,
  output logic                fb_ready,

  output logic                fbk_valid,
  output logic [PID_W-1:0]    fbk_pid,
  output logic                fbk_ack,
  input  logic                fbk_ready,

  output logic [1:0]          held_valid,
  output logic [1:0]          held_ack,
  output logic [1:0][PID_W-1:0] held_pid,

  output logic [NUM_ERRS-1:0] err_event
);

  // Format check on arrival
  logic take;
  logic malformed;
  logic store;

  assign take      = fb_valid & fb_ready;
  assign malformed = |fb_data[31:13];
  assign store     = take & ~malformed;

  // Skid entries, entry 0 drives fbk
  logic        head_valid;
  logic [12:0] head_data;
  logic        skid_valid;
  logic [12:0] skid_data;
  logic        pop;
  logic        head_valid_next;
  logic        skid_valid_next;

  assign pop = head_valid & fbk_ready;

  always_comb begin
    head_valid_next = head_valid;
    skid_valid_next = skid_valid;
    if (!head_valid || pop) begin
      head_valid_next = skid_valid | store;
      skid_valid_next = skid_valid & store;
    end else if (store) begin
      skid_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      fb_ready   <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      skid_valid <= skid_valid_next;
      fb_ready   <= traffic_en & ~skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!head_valid || pop) begin
      head_data <= skid_valid ? skid_data : fb_data[12:0];
      if (skid_valid) begin
        skid_data <= fb_data[12:0];
      end
    end else if (store) begin
      skid_data <= fb_data[12:0];
    end
  end

  assign fbk_valid = head_valid;
  assign fbk_pid   = {head_data[7:0], head_data[11:8]};
  assign fbk_ack   = head_data[12];

  // Both entries, for the release and retransmission checks
  assign held_valid  = {skid_valid, head_valid};
  assign held_ack    = {skid_data[12], head_data[12]};
  assign held_pid[0] = {head_data[7:0], head_data[11:8]};
  assign held_pid[1] = {skid_data[7:0], skid_data[11:8]};

  // Events
  always_ff @(posedge clk) begin
    if (core_rst) begin
      err_event <= '0;
    end else begin
      err_event                <= '0;
      err_event[ERR_FB_FORMAT] <= take & malformed;
    end
  end

endmodule
