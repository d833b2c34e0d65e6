`timescale 1ns/1ps
module descriptor_reset_tb;

  localparam int HALF_PS = 444;
  localparam int PERIOD_PS = 2 * HALF_PS;
  localparam int AXI_SKEW_PS = 40;
  localparam int RESET_PS = 8 * PERIOD_PS;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int WAIT_LIMIT = 2000;
  localparam int FIRST_OFFSET_PS = -1800;
  localparam int LAST_OFFSET_PS = 850;
  localparam int OFFSET_STEP_PS = 50;
  localparam int SKEWS = 5;
  localparam int SKEW_PS [SKEWS] = '{-1500, -500, 0, 500, 1500};
  localparam logic [11:0] ADDRESS_CONTROL = 12'h004;

  logic clk = 1'b0;
  logic axi_aclk = 1'b0;
  logic rst_n = 1'b0;

  // axi_aresetn as its two paths from the pin deliver it, to the AXI port's synchronizer
  // and to the register file's
  logic port_reset_n = 1'b0;
  logic register_reset_n = 1'b0;

  logic core_rst_n;
  logic desc_rst_n;
  logic axi_rst_n;
  logic axi_port_rst_n;
  logic core_rst_axi_n;
  logic [7:0] lane_core_rst_n;

  logic [127:0] desc_data = '0;
  logic desc_valid = 1'b0;
  logic desc_ready;

  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;

  logic enable;
  logic enable_next;
  logic mute_toggle;
  logic unmute_toggle;
  logic [7:0] threshold;
  logic [31:0] noise_floor;
  logic [19:0] lookup_select;
  logic [55:0] lookup_row;
  logic table_toggle;
  logic [4:0] last_write_slot;
  logic last_write_high;
  logic [31:0] last_write_data;
  logic [2:0] queued;

  logic [66:0] job_data [8];
  logic [7:0] job_valid;
  logic [7:0] credit_valid;
  logic [3:0] credit_symbols;
  logic record_pop = 1'b0;
  logic record_valid;
  logic [83:0] record_mask;
  logic record_format;
  logic record_harq_two;
  logic record_full;
  logic [7:0] record_tag;
  logic record_error;
  logic [7:0] record_threshold;
  logic [31:0] record_floor;
  logic [3:0] record_symbols;
  logic record_power_lost;
  logic full_in_flight;

  // clocks
  always #(HALF_PS * 1ps) clk = ~clk;

  always @(posedge clk) begin
    #(AXI_SKEW_PS * 1ps);
    axi_aclk = ~axi_aclk;
  end

  // synchronizers as the top places them
  reset_sync u_core_reset_sync (.clk(clk), .rst_in_n(rst_n), .rst_out_n(core_rst_n));
  reset_sync u_axi_reset_sync (.clk(axi_aclk), .rst_in_n(register_reset_n), .rst_out_n(axi_rst_n));
  reset_sync u_core_reset_axi_sync (.clk(axi_aclk), .rst_in_n(rst_n), .rst_out_n(core_rst_axi_n));
  reset_sync u_desc_reset_sync (.clk(clk), .rst_in_n(rst_n), .rst_out_n(desc_rst_n));
  reset_sync u_axi_port_reset_sync (.clk(axi_aclk), .rst_in_n(port_reset_n), .rst_out_n(axi_port_rst_n));

  always_ff @(posedge clk) begin
    lane_core_rst_n <= {8{core_rst_n}};
  end

  // Ports of the same name connect by name, and the core-domain status is tied off.
  axi_regs u_axi_regs (
    .port_rst_n       (axi_port_rst_n),
    .s_axi_araddr     (12'd0),
    .s_axi_arvalid    (1'b0),
    .s_axi_rready     (1'b0),
    .core_rst_n       (core_rst_axi_n),
    .power_state      (2'd0),
    .power_good       (1'b0),
    .unmute_pending   (1'b0),
    .noise            (32'd0),
    .power_lost_event (1'b0),
    .*
  );

  // 16-antenna jobs only, on a muted block, and slices that always take a job
  descriptor_queue u_descriptor_queue (
    .rst_n            (core_rst_n),
    .north_rst_n      (4'h0),
    .port_rst_n       (desc_rst_n),
    .job_ready        (8'h0f),
    .full_dispatch_ok (1'b0),
    .grant_rst_n      (lane_core_rst_n),
    .power_loss       (1'b0),
    .*
  );

  longint cycle = 0;
  realtime last_edge = 0;
  always @(posedge clk) begin
    cycle <= cycle + 1;
    last_edge <= $realtime;
  end

  // failures
  int error_count = 0;
  string trial_name = "start";

  task automatic fail(input string message);
    error_count++;
    if (error_count <= 20) $display("ERROR: %0s (cycle %0d, %0s)", message, cycle, trial_name);
  endtask

  task automatic give_up(input string message);
    $display("ERROR: %0s (cycle %0d, %0s)", message, cycle, trial_name);
    $display("DESCRIPTOR RESET FAIL: %0d errors, the sweep did not finish", error_count + 1);
    $finish;
    wait (1'b0);
  endtask

  // A descriptor carries its serial number in the low mask bits and as its tag, and is a
  // valid 16-antenna format 1 job of 14 symbols.
  function automatic logic [127:0] descriptor(input int serial);
    logic [127:0] word;
    word = '0;
    word[31:0] = serial;
    word[84] = 1'b1;
    word[92:89] = 4'd14;
    word[97:93] = 5'(serial % 30);
    word[102:98] = 5'(serial % 20);
    word[110:103] = 8'(serial);
    return word;
  endfunction

  // scheduler
  // It offers descriptors back to back while offering is set, and holds each with its
  // data until the pins take it.
  bit offering = 1'b0;
  int next_serial = 0;
  int pins_taken = 0;
  int taken_serials [$];
  longint last_take_edge = -1;

  always @(posedge clk) begin
    bit take;
    take = desc_valid && desc_ready;
    if (take) begin
      taken_serials.push_back(int'(desc_data[31:0]));
      pins_taken++;
      last_take_edge <= cycle;
    end
    if (take || !desc_valid) begin
      if (offering) begin
        desc_valid <= 1'b1;
        desc_data <= descriptor(next_serial + int'(take));
      end else begin
        desc_valid <= 1'b0;
      end
      next_serial <= next_serial + int'(take);
    end
  end

  // ranker
  // It pops a record at most every other cycle, since the queue shows a popped record for
  // one more cycle. Every dispatched descriptor must be the next one the pins took.
  int dispatched = 0;

  always @(negedge clk) begin
    record_pop <= record_valid && !record_pop;
  end

  always @(posedge clk) begin
    if (record_pop && record_valid) begin
      int found;
      dispatched++;
      found = -1;
      foreach (taken_serials[i]) if (found < 0 && taken_serials[i] == int'(record_mask[31:0])) found = i;
      if (record_tag != 8'(record_mask[31:0]))
        fail($sformatf("descriptor %0d dispatched with tag %0d", record_mask[31:0], record_tag));
      if (found < 0) begin
        fail($sformatf("descriptor %0d dispatched, which the pins did not take or took once and had dispatched already",
                       record_mask[31:0]));
      end else begin
        if (found > 0)
          fail($sformatf("descriptor %0d dispatched, but %0d taken before it at the pins never were (first %0d)",
                         record_mask[31:0], found, taken_serials[0]));
        repeat (found + 1) void'(taken_serials.pop_front());
      end
    end
  end

  // AXI write of CONTROL.enable, driven just after an axi_aclk edge and sampled between edges
  task automatic write_enable();
    int step;
    @(posedge axi_aclk);
    #0.1;
    s_axi_awaddr = ADDRESS_CONTROL;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = 32'h1;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    for (step = 0; step < 100; step++) begin
      bit address_take;
      bit data_take;
      bit response_take;
      @(negedge axi_aclk);
      address_take = s_axi_awvalid && s_axi_awready;
      data_take = s_axi_wvalid && s_axi_wready;
      response_take = s_axi_bvalid && s_axi_bready;
      @(posedge axi_aclk);
      #0.1;
      if (address_take) s_axi_awvalid = 1'b0;
      if (data_take) s_axi_wvalid = 1'b0;
      if (response_take) break;
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    if (step >= 100) give_up("the write of CONTROL.enable got no response");
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // every descriptor the pins took has been dispatched, and the queue is empty
  task automatic drain();
    longint start;
    offering = 1'b0;
    start = cycle;
    while (desc_valid || taken_serials.size() != 0 || queued != 3'd0 || record_valid) begin
      @(posedge clk);
      if (cycle - start > WAIT_LIMIT) begin
        fail($sformatf("%0d descriptors taken at the pins were never dispatched (queued %0d, desc_valid %0d)",
                       taken_serials.size(), queued, desc_valid));
        taken_serials.delete();
        break;
      end
    end
    wait_cycles(40);
    if (record_valid || queued != 3'd0)
      fail($sformatf("the queue holds a descriptor that the pins never took (queued %0d, record_valid %0d)",
                     queued, record_valid));
  endtask

  // A core reset with the queue empty loses nothing and restarts desc_ready's alternate
  // cycles from its release, so the release sets the phase of the accepting edges
  // against axi_aclk. It returns the edge that ends the first cycle in which desc_ready
  // is high.
  task automatic restart(input bit axi_phase, output longint first_edge);
    longint start;
    @(posedge clk);
    #(0.3);
    rst_n = 1'b0;
    wait_cycles(CORE_RESET_CYCLES);
    while (axi_aclk != axi_phase) @(posedge clk);
    #(0.3);
    rst_n = 1'b1;
    start = cycle;
    forever begin
      @(posedge clk);
      #(0.3);
      if (desc_ready) break;
      if (cycle - start > WAIT_LIMIT) give_up("desc_ready did not rise after a core reset");
    end
    first_edge = cycle;
  endtask

  task automatic reset_path(ref logic path_n, input realtime fall);
    #(fall - $realtime);
    path_n = 1'b0;
    #(RESET_PS * 1ps);
    path_n = 1'b1;
  endtask

  // One trial: the port path sees axi_aresetn fall offset ps after an accepting edge, and
  // the register file's path skew ps after that. desc_ready is high
  // in every other cycle while the queue has room, so the edge four cycles after the first
  // cycle of desc_ready is known in advance to accept the second descriptor. Both paths
  // keep their delays when the reset ends.
  int trials = 0;
  int taken_at_edge = 0;
  int missed_at_edge = 0;
  int phase_trials [2] = '{0, 0};
  int failed_trials = 0;

  task automatic trial(input bit phase, input int offset_ps, input int skew_ps);
    longint first_edge;
    longint edge_index;
    realtime edge_time;
    realtime port_fall;
    realtime register_fall;
    bit observed;
    int errors_before;
    errors_before = error_count;
    restart(phase, first_edge);
    offering = 1'b1;
    observed = !axi_aclk;
    trial_name = $sformatf("accepting edge %0s axi_aclk, port path %0d ps, register path %0d ps",
                           observed ? "with" : "without", offset_ps, offset_ps + skew_ps);
    edge_index = first_edge + 4;
    edge_time = last_edge + (edge_index - cycle + 1) * PERIOD_PS * 1ps;
    port_fall = edge_time + offset_ps * 1ps;
    register_fall = port_fall + skew_ps * 1ps;
    if (port_fall <= $realtime || register_fall <= $realtime) give_up("a reset path falls before the trial could schedule it");

    fork
      reset_path(port_reset_n, port_fall);
      reset_path(register_reset_n, register_fall);
    join
    if (last_take_edge == edge_index) taken_at_edge++;
    else missed_at_edge++;

    wait_cycles(8);
    write_enable();
    wait_cycles(40);
    drain();
    trials++;
    phase_trials[observed]++;
    if (error_count != errors_before) failed_trials++;
  endtask

  initial begin
    #(0.3);
    wait_cycles(4);
    port_reset_n = 1'b1;
    register_reset_n = 1'b1;
    rst_n = 1'b1;
    wait_cycles(8);
    write_enable();

    for (int phase = 0; phase < 2; phase++)
      for (int offset = FIRST_OFFSET_PS; offset <= LAST_OFFSET_PS; offset += OFFSET_STEP_PS)
        for (int s = 0; s < SKEWS; s++) trial(1'(phase), offset, SKEW_PS[s]);
    trial_name = "end";

    $display("descriptor port against the queue at an AXI reset: %0d trials (%0d with an axi_aclk edge at the accepting edge, %0d without), %0d with a difference",
             trials, phase_trials[1], phase_trials[0], failed_trials);
    $display("%0d descriptors taken at the pins, %0d dispatched", pins_taken, dispatched);
    $display("the pins took a descriptor at the accepting edge in %0d trials, and not in %0d", taken_at_edge, missed_at_edge);
    if (taken_at_edge == 0 || missed_at_edge == 0) fail("the sweep did not cross the accepting edge");
    if (phase_trials[0] == 0 || phase_trials[1] == 0) fail("the accepting edges met only one phase of axi_aclk");
    if (pins_taken != dispatched) fail($sformatf("%0d descriptors taken at the pins, %0d dispatched", pins_taken, dispatched));
    if (error_count != 0) $display("DESCRIPTOR RESET FAIL: %0d errors", error_count);
    else $display("DESCRIPTOR RESET PASS");
    $finish;
  end

  initial begin
    #(2ms);
    give_up("watchdog");
  end

endmodule
