// Reset and BIST tracking, protocol assertions and X checks

  bit     bist_requested;
  bit     bist_quiet;
  int     bist_runs;
  longint core_release_cycle = -1;
  longint core_ready_cycle = -1;

  // End of BIST: the block comes back empty, a cut PDU is discarded
  function automatic void bist_reinit();
    bit cut = ing_mon_active;
    if (sb_by_tag.size() != 0)
      fail($sformatf("%0d accepted grants never reached egress before BIST", sb_by_tag.size()));
    clear_traffic_state();
    model.reinit();
    ing_mon_discard = cut;
    bist_runs++;
    note($sformatf("BIST over, block reinitialized%s", cut ? ", PDU in progress cut" : ""));
  endfunction

  function automatic void bist_watch();
    if (!bist_requested) return;
    if (!bist_quiet) begin
      if (!ing_tready && !grt_ready && !fb_ready) bist_quiet = 1'b1;
    end else if (ing_tready || grt_ready || fb_ready) begin
      bist_requested = 1'b0;
      bist_quiet = 1'b0;
      bist_reinit();
    end
  endfunction

  // Core reset: stream readies low from the third edge after rst_n falls,
  // and no AXI4-Lite transfer taken from the sixth
  function automatic void reset_watch();
    if (!rst_n) begin
      core_reset_edges++;
      if (core_reset_edges >= 4) begin
        if (ing_tready || grt_ready || fb_ready)
          fail($sformatf("ready high %0d edges after rst_n fell (ing %b grt %b fb %b)",
                         core_reset_edges - 1, ing_tready, grt_ready, fb_ready));
      end
      if (core_reset_edges >= 6) begin
        if (cfg_awready || cfg_arready)
          fail($sformatf("AXI4-Lite ready high %0d clk edges after rst_n fell (rst_n fell %s)",
                         core_reset_edges - 1, reset_phase ? "just after a clk_cfg edge" : "between clk_cfg edges"));
        if (core_reset_edges >= 8 && cfg_irq) fail("cfg_irq high during a core reset");
      end
    end else begin
      core_reset_edges = 0;
    end
  endfunction

  bit reset_phase;

  // The port's own PDU state, kept through rst_n alone. A PDU cut by that
  // reset has its rest discarded, and both resets together start afresh.
  bit ing_port_in_pdu;
  bit both_resets;

  always @(posedge clk) begin : monitors
    if (rst_n) reset_phase = clk_cfg;
    reset_watch();
    if (ing_tvalid && ing_tready) ing_port_in_pdu = !ing_tlast;
    if (!rst_n && !cfg_rst_n) both_resets = 1'b1;
    if (!rst_n) core_reset_window = 1'b1;
    if (rst_n && core_reset_window) begin
      clear_traffic_state();
      model.reset();
      model.reserve_floor = reset_floor;
      if (both_resets) ing_port_in_pdu = 1'b0;
      ing_mon_discard = ing_port_in_pdu;
      both_resets = 1'b0;
      core_reset_window = 1'b0;
      core_release_cycle = cycle;
      core_ready_cycle = -1;
    end
    if (rst_n && core_ready_cycle < 0 && ing_tready && grt_ready && fb_ready) core_ready_cycle = cycle;
    if (rst_n) begin
      if (core_release_cycle >= 0 && cycle - core_release_cycle < 200 && (cfg_awready || cfg_arready))
        fail($sformatf("AXI4-Lite ready high %0d cycles after rst_n rose, during initialization",
                       cycle - core_release_cycle));
      bist_watch();
      ing_monitor();
      eg_present_monitor();
      grt_monitor();
      fb_monitor();
      eg_monitor();
    end
  end

  always @(posedge clk_cfg) begin : cfg_reset_watch
    if (!cfg_rst_n) begin
      cfg_reset_edges++;
      if (cfg_reset_edges >= 5 && (cfg_bvalid || cfg_rvalid))
        fail($sformatf("AXI4-Lite valid high %0d clk_cfg edges after cfg_rst_n fell", cfg_reset_edges - 1));
      if (cfg_reset_edges >= 6 && cfg_irq) fail("cfg_irq high during an AXI4-Lite reset");
    end else begin
      cfg_reset_edges = 0;
    end
  end

  // No unknown control output once the resets have acted
  always @(posedge clk) begin : x_check_clk
    if (core_reset_edges >= 6) x_check_core = 1'b1;
    if (x_check_core) begin
      if ($isunknown({ing_tready, grt_ready, fb_ready, eg_tvalid, scan_out}))
        fail($sformatf("unknown control output: ing_tready %b grt_ready %b fb_ready %b eg_tvalid %b",
                       ing_tready, grt_ready, fb_ready, eg_tvalid));
      if (eg_tvalid === 1'b1 && $isunknown({eg_tkeep, eg_tlast, eg_tuser}))
        fail("unknown eg_tkeep, eg_tlast or eg_tuser with eg_tvalid high");
    end
  end

  always @(posedge clk_cfg) begin : x_check_cfg_domain
    if (cfg_reset_edges >= 6 && x_check_core) x_check_cfg = 1'b1;
    if (x_check_cfg) begin
      if ($isunknown({cfg_awready, cfg_wready, cfg_bvalid, cfg_arready, cfg_rvalid, cfg_irq}))
        fail($sformatf("unknown AXI4-Lite control output: aw %b w %b b %b ar %b r %b irq %b",
                       cfg_awready, cfg_wready, cfg_bvalid, cfg_arready, cfg_rvalid, cfg_irq));
      if (cfg_bvalid === 1'b1 && $isunknown(cfg_bresp)) fail("unknown cfg_bresp");
      if (cfg_rvalid === 1'b1 && $isunknown(cfg_rresp)) fail("unknown cfg_rresp");
    end
  end

  // Output handshakes: a raised valid holds with its payload until taken
  eg_valid_held: assert property (@(posedge clk) disable iff (!rst_n)
    eg_tvalid && !eg_tready |=> eg_tvalid)
    else fail("eg_tvalid fell before eg_tready");

  eg_payload_held: assert property (@(posedge clk) disable iff (!rst_n)
    eg_tvalid && !eg_tready |=> $stable(eg_tdata) && $stable(eg_tkeep) && $stable(eg_tlast) && $stable(eg_tuser))
    else fail("egress payload changed while eg_tvalid waited for eg_tready");

  b_valid_held: assert property (@(posedge clk_cfg) disable iff (!cfg_rst_n)
    cfg_bvalid && !cfg_bready |=> cfg_bvalid && $stable(cfg_bresp))
    else fail("cfg_bvalid or cfg_bresp changed before cfg_bready");

  r_valid_held: assert property (@(posedge clk_cfg) disable iff (!cfg_rst_n)
    cfg_rvalid && !cfg_rready |=> cfg_rvalid && $stable(cfg_rdata) && $stable(cfg_rresp))
    else fail("cfg_rvalid, cfg_rdata or cfg_rresp changed before cfg_rready");

  scan_out_low: assert property (@(posedge clk) disable iff (!x_check_core) scan_out == '0)
    else fail("scan_out not 0 in functional use");

  function automatic void final_checks();
    if (eg_mon_active) fail("run ended inside an egress block");
  endfunction
