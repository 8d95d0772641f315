// Round-robin arbiter with a one-hot grant in the request cycle
module fqm_rr_arb #(
  parameter int N = 10,
  parameter bit LEAD = 1'b0
) (
  input  logic         clk,
  input  logic         core_rst,
  input  logic [N-1:0] req,
  output logic [N-1:0] grant
);

  // Requesters above the last winner, all ones after reset
  logic [N-1:0] mask_q;
  logic [N-1:0] masked;

  assign masked = req & mask_q;

  // Requests below each position
  logic [N-1:0] below_masked;
  logic [N-1:0] below_plain;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      below_masked[i] = 1'b0;
      below_plain[i]  = 1'b0;
      for (int j = 0; j < i; j++) begin
        below_masked[i] = below_masked[i] | masked[j];
        below_plain[i]  = below_plain[i] | req[j];
      end
    end
  end

  // Lowest request wins, masked ones first
  assign grant = (|masked) ? (masked & ~below_masked) : (req & ~below_plain);

  // Rotate past the winner
  // The positions above the winner are the ones with a request below them,
  // so the next mask needs no grant search.
  logic [N-1:0] mask_next;

  assign mask_next = (|masked) ? below_masked : below_plain;

  // With LEAD, port 0 stays in the mask unless it won in the last cycle, so
  // it goes ahead of the rotation but never twice running while others wait.
  // Its lead wins only gate the others' mask update, which keeps their
  // rotation where it was and adds nothing to the grant path.
  logic lead_win;

  assign lead_win = LEAD && masked[0];

  always_ff @(posedge clk) begin
    if (core_rst) begin
      mask_q <= '1;
    end else begin
      if (|req && !lead_win) begin
        mask_q[N-1:1] <= mask_next[N-1:1];
      end
      if (LEAD) begin
        mask_q[0] <= ~grant[0];
      end else if (|req) begin
        mask_q[0] <= mask_next[0];
      end
    end
  end

endmodule
