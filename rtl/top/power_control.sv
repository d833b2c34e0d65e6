module power_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       axi_rst_n,
  input  logic       test_mode,

  // commands from the register file, one toggle each
  input  logic       mute_toggle,
  input  logic       unmute_toggle,

  // regulator
  output logic       pwr_ag_req,
  input  logic       pwr_ag_good,

  // jobs
  input  logic       full_in_flight,
  output logic       full_dispatch_ok,
  output logic       north_open,
  output logic       power_loss,

  // north row
  output logic [3:0] clamp_n,
  output logic [3:0] north_clk,
  output logic [3:0] north_rst_n,
  output logic [7:0] slice_rst_n,

  // status
  output logic [1:0] power_state,
  output logic       power_good,
  output logic       unmute_pending,
  output logic       power_lost_event
);

  typedef enum logic [2:0] {
    MUTED,
    REQUEST,
    RESET_RUN,
    SETTLE,
    UNMUTED,
    DRAIN,
    WAIT_LOW
  } state_t;

  localparam logic [4:0] RUN_CYCLES = 5'd16;
  localparam logic [4:0] LOW_WAIT_CYCLES = 5'd5;

  state_t     state;
  state_t     state_next;
  logic       mute_seen;
  logic       unmute_seen;
  logic       mute_command;
  logic       unmute_command;
  logic       good_seen_low;
  logic [4:0] count;
  logic       clamp_request;
  logic [3:0] clamp_q;
  logic       clamp_set;
  logic       clamp_clear;
  logic       clock_on;
  logic       north_reset;
  logic       request;
  logic       request_port;
  logic [3:0] clock_enable;
  logic       powered;
  logic [1:0] lost_hold;

  // command toggles
  // A command counts only while the AXI domain is out of reset, so the toggles returning
  // to 0 in an AXI reset issue none. The detection is registered here, because the
  // toggles come from the far side of the die.
  always_ff @(posedge clk) begin
    mute_seen <= mute_toggle;
    unmute_seen <= unmute_toggle;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mute_command <= 1'b0;
      unmute_command <= 1'b0;
    end else begin
      mute_command <= mute_toggle != mute_seen && axi_rst_n;
      unmute_command <= unmute_toggle != unmute_seen && axi_rst_n;
    end
  end

  // supply-good
  sync_2ff u_good_sync (
    .clk      (clk),
    .data_in  (pwr_ag_good),
    .data_out (power_good)
  );

  assign powered = state == RESET_RUN || state == SETTLE || state == UNMUTED || state == DRAIN;
  assign power_loss = powered && !power_good;

  // sequencer
  always_comb begin
    state_next = state;
    if (power_loss) begin
      state_next = MUTED;
    end else begin
      case (state)
        MUTED: begin
          if (unmute_pending && good_seen_low && !request && !mute_command) begin
            state_next = REQUEST;
          end
        end
        REQUEST: begin
          if (power_good) begin
            state_next = RESET_RUN;
          end
        end
        RESET_RUN: begin
          if (count == 5'd0) begin
            state_next = SETTLE;
          end
        end
        SETTLE: begin
          if (count == 5'd0) begin
            state_next = UNMUTED;
          end
        end
        UNMUTED: begin
          if (mute_command) begin
            state_next = DRAIN;
          end
        end
        DRAIN: begin
          if (!full_in_flight) begin
            state_next = WAIT_LOW;
          end
        end
        WAIT_LOW: begin
          if (!power_good && count == 5'd0) begin
            state_next = MUTED;
          end
        end
        default: begin
          state_next = MUTED;
        end
      endcase

      // a mute before the clamps open abandons the unmute
      if (mute_command && (state == REQUEST || state == RESET_RUN || state == SETTLE)) begin
        state_next = WAIT_LOW;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= MUTED;
      count <= 5'd0;
      clock_on <= 1'b0;
      north_reset <= 1'b1;
      request <= 1'b0;
      unmute_pending <= 1'b0;
      good_seen_low <= 1'b0;
      full_dispatch_ok <= 1'b0;
      north_open <= 1'b0;
    end else begin
      state <= state_next;
      full_dispatch_ok <= state_next == UNMUTED;
      north_open <= state_next == UNMUTED || state_next == DRAIN;
      if (!power_good) begin
        good_seen_low <= 1'b1;
      end

      // A low of the synchronized pwr_ag_good completes a mute only from the third cycle
      // after pwr_ag_req falls at the pin. A rise that the regulator began just before the
      // fall is then through both synchronizer stages, with a cycle to spare for a late
      // resolution, and the mute waits for the regulator's fall that follows it.
      if (state_next == WAIT_LOW && state != WAIT_LOW) begin
        count <= LOW_WAIT_CYCLES;
      end else if (state == REQUEST && state_next == RESET_RUN) begin
        clock_on <= 1'b1;
        count <= RUN_CYCLES - 5'd1;
      end else if (state == RESET_RUN && state_next == SETTLE) begin
        north_reset <= 1'b0;
        count <= RUN_CYCLES - 5'd1;
      end else if ((state == RESET_RUN || state == SETTLE || state == WAIT_LOW) && count != 5'd0) begin
        count <= count - 5'd1;
      end

      // every way down stops the clocks and resets the row
      if (state_next == MUTED && state != MUTED || state_next == WAIT_LOW && state != WAIT_LOW) begin
        clock_on <= 1'b0;
        north_reset <= 1'b1;
      end

      // The request falls a cycle after the way down, so the clamp, clock-enable and reset
      // copies switch an edge ahead of pwr_ag_req.
      if (state == MUTED && state_next == REQUEST) begin
        request <= 1'b1;
      end else if (state == MUTED || state == WAIT_LOW) begin
        request <= 1'b0;
      end

      if (state == MUTED && state_next == REQUEST) begin
        unmute_pending <= 1'b0;
      end

      // The later command wins. A mute in the cycle that would leave MUTED keeps the row
      // off, and an unmute in that cycle is already under way, so it stays not pending.
      if (unmute_command && (state == MUTED && state_next != REQUEST || state == DRAIN || state == WAIT_LOW)) begin
        unmute_pending <= 1'b1;
      end else if (mute_command) begin
        unmute_pending <= 1'b0;
      end
    end
  end

  // clamp enable
  // The sequencer's clamp register feeds one copy for each north slice beside its clamps,
  // because the row is too far from the sequencer for the decision and the wire to share
  // a cycle. The copies are identical, so keep stops synthesis from merging them into one
  // register that drives the whole row.
  assign clamp_set = power_loss || (state == DRAIN && !full_in_flight);
  assign clamp_clear = state == SETTLE && count == 5'd0 && !mute_command;

  always_ff @(posedge clk) begin
    if (!rst_n || clamp_set) begin
      clamp_request <= 1'b1;
    end else if (clamp_clear) begin
      clamp_request <= 1'b0;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_clamp
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        clamp_q[k] <= 1'b1;
      end else begin
        clamp_q[k] <= clamp_request;
      end
    end
  end

  always_comb begin
    case (state)
      MUTED: power_state = 2'd0;
      REQUEST: power_state = 2'd1;
      RESET_RUN: power_state = 2'd1;
      SETTLE: power_state = 2'd1;
      UNMUTED: power_state = 2'd2;
      default: power_state = 2'd3;
    endcase
  end

  // outputs to the north row
  assign clamp_n = ~clamp_q | {4{test_mode}};

  // clock gates, each enabled from a copy of its own
  for (genvar k = 0; k < 4; k++) begin : g_gate
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        clock_enable[k] <= 1'b0;
      end else begin
        clock_enable[k] <= clock_on;
      end
    end

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (clock_enable[k]),
      .test_enable (test_mode),
      .gated_clk   (north_clk[k])
    );
  end

  // supply request, a copy whose only load is the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_port <= 1'b0;
    end else begin
      request_port <= request;
    end
  end

  assign pwr_ag_req = request_port || test_mode;

  // registered slice resets, one for each slice and one for the top's logic beside each
  // north slice, so that none crosses the die; keep stops synthesis from merging them
  for (genvar k = 0; k < 8; k++) begin : g_slice_reset
    (* keep *)
    always_ff @(posedge clk) begin
      slice_rst_n[k] <= rst_n && (k < 4 || !north_reset);
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_north_reset
    (* keep *)
    always_ff @(posedge clk) begin
      north_rst_n[k] <= rst_n && !north_reset;
    end
  end

  // loss pulse held for two core cycles so that one axi_aclk edge sees it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost_hold <= 2'b00;
    end else begin
      lost_hold <= {lost_hold[0], power_loss};
    end
  end

  assign power_lost_event = lost_hold[0] || lost_hold[1];

endmodule
