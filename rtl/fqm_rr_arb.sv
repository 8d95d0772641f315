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
  logic [N-1:0] grant_masked;
  logic [N-1:0] grant_plain;

  assign masked = req & mask_q;

  // Both lowest-set searches run side by side to keep the grant shallow.
  always_comb begin
    for (int i = 0; i < N; i++) begin
      grant_masked[i] = masked[i];
      grant_plain[i]  = req[i];
      for (int j = 0; j < i; j++) begin
        grant_masked[i] = grant_masked[i] & ~masked[j];
        grant_plain[i]  = grant_plain[i] & ~req[j];
      end
    end
  end

  assign grant = (|masked) ? grant_masked : grant_plain;

  // Rotate past the winner
  logic [N-1:0] mask_next;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      mask_next[i] = 1'b0;
      for (int j = 0; j < i; j++) begin
        mask_next[i] = mask_next[i] | grant[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      mask_q <= '1;
    end else if (|req) begin
      mask_q <= mask_next;
    end
  end

endmodule
