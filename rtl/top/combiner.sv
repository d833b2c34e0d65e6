module combiner (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         north_rst_n,

  // slice statistic ports, north ones already clamped
  input  logic [103:0] stat_data  [8],
  input  logic [7:0]   stat_valid,
  output logic [7:0]   stat_ready,

  // job and pass control
  input  logic [7:0]   job_slices,
  input  logic         pass_start,

  // combined candidate
  output logic         cand_valid,
  output logic         cand_last,
  output logic [6:0]   cand_index,
  output logic [34:0]  cand_energy,
  output logic [34:0]  cand_metric_i,
  output logic [34:0]  cand_metric_q
);

  logic [103:0] head_data [8];
  // the pass ends on slice 0's last flag, and the other flags are unused
  // verilator lint_off UNUSEDSIGNAL
  logic [7:0]   head_last;
  // verilator lint_on UNUSEDSIGNAL
  logic [7:0]   filled;
  logic [7:0]   filled_two;
  logic [7:0]   pop;
  logic [7:0]   available;
  logic         accepting;
  logic         last_popped;
  logic         pop_next;
  logic         pop_south;
  logic         pop_north;

  logic         pair_valid;
  logic         pair_last;
  logic         pair_north;
  logic [6:0]   pair_index;
  logic [32:0]  pair_energy   [4];
  logic [32:0]  pair_metric_i [4];
  logic [32:0]  pair_metric_q [4];

  logic         row_valid;
  logic         row_last;
  logic         row_north;
  logic [6:0]   row_index;
  logic [33:0]  row_energy   [2];
  logic [33:0]  row_metric_i [2];
  logic [33:0]  row_metric_q [2];

  // statistics FIFO next to every slice's pins
  for (genvar k = 0; k < 8; k++) begin : g_pin
    logic lane_rst_n;

    assign lane_rst_n = k < 4 ? rst_n : north_rst_n;
    assign pop[k] = k < 4 ? pop_south : pop_north;

    statistics_fifo u_fifo (
      .clk        (clk),
      .rst_n      (lane_rst_n),
      .stat_data  (stat_data[k]),
      .stat_valid (stat_valid[k]),
      .stat_ready (stat_ready[k]),
      .pop        (pop[k]),
      .head_data  (head_data[k]),
      .head_last  (head_last[k]),
      .filled     (filled[k]),
      .filled_two (filled_two[k])
    );
  end

  // pop decision, one candidate from every slice of the job at once
  // The fill flags are a cycle old, so a FIFO that pops in this cycle must
  // hold a second word to pop again in the next one.
  for (genvar k = 0; k < 8; k++) begin : g_available
    assign available[k] = !job_slices[k] || (pop[k] ? filled_two[k] : filled[k]);
  end

  assign last_popped = pop_south && head_last[0];
  assign pop_next = accepting && !last_popped && available == 8'hff;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepting <= 1'b0;
      pop_south <= 1'b0;
      pop_north <= 1'b0;
    end else begin
      if (pass_start) begin
        accepting <= 1'b1;
      end else if (last_popped) begin
        accepting <= 1'b0;
      end
      pop_south <= pop_next;
      pop_north <= pop_next && job_slices[4];
    end
  end

  // first adder stage, pairs of neighbouring slices
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_north <= 1'b0;
    end else begin
      pair_valid <= pop_south;
      pair_north <= pop_north;
    end
  end

  always_ff @(posedge clk) begin
    if (pop_south) begin
      pair_last <= head_data[0][103];
      pair_index <= head_data[0][102:96];
      for (int p = 0; p < 2; p++) begin
        pair_energy[p] <= 33'(head_data[2*p][31:0]) + 33'(head_data[2*p + 1][31:0]);
        pair_metric_i[p] <= 33'($signed(head_data[2*p][63:32])) + 33'($signed(head_data[2*p + 1][63:32]));
        pair_metric_q[p] <= 33'($signed(head_data[2*p][95:64])) + 33'($signed(head_data[2*p + 1][95:64]));
      end
    end
    if (pop_north) begin
      for (int p = 2; p < 4; p++) begin
        pair_energy[p] <= 33'(head_data[2*p][31:0]) + 33'(head_data[2*p + 1][31:0]);
        pair_metric_i[p] <= 33'($signed(head_data[2*p][63:32])) + 33'($signed(head_data[2*p + 1][63:32]));
        pair_metric_q[p] <= 33'($signed(head_data[2*p][95:64])) + 33'($signed(head_data[2*p + 1][95:64]));
      end
    end
  end

  // second adder stage, one sum for each row
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
      row_north <= 1'b0;
    end else begin
      row_valid <= pair_valid;
      row_north <= pair_north;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      row_last <= pair_last;
      row_index <= pair_index;
      row_energy[0] <= 34'(pair_energy[0]) + 34'(pair_energy[1]);
      row_metric_i[0] <= 34'($signed(pair_metric_i[0])) + 34'($signed(pair_metric_i[1]));
      row_metric_q[0] <= 34'($signed(pair_metric_q[0])) + 34'($signed(pair_metric_q[1]));
    end
    if (pair_north) begin
      row_energy[1] <= 34'(pair_energy[2]) + 34'(pair_energy[3]);
      row_metric_i[1] <= 34'($signed(pair_metric_i[2])) + 34'($signed(pair_metric_i[3]));
      row_metric_q[1] <= 34'($signed(pair_metric_q[2])) + 34'($signed(pair_metric_q[3]));
    end
  end

  // third adder stage, the north row counted only for its own jobs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
    end else begin
      cand_valid <= row_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (row_valid) begin
      cand_last <= row_last;
      cand_index <= row_index;
      if (row_north) begin
        cand_energy <= 35'(row_energy[0]) + 35'(row_energy[1]);
        cand_metric_i <= 35'($signed(row_metric_i[0])) + 35'($signed(row_metric_i[1]));
        cand_metric_q <= 35'($signed(row_metric_q[0])) + 35'($signed(row_metric_q[1]));
      end else begin
        cand_energy <= 35'(row_energy[0]);
        cand_metric_i <= 35'($signed(row_metric_i[0]));
        cand_metric_q <= 35'($signed(row_metric_q[0]));
      end
    end
  end

endmodule
