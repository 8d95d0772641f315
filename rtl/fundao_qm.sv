// fundao-qm top level
module fundao_qm
  import fqm_pkg::*;
#(
  parameter int NUM_ENGINES = 1
) (
  input  logic         clk,
  input  logic         clk_cfg,
  input  logic         rst_n,
  input  logic         cfg_rst_n,

  // Ingress AXI4-Stream, west
  input  logic [127:0] ing_tdata,
  input  logic [15:0]  ing_tkeep,
  input  logic         ing_tlast,
  input  logic [9:0]   ing_tuser,
  input  logic         ing_tvalid,
  output logic         ing_tready,

  // Grants, north
  input  logic [63:0]  grt_data,
  input  logic         grt_valid,
  output logic         grt_ready,

  // ACK/NACK feedback, north
  input  logic [31:0]  fb_data,
  input  logic         fb_valid,
  output logic         fb_ready,

  // Egress AXI4-Stream, east
  output logic [127:0] eg_tdata,
  output logic [15:0]  eg_tkeep,
  output logic         eg_tlast,
  output logic [15:0]  eg_tuser,
  output logic         eg_tvalid,
  input  logic         eg_tready,

  // AXI4-Lite, south
  input  logic [15:0]  cfg_awaddr,
  input  logic         cfg_awvalid,
  output logic         cfg_awready,
  input  logic [31:0]  cfg_wdata,
  input  logic [3:0]   cfg_wstrb,
  input  logic         cfg_wvalid,
  output logic         cfg_wready,
  output logic [1:0]   cfg_bresp,
  output logic         cfg_bvalid,
  input  logic         cfg_bready,
  input  logic [15:0]  cfg_araddr,
  input  logic         cfg_arvalid,
  output logic         cfg_arready,
  output logic [31:0]  cfg_rdata,
  output logic [1:0]   cfg_rresp,
  output logic         cfg_rvalid,
  input  logic         cfg_rready,
  output logic         cfg_irq,

  // Test, south
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out
);

  localparam int NE  = NUM_ENGINES;
  localparam int NR  = NE + 1;
  localparam int NW  = NE + 1;
  localparam int NA  = NE + 1;
  localparam int NLW = NE + 2;
  localparam int NS  = NE + 2;

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Clocks and resets
  // Every unit takes the core reset from its own copy of the last reset flop,
  // and every unit that is flushed from its own copy of the flush flop.
  localparam int RST_CSR      = 0;
  localparam int RST_MBIST    = 1;
  localparam int RST_INGRESS  = 2;
  localparam int RST_ENQUEUE  = 3;
  localparam int RST_DESC     = 4;
  localparam int RST_LINKMGR  = 5;
  localparam int RST_XBAR     = 6;
  localparam int RST_GRANT    = 7;
  localparam int RST_HARQ     = 8;
  localparam int RST_FEEDBACK = 9;
  localparam int RST_EGRESS   = 10;
  localparam int RST_ENGINE0  = 11;
  localparam int NUM_RST      = RST_ENGINE0 + NE;

  localparam int FLUSH_INGRESS = 0;
  localparam int FLUSH_ENQUEUE = 1;
  localparam int FLUSH_GRANT   = 2;
  localparam int FLUSH_HARQ    = 3;
  localparam int FLUSH_EGRESS  = 4;
  localparam int FLUSH_ENGINE0 = 5;
  localparam int NUM_FLUSH     = FLUSH_ENGINE0 + NE;

  logic                 core_hold;
  logic                 core_rst;
  logic [NUM_RST-1:0]   unit_rst;
  logic                 cfg_hold;
  logic                 cfg_rst;

  fqm_clkrst #(
    .NUM_TREES (NUM_RST)
  ) u_clkrst (
    .clk           (clk),
    .clk_cfg       (clk_cfg),
    .rst_n         (rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .test_mode     (test_mode),
    .core_hold     (core_hold),
    .core_rst      (core_rst),
    .core_rst_tree (unit_rst),
    .cfg_hold      (cfg_hold),
    .cfg_rst       (cfg_rst)
  );

  // Configuration and status
  logic [COUNT_W-1:0]     cfg_reserve_floor;
  logic [BLOCK_LEN_W-1:0] cfg_max_block;
  logic [QBYTES_W-1:0]    cfg_queue_limit;
  logic [2:0]             cfg_err_inject;
  logic                   bist_start;
  logic                   traffic_en;
  logic                   ports_open;
  logic                   flush;
  logic [NUM_FLUSH-1:0]   unit_flush;
  logic                   init_start;
  logic                   init_done;
  logic                   init_done_link;
  logic                   init_done_desc;
  logic                   bist_busy;
  logic                   bist_done;
  logic [15:0]            bist_cycles;
  logic                   bist_sel;
  bist_cmd_t [3:0]        bist_cmd;
  logic [NUM_MACROS-1:0]  bist_fail;
  logic [NUM_MACROS-1:0][10:0] bist_fail_addr;
  logic [COUNT_W-1:0]     free_count;
  logic [NUM_ERRS-1:0]    err_event;

  logic                   qs_valid;
  logic [QID_W-1:0]       qs_qid;
  logic                   qs_ready;
  logic                   qs_resp_valid;
  desc_t                  qs_resp;

  // Bank reads and writes
  logic [NR-1:0]                 rd_req_valid;
  ptr_t [NR-1:0]                 rd_req_ptr;
  logic [NR-1:0]                 rd_req_ready;
  logic [NR-1:0]                 rd_resp_valid;
  logic [NR-1:0][CELL_BITS-1:0]  rd_resp_data;
  logic [NW-1:0]                 wr_req_valid;
  ptr_t [NW-1:0]                 wr_req_ptr;
  logic [NW-1:0][CELL_BITS-1:0]  wr_req_data;
  logic [NW-1:0]                 wr_req_ready;

  // Allocation, walks, link writes and splices
  logic [NA-1:0]                 alloc_valid;
  ptr_t [NA-1:0]                 alloc_ptr;
  logic [NA-1:0]                 alloc_take;
  logic [NR-1:0]                 walk_start;
  ptr_t [NR-1:0]                 walk_first;
  ptr_t [NR-1:0]                 walk_last;
  logic [NR-1:0]                 walk_stop;
  logic [NR-1:0]                 walk_valid;
  ptr_t [NR-1:0]                 walk_ptr;
  link_t [NR-1:0]                walk_link;
  logic [NR-1:0]                 walk_ready;
  logic [NLW-1:0]                lw_valid;
  ptr_t [NLW-1:0]                lw_ptr;
  link_t [NLW-1:0]               lw_data;
  logic [NLW-1:0]                lw_ready;
  logic [NS-1:0]                 sp_valid;
  ptr_t [NS-1:0]                 sp_head;
  ptr_t [NS-1:0]                 sp_tail;
  logic [NS-1:0][COUNT_W-1:0]    sp_count;
  logic [NS-1:0]                 sp_ready;

  // Ingress beats to enqueue
  logic                   bt_valid;
  logic [127:0]           bt_data;
  logic [4:0]             bt_bytes;
  logic                   bt_first;
  logic                   bt_last;
  logic [QID_W-1:0]       bt_qid;
  logic                   bt_ready;

  // Appends and descriptor traffic
  logic                   app_valid;
  logic [QID_W-1:0]       app_qid;
  ptr_t                   app_head;
  ptr_t                   app_tail;
  logic [4:0]             app_tail_fill_m1;
  logic [PDU_LEN_W-1:0]   app_bytes;
  logic [6:0]             app_cells;
  logic                   app_drop;
  logic                   app_ready;

  logic [DESC_TABLES-1:0]             bc_valid;
  logic [DESC_TABLES-1:0][QID_W-1:0]  bc_qid;
  ptr_t [DESC_TABLES-1:0]             bc_old_tail;
  ptr_t [DESC_TABLES-1:0]             bc_head;
  ptr_t [DESC_TABLES-1:0]             bc_tail;

  logic [NE-1:0]                  eo_valid;
  logic [NE-1:0][QID_W-1:0]       eo_qid;
  logic [NE-1:0]                  eo_ready;
  logic [NE-1:0]                  eo_resp_valid;
  desc_t [NE-1:0]                 eo_resp_desc;
  logic [NE-1:0]                  ec_valid;
  logic [NE-1:0][QID_W-1:0]       ec_qid;
  ptr_t [NE-1:0]                  ec_head;
  logic [NE-1:0]                  ec_empty;
  ptr_t [NE-1:0]                  ec_last;
  logic [NE-1:0][QBYTES_W-1:0]    ec_bytes;
  logic [NE-1:0]                  ec_ready;
  logic [NE-1:0]                  ec_resp_valid;
  logic [NE-1:0]                  ec_resp_ok;

  // Grants, engines, HARQ and egress
  logic [NE-1:0]                  dsp_valid;
  logic [NE-1:0]                  dsp_ready;
  logic [PID_W-1:0]               dsp_pid;
  logic [15:0]                    dsp_bytes;
  logic [15:0]                    dsp_tag;
  logic [NE-1:0]                  eng_busy;
  logic [NE-1:0][7:0]             eng_ue;

  logic [NE-1:0]                  hw_valid;
  logic [NE-1:0][PID_W-1:0]       hw_pid;
  harq_t [NE-1:0]                 hw_entry;
  logic [NE-1:0]                  hw_ready;

  logic [NE-1:0]                  ef_valid;
  logic [NE-1:0][PID_W-1:0]       ef_pid;
  ptr_t [NE-1:0]                  ef_head;
  ptr_t [NE-1:0]                  ef_tail;
  logic [NE-1:0][13:0]            ef_len_m1;
  logic [NE-1:0][15:0]            ef_tag;
  logic [NE-1:0]                  ef_ready;

  logic                           hc_valid;
  logic                           hc_retx;
  logic [PID_W-1:0]               hc_pid;
  logic [15:0]                    hc_tag;
  logic                           hc_stale;
  logic                           hc_ready;
  logic [HARQ_TABLES-1:0]         harq_free_idle;

  logic                           er_valid;
  logic [PID_W-1:0]               er_pid;
  ptr_t                           er_head;
  ptr_t                           er_tail;
  logic [13:0]                    er_len_m1;
  logic [15:0]                    er_tag;
  logic                           er_ready;

  logic                           fbk_valid;
  logic [PID_W-1:0]               fbk_pid;
  logic                           fbk_ack;
  logic                           fbk_ready;
  logic [1:0]                     fb_held_valid;
  logic [1:0]                     fb_held_ack;
  logic [1:0][PID_W-1:0]          fb_held_pid;

  logic [EG_HOLDS-1:0]            eg_hold_valid;
  logic [EG_HOLDS-1:0][PID_W-1:0] eg_hold_pid;
  logic                           eg_own_valid;
  logic [PID_W-1:0]               eg_own_pid;

  logic                           enqueue_idle;
  logic                           egress_idle;
  logic                           grant_idle;
  logic [NE-1:0]                  eng_idle;

  logic [NUM_ERRS-1:0]            err_ingress;
  logic [NUM_ERRS-1:0]            err_grant;
  logic [NUM_ERRS-1:0]            err_harq;
  logic [NUM_ERRS-1:0]            err_feedback;
  logic                           err_link_parity;
  logic                           err_desc_parity;
  logic                           err_queue_drop;

  // The ports close as soon as a core reset is seen, ahead of the reset
  assign ports_open = traffic_en & ~core_hold;

  assign err_event = err_ingress
                   | err_grant
                   | err_harq
                   | err_feedback
                   | (NUM_ERRS'(err_link_parity) << ERR_LINK_PARITY)
                   | (NUM_ERRS'(err_desc_parity) << ERR_DESC_PARITY)
                   | (NUM_ERRS'(err_queue_drop) << ERR_QUEUE_DROP);

  // AXI4-Lite registers
  fqm_csr #(
    .NUM_ENGINES (NE)
  ) u_csr (
    .clk             (clk),
    .clk_cfg         (clk_cfg),
    .core_rst        (unit_rst[RST_CSR]),
    .cfg_rst         (cfg_rst),
    .cfg_hold        (cfg_hold),
    .core_hold       (core_hold),
    .cfg_awaddr      (cfg_awaddr),
    .cfg_awvalid     (cfg_awvalid),
    .cfg_awready     (cfg_awready),
    .cfg_wdata       (cfg_wdata),
    .cfg_wstrb       (cfg_wstrb),
    .cfg_wvalid      (cfg_wvalid),
    .cfg_wready      (cfg_wready),
    .cfg_bresp       (cfg_bresp),
    .cfg_bvalid      (cfg_bvalid),
    .cfg_bready      (cfg_bready),
    .cfg_araddr      (cfg_araddr),
    .cfg_arvalid     (cfg_arvalid),
    .cfg_arready     (cfg_arready),
    .cfg_rdata       (cfg_rdata),
    .cfg_rresp       (cfg_rresp),
    .cfg_rvalid      (cfg_rvalid),
    .cfg_rready      (cfg_rready),
    .cfg_irq         (cfg_irq),
    .reserve_floor   (cfg_reserve_floor),
    .max_block       (cfg_max_block),
    .queue_limit     (cfg_queue_limit),
    .err_inject      (cfg_err_inject),
    .bist_start      (bist_start),
    .init_done       (init_done),
    .traffic_en      (ports_open),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_cycles     (bist_cycles),
    .bist_fail       (bist_fail),
    .bist_fail_addr  (bist_fail_addr),
    .free_count      (free_count),
    .err_event       (err_event),
    .qs_valid        (qs_valid),
    .qs_qid          (qs_qid),
    .qs_ready        (qs_ready),
    .qs_resp_valid   (qs_resp_valid),
    .qs_resp         (qs_resp)
  );

  // BIST controllers, quiesce and initialization
  fqm_mbist #(
    .NUM_FLUSH (NUM_FLUSH)
  ) u_mbist (
    .clk             (clk),
    .core_rst        (unit_rst[RST_MBIST]),
    .bist_start      (bist_start),
    .idle            (enqueue_idle & egress_idle & grant_idle & (&eng_idle) & (&harq_free_idle)),
    .traffic_en      (traffic_en),
    .flush           (flush),
    .flush_tree      (unit_flush),
    .init_start      (init_start),
    .init_done_link  (init_done_link),
    .init_done_desc  (init_done_desc),
    .init_done       (init_done),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_cycles     (bist_cycles),
    .bist_sel        (bist_sel),
    .bist_cmd        (bist_cmd)
  );

  // Ingress framing
  fqm_ingress u_ingress (
    .clk         (clk),
    .core_rst    (unit_rst[RST_INGRESS]),
    .cfg_rst     (cfg_rst),
    .traffic_en  (ports_open),
    .flush       (unit_flush[FLUSH_INGRESS]),
    .ing_tdata   (ing_tdata),
    .ing_tkeep   (ing_tkeep),
    .ing_tlast   (ing_tlast),
    .ing_tuser   (ing_tuser),
    .ing_tvalid  (ing_tvalid),
    .ing_tready  (ing_tready),
    .bt_valid    (bt_valid),
    .bt_data     (bt_data),
    .bt_bytes    (bt_bytes),
    .bt_first    (bt_first),
    .bt_last     (bt_last),
    .bt_qid      (bt_qid),
    .bt_ready    (bt_ready),
    .err_event   (err_ingress)
  );

  // Enqueue
  fqm_enqueue u_enqueue (
    .clk              (clk),
    .core_rst         (unit_rst[RST_ENQUEUE]),
    .flush            (unit_flush[FLUSH_ENQUEUE]),
    .free_count       (free_count),
    .reserve_floor    (cfg_reserve_floor),
    .bt_valid         (bt_valid),
    .bt_data          (bt_data),
    .bt_bytes         (bt_bytes),
    .bt_first         (bt_first),
    .bt_last          (bt_last),
    .bt_qid           (bt_qid),
    .bt_ready         (bt_ready),
    .alloc_valid      (alloc_valid[0]),
    .alloc_ptr        (alloc_ptr[0]),
    .alloc_take       (alloc_take[0]),
    .wr_valid         (wr_req_valid[0]),
    .wr_ptr           (wr_req_ptr[0]),
    .wr_data          (wr_req_data[0]),
    .wr_ready         (wr_req_ready[0]),
    .lw_valid         (lw_valid[0]),
    .lw_ptr           (lw_ptr[0]),
    .lw_data          (lw_data[0]),
    .lw_ready         (lw_ready[0]),
    .app_valid        (app_valid),
    .app_qid          (app_qid),
    .app_head         (app_head),
    .app_tail         (app_tail),
    .app_tail_fill_m1 (app_tail_fill_m1),
    .app_bytes        (app_bytes),
    .app_cells        (app_cells),
    .app_drop         (app_drop),
    .app_ready        (app_ready),
    .idle             (enqueue_idle)
  );

  // Queue descriptors
  fqm_desc #(
    .NUM_ENGINES (NE)
  ) u_desc (
    .clk              (clk),
    .core_rst         (unit_rst[RST_DESC]),
    .scan_en          (scan_en),
    .init_start       (init_start),
    .init_done        (init_done_desc),
    .queue_limit      (cfg_queue_limit),
    .err_inject       (cfg_err_inject[2]),
    .parity_err       (err_desc_parity),
    .drop_event       (err_queue_drop),
    .app_valid        (app_valid),
    .app_qid          (app_qid),
    .app_head         (app_head),
    .app_tail         (app_tail),
    .app_tail_fill_m1 (app_tail_fill_m1),
    .app_bytes        (app_bytes),
    .app_cells        (app_cells),
    .app_drop         (app_drop),
    .app_ready        (app_ready),
    .bc_valid         (bc_valid),
    .bc_qid           (bc_qid),
    .bc_old_tail      (bc_old_tail),
    .bc_head          (bc_head),
    .bc_tail          (bc_tail),
    .eo_valid         (eo_valid),
    .eo_qid           (eo_qid),
    .eo_ready         (eo_ready),
    .eo_resp_valid    (eo_resp_valid),
    .eo_resp_desc     (eo_resp_desc),
    .ec_valid         (ec_valid),
    .ec_qid           (ec_qid),
    .ec_head          (ec_head),
    .ec_empty         (ec_empty),
    .ec_last          (ec_last),
    .ec_bytes         (ec_bytes),
    .ec_ready         (ec_ready),
    .ec_resp_valid    (ec_resp_valid),
    .ec_resp_ok       (ec_resp_ok),
    .qs_valid         (qs_valid),
    .qs_qid           (qs_qid),
    .qs_ready         (qs_ready),
    .qs_resp_valid    (qs_resp_valid),
    .qs_resp          (qs_resp),
    .lw_valid         (lw_valid[NE+1]),
    .lw_ptr           (lw_ptr[NE+1]),
    .lw_data          (lw_data[NE+1]),
    .lw_ready         (lw_ready[NE+1]),
    .sp_valid         (sp_valid[NE+1]),
    .sp_head          (sp_head[NE+1]),
    .sp_tail          (sp_tail[NE+1]),
    .sp_count         (sp_count[NE+1]),
    .sp_ready         (sp_ready[NE+1]),
    .bist_sel         (bist_sel),
    .bist_cmd         (bist_cmd[2]),
    .bist_fail        (bist_fail[MACRO_DESC0 +: 8]),
    .bist_fail_addr   (bist_fail_addr[MACRO_DESC0 +: 8])
  );

  // Link and free-list manager
  fqm_linkmgr #(
    .NUM_ENGINES (NE)
  ) u_linkmgr (
    .clk            (clk),
    .core_rst       (unit_rst[RST_LINKMGR]),
    .scan_en        (scan_en),
    .init_start     (init_start),
    .init_done      (init_done_link),
    .free_count     (free_count),
    .alloc_valid    (alloc_valid),
    .alloc_ptr      (alloc_ptr),
    .alloc_take     (alloc_take),
    .dispatch       (dsp_valid & dsp_ready),
    .dispatch_bytes (dsp_bytes),
    .walk_start     (walk_start),
    .walk_first     (walk_first),
    .walk_last      (walk_last),
    .walk_stop      (walk_stop),
    .walk_valid     (walk_valid),
    .walk_ptr       (walk_ptr),
    .walk_link      (walk_link),
    .walk_ready     (walk_ready),
    .lw_valid       (lw_valid),
    .lw_ptr         (lw_ptr),
    .lw_data        (lw_data),
    .lw_ready       (lw_ready),
    .sp_valid       (sp_valid),
    .sp_head        (sp_head),
    .sp_tail        (sp_tail),
    .sp_count       (sp_count),
    .sp_ready       (sp_ready),
    .err_inject     (cfg_err_inject[0]),
    .parity_err     (err_link_parity),
    .bist_sel       (bist_sel),
    .bist_cmd       (bist_cmd[1]),
    .bist_fail      (bist_fail[MACRO_LINK0 +: 16]),
    .bist_fail_addr (bist_fail_addr[MACRO_LINK0 +: 16])
  );

  // Data banks and crossbar
  fqm_xbar #(
    .NUM_READERS (NR),
    .NUM_WRITERS (NW)
  ) u_xbar (
    .clk            (clk),
    .core_rst       (unit_rst[RST_XBAR]),
    .scan_en        (scan_en),
    .rd_req_valid   (rd_req_valid),
    .rd_req_ptr     (rd_req_ptr),
    .rd_req_ready   (rd_req_ready),
    .rd_resp_valid  (rd_resp_valid),
    .rd_resp_data   (rd_resp_data),
    .wr_req_valid   (wr_req_valid),
    .wr_req_ptr     (wr_req_ptr),
    .wr_req_data    (wr_req_data),
    .wr_req_ready   (wr_req_ready),
    .bist_sel       (bist_sel),
    .bist_cmd       (bist_cmd[0]),
    .bist_fail      (bist_fail[MACRO_BANK0 +: 16]),
    .bist_fail_addr (bist_fail_addr[MACRO_BANK0 +: 16])
  );

  // Grant intake and admission
  fqm_grant #(
    .NUM_ENGINES (NE)
  ) u_grant (
    .clk            (clk),
    .core_rst       (unit_rst[RST_GRANT]),
    .traffic_en     (ports_open),
    .flush          (unit_flush[FLUSH_GRANT]),
    .max_block      (cfg_max_block),
    .free_count     (free_count),
    .grt_data       (grt_data),
    .grt_valid      (grt_valid),
    .grt_ready      (grt_ready),
    .eng_alloc_take (alloc_take[NE:1]),
    .eng_busy       (eng_busy),
    .eng_ue         (eng_ue),
    .dsp_valid      (dsp_valid),
    .dsp_ready      (dsp_ready),
    .dsp_pid        (dsp_pid),
    .dsp_bytes      (dsp_bytes),
    .dsp_tag        (dsp_tag),
    .hc_valid       (hc_valid),
    .hc_retx        (hc_retx),
    .hc_pid         (hc_pid),
    .hc_tag         (hc_tag),
    .hc_stale       (hc_stale),
    .hc_ready       (hc_ready),
    .harq_free_idle (harq_free_idle),
    .fb_held_valid  (fb_held_valid),
    .fb_held_pid    (fb_held_pid),
    .eg_own_valid   (eg_own_valid),
    .eg_own_pid     (eg_own_pid),
    .idle           (grant_idle),
    .err_event      (err_grant)
  );

  // Assembly engines
  // An engine has no flush of its own. The flush resets it, which drops a
  // block left waiting for cells when BIST starts.
  for (genvar e = 0; e < NE; e++) begin : g_engine
    logic engine_rst;

    assign engine_rst = unit_rst[RST_ENGINE0 + e] | unit_flush[FLUSH_ENGINE0 + e];

    fqm_asm u_asm (
      .clk           (clk),
      .core_rst      (engine_rst),
      .scan_en       (scan_en),
      .dsp_valid     (dsp_valid[e]),
      .dsp_ready     (dsp_ready[e]),
      .dsp_pid       (dsp_pid),
      .dsp_bytes     (dsp_bytes),
      .dsp_tag       (dsp_tag),
      .busy          (eng_busy[e]),
      .ue            (eng_ue[e]),
      .idle          (eng_idle[e]),
      .eo_valid      (eo_valid[e]),
      .eo_qid        (eo_qid[e]),
      .eo_ready      (eo_ready[e]),
      .eo_resp_valid (eo_resp_valid[e]),
      .eo_resp_desc  (eo_resp_desc[e]),
      .ec_valid      (ec_valid[e]),
      .ec_qid        (ec_qid[e]),
      .ec_head       (ec_head[e]),
      .ec_empty      (ec_empty[e]),
      .ec_last       (ec_last[e]),
      .ec_bytes      (ec_bytes[e]),
      .ec_ready      (ec_ready[e]),
      .ec_resp_valid (ec_resp_valid[e]),
      .ec_resp_ok    (ec_resp_ok[e]),
      .bc_valid      (bc_valid),
      .bc_qid        (bc_qid),
      .bc_old_tail   (bc_old_tail),
      .bc_head       (bc_head),
      .bc_tail       (bc_tail),
      .walk_start    (walk_start[e+1]),
      .walk_first    (walk_first[e+1]),
      .walk_last     (walk_last[e+1]),
      .walk_stop     (walk_stop[e+1]),
      .walk_valid    (walk_valid[e+1]),
      .walk_ptr      (walk_ptr[e+1]),
      .walk_link     (walk_link[e+1]),
      .walk_ready    (walk_ready[e+1]),
      .rd_valid      (rd_req_valid[e+1]),
      .rd_ptr        (rd_req_ptr[e+1]),
      .rd_ready      (rd_req_ready[e+1]),
      .rd_resp_valid (rd_resp_valid[e+1]),
      .rd_resp_data  (rd_resp_data[e+1]),
      .wr_valid      (wr_req_valid[e+1]),
      .wr_ptr        (wr_req_ptr[e+1]),
      .wr_data       (wr_req_data[e+1]),
      .wr_ready      (wr_req_ready[e+1]),
      .alloc_valid   (alloc_valid[e+1]),
      .alloc_ptr     (alloc_ptr[e+1]),
      .alloc_take    (alloc_take[e+1]),
      .lw_valid      (lw_valid[e+1]),
      .lw_ptr        (lw_ptr[e+1]),
      .lw_data       (lw_data[e+1]),
      .lw_ready      (lw_ready[e+1]),
      .sp_valid      (sp_valid[e+1]),
      .sp_head       (sp_head[e+1]),
      .sp_tail       (sp_tail[e+1]),
      .sp_count      (sp_count[e+1]),
      .sp_ready      (sp_ready[e+1]),
      .hw_valid      (hw_valid[e]),
      .hw_pid        (hw_pid[e]),
      .hw_entry      (hw_entry[e]),
      .hw_ready      (hw_ready[e]),
      .ef_valid      (ef_valid[e]),
      .ef_pid        (ef_pid[e]),
      .ef_head       (ef_head[e]),
      .ef_tail       (ef_tail[e]),
      .ef_len_m1     (ef_len_m1[e]),
      .ef_tag        (ef_tag[e]),
      .ef_ready      (ef_ready[e])
    );
  end

  // HARQ process tables
  fqm_harq #(
    .NUM_ENGINES (NE)
  ) u_harq (
    .clk            (clk),
    .core_rst       (unit_rst[RST_HARQ]),
    .scan_en        (scan_en),
    .flush          (unit_flush[FLUSH_HARQ]),
    .hc_valid       (hc_valid),
    .hc_retx        (hc_retx),
    .hc_pid         (hc_pid),
    .hc_tag         (hc_tag),
    .hc_stale       (hc_stale),
    .hc_ready       (hc_ready),
    .free_idle      (harq_free_idle),
    .fbk_valid      (fbk_valid),
    .fbk_pid        (fbk_pid),
    .fbk_ack        (fbk_ack),
    .fbk_ready      (fbk_ready),
    .fb_held_valid  (fb_held_valid),
    .fb_held_ack    (fb_held_ack),
    .fb_held_pid    (fb_held_pid),
    .hw_valid       (hw_valid),
    .hw_pid         (hw_pid),
    .hw_entry       (hw_entry),
    .hw_ready       (hw_ready),
    .er_valid       (er_valid),
    .er_pid         (er_pid),
    .er_head        (er_head),
    .er_tail        (er_tail),
    .er_len_m1      (er_len_m1),
    .er_tag         (er_tag),
    .er_ready       (er_ready),
    .eg_hold_valid  (eg_hold_valid),
    .eg_hold_pid    (eg_hold_pid),
    .eg_own_valid   (eg_own_valid),
    .eg_own_pid     (eg_own_pid),
    .sp_valid       (sp_valid[0]),
    .sp_head        (sp_head[0]),
    .sp_tail        (sp_tail[0]),
    .sp_count       (sp_count[0]),
    .sp_ready       (sp_ready[0]),
    .err_inject     (cfg_err_inject[1]),
    .err_event      (err_harq),
    .bist_sel       (bist_sel),
    .bist_cmd       (bist_cmd[3]),
    .bist_fail      (bist_fail[MACRO_HARQ0 +: 2]),
    .bist_fail_addr (bist_fail_addr[MACRO_HARQ0 +: 2])
  );

  // ACK/NACK intake
  fqm_feedback u_feedback (
    .clk         (clk),
    .core_rst    (unit_rst[RST_FEEDBACK]),
    .traffic_en  (ports_open),
    .fb_data     (fb_data),
    .fb_valid    (fb_valid),
    .fb_ready    (fb_ready),
    .fbk_valid   (fbk_valid),
    .fbk_pid     (fbk_pid),
    .fbk_ack     (fbk_ack),
    .fbk_ready   (fbk_ready),
    .held_valid  (fb_held_valid),
    .held_ack    (fb_held_ack),
    .held_pid    (fb_held_pid),
    .err_event   (err_feedback)
  );

  // Egress
  fqm_egress #(
    .NUM_ENGINES (NE)
  ) u_egress (
    .clk           (clk),
    .core_rst      (unit_rst[RST_EGRESS]),
    .flush         (unit_flush[FLUSH_EGRESS]),
    .ef_valid      (ef_valid),
    .ef_pid        (ef_pid),
    .ef_head       (ef_head),
    .ef_tail       (ef_tail),
    .ef_len_m1     (ef_len_m1),
    .ef_tag        (ef_tag),
    .ef_ready      (ef_ready),
    .er_valid      (er_valid),
    .er_pid        (er_pid),
    .er_head       (er_head),
    .er_tail       (er_tail),
    .er_len_m1     (er_len_m1),
    .er_tag        (er_tag),
    .er_ready      (er_ready),
    .hold_valid    (eg_hold_valid),
    .hold_pid      (eg_hold_pid),
    .own_valid     (eg_own_valid),
    .own_pid       (eg_own_pid),
    .walk_start    (walk_start[0]),
    .walk_first    (walk_first[0]),
    .walk_last     (walk_last[0]),
    .walk_stop     (walk_stop[0]),
    .walk_valid    (walk_valid[0]),
    .walk_ptr      (walk_ptr[0]),
    .walk_link     (walk_link[0]),
    .walk_ready    (walk_ready[0]),
    .rd_valid      (rd_req_valid[0]),
    .rd_ptr        (rd_req_ptr[0]),
    .rd_ready      (rd_req_ready[0]),
    .rd_resp_valid (rd_resp_valid[0]),
    .rd_resp_data  (rd_resp_data[0]),
    .eg_tdata      (eg_tdata),
    .eg_tkeep      (eg_tkeep),
    .eg_tlast      (eg_tlast),
    .eg_tuser      (eg_tuser),
    .eg_tvalid     (eg_tvalid),
    .eg_tready     (eg_tready),
    .idle          (egress_idle)
  );

endmodule
