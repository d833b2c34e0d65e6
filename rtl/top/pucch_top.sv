module pucch_top (
  input  logic         clk,
  input  logic         axi_aclk,
  input  logic         rst_n,
  input  logic         axi_aresetn,

  // RE ingest, slice k on bits 32k+31 to 32k and bit k
  input  logic [255:0] re_data,
  input  logic [7:0]   re_valid,
  output logic [7:0]   re_ready,

  // descriptors
  input  logic [127:0] desc_data,
  input  logic         desc_valid,
  output logic         desc_ready,

  // results
  output logic [63:0]  res_data,
  output logic         res_valid,
  input  logic         res_ready,

  // AXI4-Lite
  input  logic [11:0]  s_axi_awaddr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0]   s_axi_awprot,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [11:0]  s_axi_araddr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0]   s_axi_arprot,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  // power control
  output logic         pwr_ag_req,
  input  logic         pwr_ag_good,

  // scan
  input  logic         scan_en,
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [355:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [355:0] scan_out
);

  // resets
  logic         core_rst_n;
  logic         axi_rst_n;
  logic         core_rst_axi_n;
  logic         desc_rst_n;
  logic         axi_port_rst_n;
  logic [7:0]   lane_core_rst_n;

  // register file
  logic         enable;
  logic         enable_next;
  logic         mute_toggle;
  logic         unmute_toggle;
  logic [7:0]   threshold;
  logic [31:0]  noise_floor;
  logic [19:0]  lookup_select;
  logic [55:0]  lookup_row;
  logic         table_toggle;
  logic [4:0]   last_write_slot;
  logic         last_write_high;
  logic [31:0]  last_write_data;

  // power
  logic         full_dispatch_ok;
  logic         north_open;
  logic         power_loss;
  logic [3:0]   clamp_n;
  logic [3:0]   north_clk;
  logic [3:0]   north_rst_n;
  logic [7:0]   slice_rst_n;
  logic [1:0]   power_state;
  logic         power_good;
  logic         unmute_pending;
  logic         power_lost_event;

  // dispatch and jobs
  logic [7:0]   credit_valid;
  logic [3:0]   credit_symbols;
  logic [2:0]   queued;
  logic         record_pop;
  logic         record_valid;
  logic [83:0]  record_mask;
  logic         record_format;
  logic         record_harq_two;
  logic         record_full;
  logic [7:0]   record_tag;
  logic         record_error;
  logic [7:0]   record_threshold;
  logic [31:0]  record_floor;
  logic [3:0]   record_symbols;
  logic         record_power_lost;
  logic         full_in_flight;
  logic [7:0]   job_slices;

  // combined candidates
  logic         pass_start;
  logic         cand_valid;
  logic         cand_last;
  logic [6:0]   cand_index;
  logic [34:0]  cand_energy;
  logic [34:0]  cand_metric_i;
  logic [34:0]  cand_metric_q;

  // noise
  logic         job_start;
  logic         threshold_ready;
  logic [48:0]  job_threshold;
  logic [31:0]  job_noise;
  logic         accumulate;
  logic [34:0]  accumulate_energy;
  logic         pass_one_done;
  logic         estimate_valid;
  logic         noise_busy;
  logic         noise_update;
  logic [31:0]  noise;

  // commands and results
  logic         pass_end;
  logic         pass_done;
  logic [2:0]   user_count;
  logic [6:0]   user_index [4];
  logic [3:0]   user_b0;
  logic [3:0]   user_b1;
  logic         word_valid;
  logic         word_ready;
  logic [63:0]  word_data;

  // slice ports
  logic [7:0]   slice_clk;
  logic [66:0]  slice_job_data  [8];
  logic [7:0]   slice_job_valid;
  logic [31:0]  slice_re_data   [8];
  logic [7:0]   slice_re_valid;
  logic [7:0]   slice_re_ready;
  logic [7:0]   slice_job_ready;
  logic [103:0] slice_stat_data [8];
  logic [7:0]   slice_stat_valid;
  logic [7:0]   slice_stat_ready;
  logic [51:0]  slice_cmd_data  [8];
  logic [7:0]   slice_cmd_valid;
  logic [40:0]  slice_scan_out  [8];

  // raw outputs of the north row, ahead of the clamps
  logic [7:0]   raw_re_ready;
  logic [7:0]   raw_job_ready;
  logic [103:0] raw_stat_data   [8];
  logic [7:0]   raw_stat_valid;
  logic [40:0]  raw_scan_out    [8];

  // reset synchronizers
  reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_axi_reset_sync (
    .clk       (axi_aclk),
    .rst_in_n  (axi_aresetn),
    .rst_out_n (axi_rst_n)
  );

  // core reset in the AXI domain, asserted with rst_n, so that no CONTROL write is taken
  // after the first axi_aclk edge in reset
  reset_sync u_core_reset_axi_sync (
    .clk       (axi_aclk),
    .rst_in_n  (rst_n),
    .rst_out_n (core_rst_axi_n)
  );

  // Copies of the synchronizers for the handshake gates of the descriptor and AXI ports,
  // each loading only its gates, so that it can stand by the pins. A copy asserts with its
  // reset input and releases within an edge of the domain's own synchronizer, while the
  // port's ready or valid register is still low from the reset. Each port is gated only
  // by the reset that also clears the logic behind it.
  reset_sync u_desc_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (desc_rst_n)
  );

  reset_sync u_axi_port_reset_sync (
    .clk       (axi_aclk),
    .rst_in_n  (axi_aresetn),
    .rst_out_n (axi_port_rst_n)
  );

  // register file
  axi_regs u_axi_regs (
    .axi_aclk         (axi_aclk),
    .axi_rst_n        (axi_rst_n),
    .port_rst_n       (axi_port_rst_n),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .core_rst_n       (core_rst_axi_n),
    .power_state      (power_state),
    .power_good       (power_good),
    .unmute_pending   (unmute_pending),
    .queued           (queued),
    .noise            (noise),
    .power_lost_event (power_lost_event),
    .enable           (enable),
    .enable_next      (enable_next),
    .mute_toggle      (mute_toggle),
    .unmute_toggle    (unmute_toggle),
    .threshold        (threshold),
    .noise_floor      (noise_floor),
    .lookup_select    (lookup_select),
    .lookup_row       (lookup_row),
    .table_toggle     (table_toggle),
    .last_write_slot  (last_write_slot),
    .last_write_high  (last_write_high),
    .last_write_data  (last_write_data)
  );

  // power sequencer, clock gates and slice resets
  power_control u_power_control (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .axi_rst_n        (axi_rst_n),
    .test_mode        (test_mode),
    .mute_toggle      (mute_toggle),
    .unmute_toggle    (unmute_toggle),
    .pwr_ag_req       (pwr_ag_req),
    .pwr_ag_good      (pwr_ag_good),
    .full_in_flight   (full_in_flight),
    .full_dispatch_ok (full_dispatch_ok),
    .north_open       (north_open),
    .power_loss       (power_loss),
    .clamp_n          (clamp_n),
    .north_clk        (north_clk),
    .north_rst_n      (north_rst_n),
    .slice_rst_n      (slice_rst_n),
    .power_state      (power_state),
    .power_good       (power_good),
    .unmute_pending   (unmute_pending),
    .power_lost_event (power_lost_event)
  );

  assign slice_clk = {north_clk, {4{clk}}};

  // descriptors and dispatch
  descriptor_queue u_descriptor_queue (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .north_rst_n       (north_rst_n),
    .desc_data         (desc_data),
    .desc_valid        (desc_valid),
    .desc_ready        (desc_ready),
    .port_rst_n        (desc_rst_n),
    .enable            (enable),
    .enable_next       (enable_next),
    .threshold         (threshold),
    .noise_floor       (noise_floor),
    .lookup_select     (lookup_select),
    .lookup_row        (lookup_row),
    .table_toggle      (table_toggle),
    .last_write_slot   (last_write_slot),
    .last_write_high   (last_write_high),
    .last_write_data   (last_write_data),
    .job_ready         (slice_job_ready),
    .full_dispatch_ok  (full_dispatch_ok),
    .grant_rst_n       (lane_core_rst_n),
    .job_data          (slice_job_data),
    .job_valid         (slice_job_valid),
    .credit_valid      (credit_valid),
    .credit_symbols    (credit_symbols),
    .queued            (queued),
    .power_loss        (power_loss),
    .record_pop        (record_pop),
    .record_valid      (record_valid),
    .record_mask       (record_mask),
    .record_format     (record_format),
    .record_harq_two   (record_harq_two),
    .record_full       (record_full),
    .record_tag        (record_tag),
    .record_error      (record_error),
    .record_threshold  (record_threshold),
    .record_floor      (record_floor),
    .record_symbols    (record_symbols),
    .record_power_lost (record_power_lost),
    .full_in_flight    (full_in_flight)
  );

  // RE ingest, one stage at each port and, for the north row, two relays on the way to the
  // slice pins
  for (genvar k = 0; k < 8; k++) begin : g_ingest
    logic        lane_rst_n;
    logic        lane_open;
    logic        lane_drop;
    logic        port_rst_n;
    logic [31:0] stage_data;
    logic        stage_valid;
    logic        stage_ready;

    // A plain register copy of the synchronized core reset serves the lane's stage and its
    // grant, which stand far from the synchronizer along the spine. They therefore clear
    // on the second edge in reset and leave it an edge after the rest of the core. Copies
    // of identical registers would be merged without keep.
    (* keep *)
    always_ff @(posedge clk) begin
      lane_core_rst_n[k] <= core_rst_n;
    end

    assign lane_rst_n = k < 4 ? lane_core_rst_n[k] : north_rst_n[k % 4];
    // A closed north port takes and drops every beat granted to it and not yet taken, so
    // that it stays on a job boundary. A descriptor error can still hold its whole grant at
    // the way down of a mute, because its end-of-job word leaves right after dispatch, and
    // so can the jobs lost with VDD_AG, one dispatched in the cycle of the loss included.
    assign lane_open = k < 4 ? 1'b1 : north_open;
    assign lane_drop = k < 4 ? 1'b0 : !north_open;

    // each port's re_ready gate has a reset synchronizer of its own beside the pins
    reset_sync u_port_reset_sync (
      .clk       (clk),
      .rst_in_n  (rst_n),
      .rst_out_n (port_rst_n)
    );

    ingest_stage #(
      .SWITCHED (k >= 4)
    ) u_ingest_stage (
      .clk            (clk),
      .rst_n          (lane_core_rst_n[k]),
      .lane_rst_n     (lane_rst_n),
      .port_rst_n     (port_rst_n),
      .open           (lane_open),
      .drop           (lane_drop),
      .re_data        (re_data[32*k +: 32]),
      .re_valid       (re_valid[k]),
      .re_ready       (re_ready[k]),
      .credit_valid   (credit_valid[k]),
      .credit_symbols (credit_symbols),
      .out_data       (stage_data),
      .out_valid      (stage_valid),
      .out_ready      (stage_ready)
    );

    if (k < 4) begin : g_direct
      assign slice_re_data[k] = stage_data;
      assign slice_re_valid[k] = stage_valid;
      assign stage_ready = slice_re_ready[k];
    end else begin : g_relay
      logic [31:0] spine_data;
      logic        spine_valid;
      logic        spine_ready;

      // The port of a north slice lies under the south row, so the lane crosses it between
      // two relays, one beside the port stage and one beside the slice pins. Each hop then
      // has a registered ready and a registered valid at its far end.
      ingest_relay u_spine_relay (
        .clk       (clk),
        .rst_n     (lane_rst_n),
        .in_data   (stage_data),
        .in_valid  (stage_valid),
        .in_ready  (stage_ready),
        .out_data  (spine_data),
        .out_valid (spine_valid),
        .out_ready (spine_ready)
      );

      ingest_relay u_ingest_relay (
        .clk       (clk),
        .rst_n     (lane_rst_n),
        .in_data   (spine_data),
        .in_valid  (spine_valid),
        .in_ready  (spine_ready),
        .out_data  (slice_re_data[k]),
        .out_valid (slice_re_valid[k]),
        .out_ready (slice_re_ready[k])
      );
    end
  end

  // statistics
  combiner u_combiner (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .north_rst_n   (north_rst_n),
    .stat_data     (slice_stat_data),
    .stat_valid    (slice_stat_valid),
    .stat_ready    (slice_stat_ready),
    .job_slices    (job_slices),
    .pass_start    (pass_start),
    .cand_valid    (cand_valid),
    .cand_last     (cand_last),
    .cand_index    (cand_index),
    .cand_energy   (cand_energy),
    .cand_metric_i (cand_metric_i),
    .cand_metric_q (cand_metric_q)
  );

  noise_estimator u_noise_estimator (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .job_start       (job_start),
    .floor           (record_floor),
    .threshold       (record_threshold),
    .full            (record_full),
    .symbols         (record_symbols),
    .threshold_ready (threshold_ready),
    .job_threshold   (job_threshold),
    .job_noise       (job_noise),
    .accumulate      (accumulate),
    .energy          (accumulate_energy),
    .pass_one_done   (pass_one_done),
    .estimate_valid  (estimate_valid),
    .busy            (noise_busy),
    .update          (noise_update),
    .noise           (noise)
  );

  ranker u_ranker (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .cand_valid        (cand_valid),
    .cand_last         (cand_last),
    .cand_index        (cand_index),
    .cand_energy       (cand_energy),
    .cand_metric_i     (cand_metric_i),
    .cand_metric_q     (cand_metric_q),
    .pass_start        (pass_start),
    .record_valid      (record_valid),
    .record_mask       (record_mask),
    .record_format     (record_format),
    .record_harq_two   (record_harq_two),
    .record_full       (record_full),
    .record_tag        (record_tag),
    .record_error      (record_error),
    .record_power_lost (record_power_lost),
    .record_pop        (record_pop),
    .job_slices        (job_slices),
    .job_start         (job_start),
    .threshold_ready   (threshold_ready),
    .job_threshold     (job_threshold),
    .job_noise         (job_noise),
    .accumulate        (accumulate),
    .accumulate_energy (accumulate_energy),
    .pass_one_done     (pass_one_done),
    .estimate_valid    (estimate_valid),
    .noise_busy        (noise_busy),
    .noise_update      (noise_update),
    .pass_end          (pass_end),
    .pass_done         (pass_done),
    .user_count        (user_count),
    .user_index        (user_index),
    .user_b0           (user_b0),
    .user_b1           (user_b1),
    .word_valid        (word_valid),
    .word_data         (word_data),
    .word_ready        (word_ready)
  );

  command_issue u_command_issue (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .north_rst_n (north_rst_n),
    .pass_end    (pass_end),
    .pass_done   (pass_done),
    .user_count  (user_count),
    .user_index  (user_index),
    .user_b0     (user_b0),
    .user_b1     (user_b1),
    .format      (record_format),
    .job_slices  (job_slices),
    .cmd_data    (slice_cmd_data),
    .cmd_valid   (slice_cmd_valid)
  );

  result_queue u_result_queue (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .port_rst_in_n (rst_n),
    .word_valid    (word_valid),
    .word_ready    (word_ready),
    .word_data     (word_data),
    .res_data      (res_data),
    .res_valid     (res_valid),
    .res_ready     (res_ready)
  );

  // south row outputs
  for (genvar k = 0; k < 4; k++) begin : g_south
    assign slice_re_ready[k] = raw_re_ready[k];
    assign slice_job_ready[k] = raw_job_ready[k];
    assign slice_stat_valid[k] = raw_stat_valid[k];
    assign slice_stat_data[k] = raw_stat_data[k];
    assign slice_scan_out[k] = raw_scan_out[k];
  end

  // isolation of every north row output
  for (genvar k = 4; k < 8; k++) begin : g_north
    iso_clamp u_clamp_re_ready (
      .data_in  (raw_re_ready[k]),
      .clamp_n  (clamp_n[k - 4]),
      .data_out (slice_re_ready[k])
    );

    iso_clamp u_clamp_job_ready (
      .data_in  (raw_job_ready[k]),
      .clamp_n  (clamp_n[k - 4]),
      .data_out (slice_job_ready[k])
    );

    iso_clamp u_clamp_stat_valid (
      .data_in  (raw_stat_valid[k]),
      .clamp_n  (clamp_n[k - 4]),
      .data_out (slice_stat_valid[k])
    );

    for (genvar b = 0; b < 104; b++) begin : g_stat_data
      iso_clamp u_clamp (
        .data_in  (raw_stat_data[k][b]),
        .clamp_n  (clamp_n[k - 4]),
        .data_out (slice_stat_data[k][b])
      );
    end

    for (genvar b = 0; b < 41; b++) begin : g_scan_out
      iso_clamp u_clamp (
        .data_in  (raw_scan_out[k][b]),
        .clamp_n  (clamp_n[k - 4]),
        .data_out (slice_scan_out[k][b])
      );
    end
  end

  // slice scan chains, the top's own chains are stitched at insertion
  for (genvar k = 0; k < 8; k++) begin : g_scan
    assign scan_out[41*k +: 41] = slice_scan_out[k];
  end

  assign scan_out[355:328] = 28'd0;

  // slices, south row 0 to 3 and north row 4 to 7
  pucch_slice u_slice_0 (
    .clk        (slice_clk[0]),
    .rst_n      (slice_rst_n[0]),
    .re_data    (slice_re_data[0]),
    .re_valid   (slice_re_valid[0]),
    .re_ready   (raw_re_ready[0]),
    .job_data   (slice_job_data[0]),
    .job_valid  (slice_job_valid[0]),
    .job_ready  (raw_job_ready[0]),
    .stat_data  (raw_stat_data[0]),
    .stat_valid (raw_stat_valid[0]),
    .stat_ready (slice_stat_ready[0]),
    .cmd_data   (slice_cmd_data[0]),
    .cmd_valid  (slice_cmd_valid[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[40:0]),
    .scan_out   (raw_scan_out[0])
  );

  pucch_slice u_slice_1 (
    .clk        (slice_clk[1]),
    .rst_n      (slice_rst_n[1]),
    .re_data    (slice_re_data[1]),
    .re_valid   (slice_re_valid[1]),
    .re_ready   (raw_re_ready[1]),
    .job_data   (slice_job_data[1]),
    .job_valid  (slice_job_valid[1]),
    .job_ready  (raw_job_ready[1]),
    .stat_data  (raw_stat_data[1]),
    .stat_valid (raw_stat_valid[1]),
    .stat_ready (slice_stat_ready[1]),
    .cmd_data   (slice_cmd_data[1]),
    .cmd_valid  (slice_cmd_valid[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[81:41]),
    .scan_out   (raw_scan_out[1])
  );

  pucch_slice u_slice_2 (
    .clk        (slice_clk[2]),
    .rst_n      (slice_rst_n[2]),
    .re_data    (slice_re_data[2]),
    .re_valid   (slice_re_valid[2]),
    .re_ready   (raw_re_ready[2]),
    .job_data   (slice_job_data[2]),
    .job_valid  (slice_job_valid[2]),
    .job_ready  (raw_job_ready[2]),
    .stat_data  (raw_stat_data[2]),
    .stat_valid (raw_stat_valid[2]),
    .stat_ready (slice_stat_ready[2]),
    .cmd_data   (slice_cmd_data[2]),
    .cmd_valid  (slice_cmd_valid[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[122:82]),
    .scan_out   (raw_scan_out[2])
  );

  pucch_slice u_slice_3 (
    .clk        (slice_clk[3]),
    .rst_n      (slice_rst_n[3]),
    .re_data    (slice_re_data[3]),
    .re_valid   (slice_re_valid[3]),
    .re_ready   (raw_re_ready[3]),
    .job_data   (slice_job_data[3]),
    .job_valid  (slice_job_valid[3]),
    .job_ready  (raw_job_ready[3]),
    .stat_data  (raw_stat_data[3]),
    .stat_valid (raw_stat_valid[3]),
    .stat_ready (slice_stat_ready[3]),
    .cmd_data   (slice_cmd_data[3]),
    .cmd_valid  (slice_cmd_valid[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[163:123]),
    .scan_out   (raw_scan_out[3])
  );

  pucch_slice u_slice_4 (
    .clk        (slice_clk[4]),
    .rst_n      (slice_rst_n[4]),
    .re_data    (slice_re_data[4]),
    .re_valid   (slice_re_valid[4]),
    .re_ready   (raw_re_ready[4]),
    .job_data   (slice_job_data[4]),
    .job_valid  (slice_job_valid[4]),
    .job_ready  (raw_job_ready[4]),
    .stat_data  (raw_stat_data[4]),
    .stat_valid (raw_stat_valid[4]),
    .stat_ready (slice_stat_ready[4]),
    .cmd_data   (slice_cmd_data[4]),
    .cmd_valid  (slice_cmd_valid[4]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[204:164]),
    .scan_out   (raw_scan_out[4])
  );

  pucch_slice u_slice_5 (
    .clk        (slice_clk[5]),
    .rst_n      (slice_rst_n[5]),
    .re_data    (slice_re_data[5]),
    .re_valid   (slice_re_valid[5]),
    .re_ready   (raw_re_ready[5]),
    .job_data   (slice_job_data[5]),
    .job_valid  (slice_job_valid[5]),
    .job_ready  (raw_job_ready[5]),
    .stat_data  (raw_stat_data[5]),
    .stat_valid (raw_stat_valid[5]),
    .stat_ready (slice_stat_ready[5]),
    .cmd_data   (slice_cmd_data[5]),
    .cmd_valid  (slice_cmd_valid[5]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[245:205]),
    .scan_out   (raw_scan_out[5])
  );

  pucch_slice u_slice_6 (
    .clk        (slice_clk[6]),
    .rst_n      (slice_rst_n[6]),
    .re_data    (slice_re_data[6]),
    .re_valid   (slice_re_valid[6]),
    .re_ready   (raw_re_ready[6]),
    .job_data   (slice_job_data[6]),
    .job_valid  (slice_job_valid[6]),
    .job_ready  (raw_job_ready[6]),
    .stat_data  (raw_stat_data[6]),
    .stat_valid (raw_stat_valid[6]),
    .stat_ready (slice_stat_ready[6]),
    .cmd_data   (slice_cmd_data[6]),
    .cmd_valid  (slice_cmd_valid[6]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[286:246]),
    .scan_out   (raw_scan_out[6])
  );

  pucch_slice u_slice_7 (
    .clk        (slice_clk[7]),
    .rst_n      (slice_rst_n[7]),
    .re_data    (slice_re_data[7]),
    .re_valid   (slice_re_valid[7]),
    .re_ready   (raw_re_ready[7]),
    .job_data   (slice_job_data[7]),
    .job_valid  (slice_job_valid[7]),
    .job_ready  (raw_job_ready[7]),
    .stat_data  (raw_stat_data[7]),
    .stat_valid (raw_stat_valid[7]),
    .stat_ready (slice_stat_ready[7]),
    .cmd_data   (slice_cmd_data[7]),
    .cmd_valid  (slice_cmd_valid[7]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[327:287]),
    .scan_out   (raw_scan_out[7])
  );

endmodule
