`timescale 1ns/1ps
module control_reset_tb;

  localparam int PERIOD_PS = 1778;
  localparam int HALF_PS = PERIOD_PS / 2;
  localparam int DRIVE_PS = 100;
  localparam int OUTPUT_BUDGET_PS = 800;
  localparam int RESET_PS = 8 * 889;
  localparam int FIRST_OFFSET_PS = 0;
  localparam int LAST_OFFSET_PS = 6 * PERIOD_PS;
  localparam int OFFSET_STEP_PS = 50;
  localparam int WRITES_AFTER_RESET = 3;
  localparam int WAIT_LIMIT = 64;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h004;

  logic axi_aclk = 1'b0;
  logic axi_aresetn = 1'b0;
  logic rst_n = 1'b0;

  logic axi_rst_n;
  logic axi_port_rst_n;
  logic core_rst_axi_n;

  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic enable;
  logic mute_toggle;
  logic unmute_toggle;

  always #(HALF_PS * 1ps) axi_aclk = ~axi_aclk;

  // synchronizers as the top places them
  reset_sync u_axi_reset_sync (.clk(axi_aclk), .rst_in_n(axi_aresetn), .rst_out_n(axi_rst_n));
  reset_sync u_core_reset_axi_sync (.clk(axi_aclk), .rst_in_n(rst_n), .rst_out_n(core_rst_axi_n));
  reset_sync u_axi_port_reset_sync (.clk(axi_aclk), .rst_in_n(axi_aresetn), .rst_out_n(axi_port_rst_n));

  // Ports of the same name connect by name. The read channel, the core-domain status and
  // the copies for the descriptor queue are tied off or left open.
  axi_regs u_axi_regs (
    .port_rst_n       (axi_port_rst_n),
    .s_axi_bresp      (),
    .s_axi_araddr     (12'd0),
    .s_axi_arvalid    (1'b0),
    .s_axi_arready    (),
    .s_axi_rdata      (),
    .s_axi_rresp      (),
    .s_axi_rvalid     (),
    .s_axi_rready     (1'b0),
    .core_rst_n       (core_rst_axi_n),
    .power_state      (2'd0),
    .power_good       (1'b0),
    .unmute_pending   (1'b0),
    .queued           (3'd0),
    .noise            (32'd0),
    .power_lost_event (1'b0),
    .enable_next      (),
    .threshold        (),
    .noise_floor      (),
    .lookup_select    (20'd0),
    .lookup_row       (),
    .table_toggle     (),
    .last_write_slot  (),
    .last_write_high  (),
    .last_write_data  (),
    .*
  );

  // failures
  int error_count = 0;
  string trial_name = "start";

  task automatic fail(input string message);
    error_count++;
    if (error_count <= 20) $display("ERROR: %0s (%0s)", message, trial_name);
  endtask

  // master
  // It samples the slave's outputs 800 ps before its edge, because the port's output budget
  // lets a change later than that arrive after the edge, and drives its own just after the
  // edge. While writing is set it offers CONTROL writes back to back, address and data
  // together, each a mute or an unmute with enable alternating, so that every write the
  // register file commits toggles one command.
  bit writing = 1'b0;
  bit in_flight = 1'b0;
  bit address_done = 1'b0;
  bit data_done = 1'b0;
  int started = 0;
  int completed = 0;
  int commits = 0;
  int flight_steps = 0;
  logic last_mute = 1'b0;
  logic last_unmute = 1'b0;
  logic written_enable = 1'b0;
  logic pending_enable = 1'b0;

  // the register file's core reset as it stood at the last edge, and at the one before
  bit core_reset_at_edge = 1'b0;
  bit core_reset_before = 1'b0;
  int early_takes = 0;

  // one master cycle, from just after an edge to just after the next
  task automatic step();
    bit address_take;
    bit data_take;
    bit response_take;
    #((PERIOD_PS - DRIVE_PS - OUTPUT_BUDGET_PS) * 1ps);
    address_take = s_axi_awvalid && s_axi_awready;
    data_take = s_axi_wvalid && s_axi_wready;
    response_take = s_axi_bvalid && s_axi_bready;
    #((OUTPUT_BUDGET_PS - 1) * 1ps);
    core_reset_before = core_reset_at_edge;
    core_reset_at_edge = !core_rst_axi_n;
    @(posedge axi_aclk);
    #(DRIVE_PS * 1ps);

    // No CONTROL address or data may be taken on an edge after the register file's first
    // edge in a core reset.
    if ((address_take || data_take) && core_reset_before)
      fail($sformatf("CONTROL %0s taken on an axi_aclk edge after the first in a core reset",
                     address_take ? "address" : "data"));
    if ((address_take || data_take) && core_reset_at_edge && !core_reset_before) early_takes++;

    commits += int'(mute_toggle != last_mute) + int'(unmute_toggle != last_unmute);
    last_mute = mute_toggle;
    last_unmute = unmute_toggle;

    if (address_take) begin
      if (!in_flight || address_done) fail("the master saw a write address taken that it had not offered");
      address_done = 1'b1;
      s_axi_awvalid = 1'b0;
    end
    if (data_take) begin
      if (!in_flight || data_done) fail("the master saw write data taken that it had not offered");
      data_done = 1'b1;
      s_axi_wvalid = 1'b0;
    end
    if (response_take) begin
      if (!address_done || !data_done)
        fail("a write response came for a write whose address or data the master did not see taken");
      completed++;
      written_enable = pending_enable;
      in_flight = 1'b0;
      address_done = 1'b0;
      data_done = 1'b0;
      s_axi_bready = 1'b0;
    end
    flight_steps = in_flight ? flight_steps + 1 : 0;

    if (writing && !in_flight) begin
      pending_enable = started[0];
      s_axi_awaddr = ADDRESS_CONTROL;
      s_axi_awvalid = 1'b1;
      s_axi_wdata = started[0] ? 32'h201 : 32'h100;
      s_axi_wstrb = 4'b0011;
      s_axi_wvalid = 1'b1;
      s_axi_bready = 1'b1;
      in_flight = 1'b1;
      started++;
    end
  endtask

  task automatic steps(input int count);
    repeat (count) step();
  endtask

  // A write left in flight with its address or data taken never completes, so an AXI reset
  // clears the write channel and the master starts again.
  task automatic recover();
    #(HALF_PS * 1ps);
    axi_aresetn = 1'b0;
    #(RESET_PS * 1ps);
    axi_aresetn = 1'b1;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    in_flight = 1'b0;
    address_done = 1'b0;
    data_done = 1'b0;
    @(posedge axi_aclk);
    #(DRIVE_PS * 1ps);
    last_mute = mute_toggle;
    last_unmute = unmute_toggle;
    written_enable = enable;
    steps(4);
  endtask

  bit reset_released = 1'b0;

  task automatic core_reset(input realtime fall);
    #(fall - $realtime);
    rst_n = 1'b0;
    #(RESET_PS * 1ps);
    rst_n = 1'b1;
    reset_released = 1'b1;
  endtask

  // One trial: writes start on the master's edge W, and rst_n falls offset ps after W, at
  // the register file's only synchronizer of the core reset. The master writes on until a
  // few writes have completed after the reset.
  int trials = 0;
  int failed_trials = 0;
  int hung_trials = 0;
  int early_trials = 0;
  int total_completed = 0;

  task automatic trial(input int offset_ps);
    realtime start_edge;
    int errors_before;
    int completed_at_release;
    int commits_before;
    int completed_before;
    bit hung;
    errors_before = error_count;
    commits_before = commits;
    completed_before = completed;
    trial_name = $sformatf("rst_n %0d ps after the first write's edge", offset_ps);
    early_takes = 0;
    reset_released = 1'b0;
    writing = 1'b1;
    start_edge = $realtime + (PERIOD_PS - DRIVE_PS) * 1ps;
    fork
      core_reset(start_edge + offset_ps * 1ps);
    join_none
    while (!reset_released || !core_rst_axi_n) step();

    completed_at_release = completed;
    hung = 1'b0;
    while (completed < completed_at_release + WRITES_AFTER_RESET && !hung) begin
      step();
      hung = flight_steps > WAIT_LIMIT;
    end
    writing = 1'b0;
    while (in_flight && !hung) begin
      step();
      hung = flight_steps > WAIT_LIMIT;
    end

    if (hung) begin
      fail($sformatf("a CONTROL write hung with its address %0s and its data %0s as the master saw them",
                     address_done ? "taken" : "offered", data_done ? "taken" : "offered"));
      hung_trials++;
      recover();
    end else begin
      steps(2);
      if (commits - commits_before != completed - completed_before)
        fail($sformatf("the register file committed %0d CONTROL writes, the master completed %0d",
                       commits - commits_before, completed - completed_before));
      if (enable !== written_enable)
        fail($sformatf("CONTROL.enable is %b after the last completed write set it to %b", enable, written_enable));
    end
    trials++;
    if (early_takes > 0) early_trials++;
    if (error_count != errors_before) failed_trials++;
    total_completed += completed - completed_before;
  endtask

  initial begin
    #(HALF_PS * 1ps);
    #(4 * PERIOD_PS * 1ps);
    axi_aresetn = 1'b1;
    rst_n = 1'b1;
    @(posedge axi_aclk);
    #(DRIVE_PS * 1ps);
    steps(4);
    last_mute = mute_toggle;
    last_unmute = unmute_toggle;

    for (int offset = FIRST_OFFSET_PS; offset <= LAST_OFFSET_PS; offset += OFFSET_STEP_PS) trial(offset);
    trial_name = "end";

    $display("CONTROL writes at a core reset: %0d trials, %0d with a difference, %0d with a write hung",
             trials, failed_trials, hung_trials);
    $display("%0d writes completed, %0d committed; a CONTROL address or data taken on the first edge in reset in %0d trials",
             total_completed, commits, early_trials);
    if (early_trials == 0 || early_trials == trials) fail("the sweep did not cross an edge that takes a CONTROL address or data");
    if (error_count != 0) $display("CONTROL RESET FAIL: %0d errors", error_count);
    else $display("CONTROL RESET PASS");
    $finish;
  end

  initial begin
    #(5ms);
    $display("ERROR: watchdog (%0s)", trial_name);
    $display("CONTROL RESET FAIL: the sweep did not finish");
    $finish;
  end

endmodule
