// One chain walker of the link manager. Each read's raw macro data gives the
// next cell, which we offer to that memory as a continuation in the same
// cycle. A continuation that loses, or that has no room ahead of the reader,
// waits in a registered retry, and entries reach the reader through a
// four-entry FIFO.
module fqm_walker
  import fqm_pkg::*;
(
  input  logic                  clk,
  input  logic                  core_rst,
  input  logic                  clear,

  // Walk port
  input  logic                  walk_start,
  input  ptr_t                  walk_first,
  input  ptr_t                  walk_last,
  input  logic                  walk_stop,
  output logic                  walk_valid,
  output ptr_t                  walk_ptr,
  output link_t                 walk_link,
  input  logic                  walk_ready,

  // Link memory read data, raw at the pins and registered
  input  logic [NUM_BANKS-1:0][31:0] mem_raw,
  input  logic [NUM_BANKS-1:0][31:0] mem_rdata,

  // Reads towards the memories
  input  logic                  kill,
  output logic                  cont_valid,
  output ptr_t                  cont_ptr,
  input  logic                  cont_grant,
  output logic                  retry_valid,
  output ptr_t                  retry_ptr,
  input  logic                  retry_grant
);

  localparam int DEPTH = 4;

  logic restart;
  assign restart = clear | walk_stop | walk_start;

  // Walk state
  ptr_t last_q;
  logic retry_q;
  ptr_t retry_ptr_q;
  logic raw_q;
  ptr_t raw_ptr_q;
  logic raw_last_q;
  logic data_q;
  ptr_t data_ptr_q;

  // Room ahead of the reader
  logic [2:0] fifo_count;
  logic       room;

  assign room = (fifo_count + 3'(raw_q) + 3'(data_q)) < 3'(DEPTH);

  // Continuation from the raw read data
  logic [31:0] raw_word;
  ptr_t        raw_next;
  logic        more;

  assign raw_word   = mem_raw[raw_ptr_q[11:8]];
  assign raw_next   = raw_word[11:0];
  assign more       = raw_q & ~kill & ~raw_last_q & ~raw_word[18];
  assign cont_valid = more & room & ~restart;
  assign cont_ptr   = raw_next;

  assign retry_valid = retry_q & room;
  assign retry_ptr   = retry_ptr_q;

  // Issue
  logic issue;
  ptr_t issue_ptr;

  assign issue     = cont_grant | retry_grant;
  assign issue_ptr = cont_grant ? cont_ptr : retry_ptr_q;

  always_ff @(posedge clk) begin
    if (core_rst || restart) begin
      raw_q   <= 1'b0;
      data_q  <= 1'b0;
      retry_q <= walk_start & ~clear;
    end else begin
      raw_q  <= issue;
      data_q <= raw_q & ~kill;
      if (raw_q && (kill || (more && !cont_grant))) begin
        retry_q <= 1'b1;
      end else if (retry_grant) begin
        retry_q <= 1'b0;
      end
    end
  end

  // A killed read is repeated for the same cell, because a write to its row
  // was still queued when the macro read it.
  always_ff @(posedge clk) begin
    if (restart) begin
      last_q      <= walk_last;
      retry_ptr_q <= walk_first;
    end else if (raw_q && kill) begin
      retry_ptr_q <= raw_ptr_q;
    end else if (more && !cont_grant) begin
      retry_ptr_q <= raw_next;
    end
    if (issue) begin
      raw_ptr_q  <= issue_ptr;
      raw_last_q <= issue_ptr == last_q;
    end
    data_ptr_q <= raw_ptr_q;
  end

  // Entries towards the reader
  logic [31:0]         data_word;
  logic                fifo_valid;
  logic [PTR_W+20-1:0] fifo_head;

  assign data_word = mem_rdata[data_ptr_q[11:8]];

  fqm_fifo #(
    .WIDTH (PTR_W + 20),
    .DEPTH (DEPTH)
  ) u_fifo (
    .clk        (clk),
    .core_rst   (core_rst),
    .clear      (restart),
    .push       (data_q),
    .push_data  ({data_ptr_q, data_word[31], data_word[18:0]}),
    .pop        (walk_valid & walk_ready),
    .head_valid (fifo_valid),
    .head_data  (fifo_head),
    .count      (fifo_count),
    .full       ()
  );

  // The zero field is not kept in the FIFO
  assign walk_valid = fifo_valid;
  assign walk_ptr   = fifo_head[PTR_W+19:20];

  always_comb begin
    walk_link         = '0;
    walk_link.next    = fifo_head[11:0];
    walk_link.fill_m1 = fifo_head[16:12];
    walk_link.eop     = fifo_head[17];
    walk_link.eob     = fifo_head[18];
    walk_link.parity  = fifo_head[19];
  end

endmodule
