// Round-robin arbiter with a one-hot grant in the request cycle
module fqm_rr_arb #(
  parameter int N = 10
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

  always_ff @(posedge clk) begin
    if (core_rst) begin
      mask_q <= '1;
    end else if (|req) begin
      mask_q <= mask_next;
    end
  end

endmodule
