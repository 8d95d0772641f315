// BIST controllers, quiesce and initialization sequence
//
// After a core reset we start the initialization of the link manager and the
// descriptor unit, and raise traffic_en once both report done. A BIST start
// drops traffic_en and waits until every unit is idle or waits only for cells,
// which no unit can return once the ports are closed. We then flush the
// traffic state, hand every macro to its collar with bist_sel and run one
// March C- controller per macro type. When the longest march has drained, the
// same initialization runs again before traffic resumes.
module fqm_mbist
  import fqm_pkg::*;
#(
  parameter int NUM_FLUSH = 1
) (
  input  logic                 clk,
  input  logic                 core_rst,

  input  logic                 bist_start,
  input  logic                 idle,
  output logic                 traffic_en,
  output logic                 flush,
  output logic [NUM_FLUSH-1:0] flush_tree,
  output logic                 init_start,
  input  logic                 init_done_link,
  input  logic                 init_done_desc,
  output logic                 init_done,

  output logic                 bist_busy,
  output logic                 bist_done,
  output logic [15:0]          bist_cycles,
  output logic                 bist_sel,
  output bist_cmd_t [3:0]      bist_cmd
);

  // Wait lengths in cycles
  localparam int QUIET_CYCLES      = 16;
  localparam int SELECT_CYCLES     = 2;
  localparam int DRAIN_CYCLES      = 8;
  localparam int INIT_GUARD_CYCLES = 4;

  typedef enum logic [2:0] {
    S_INIT_START,
    S_INIT_WAIT,
    S_RUN,
    S_QUIESCE,
    S_SELECT,
    S_MARCH,
    S_DRAIN,
    S_REINIT
  } state_t;

  state_t     state;
  logic [4:0] wait_count;
  logic       march_start;
  logic [3:0] march_running;
  logic       counting;
  logic       init_finished;
  logic       quiet_end;
  logic       drain_end;
  logic       idle_q;

  assign march_start = (state == S_SELECT) && (wait_count == 5'(SELECT_CYCLES - 1));
  assign init_finished = (state == S_INIT_WAIT) && (wait_count == 5'(INIT_GUARD_CYCLES)) && init_done_link && init_done_desc;
  assign quiet_end = (state == S_QUIESCE) && idle_q && (wait_count == 5'(QUIET_CYCLES - 1));
  assign drain_end = (state == S_DRAIN) && (wait_count == 5'(DRAIN_CYCLES - 1));

  // The idle inputs come from all over the die, so they are registered
  // first. The quiet period is long enough that the extra edge changes
  // nothing but the start of the select.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      idle_q <= 1'b0;
    end else begin
      idle_q <= idle;
    end
  end

  // Flush, with one copy for each unit that it clears. It comes before the
  // march, so that a grant, PDU or block left waiting for cells is dropped
  // and cannot take a cell while the collars own the macros.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      flush      <= 1'b0;
      flush_tree <= '0;
    end else begin
      flush      <= quiet_end;
      flush_tree <= {NUM_FLUSH{quiet_end}};
    end
  end

  // Mode sequence
  always_ff @(posedge clk) begin
    if (core_rst) begin
      state      <= S_INIT_START;
      wait_count <= '0;
      traffic_en <= 1'b0;
      init_start <= 1'b0;
      init_done  <= 1'b0;
      bist_busy  <= 1'b0;
      bist_done  <= 1'b0;
      bist_sel   <= 1'b0;
    end else begin
      init_start <= 1'b0;

      case (state)
        S_INIT_START: begin
          init_start <= 1'b1;
          wait_count <= '0;
          state      <= S_INIT_WAIT;
        end

        // The done inputs still show the previous initialization for a cycle
        // or two after init_start, so we look at them only after the guard.
        S_INIT_WAIT: begin
          if (wait_count != 5'(INIT_GUARD_CYCLES)) begin
            wait_count <= wait_count + 5'd1;
          end else if (init_finished) begin
            init_done  <= 1'b1;
            traffic_en <= 1'b1;
            bist_done  <= bist_busy;
            bist_busy  <= 1'b0;
            state      <= S_RUN;
          end
        end

        S_RUN: begin
          if (bist_start) begin
            traffic_en <= 1'b0;
            bist_done  <= 1'b0;
            wait_count <= '0;
            state      <= S_QUIESCE;
          end
        end

        // Beats and grants already inside the readies can still reach an
        // idle unit for a few cycles, so idle must hold for a while.
        S_QUIESCE: begin
          if (!idle_q) begin
            wait_count <= '0;
          end else if (quiet_end) begin
            bist_sel   <= 1'b1;
            bist_busy  <= 1'b1;
            wait_count <= '0;
            state      <= S_SELECT;
          end else begin
            wait_count <= wait_count + 5'd1;
          end
        end

        S_SELECT: begin
          wait_count <= wait_count + 5'd1;
          if (march_start) begin
            state <= S_MARCH;
          end
        end

        S_MARCH: begin
          wait_count <= '0;
          if (march_running == 4'b0000) begin
            state <= S_DRAIN;
          end
        end

        // The collars compare the last reads four edges after the command
        // leaves here, and their compare stops with their copy of bist_sel.
        S_DRAIN: begin
          wait_count <= wait_count + 5'd1;
          if (drain_end) begin
            bist_sel <= 1'b0;
            state    <= S_REINIT;
          end
        end

        S_REINIT: begin
          init_start <= 1'b1;
          wait_count <= '0;
          state      <= S_INIT_WAIT;
        end

        default: begin
          state <= S_INIT_START;
        end
      endcase
    end
  end

  // Cycle count from the start pulse to bist_done
  always_ff @(posedge clk) begin
    if (core_rst) begin
      counting    <= 1'b0;
      bist_cycles <= '0;
    end else if (state == S_RUN && bist_start) begin
      counting    <= 1'b1;
      bist_cycles <= 16'd1;
    end else if (counting) begin
      if (bist_cycles != 16'hffff) begin
        bist_cycles <= bist_cycles + 16'd1;
      end
      if (init_finished) begin
        counting <= 1'b0;
      end
    end
  end

  // March C- controllers: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  for (genvar t = 0; t < 4; t++) begin : g_march
    localparam int ROWS = (t == 3) ? HARQ_ROWS : (t == 2) ? 128 : BANK_ROWS;

    logic        running;
    logic [2:0]  element;
    logic        second;
    logic [10:0] addr;
    logic        down;
    logic        single;
    logic        step;
    logic        last_row;
    logic        next_down;
    logic [10:0] next_start;

    assign single = (element == 3'd0) || (element == 3'd5);
    assign step   = single || second;

    always_ff @(posedge clk) begin
      if (core_rst) begin
        running <= 1'b0;
      end else if (march_start) begin
        running <= 1'b1;
      end else if (running && step && last_row && element == 3'd5) begin
        running <= 1'b0;
      end
    end

    // The address counter sees only flops: last_row is set as the address
    // steps onto the element's last row, and the direction and start row of
    // the next element are kept ready. A new element always starts away from
    // its last row.
    assign next_down  = (element == 3'd2) || (element == 3'd3);
    assign next_start = next_down ? 11'(ROWS - 1) : 11'd0;

    always_ff @(posedge clk) begin
      if (core_rst || march_start) begin
        element  <= 3'd0;
        second   <= 1'b0;
        addr     <= '0;
        down     <= 1'b0;
        last_row <= 1'b0;
      end else if (running) begin
        if (!step) begin
          second <= 1'b1;
        end else begin
          second <= 1'b0;
          if (last_row) begin
            element  <= element + 3'd1;
            addr     <= next_start;
            down     <= next_down;
            last_row <= 1'b0;
          end else if (down) begin
            addr     <= addr - 11'd1;
            last_row <= addr == 11'd1;
          end else begin
            addr     <= addr + 11'd1;
            last_row <= addr == 11'(ROWS - 2);
          end
        end
      end
    end

    // Command register
    logic        cmd_valid;
    logic        cmd_write;
    logic        cmd_bg;
    logic [10:0] cmd_addr;

    always_ff @(posedge clk) begin
      if (core_rst) begin
        cmd_valid <= 1'b0;
        cmd_write <= 1'b0;
        cmd_bg    <= 1'b0;
        cmd_addr  <= '0;
      end else begin
        cmd_valid <= running;
        cmd_write <= (element == 3'd0) || second;
        cmd_bg    <= second ? (element == 3'd1 || element == 3'd3) : (element == 3'd2 || element == 3'd4);
        cmd_addr  <= addr;
      end
    end

    assign bist_cmd[t] = {cmd_valid, cmd_write, cmd_bg, cmd_addr};
    assign march_running[t] = running;
  end

endmodule
