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
  output logic       north_rst_n,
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

  state_t     state;
  logic       mute_seen;
  logic       unmute_seen;
  logic       mute_command;
  logic       unmute_command;
  logic       good_seen_low;
  logic [4:0] count;
  logic [3:0] clamp_q;
  logic       clamp_set;
  logic       clamp_clear;
  logic       clock_on;
  logic       north_reset;
  logic       request;
  logic       powered;
  logic [1:0] lost_hold;

  // command toggles
  // A command counts only while the AXI domain is out of reset, so the
  // toggles returning to 0 in an AXI reset issue none.
  always_ff @(posedge clk) begin
    mute_seen <= mute_toggle;
    unmute_seen <= unmute_toggle;
  end

  assign mute_command = mute_toggle != mute_seen && axi_rst_n;
  assign unmute_command = unmute_toggle != unmute_seen && axi_rst_n;

  // supply-good
  sync_2ff u_good_sync (
    .clk      (clk),
    .data_in  (pwr_ag_good),
    .data_out (power_good)
  );

  assign powered = state == RESET_RUN || state == SETTLE || state == UNMUTED || state == DRAIN;
  assign power_loss = powered && !power_good;

  // sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= MUTED;
      count <= 5'd0;
      clock_on <= 1'b0;
      north_reset <= 1'b1;
      request <= 1'b0;
      unmute_pending <= 1'b0;
      good_seen_low <= 1'b0;
    end else begin
      if (!power_good) begin
        good_seen_low <= 1'b1;
      end
      if (power_loss) begin
        clock_on <= 1'b0;
        north_reset <= 1'b1;
        request <= 1'b0;
        state <= MUTED;
      end else begin
        case (state)
          MUTED: begin
            if (unmute_pending && good_seen_low) begin
              request <= 1'b1;
              unmute_pending <= 1'b0;
              state <= REQUEST;
            end
          end
          REQUEST: begin
            if (power_good) begin
              clock_on <= 1'b1;
              count <= RUN_CYCLES - 5'd1;
              state <= RESET_RUN;
            end
          end
          RESET_RUN: begin
            if (count == 5'd0) begin
              north_reset <= 1'b0;
              count <= RUN_CYCLES - 5'd1;
              state <= SETTLE;
            end else begin
              count <= count - 5'd1;
            end
          end
          SETTLE: begin
            if (count == 5'd0) begin
              state <= UNMUTED;
            end else begin
              count <= count - 5'd1;
            end
          end
          UNMUTED: begin
            if (mute_command) begin
              state <= DRAIN;
            end
          end
          DRAIN: begin
            if (!full_in_flight) begin
              clock_on <= 1'b0;
              north_reset <= 1'b1;
              request <= 1'b0;
              state <= WAIT_LOW;
            end
          end
          WAIT_LOW: begin
            if (!power_good) begin
              state <= MUTED;
            end
          end
          default: begin
            state <= MUTED;
          end
        endcase

        // a mute before the clamps open abandons the unmute
        if (mute_command && (state == REQUEST || state == RESET_RUN || state == SETTLE)) begin
          clock_on <= 1'b0;
          north_reset <= 1'b1;
          request <= 1'b0;
          state <= WAIT_LOW;
        end
      end

      // the later command wins
      if (unmute_command && (state == MUTED || state == DRAIN || state == WAIT_LOW)) begin
        unmute_pending <= 1'b1;
      end else if (mute_command) begin
        unmute_pending <= 1'b0;
      end
    end
  end

  // clamp enable, one register for each north slice beside its clamps
  // The copies are identical, so keep stops synthesis from merging them back
  // into one register that drives the whole row.
  assign clamp_set = power_loss || (state == DRAIN && !full_in_flight);
  assign clamp_clear = state == SETTLE && count == 5'd0 && !mute_command;

  for (genvar k = 0; k < 4; k++) begin : g_clamp
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n || clamp_set) begin
        clamp_q[k] <= 1'b1;
      end else if (clamp_clear) begin
        clamp_q[k] <= 1'b0;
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

  assign full_dispatch_ok = state == UNMUTED;
  assign north_open = state == UNMUTED || state == DRAIN;

  // outputs to the north row
  assign clamp_n = ~clamp_q | {4{test_mode}};
  assign pwr_ag_req = request || test_mode;

  for (genvar k = 0; k < 4; k++) begin : g_gate
    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (clock_on),
      .test_enable (test_mode),
      .gated_clk   (north_clk[k])
    );
  end

  // registered slice resets
  always_ff @(posedge clk) begin
    north_rst_n <= rst_n && !north_reset;
    slice_rst_n[3:0] <= {4{rst_n}};
    slice_rst_n[7:4] <= {4{rst_n && !north_reset}};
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
