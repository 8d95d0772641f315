// Reset synchronizers of the core and AXI4-Lite domains
module fqm_clkrst (
  input  logic clk,
  input  logic clk_cfg,
  input  logic rst_n,
  input  logic cfg_rst_n,
  input  logic test_mode,
  output logic core_rst,
  output logic cfg_rst
);

  // Core domain
  logic core_sync;
  logic core_stretch;
  logic core_rst_q;

  fqm_sync u_core_sync (
    .clk (clk),
    .d   (~rst_n),
    .q   (core_sync)
  );

  // A pulse of one cycle at the synchronizer output still gives two cycles
  // of core_rst. In test mode the pin skips the synchronizer but still goes
  // through the last flop, so that the reset tree starts at a register and
  // the pin reaches no other flop.
  always_ff @(posedge clk) begin
    core_stretch <= core_sync;
    core_rst_q   <= test_mode ? ~rst_n : (core_sync | core_stretch);
  end

  // AXI4-Lite domain
  logic cfg_sync;
  logic cfg_stretch;
  logic cfg_rst_q;

  fqm_sync u_cfg_sync (
    .clk (clk_cfg),
    .d   (~cfg_rst_n),
    .q   (cfg_sync)
  );

  always_ff @(posedge clk_cfg) begin
    cfg_stretch <= cfg_sync;
    cfg_rst_q   <= test_mode ? ~cfg_rst_n : (cfg_sync | cfg_stretch);
  end

  assign core_rst = core_rst_q;
  assign cfg_rst  = cfg_rst_q;

endmodule
