module clamp_sequence_probe;

  localparam real PERIOD = 0.8888;
  localparam real AXI_SKEW = 0.04;
  localparam real DRIVE_DELAY = 0.1;
  localparam real GOOD_DELAY = 0.317;
  localparam int REGULATOR_CYCLES = 16;
  localparam int OUTPUTS = 141;
  localparam int STEP_LIMIT = 120;
  localparam int WAIT_LIMIT = 400;
  localparam int UNMUTED_STEPS = 3;
  localparam int REPORT_LIMIT = 6;

  localparam logic [11:0] ADDRESS_CONTROL = 12'h004;
  localparam logic [31:0] MUTE = 32'h100;
  localparam logic [31:0] UNMUTE = 32'h200;
  localparam logic [1:0] MUTED = 2'd0;
  localparam logic [1:0] UNMUTING = 2'd1;
  localparam logic [1:0] UNMUTED = 2'd2;
  localparam logic [1:0] MUTING = 2'd3;

  logic clk = 1'b0;
  logic axi_aclk = 1'b0;
  logic rst_n = 1'b1;
  logic axi_aresetn = 1'b1;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_bready = 1'b0;

  wire [7:0] re_ready;
  wire desc_ready;
  wire [63:0] res_data;
  wire res_valid;
  wire s_axi_awready;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  wire pwr_ag_req;
  wire pwr_ag_good;
  wire [299:0] scan_out;

  pucch_top dut (
    .clk           (clk),
    .axi_aclk      (axi_aclk),
    .rst_n         (rst_n),
    .axi_aresetn   (axi_aresetn),
    .re_data       (256'd0),
    .re_valid      (8'd0),
    .re_ready      (re_ready),
    .desc_data     (128'd0),
    .desc_valid    (1'b0),
    .desc_ready    (desc_ready),
    .res_data      (res_data),
    .res_valid     (res_valid),
    .res_ready     (1'b1),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (3'd0),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (12'd0),
    .s_axi_arprot  (3'd0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
    .pwr_ag_req    (pwr_ag_req),
    .pwr_ag_good   (pwr_ag_good),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (300'd0),
    .scan_out      (scan_out)
  );

  // clocks
  always #(PERIOD / 2.0) clk = ~clk;

  always @(posedge clk) begin
    #(AXI_SKEW);
    axi_aclk = ~axi_aclk;
  end

  longint cycle = 0;

  // clamp enable of every north output, in the order re_ready, job_ready,
  // stat_valid, stat_data and scan_out
  logic [3:0][OUTPUTS - 1:0] clamp_n;
  logic [3:0] north_rst_n;
  logic [1:0] power_state;
  logic power_good;
  logic mute_command;

  for (genvar k = 4; k < 8; k++) begin : g_north
    assign clamp_n[k - 4][0] = dut.g_north[k].u_clamp_re_ready.clamp_n;
    assign clamp_n[k - 4][1] = dut.g_north[k].u_clamp_job_ready.clamp_n;
    assign clamp_n[k - 4][2] = dut.g_north[k].u_clamp_stat_valid.clamp_n;
    for (genvar b = 0; b < 104; b++) begin : g_stat_data
      assign clamp_n[k - 4][3 + b] = dut.g_north[k].g_stat_data[b].u_clamp.clamp_n;
    end
    for (genvar b = 0; b < 34; b++) begin : g_scan_out
      assign clamp_n[k - 4][107 + b] = dut.g_north[k].g_scan_out[b].u_clamp.clamp_n;
    end
  end

  assign north_rst_n = {dut.u_slice_7.rst_n, dut.u_slice_6.rst_n, dut.u_slice_5.rst_n, dut.u_slice_4.rst_n};
  assign power_state = dut.u_power_control.power_state;
  assign power_good = dut.u_power_control.power_good;
  assign mute_command = dut.u_power_control.mute_command;

  // board regulator
  // A rise, once begun, completes even if the request has fallen meanwhile, so every
  // step has a supply-good edge to count its offset from.
  int regulator_on_cycles = REGULATOR_CYCLES;
  int regulator_count = 0;
  logic regulator_on = 1'b0;
  bit rising = 1'b0;
  bit falling = 1'b0;

  always @(posedge clk) begin
    if (rising || falling) begin
      regulator_count <= regulator_count - 1;
      if (regulator_count == 1) begin
        regulator_on <= rising;
        rising <= 1'b0;
        falling <= 1'b0;
      end
    end else if (pwr_ag_req && !regulator_on) begin
      rising <= 1'b1;
      regulator_count <= regulator_on_cycles;
    end else if (!pwr_ag_req && regulator_on) begin
      falling <= 1'b1;
      regulator_count <= REGULATOR_CYCLES;
    end
  end

  assign #(GOOD_DELAY) pwr_ag_good = regulator_on;

  // step records
  int step = 0;
  longint pin_rise_cycle = -1;
  longint good_cycle = -1;
  longint mute_cycle = -1;
  longint unmuted_cycle = -1;
  logic [1:0] mute_state;
  logic mute_good;
  logic mute_reset;
  int step_misses = 0;
  int step_released = 0;
  longint step_first_miss = -1;

  // totals
  bit checking = 1'b0;
  longint checked_cycles = 0;
  int misses = 0;
  int missed_steps = 0;
  int reported = 0;
  int released_cycles = 0;
  bit after_unmuted = 1'b0;

  function automatic string state_name(input logic [1:0] state);
    case (state)
      MUTED: return "muted";
      UNMUTING: return "unmuting";
      UNMUTED: return "unmuted";
      default: return "muting";
    endcase
  endfunction

  // clamp rule
  // A north slice may have released clamps only while unmuted, or while muting after an
  // unmute until its reset asserts or the request falls. The probe dispatches no job, so
  // a muting entered from unmuting has nothing to drain and keeps its clamps on.
  always @(posedge clk) begin
    if (checking) begin
      logic [3:0] released;
      logic [3:0] missed;
      if (power_state == UNMUTED) begin
        after_unmuted = 1'b1;
      end else if (power_state != MUTING) begin
        after_unmuted = 1'b0;
      end

      for (int k = 0; k < 4; k++) begin
        released[k] = clamp_n[k] != '0;
        missed[k] = released[k] && !(power_state == UNMUTED
                                     || (power_state == MUTING && after_unmuted && north_rst_n[k] && pwr_ag_req));
      end

      if (released != 4'd0) begin
        step_released++;
        released_cycles++;
      end
      if (missed != 4'd0) begin
        if (step_misses == 0) begin
          missed_steps++;
          step_first_miss = cycle;
        end
        step_misses++;
        misses++;
        if (reported < REPORT_LIMIT) begin
          reported++;
          $display("MISS step %0d cycle %0d, %s, %s: clamps released on slices 7 to 4 %b (%0d %0d %0d %0d of %0d), %s, north resets %b, pwr_ag_req %b",
                   step, cycle,
                   good_cycle >= 0 ? $sformatf("%0d after the synchronized pwr_ag_good", cycle - good_cycle) : "before the synchronized pwr_ag_good",
                   mute_cycle >= 0 && good_cycle >= 0 ? $sformatf("mute taken at offset %0d", mute_cycle - good_cycle) : "before the mute",
                   missed, $countones(clamp_n[3]), $countones(clamp_n[2]), $countones(clamp_n[1]), $countones(clamp_n[0]), OUTPUTS,
                   state_name(power_state), ~north_rst_n, pwr_ag_req);
        end
      end
      checked_cycles++;
    end

    if (pwr_ag_good && pin_rise_cycle < 0) pin_rise_cycle = cycle;
    if (power_good && good_cycle < 0) good_cycle = cycle;
    if (power_state == UNMUTED && unmuted_cycle < 0) unmuted_cycle = cycle;
    if (mute_command && mute_cycle < 0) begin
      mute_cycle = cycle;
      mute_state = power_state;
      mute_good = power_good;
      mute_reset = !north_rst_n[0];
    end
    cycle++;
  end

  task automatic finish_fail(input string reason);
    $display("PROBE FAIL: %s", reason);
    $finish;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // axi master
  // Inputs change just after an axi_aclk edge and the slave is sampled just before the
  // next one, because a process resumed at the edge races the design.
  task automatic control_write(input logic [31:0] data);
    bit address_take;
    bit data_take;
    bit response_take;
    @(posedge axi_aclk);
    #(DRIVE_DELAY);
    s_axi_awaddr = ADDRESS_CONTROL;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    for (int i = 0; ; i++) begin
      #(2.0 * PERIOD - 2.0 * DRIVE_DELAY);
      address_take = s_axi_awvalid && s_axi_awready;
      data_take = s_axi_wvalid && s_axi_wready;
      response_take = s_axi_bvalid && s_axi_bready;
      @(posedge axi_aclk);
      #(DRIVE_DELAY);
      if (address_take) s_axi_awvalid = 1'b0;
      if (data_take) s_axi_wvalid = 1'b0;
      if (response_take) begin
        s_axi_bready = 1'b0;
        break;
      end
      if (i > 64) finish_fail($sformatf("CONTROL write %h got no response", data));
    end
  endtask

  function automatic string phase_name(input logic [1:0] state, input logic good, input logic in_reset);
    if (state == UNMUTING && !good) return "waiting for supply-good";
    if (state == UNMUTING && in_reset) return "north reset";
    if (state == UNMUTING) return "settling";
    if (state == UNMUTED) return "unmuted";
    if (state == MUTING) return "muting";
    return "muted";
  endfunction

  // sweep
  // A write lands only on an axi_aclk edge, so the regulator answers a cycle later in every
  // other step to move the mute by one core cycle against the unmute.
  initial begin
    int offset;
    int first_offset;
    int waiting;
    int reset_offsets;
    int settling_offsets;
    int unmuted_offsets;
    longint start;

    waiting = 0;
    reset_offsets = 0;
    settling_offsets = 0;
    unmuted_offsets = 0;
    first_offset = 0;

    // both resets, with the supply off
    wait_cycles(3);
    #(PERIOD * 0.37);
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    @(posedge clk);
    @(posedge clk);
    #(DRIVE_DELAY);
    checking = 1'b1;
    wait_cycles(6);
    #(DRIVE_DELAY);
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    wait_cycles(8);

    for (step = 0; step < STEP_LIMIT; step++) begin
      regulator_on_cycles = REGULATOR_CYCLES + step % 2;
      pin_rise_cycle = -1;
      good_cycle = -1;
      mute_cycle = -1;
      unmuted_cycle = -1;
      step_misses = 0;
      step_released = 0;
      step_first_miss = -1;

      control_write(UNMUTE);
      repeat ((step + 1) / 2) @(posedge axi_aclk);
      control_write(MUTE);

      start = cycle;
      while (mute_cycle < 0 || power_state != MUTED || pwr_ag_good || power_good || rising || falling) begin
        @(posedge clk);
        if (cycle - start > WAIT_LIMIT)
          finish_fail($sformatf("step %0d: not muted with pwr_ag_good low %0d cycles after the mute write (STATUS state %0d, pwr_ag_req %b, pwr_ag_good %b)",
                                step, WAIT_LIMIT, power_state, pwr_ag_req, pwr_ag_good));
      end
      wait_cycles(4);
      if (good_cycle < 0) finish_fail($sformatf("step %0d: the sequencer never saw pwr_ag_good high", step));

      offset = int'(mute_cycle - good_cycle);
      if (step == 0) first_offset = offset;
      if (offset != first_offset + step)
        finish_fail($sformatf("step %0d took the mute %0d cycles after the synchronized pwr_ag_good, not %0d", step, offset, first_offset + step));
      if (step == 0 && mute_cycle >= pin_rise_cycle && pin_rise_cycle >= 0)
        finish_fail($sformatf("the first mute was taken %0d cycles after pwr_ag_good rose at the pin", mute_cycle - pin_rise_cycle));

      case (phase_name(mute_state, mute_good, mute_reset))
        "waiting for supply-good": waiting++;
        "north reset": reset_offsets++;
        "settling": settling_offsets++;
        "unmuted": unmuted_offsets++;
        default: finish_fail($sformatf("step %0d took its mute while %s", step, phase_name(mute_state, mute_good, mute_reset)));
      endcase
      $display("STEP %0d offset %0d pin %0d phase %s released %0d misses %0d first %0d", step, offset,
               int'(mute_cycle - pin_rise_cycle), phase_name(mute_state, mute_good, mute_reset), step_released, step_misses,
               step_first_miss);

      if (mute_state == UNMUTED && mute_cycle - unmuted_cycle >= UNMUTED_STEPS - 1) break;
    end

    if (step == STEP_LIMIT) finish_fail($sformatf("no mute reached the unmuted state in %0d steps", STEP_LIMIT));
    if (released_cycles == 0) finish_fail("the clamps never opened, so the rule was never tested both ways");
    $display("SUMMARY steps %0d offsets %0d to %0d waiting %0d reset %0d settling %0d unmuted %0d cycles %0d clamps %0d released %0d misses %0d missed_steps %0d",
             step + 1, first_offset, offset, waiting, reset_offsets, settling_offsets, unmuted_offsets,
             checked_cycles, 4 * OUTPUTS, released_cycles, misses, missed_steps);
    $display("PROBE %s", misses == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
