// Reset synchronizers of the core and AXI4-Lite domains
//
// Each reset pin goes through a two-flop synchronizer and then a short
// pipeline. The hold output rises straight from the synchronizer and closes
// the ports, and the reset itself reaches the logic a few edges later, so
// that no port accepts a transfer while the logic behind it is in reset.
module fqm_clkrst #(
  parameter int NUM_TREES = 1
) (
  input  logic                 clk,
  input  logic                 clk_cfg,
  input  logic                 rst_n,
  input  logic                 cfg_rst_n,
  input  logic                 test_mode,
  output logic                 core_hold,
  output logic                 core_rst,
  output logic [NUM_TREES-1:0] core_rst_tree,
  output logic                 cfg_hold,
  output logic                 cfg_rst
);

  // Core domain
  // The front end may raise a ready on the clk_cfg edge right after the hold
  // and take a transfer one clk_cfg cycle later, so the core reset trails the
  // hold by four edges.
  logic       core_sync;
  logic [2:0] core_delay;
  logic       core_rst_q;

  fqm_sync u_core_sync (
    .clk (clk),
    .d   (~rst_n),
    .q   (core_sync)
  );

  // In test mode the reset skips the delay flops but keeps the
  // synchronizer, so that the pin reaches no flop but the first stage.
  always_ff @(posedge clk) begin
    core_delay <= {core_delay[1:0], core_sync};
    core_rst_q <= test_mode ? core_sync : core_delay[2];
  end

  // The hold lasts until the reset itself is on, however short the pulse
  assign core_hold = core_sync | (|core_delay) | core_rst_q;
  assign core_rst  = core_rst_q;

  // Reset trees. Each unit gets its own copy of the last flop, loaded from
  // the same stage, so that the copy can sit among the unit's flops and the
  // reset still reaches every unit at the same edge.
  always_ff @(posedge clk) begin
    core_rst_tree <= {NUM_TREES{test_mode ? core_sync : core_delay[2]}};
  end

  // AXI4-Lite domain
  logic cfg_sync;
  logic cfg_rst_q;

  fqm_sync u_cfg_sync (
    .clk (clk_cfg),
    .d   (~cfg_rst_n),
    .q   (cfg_sync)
  );

  always_ff @(posedge clk_cfg) begin
    cfg_rst_q <= cfg_sync;
  end

  assign cfg_hold = cfg_sync | cfg_rst_q;
  assign cfg_rst  = cfg_rst_q;

endmodule
