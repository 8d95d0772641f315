// Configuration, status, error and BIST registers
//
// The AXI4-Lite front end runs on clk_cfg and hands us one access at a
// time. The registers themselves live on clk and are reset by core_rst, so
// a reset of the AXI4-Lite domain alone keeps the configuration. We act on
// the rising edge of the front end's request and hold the response until
// the next one.
module fqm_csr
  import fqm_pkg::*;
#(
  parameter int NUM_ENGINES = 4
) (
  input  logic                        clk,
  input  logic                        clk_cfg,
  input  logic                        core_rst,
  input  logic                        core_hold,
  input  logic                        cfg_rst,
  input  logic                        cfg_hold,

  // AXI4-Lite
  input  logic [15:0]                 cfg_awaddr,
  input  logic                        cfg_awvalid,
  output logic                        cfg_awready,
  input  logic [31:0]                 cfg_wdata,
  input  logic [3:0]                  cfg_wstrb,
  input  logic                        cfg_wvalid,
  output logic                        cfg_wready,
  output logic [1:0]                  cfg_bresp,
  output logic                        cfg_bvalid,
  input  logic                        cfg_bready,
  input  logic [15:0]                 cfg_araddr,
  input  logic                        cfg_arvalid,
  output logic                        cfg_arready,
  output logic [31:0]                 cfg_rdata,
  output logic [1:0]                  cfg_rresp,
  output logic                        cfg_rvalid,
  input  logic                        cfg_rready,
  output logic                        cfg_irq,

  // Configuration
  output logic [COUNT_W-1:0]          reserve_floor,
  output logic [BLOCK_LEN_W-1:0]      max_block,
  output logic [QBYTES_W-1:0]         queue_limit,
  output logic [2:0]                  err_inject,
  output logic                        bist_start,

  // Status
  input  logic                        init_done,
  input  logic                        traffic_en,
  input  logic                        bist_busy,
  input  logic                        bist_done,
  input  logic [15:0]                 bist_cycles,
  input  logic [NUM_MACROS-1:0]       bist_fail,
  input  logic [NUM_MACROS-1:0][10:0] bist_fail_addr,
  input  logic [COUNT_W-1:0]          free_count,
  input  logic [NUM_ERRS-1:0]         err_event,

  // Queue status reads
  output logic                        qs_valid,
  output logic [QID_W-1:0]            qs_qid,
  input  logic                        qs_ready,
  input  logic                        qs_resp_valid,
  input  desc_t                       qs_resp
);

  // Register offsets
  localparam logic [15:0] A_ID              = 16'h0000;
  localparam logic [15:0] A_STATUS          = 16'h0004;
  localparam logic [15:0] A_CONFIG          = 16'h0008;
  localparam logic [15:0] A_RESERVE_FLOOR   = 16'h0010;
  localparam logic [15:0] A_MAX_BLOCK       = 16'h0014;
  localparam logic [15:0] A_QUEUE_LIMIT     = 16'h0018;
  localparam logic [15:0] A_FREE_COUNT      = 16'h001c;
  localparam logic [15:0] A_ERR_STATUS      = 16'h0020;
  localparam logic [15:0] A_IRQ_MASK        = 16'h0024;
  localparam logic [15:0] A_ERR_INJECT      = 16'h0028;
  localparam logic [15:0] A_ERR_COUNT0      = 16'h0040;
  localparam logic [15:0] A_QSTAT_SEL       = 16'h0080;
  localparam logic [15:0] A_QSTAT_VALID     = 16'h0084;
  localparam logic [15:0] A_QSTAT_HEAD_TAIL = 16'h0088;
  localparam logic [15:0] A_QSTAT_BYTES     = 16'h008c;
  localparam logic [15:0] A_QSTAT_DROPS     = 16'h0090;
  localparam logic [15:0] A_BIST_CTRL       = 16'h0100;
  localparam logic [15:0] A_BIST_STATUS     = 16'h0104;
  localparam logic [15:0] A_BIST_CYCLES     = 16'h0108;
  localparam logic [15:0] A_BIST_FAIL_LO    = 16'h010c;
  localparam logic [15:0] A_BIST_FAIL_HI    = 16'h0110;
  localparam logic [15:0] A_BIST_FAIL_ADDR0 = 16'h0200;

  localparam logic [31:0] ID_VALUE = 32'h46514d31;
  localparam int          MAX_BLOCK_LIMIT = 16384;
  localparam int          IRQ_BIST_BIT = 16;

  // Front end
  logic        core_open;
  logic        bist_open;
  logic        irq_level;
  logic        req;
  logic        req_write;
  logic [15:0] req_addr;
  logic [15:0] early_addr;
  logic [31:0] req_wdata;
  logic [3:0]  req_wstrb;
  logic [31:0] resp_data;
  logic        resp_error;

  fqm_csr_axi u_axi (
    .clk_cfg     (clk_cfg),
    .cfg_rst     (cfg_rst),
    .cfg_hold    (cfg_hold),
    .cfg_awaddr  (cfg_awaddr),
    .cfg_awvalid (cfg_awvalid),
    .cfg_awready (cfg_awready),
    .cfg_wdata   (cfg_wdata),
    .cfg_wstrb   (cfg_wstrb),
    .cfg_wvalid  (cfg_wvalid),
    .cfg_wready  (cfg_wready),
    .cfg_bresp   (cfg_bresp),
    .cfg_bvalid  (cfg_bvalid),
    .cfg_bready  (cfg_bready),
    .cfg_araddr  (cfg_araddr),
    .cfg_arvalid (cfg_arvalid),
    .cfg_arready (cfg_arready),
    .cfg_rdata   (cfg_rdata),
    .cfg_rresp   (cfg_rresp),
    .cfg_rvalid  (cfg_rvalid),
    .cfg_rready  (cfg_rready),
    .cfg_irq     (cfg_irq),
    .core_open   (core_open),
    .bist_open   (bist_open),
    .irq_level   (irq_level),
    .req         (req),
    .req_write   (req_write),
    .req_addr    (req_addr),
    .early_addr  (early_addr),
    .req_wdata   (req_wdata),
    .req_wstrb   (req_wstrb),
    .resp_data   (resp_data),
    .resp_error  (resp_error)
  );

  // Access windows seen by the front end
  always_ff @(posedge clk) begin
    if (core_rst) begin
      core_open <= 1'b0;
      bist_open <= 1'b0;
    end else begin
      core_open <= traffic_en & ~core_hold;
      bist_open <= init_done & ~core_hold;
    end
  end

  // Request edge. The previous value resets to 1, so a request still high
  // when a core reset ends is not taken.
  logic req_prev;
  logic strobe;
  logic write_strobe;
  logic read_strobe;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      req_prev <= 1'b1;
    end else begin
      req_prev <= req;
    end
  end

  assign strobe       = req && !req_prev;
  assign write_strobe = strobe && req_write;
  assign read_strobe  = strobe && !req_write;

  // Address decode
  logic [15:0] word_addr;
  logic [7:0]  word;
  logic        low_page;
  logic        hit_err_count;
  logic [3:0]  err_index;
  logic        hit_fail_addr;
  logic        mapped;

  assign word_addr     = {req_addr[15:2], 2'b00};
  assign word          = req_addr[9:2];
  assign low_page      = req_addr[15:10] == 6'd0;
  assign err_index     = 4'(word - A_ERR_COUNT0[9:2]);
  assign hit_err_count = low_page && word >= A_ERR_COUNT0[9:2] && word < 8'(A_ERR_COUNT0[9:2] + NUM_ERRS);
  assign hit_fail_addr = low_page && word >= A_BIST_FAIL_ADDR0[9:2] && word < 8'(A_BIST_FAIL_ADDR0[9:2] + NUM_MACROS);

  always_comb begin
    case (word_addr)
      A_ID,
      A_STATUS,
      A_CONFIG,
      A_RESERVE_FLOOR,
      A_MAX_BLOCK,
      A_QUEUE_LIMIT,
      A_FREE_COUNT,
      A_ERR_STATUS,
      A_IRQ_MASK,
      A_ERR_INJECT,
      A_QSTAT_SEL,
      A_QSTAT_VALID,
      A_QSTAT_HEAD_TAIL,
      A_QSTAT_BYTES,
      A_QSTAT_DROPS,
      A_BIST_CTRL,
      A_BIST_STATUS,
      A_BIST_CYCLES,
      A_BIST_FAIL_LO,
      A_BIST_FAIL_HI: mapped = 1'b1;
      default:        mapped = hit_err_count || hit_fail_addr;
    endcase
  end

  // Write data merged with the byte strobes
  logic [31:0] byte_mask;
  logic        any_strobe;

  for (genvar b = 0; b < 4; b++) begin : g_mask
    assign byte_mask[8*b +: 8] = {8{req_wstrb[b]}};
  end

  assign any_strobe = req_wstrb != 4'b0000;

  function automatic logic [31:0] merge(input logic [31:0] old_value, input logic [31:0] data, input logic [31:0] mask);
    return (old_value & ~mask) | (data & mask);
  endfunction

  logic write_reserve_floor;
  logic write_max_block;
  logic write_queue_limit;
  logic write_err_status;
  logic write_irq_mask;
  logic write_err_inject;
  logic write_qstat_sel;
  logic write_bist_ctrl;

  assign write_reserve_floor = write_strobe && word_addr == A_RESERVE_FLOOR;
  assign write_max_block     = write_strobe && word_addr == A_MAX_BLOCK;
  assign write_queue_limit   = write_strobe && word_addr == A_QUEUE_LIMIT;
  assign write_err_status    = write_strobe && word_addr == A_ERR_STATUS;
  assign write_irq_mask      = write_strobe && word_addr == A_IRQ_MASK;
  assign write_err_inject    = write_strobe && word_addr == A_ERR_INJECT;
  assign write_qstat_sel     = write_strobe && word_addr == A_QSTAT_SEL && any_strobe;
  assign write_bist_ctrl     = write_strobe && word_addr == A_BIST_CTRL;

  // Configuration registers
  logic [31:0] max_block_merged;
  logic [31:0] irq_mask;

  assign max_block_merged = merge(32'(max_block), req_wdata, byte_mask);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      reserve_floor <= COUNT_W'(NUM_ENGINES * BANK_ROWS);
      max_block     <= BLOCK_LEN_W'(8192);
      queue_limit   <= QBYTES_W'(16384);
      irq_mask      <= '0;
    end else begin
      if (write_reserve_floor) begin
        reserve_floor <= COUNT_W'(merge(32'(reserve_floor), req_wdata, byte_mask));
      end
      if (write_max_block) begin
        if (max_block_merged > 32'(MAX_BLOCK_LIMIT)) begin
          max_block <= BLOCK_LEN_W'(MAX_BLOCK_LIMIT);
        end else begin
          max_block <= BLOCK_LEN_W'(max_block_merged);
        end
      end
      if (write_queue_limit) begin
        queue_limit <= QBYTES_W'(merge(32'(queue_limit), req_wdata, byte_mask));
      end
      if (write_irq_mask) begin
        irq_mask <= merge(irq_mask, req_wdata, byte_mask) & ((32'(1) << IRQ_BIST_BIT) | 32'((1 << NUM_ERRS) - 1));
      end
    end
  end

  // Pulses
  always_ff @(posedge clk) begin
    if (core_rst) begin
      err_inject <= '0;
      bist_start <= 1'b0;
    end else begin
      err_inject <= write_err_inject ? (req_wdata[2:0] & byte_mask[2:0]) : 3'b000;
      bist_start <= write_bist_ctrl && req_wdata[0] && req_wstrb[0];
    end
  end

  // Errors. Events are registered first, because they come from all over
  // the die. An event wins over a clear in the same cycle.
  logic [NUM_ERRS-1:0]       event_q;
  logic [NUM_ERRS-1:0]       err_status;
  logic [NUM_ERRS-1:0][15:0] err_count;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      event_q    <= '0;
      err_status <= '0;
    end else begin
      event_q    <= err_event;
      err_status <= (err_status & ~(write_err_status ? NUM_ERRS'(req_wdata & byte_mask) : '0)) | event_q;
    end
  end

  for (genvar e = 0; e < NUM_ERRS; e++) begin : g_count
    logic clear;

    assign clear = write_strobe && hit_err_count && err_index == 4'(e) && any_strobe;

    always_ff @(posedge clk) begin
      if (core_rst) begin
        err_count[e] <= '0;
      end else if (clear) begin
        err_count[e] <= {15'd0, event_q[e]};
      end else if (event_q[e] && err_count[e] != 16'hffff) begin
        err_count[e] <= err_count[e] + 16'd1;
      end
    end
  end

  // Interrupt level, registered again on clk_cfg by the front end
  always_ff @(posedge clk) begin
    if (core_rst) begin
      irq_level <= 1'b0;
    end else begin
      irq_level <= |(err_status & irq_mask[NUM_ERRS-1:0]) || (bist_done && irq_mask[IRQ_BIST_BIT]);
    end
  end

  // Queue status read. A new selection while one is in flight is issued
  // after it, and only the newest one's result is marked valid.
  logic [QID_W-1:0] qstat_sel;
  logic             qstat_pending;
  logic             qstat_waiting;
  logic             qstat_valid;
  desc_t            qstat;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      qstat_sel     <= '0;
      qstat_pending <= 1'b0;
      qstat_waiting <= 1'b0;
      qstat_valid   <= 1'b0;
      qs_valid      <= 1'b0;
      qs_qid        <= '0;
      qstat         <= '0;
    end else begin
      if (write_qstat_sel) begin
        qstat_sel     <= QID_W'(merge(32'(qstat_sel), req_wdata, byte_mask));
        qstat_pending <= 1'b1;
        qstat_valid   <= 1'b0;
      end else if (qstat_pending && !qs_valid && !qstat_waiting) begin
        qstat_pending <= 1'b0;
      end

      if (qstat_pending && !qs_valid && !qstat_waiting) begin
        qs_valid <= 1'b1;
        qs_qid   <= qstat_sel;
      end else if (qs_valid && qs_ready) begin
        qs_valid      <= 1'b0;
        qstat_waiting <= 1'b1;
      end

      if (qs_resp_valid && qstat_waiting) begin
        qstat_waiting <= 1'b0;
        qstat         <= qs_resp;
        if (!qstat_pending && !write_qstat_sel) begin
          qstat_valid <= 1'b1;
        end
      end
    end
  end

  // Read data. The counter and fail address tables are padded to a power
  // of two so that an index past the end reads 0.
  logic [31:0]       misc_value;
  logic [63:0]       fail_bits;
  logic [15:0][15:0] count_table;
  logic [63:0][10:0] fail_addr_table;

  assign fail_bits       = 64'(bist_fail);
  assign count_table     = 256'(err_count);
  assign fail_addr_table = 704'(bist_fail_addr);

  always_comb begin
    case (word_addr)
      A_ID:              misc_value = ID_VALUE;
      A_STATUS:          misc_value = {28'd0, bist_done, bist_busy, traffic_en, init_done};
      A_CONFIG:          misc_value = 32'(NUM_ENGINES);
      A_RESERVE_FLOOR:   misc_value = 32'(reserve_floor);
      A_MAX_BLOCK:       misc_value = 32'(max_block);
      A_QUEUE_LIMIT:     misc_value = 32'(queue_limit);
      A_FREE_COUNT:      misc_value = 32'(free_count);
      A_ERR_STATUS:      misc_value = 32'(err_status);
      A_IRQ_MASK:        misc_value = irq_mask;
      A_QSTAT_SEL:       misc_value = 32'(qstat_sel);
      A_QSTAT_VALID:     misc_value = {30'd0, qstat.nonempty, qstat_valid};
      A_QSTAT_HEAD_TAIL: misc_value = {4'd0, qstat.tail, 4'd0, qstat.head};
      A_QSTAT_BYTES:     misc_value = {3'd0, qstat.tail_fill_m1, 7'd0, qstat.bytes};
      A_QSTAT_DROPS:     misc_value = {16'd0, qstat.drops};
      A_BIST_STATUS:     misc_value = {29'd0, bist_done && !(|bist_fail), bist_done, bist_busy};
      A_BIST_CYCLES:     misc_value = {16'd0, bist_cycles};
      A_BIST_FAIL_LO:    misc_value = fail_bits[31:0];
      A_BIST_FAIL_HI:    misc_value = fail_bits[63:32];
      default:           misc_value = '0;
    endcase
  end

  // BIST fail addresses. The 42 results come from every corner of the die,
  // so the entry is picked from the early address in two steps, first within
  // each group of eight macros and then among the groups. The registers are
  // settled by the time the request's edge is seen.
  localparam int FAIL_GROUPS = 8;

  logic [5:0]                        fail_pick_index;
  logic [2:0]                        fail_pick_group;
  logic [FAIL_GROUPS-1:0][10:0]      fail_group_q;
  logic [10:0]                       fail_pick;

  always_ff @(posedge clk) begin
    fail_pick_index <= 6'(early_addr[9:2] - A_BIST_FAIL_ADDR0[9:2]);
    fail_pick_group <= fail_pick_index[5:3];
    for (int g = 0; g < FAIL_GROUPS; g++) begin
      fail_group_q[g] <= fail_addr_table[g * 8 + int'(fail_pick_index[2:0])];
    end
  end

  assign fail_pick = fail_group_q[fail_pick_group];

  // Response, held until the next request. The front end samples it one
  // clk cycle after the request edge, so we register the three groups of
  // the read mux at that edge and leave only the group select for the
  // second cycle.
  logic        read_count;
  logic        read_fail;
  logic [31:0] misc_q;
  logic [15:0] count_q;
  logic [10:0] fail_q;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      read_count <= 1'b0;
      read_fail  <= 1'b0;
      misc_q     <= '0;
      count_q    <= '0;
      fail_q     <= '0;
      resp_error <= 1'b0;
    end else if (strobe) begin
      read_count <= read_strobe && hit_err_count;
      read_fail  <= read_strobe && hit_fail_addr;
      misc_q     <= read_strobe ? misc_value : '0;
      count_q    <= count_table[err_index];
      fail_q     <= fail_pick;
      resp_error <= !mapped;
    end
  end

  assign resp_data = read_count ? {16'd0, count_q} : read_fail ? {21'd0, fail_q} : misc_q;

endmodule
