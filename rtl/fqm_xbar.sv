// The 16 data banks and the 256-bit crossbar between them and the readers and
// writers. Each bank runs its own round-robin arbiter over every port that
// wants it, and the grants go back as the readies in the same cycle. A read
// comes back a fixed three edges after its grant, so each reader only tracks
// which bank it is waiting on and the responses stay in order. Enqueue's
// write goes ahead of the rotation unless it had the bank in the last cycle,
// because ingress has no slack to wait with, while the engines and egress
// are buffered.
module fqm_xbar
  import fqm_pkg::*;
#(
  parameter int NUM_READERS = 5,
  parameter int NUM_WRITERS = 5
) (
  input  logic                                  clk,
  input  logic                                  core_rst,
  input  logic                                  scan_en,

  // Bank reads
  input  logic [NUM_READERS-1:0]                rd_req_valid,
  input  ptr_t [NUM_READERS-1:0]                rd_req_ptr,
  output logic [NUM_READERS-1:0]                rd_req_ready,
  output logic [NUM_READERS-1:0]                rd_resp_valid,
  output logic [NUM_READERS-1:0][CELL_BITS-1:0] rd_resp_data,

  // Bank writes
  input  logic [NUM_WRITERS-1:0]                wr_req_valid,
  input  ptr_t [NUM_WRITERS-1:0]                wr_req_ptr,
  input  logic [NUM_WRITERS-1:0][CELL_BITS-1:0] wr_req_data,
  output logic [NUM_WRITERS-1:0]                wr_req_ready,

  // BIST
  input  logic                                  bist_sel,
  input  bist_cmd_t                             bist_cmd,
  output logic [NUM_BANKS-1:0]                  bist_fail,
  output logic [NUM_BANKS-1:0][10:0]            bist_fail_addr
);

  localparam int NR = NUM_READERS;
  localparam int NW = NUM_WRITERS;
  localparam int NP = NR + NW;

  // Ports in arbiter order, readers first
  logic [NP-1:0]       port_valid;
  logic [NP-1:0][3:0]  port_bank;
  logic [NP-1:0][7:0]  port_row;

  always_comb begin
    for (int r = 0; r < NR; r++) begin
      port_valid[r] = rd_req_valid[r];
      port_bank[r]  = rd_req_ptr[r][11:8];
      port_row[r]   = rd_req_ptr[r][7:0];
    end
    for (int w = 0; w < NW; w++) begin
      port_valid[NR+w] = wr_req_valid[w];
      port_bank[NR+w]  = wr_req_ptr[w][11:8];
      port_row[NR+w]   = wr_req_ptr[w][7:0];
    end
  end

  // Writers' data registers, one copy per bank row
  // Each copy feeds the eight banks of one edge of the die, which halves the
  // fan-out and the wire of every data bit. The copies load every cycle: the
  // payload is steady up to its grant edge, and the macro writes at the next
  // edge, before the copy can change.
  localparam int ROW_BANKS = NUM_BANKS / 2;

  logic [NW-1:0][CELL_BITS-1:0] write_data_north_q;
  logic [NW-1:0][CELL_BITS-1:0] write_data_south_q;

  always_ff @(posedge clk) begin
    write_data_north_q <= wr_req_data;
    write_data_south_q <= wr_req_data;
  end

  // Per-bank arbitration and banks
  logic [NUM_BANKS-1:0][NP-1:0]        grant;
  logic [NUM_BANKS-1:0][CELL_BITS-1:0] bank_data;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    logic [NP-1:0] bank_req;
    logic [7:0]    bank_row;

    always_comb begin
      for (int p = 0; p < NP; p++) begin
        bank_req[p] = port_valid[p] & (port_bank[p] == 4'(b));
      end
    end

    // Enqueue's write is the arbiter's port 0, readers and engine writes follow
    logic [NP-1:0] lead_req;
    logic [NP-1:0] lead_grant;

    assign lead_req = {bank_req[NP-1:NR+1], bank_req[NR-1:0], bank_req[NR]};
    assign grant[b] = {lead_grant[NP-1:NR+1], lead_grant[0], lead_grant[NR:1]};

    fqm_rr_arb #(
      .N    (NP),
      .LEAD (1'b1)
    ) u_arb (
      .clk      (clk),
      .core_rst (core_rst),
      .req      (lead_req),
      .grant    (lead_grant)
    );

    always_comb begin
      bank_row = '0;
      for (int p = 0; p < NP; p++) begin
        bank_row = bank_row | ({8{grant[b][p]}} & port_row[p]);
      end
    end

    fqm_mem_bank #(
      .NUM_WRITERS (NW)
    ) u_mem (
      .clk            (clk),
      .core_rst       (core_rst),
      .scan_en        (scan_en),
      .req_valid      (|bank_req),
      .req_write      (|grant[b][NP-1:NR]),
      .req_row        (bank_row),
      .req_writer     (grant[b][NP-1:NR]),
      .write_data     ((b < ROW_BANKS) ? write_data_north_q : write_data_south_q),
      .read_data      (bank_data[b]),
      .bist_sel       (bist_sel),
      .bist_cmd       (bist_cmd),
      .bist_fail      (bist_fail[b]),
      .bist_fail_addr (bist_fail_addr[b])
    );
  end

  // Readies
  always_comb begin
    rd_req_ready = '0;
    wr_req_ready = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      rd_req_ready = rd_req_ready | grant[b][NR-1:0];
      wr_req_ready = wr_req_ready | grant[b][NP-1:NR];
    end
  end

  // Read return pipeline
  // The bank number is decoded to a one-hot select while the bank registers
  // the macro's read data. In the next cycle that register's output runs
  // along the bank row and through the 16-to-1 mux into the reader's response
  // register, so the macro's clock-to-output has a cycle of its own.
  logic [NR-1:0]                 issue_q;
  logic [NR-1:0][3:0]            issue_bank_q;
  logic [NR-1:0]                 return_q;
  logic [NR-1:0][3:0]            return_bank_q;
  logic [NR-1:0][NUM_BANKS-1:0]  return_sel_next;
  logic [NR-1:0]                 staged_q;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      issue_q  <= '0;
      return_q <= '0;
      staged_q <= '0;
    end else begin
      issue_q  <= rd_req_ready;
      return_q <= issue_q;
      staged_q <= return_q;
    end
  end

  // The bank select is kept once for each 64-bit slice of the response, so
  // that no select flop drives more than 64 mux gates.
  localparam int SLICES     = 4;
  localparam int SLICE_BITS = CELL_BITS / SLICES;

  logic [NR-1:0][SLICES-1:0][NUM_BANKS-1:0] return_sel_q;

  always_comb begin
    for (int r = 0; r < NR; r++) begin
      return_sel_next[r] = NUM_BANKS'(1) << return_bank_q[r];
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < NR; r++) begin
      issue_bank_q[r]  <= port_bank[r];
      return_bank_q[r] <= issue_bank_q[r];
      for (int k = 0; k < SLICES; k++) begin
        return_sel_q[r][k] <= return_sel_next[r];
      end
    end
  end

  // Read return by place
  // The mux is built in three levels that follow the floorplan's bank rows.
  // The banks stand in pairs whose pin edges face the same channel (0 and 1,
  // 2 and 3, and so on to 14 and 15), where their read registers stand; each
  // pair is merged there. Each quarter of the die (a row's west or east
  // half) merges its two pairs, and the reader's register ORs the four
  // quarters. The pair and quarter terms are kept as nets, so that synthesis
  // does not regroup banks from both rows and both ends of the die in one
  // gate, as it did on run 36 (banks 7, 8 and 9 in one input of a gate, and
  // the select and data of the worst path crossing the die twice). The
  // select is one-hot over all banks, so every term that holds no selected
  // bank gives zeros.
  localparam int NUM_GROUPS   = NUM_BANKS / 2;
  localparam int NUM_QUARTERS = 4;

  // Banks of each group, and groups of each quarter (north west, north east,
  // south west, south east)
  localparam logic [NUM_GROUPS-1:0][NUM_BANKS-1:0] GROUP_BANKS = {
    16'b1100_0000_0000_0000,  // 7: banks 14 and 15
    16'b0011_0000_0000_0000,  // 6: banks 12 and 13
    16'b0000_1100_0000_0000,  // 5: banks 10 and 11
    16'b0000_0011_0000_0000,  // 4: banks 8 and 9
    16'b0000_0000_1100_0000,  // 3: banks 6 and 7
    16'b0000_0000_0011_0000,  // 2: banks 4 and 5
    16'b0000_0000_0000_1100,  // 1: banks 2 and 3
    16'b0000_0000_0000_0011   // 0: banks 0 and 1
  };
  localparam logic [NUM_QUARTERS-1:0][NUM_GROUPS-1:0] QUARTER_GROUPS = {
    8'b1100_0000,             // south east: groups 6 and 7
    8'b0011_0000,             // south west: groups 4 and 5
    8'b0000_1100,             // north east: groups 2 and 3
    8'b0000_0011              // north west: groups 0 and 1
  };

  (* keep *) logic [NR-1:0][NUM_GROUPS-1:0][CELL_BITS-1:0]   group_data;
  (* keep *) logic [NR-1:0][NUM_QUARTERS-1:0][CELL_BITS-1:0] quarter_data;

  always_comb begin
    for (int r = 0; r < NR; r++) begin
      for (int g = 0; g < NUM_GROUPS; g++) begin
        group_data[r][g] = '0;
        for (int b = 0; b < NUM_BANKS; b++) begin
          if (GROUP_BANKS[g][b]) begin
            for (int k = 0; k < SLICES; k++) begin
              group_data[r][g][k*SLICE_BITS +: SLICE_BITS] = group_data[r][g][k*SLICE_BITS +: SLICE_BITS]
                | ({SLICE_BITS{return_sel_q[r][k][b]}} & bank_data[b][k*SLICE_BITS +: SLICE_BITS]);
            end
          end
        end
      end
      for (int q = 0; q < NUM_QUARTERS; q++) begin
        quarter_data[r][q] = '0;
        for (int g = 0; g < NUM_GROUPS; g++) begin
          if (QUARTER_GROUPS[q][g]) begin
            quarter_data[r][q] = quarter_data[r][q] | group_data[r][g];
          end
        end
      end
    end
  end

  // Response registers
  always_ff @(posedge clk) begin
    if (core_rst) begin
      rd_resp_valid <= '0;
    end else begin
      rd_resp_valid <= staged_q;
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < NR; r++) begin
      rd_resp_data[r] <= quarter_data[r][0] | quarter_data[r][1] | quarter_data[r][2] | quarter_data[r][3];
    end
  end

endmodule
