// AXI4-Lite front end of the register file
//
// We take one access at a time, waiting for both the address and the data
// of a write, and pass it to the core side as a request that is high for
// one clk_cfg cycle. The core acts on the request's rising edge and its
// response is sampled one clk_cfg cycle later, which works because every
// clk_cfg edge is also a clk edge. The address is also passed on one clk_cfg
// cycle ahead of the request, as soon as the transfer is chosen, so the core
// can decode it early. All readies and outputs come from flops.
module fqm_csr_axi (
  input  logic        clk_cfg,
  input  logic        cfg_rst,
  input  logic        cfg_hold,

  input  logic [15:0] cfg_awaddr,
  input  logic        cfg_awvalid,
  output logic        cfg_awready,
  input  logic [31:0] cfg_wdata,
  input  logic [3:0]  cfg_wstrb,
  input  logic        cfg_wvalid,
  output logic        cfg_wready,
  output logic [1:0]  cfg_bresp,
  output logic        cfg_bvalid,
  input  logic        cfg_bready,
  input  logic [15:0] cfg_araddr,
  input  logic        cfg_arvalid,
  output logic        cfg_arready,
  output logic [31:0] cfg_rdata,
  output logic [1:0]  cfg_rresp,
  output logic        cfg_rvalid,
  input  logic        cfg_rready,
  output logic        cfg_irq,

  // Core side, all on clk
  input  logic        core_open,
  input  logic        bist_open,
  input  logic        irq_level,
  output logic        req,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [15:0] early_addr,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_wstrb,
  input  logic [31:0] resp_data,
  input  logic        resp_error
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef enum logic [2:0] {
    F_IDLE,
    F_WRITE,
    F_READ,
    F_WAIT,
    F_BRESP,
    F_RRESP
  } state_t;

  state_t state;
  logic   read_first;
  logic   write_ok;
  logic   read_ok;

  // ID, STATUS and the BIST block stay open once the core has initialized
  function automatic logic bist_register(input logic [15:0] addr);
    return (addr[15:10] == 6'd0 && addr[9:8] != 2'd0) || addr[15:3] == 13'd0;
  endfunction

  // No new transfer is taken once a reset of either domain is on its way
  assign write_ok = cfg_awvalid && cfg_wvalid && !cfg_hold && (core_open || (bist_open && bist_register(cfg_awaddr)));
  assign read_ok  = cfg_arvalid && !cfg_hold && (core_open || (bist_open && bist_register(cfg_araddr)));

  always_ff @(posedge clk_cfg) begin
    if (cfg_rst) begin
      state       <= F_IDLE;
      read_first  <= 1'b0;
      cfg_awready <= 1'b0;
      cfg_wready  <= 1'b0;
      cfg_arready <= 1'b0;
      cfg_bvalid  <= 1'b0;
      cfg_bresp   <= RESP_OKAY;
      cfg_rvalid  <= 1'b0;
      cfg_rresp   <= RESP_OKAY;
      cfg_rdata   <= '0;
      req         <= 1'b0;
      req_write   <= 1'b0;
      req_addr    <= '0;
      early_addr  <= '0;
      req_wdata   <= '0;
      req_wstrb   <= '0;
    end else begin
      // A ready lasts one cycle in any state, so that one left high by the
      // power-up state drops at the first edge, ahead of cfg_rst.
      cfg_awready <= 1'b0;
      cfg_wready  <= 1'b0;
      cfg_arready <= 1'b0;

      case (state)
        // Reads and writes take turns when both wait
        F_IDLE: begin
          if (write_ok && !(read_ok && read_first)) begin
            cfg_awready <= 1'b1;
            cfg_wready  <= 1'b1;
            early_addr  <= cfg_awaddr;
            state       <= F_WRITE;
          end else if (read_ok) begin
            cfg_arready <= 1'b1;
            early_addr  <= cfg_araddr;
            state       <= F_READ;
          end
        end

        F_WRITE: begin
          if (cfg_awvalid && cfg_wvalid) begin
            req        <= 1'b1;
            req_write  <= 1'b1;
            req_addr   <= cfg_awaddr;
            req_wdata  <= cfg_wdata;
            req_wstrb  <= cfg_wstrb;
            read_first <= 1'b1;
            state      <= F_WAIT;
          end else begin
            state <= F_IDLE;
          end
        end

        F_READ: begin
          if (cfg_arvalid) begin
            req        <= 1'b1;
            req_write  <= 1'b0;
            req_addr   <= cfg_araddr;
            req_wstrb  <= '0;
            read_first <= 1'b0;
            state      <= F_WAIT;
          end else begin
            state <= F_IDLE;
          end
        end

        // bist_open is low after a core reset until the next initialization,
        // so an access that met a core reset ends with SLVERR.
        F_WAIT: begin
          req <= 1'b0;
          if (req_write) begin
            cfg_bvalid <= 1'b1;
            cfg_bresp  <= (resp_error || !bist_open) ? RESP_SLVERR : RESP_OKAY;
            state      <= F_BRESP;
          end else begin
            cfg_rvalid <= 1'b1;
            cfg_rdata  <= resp_data;
            cfg_rresp  <= (resp_error || !bist_open) ? RESP_SLVERR : RESP_OKAY;
            state      <= F_RRESP;
          end
        end

        F_BRESP: begin
          if (cfg_bready) begin
            cfg_bvalid <= 1'b0;
            state      <= F_IDLE;
          end
        end

        F_RRESP: begin
          if (cfg_rready) begin
            cfg_rvalid <= 1'b0;
            state      <= F_IDLE;
          end
        end

        default: begin
          state <= F_IDLE;
        end
      endcase
    end
  end

  // Interrupt output register
  always_ff @(posedge clk_cfg) begin
    if (cfg_rst) begin
      cfg_irq <= 1'b0;
    end else begin
      cfg_irq <= irq_level;
    end
  end

endmodule
