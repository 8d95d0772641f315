// One free list of the link manager with its prefetch FIFO. A pop reads the
// head's link entry. The link manager checks the head against the pending
// writes while the data is at the macro pins, and in the cycle after that
// the head cell goes into the FIFO and the memory's output register gives
// the new head, unless the check found a pending write to the head, in which
// case the read is simply repeated. The last cell is popped without a read,
// which lets a splice in the same cycle load the head instead of linking. The
// spliced count arrives one cycle after the splice, from a register.
module fqm_freelist
  import fqm_pkg::*;
(
  input  logic                          clk,
  input  logic                          core_rst,
  input  logic                          clear,
  input  logic                          enable,

  // Contents after initialization
  input  logic                          init_load,
  input  ptr_t                          init_head,
  input  ptr_t                          init_tail,

  // Splice decided by the link manager, and its count a cycle later
  input  logic                          splice_load,
  input  logic                          splice_fast,
  input  logic                          splice_link,
  input  ptr_t                          splice_head,
  input  ptr_t                          splice_tail,
  input  logic                          add_valid,
  input  logic                          add_fast,
  input  logic [COUNT_W-1:0]            add_count,

  // Head read, and whether the head has a pending write
  input  logic                          hold,
  output logic                          pop_last,
  output logic                          read_req,
  output ptr_t                          read_ptr,
  output logic [NUM_BANKS-1:0]          read_sel,
  input  logic                          read_grant,
  input  logic [NUM_BANKS-1:0][31:0]    mem_rdata,

  // State seen by the splice logic
  output logic                          empty,
  output ptr_t                          tail,

  // Prefetched cells
  output logic                          fifo_valid,
  output ptr_t                          fifo_ptr,
  input  logic                          fifo_take
);

  localparam int DEPTH = 4;

  ptr_t               head_q;
  logic [NUM_BANKS-1:0] head_sel_q;
  ptr_t               tail_q;
  logic [COUNT_W-1:0] count_q;
  logic               count_zero_q;
  logic               count_one_q;
  logic               skip_q;
  logic               pend_q;
  logic               pend_pop_q;
  logic               check_q;
  logic               check_pop_q;
  logic               fifo_full;

  // Pop decision, from registered state only. No pop while a spliced count
  // is still to be added, because count_q is low by that count.
  logic hold_q;
  logic busy;
  logic pop_ok;
  logic pop_read;
  logic pop_done;
  logic read_good;

  assign busy      = pend_q | check_q;
  assign pop_ok    = enable & ~count_zero_q & ~skip_q & ~busy & ~add_valid & ~fifo_full;
  assign pop_last  = pop_ok & count_one_q;
  assign pop_read  = pop_ok & ~count_one_q;
  assign read_req  = (pop_read | (enable & skip_q & ~busy)) & ~hold_q;
  assign read_ptr  = head_q;
  assign read_sel  = head_sel_q;

  // The head is checked for pending writes in the cycle its data is at the
  // pins (pend_q), and the result is registered with the data. In the next
  // cycle (check_q) a hit drops the data and the list asks again. The request
  // also looks at last cycle's check, so that a held list does not keep
  // taking reads from the memory while its write waits.
  assign read_good = check_q & ~hold_q;
  assign pop_done  = pop_last | (check_pop_q & ~hold_q);

  assign empty = count_zero_q;
  assign tail  = tail_q;

  // A skip read follows the fast path, where the spliced head went straight
  // to an offer and the list still has to learn the cell after it.
  // The decrement is folded into the sum, and both sums are made ahead of
  // the pop, which arrives late, so that it only picks one of them and the
  // compares with 0 and 1 behind it.
  logic [COUNT_W-1:0] count_added;
  logic [COUNT_W-1:0] count_same;
  logic [COUNT_W-1:0] count_less;
  logic [COUNT_W-1:0] count_next;
  logic               count_dec;
  logic               next_zero;
  logic               next_one;

  assign count_added = add_valid ? add_count : '0;
  assign count_dec   = pop_done | (add_valid & add_fast);

  fqm_sum3 #(
    .WIDTH (COUNT_W)
  ) u_count_same (
    .a   (count_q),
    .b   (count_added),
    .c   ('0),
    .sum (count_same)
  );

  fqm_sum3 #(
    .WIDTH (COUNT_W)
  ) u_count_less (
    .a   (count_q),
    .b   (count_added),
    .c   ('1),
    .sum (count_less)
  );

  assign count_next = count_dec ? count_less : count_same;
  assign next_zero  = count_dec ? (count_less == '0) : (count_same == '0);
  assign next_one   = count_dec ? (count_less == COUNT_W'(1)) : (count_same == COUNT_W'(1));

  always_ff @(posedge clk) begin
    if (core_rst || clear) begin
      hold_q <= 1'b0;
    end else begin
      hold_q <= enable & hold;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst || clear) begin
      count_q      <= '0;
      count_zero_q <= 1'b1;
      count_one_q  <= 1'b0;
      skip_q      <= 1'b0;
      pend_q      <= 1'b0;
      pend_pop_q  <= 1'b0;
      check_q     <= 1'b0;
      check_pop_q <= 1'b0;
    end else if (init_load) begin
      count_q      <= COUNT_W'(2 * BANK_ROWS);
      count_zero_q <= 1'b0;
      count_one_q  <= 1'b0;
      skip_q      <= 1'b0;
      pend_q      <= 1'b0;
      pend_pop_q  <= 1'b0;
      check_q     <= 1'b0;
      check_pop_q <= 1'b0;
    end else begin
      pend_q      <= read_req & read_grant;
      pend_pop_q  <= pop_read & read_grant;
      check_q     <= pend_q;
      check_pop_q <= pend_pop_q;
      count_q      <= count_next;
      count_zero_q <= next_zero;
      count_one_q  <= next_one;
      if (add_valid && add_fast) begin
        skip_q <= add_count != COUNT_W'(1);
      end else if (splice_load) begin
        skip_q <= 1'b0;
      end else if (read_good) begin
        skip_q <= 1'b0;
      end
    end
  end

  // Next head from the output register of the head's memory. The head's
  // bank is kept decoded beside it for the memory arbitration.
  function automatic logic [NUM_BANKS-1:0] bank_onehot(input ptr_t ptr);
    logic [NUM_BANKS-1:0] result;
    for (int m = 0; m < NUM_BANKS; m++) begin
      result[m] = ptr[11:8] == 4'(m);
    end
    return result;
  endfunction

  ptr_t next_head;

  always_comb begin
    next_head = '0;
    for (int m = 0; m < NUM_BANKS; m++) begin
      next_head = next_head | ({PTR_W{head_sel_q[m]}} & mem_rdata[m][11:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (init_load) begin
      head_q     <= init_head;
      head_sel_q <= bank_onehot(init_head);
      tail_q     <= init_tail;
    end else begin
      if (splice_load || splice_fast) begin
        head_q     <= splice_head;
        head_sel_q <= bank_onehot(splice_head);
      end else if (read_good) begin
        head_q     <= next_head;
        head_sel_q <= bank_onehot(next_head);
      end
      if (splice_load || splice_fast || splice_link) begin
        tail_q <= splice_tail;
      end
    end
  end

  fqm_fifo #(
    .WIDTH (PTR_W),
    .DEPTH (DEPTH)
  ) u_fifo (
    .clk        (clk),
    .core_rst   (core_rst),
    .clear      (clear),
    .push       (pop_done),
    .push_data  (head_q),
    .pop        (fifo_take),
    .head_valid (fifo_valid),
    .head_data  (fifo_ptr),
    .count      (),
    .full       (fifo_full)
  );

endmodule
