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
  logic [7:0]   head_valid;
  logic [7:0]   head_ready;
  logic         accepting;
  logic         pop;

  logic         pair_valid;
  logic         pair_last;
  logic         pair_north;
  logic [6:0]   pair_index;
  logic [32:0]  pair_energy   [4];
  logic [32:0]  pair_metric_i [4];
  logic [32:0]  pair_metric_q [4];

  // registered again next to every slice's pins
  // The ready to each slice passes the pop straight through, so one register
  // per slice keeps the full rate. The slice registers stat_ready at its pin.
  for (genvar k = 0; k < 8; k++) begin : g_pin
    logic lane_rst_n;

    assign lane_rst_n = k < 4 ? rst_n : north_rst_n;

    always_ff @(posedge clk) begin
      if (!lane_rst_n) begin
        head_valid[k] <= 1'b0;
      end else if (stat_ready[k]) begin
        head_valid[k] <= stat_valid[k];
      end
    end

    always_ff @(posedge clk) begin
      if (stat_ready[k] && stat_valid[k]) begin
        head_data[k] <= stat_data[k];
      end
    end

    assign stat_ready[k] = !head_valid[k] || head_ready[k];
  end

  // one candidate from every slice of the job at once
  assign pop = accepting && (job_slices & ~head_valid) == 8'h00;
  assign head_ready = pop ? job_slices : 8'h00;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepting <= 1'b0;
    end else if (pass_start) begin
      accepting <= 1'b1;
    end else if (pop && head_data[0][103]) begin
      accepting <= 1'b0;
    end
  end

  // every slice of a job sends the same candidates in the same order
  always_ff @(posedge clk) begin
    if (pop) begin
      for (int k = 1; k < 8; k++) begin
        assert (!job_slices[k] || head_data[k][103:96] == head_data[0][103:96]);
      end
    end
  end

  // first adder stage, pairs of neighbouring slices
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      pair_last <= head_data[0][103];
      pair_index <= head_data[0][102:96];
      pair_north <= job_slices[4];
      for (int p = 0; p < 4; p++) begin
        pair_energy[p] <= 33'(head_data[2*p][31:0]) + 33'(head_data[2*p + 1][31:0]);
        pair_metric_i[p] <= 33'($signed(head_data[2*p][63:32])) + 33'($signed(head_data[2*p + 1][63:32]));
        pair_metric_q[p] <= 33'($signed(head_data[2*p][95:64])) + 33'($signed(head_data[2*p + 1][95:64]));
      end
    end
  end

  // second adder stage, the north row counted only for its own jobs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
    end else begin
      cand_valid <= pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      cand_last <= pair_last;
      cand_index <= pair_index;
      cand_energy <= 35'(pair_energy[0]) + 35'(pair_energy[1]) + (pair_north ? 35'(pair_energy[2]) + 35'(pair_energy[3]) : 35'd0);
      cand_metric_i <= 35'($signed(pair_metric_i[0])) + 35'($signed(pair_metric_i[1])) + (pair_north ? 35'($signed(pair_metric_i[2])) + 35'($signed(pair_metric_i[3])) : 35'd0);
      cand_metric_q <= 35'($signed(pair_metric_q[0])) + 35'($signed(pair_metric_q[1])) + (pair_north ? 35'($signed(pair_metric_q[2])) + 35'($signed(pair_metric_q[3])) : 35'd0);
    end
  end

endmodule
