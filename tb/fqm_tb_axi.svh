// AXI4-Lite master on clk_cfg

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  int axi_timeout = 60000;
  int axi_writes_open;
  int axi_reads_open;
  bit axi_trace;

  initial axi_trace = $test$plusargs("axi_trace");

  // Tasks drive and sample at the falling edge of clk that follows a clk_cfg
  // edge. A task resumed at a rising edge can otherwise see, or hand the
  // design, values of that same edge, depending on the simulator.
  task automatic cfg_tick();
    @(posedge clk_cfg);
    @(negedge clk);
  endtask

  task automatic axi_idle();
    cfg_awvalid = 1'b0;
    cfg_wvalid = 1'b0;
    cfg_bready = 1'b0;
    cfg_arvalid = 1'b0;
    cfg_rready = 1'b0;
  endtask

  // A cfg_rst_n that falls during the transfer abandons it (done = 0)
  task automatic axi_write_transfer(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output logic [1:0] resp, output bit done);
    bit aw_done = 1'b0;
    bit w_done = 1'b0;
    bit b_done = 1'b0;
    int waited = 0;

    done = 1'b0;
    resp = 2'bxx;
    cfg_tick();
    cfg_awaddr = addr;
    cfg_awvalid = 1'b1;
    cfg_wdata = data;
    cfg_wstrb = strb;
    cfg_wvalid = 1'b1;
    while (!(aw_done && w_done)) begin
      bit aw_now = cfg_awvalid && cfg_awready;
      bit w_now = cfg_wvalid && cfg_wready;
      cfg_tick();
      if (!cfg_rst_n) begin
        axi_idle();
        return;
      end
      if (aw_now) begin
        aw_done = 1'b1;
        cfg_awvalid = 1'b0;
      end
      if (w_now) begin
        w_done = 1'b1;
        cfg_wvalid = 1'b0;
      end
      if (++waited > axi_timeout) begin
        fail($sformatf("AXI write to 0x%04x not accepted", addr));
        axi_idle();
        return;
      end
    end
    cfg_bready = 1'b1;
    waited = 0;
    while (!b_done) begin
      b_done = cfg_bvalid;
      resp = cfg_bresp;
      cfg_tick();
      if (!cfg_rst_n) begin
        axi_idle();
        return;
      end
      if (++waited > axi_timeout) begin
        fail($sformatf("AXI write to 0x%04x got no response", addr));
        axi_idle();
        return;
      end
    end
    cfg_bready = 1'b0;
    done = 1'b1;
  endtask

  // With present_now the address goes out at once, without waiting for a
  // clk_cfg edge (an access right after a reset)
  task automatic axi_read_transfer(input logic [15:0] addr, output logic [31:0] data,
                                   output logic [1:0] resp, output bit done, input bit present_now);
    bit ar_done = 1'b0;
    bit r_done = 1'b0;
    int waited = 0;

    done = 1'b0;
    resp = 2'bxx;
    data = 'x;
    if (!present_now) cfg_tick();
    cfg_araddr = addr;
    cfg_arvalid = 1'b1;
    while (!ar_done) begin
      ar_done = cfg_arvalid && cfg_arready;
      cfg_tick();
      if (!cfg_rst_n) begin
        axi_idle();
        return;
      end
      if (++waited > axi_timeout) begin
        fail($sformatf("AXI read of 0x%04x not accepted", addr));
        axi_idle();
        return;
      end
    end
    cfg_arvalid = 1'b0;
    cfg_rready = 1'b1;
    waited = 0;
    while (!r_done) begin
      r_done = cfg_rvalid;
      data = cfg_rdata;
      resp = cfg_rresp;
      cfg_tick();
      if (!cfg_rst_n) begin
        axi_idle();
        return;
      end
      if (++waited > axi_timeout) begin
        fail($sformatf("AXI read of 0x%04x got no data", addr));
        axi_idle();
        return;
      end
    end
    cfg_rready = 1'b0;
    done = 1'b1;
  endtask

  // One process makes every write and another every read, and the calls
  // below only hand them over. The simulator copies a task's body into each
  // of its callers, and hundreds of inlined transfers made the testbench
  // slow to compile. Reads and writes may overlap, as the channels allow.
  logic [15:0] axi_write_addr;
  logic [31:0] axi_write_data;
  logic [3:0]  axi_write_strb;
  logic [1:0]  axi_write_resp;
  bit          axi_write_done;
  int          axi_writes_asked = 0;
  int          axi_writes_made = 0;

  logic [15:0] axi_read_addr;
  logic [31:0] axi_read_data;
  bit          axi_read_now;
  logic [1:0]  axi_read_resp;
  bit          axi_read_done;
  int          axi_reads_asked = 0;
  int          axi_reads_made = 0;

  initial forever begin : axi_writer
    wait (axi_writes_asked != axi_writes_made);
    axi_write_transfer(axi_write_addr, axi_write_data, axi_write_strb, axi_write_resp, axi_write_done);
    axi_writes_made++;
  end

  initial forever begin : axi_reader
    wait (axi_reads_asked != axi_reads_made);
    axi_read_transfer(axi_read_addr, axi_read_data, axi_read_resp, axi_read_done, axi_read_now);
    axi_reads_made++;
  end

  task automatic axi_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output logic [1:0] resp, output bit done);
    int ticket;
    if (axi_writes_asked != axi_writes_made)
      fail($sformatf("AXI write to 0x%04x asked while another is open", addr));
    axi_write_addr = addr;
    axi_write_data = data;
    axi_write_strb = strb;
    ticket = ++axi_writes_asked;
    wait (axi_writes_made == ticket);
    resp = axi_write_resp;
    done = axi_write_done;
  endtask

  task automatic axi_read(input logic [15:0] addr, output logic [31:0] data,
                          output logic [1:0] resp, output bit done, input bit present_now = 1'b0);
    int ticket;
    if (axi_reads_asked != axi_reads_made)
      fail($sformatf("AXI read of 0x%04x asked while another is open", addr));
    axi_read_addr = addr;
    axi_read_now = present_now;
    ticket = ++axi_reads_asked;
    wait (axi_reads_made == ticket);
    data = axi_read_data;
    resp = axi_read_resp;
    done = axi_read_done;
  endtask

  task automatic reg_write(input int addr, input logic [31:0] data, input logic [3:0] strb = 4'hF);
    logic [1:0] resp;
    bit         done;
    axi_write(16'(addr), data, strb, resp, done);
    if (!done) fail($sformatf("write of 0x%08x to %s abandoned", data, reg_name(addr)));
    else if (resp != RESP_OKAY) fail($sformatf("write to %s answered %0d", reg_name(addr), resp));
  endtask

  task automatic reg_read(input int addr, output logic [31:0] data);
    logic [1:0] resp;
    bit         done;
    axi_read(16'(addr), data, resp, done);
    if (!done) fail($sformatf("read of %s abandoned", reg_name(addr)));
    else if (resp != RESP_OKAY) fail($sformatf("read of %s answered %0d", reg_name(addr), resp));
  endtask

  task automatic reg_expect(input int addr, input logic [31:0] expected, input logic [31:0] mask = '1,
                            input string what = "");
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s%s reads 0x%08x, expected 0x%08x (mask 0x%08x)", what, reg_name(addr),
                     data, expected, mask));
  endtask

  // Responses must answer a request
  always @(posedge clk_cfg) begin : axi_protocol
    if (!cfg_rst_n) begin
      axi_writes_open = 0;
      axi_reads_open = 0;
    end else begin
      if (cfg_bvalid && axi_writes_open == 0)
        fail("cfg_bvalid high with no write open");
      if (cfg_rvalid && axi_reads_open == 0)
        fail("cfg_rvalid high with no read open");
      if (cfg_awvalid && cfg_awready) axi_writes_open++;
      if (cfg_arvalid && cfg_arready) axi_reads_open++;
      if (cfg_bvalid && cfg_bready && axi_writes_open > 0) axi_writes_open--;
      if (cfg_rvalid && cfg_rready && axi_reads_open > 0) axi_reads_open--;
      if (axi_trace)
        $display("[%0d] axi aw %b%b w %b%b b %b%b %0d ar %b%b r %b%b %0d data 0x%08x", cycle,
                 cfg_awvalid, cfg_awready, cfg_wvalid, cfg_wready, cfg_bvalid, cfg_bready, cfg_bresp,
                 cfg_arvalid, cfg_arready, cfg_rvalid, cfg_rready, cfg_rresp, cfg_rdata);
    end
  end
