module command_issue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        north_rst_n,

  // pass decision
  input  logic        pass_end,
  input  logic        pass_done,
  input  logic [2:0]  user_count,
  input  logic [6:0]  user_index [4],
  input  logic [3:0]  user_b0,
  input  logic [3:0]  user_b1,
  input  logic        format,
  input  logic [7:0]  job_slices,

  // slice command ports
  output logic [51:0] cmd_data  [8],
  output logic [7:0]  cmd_valid
);

  logic [51:0] command;
  logic [51:0] issue_data;
  logic [7:0]  issue_valid;
  logic [51:0] north_data  [2];
  logic [1:0]  north_valid [2];

  // data phase in 24ths of a turn
  always_comb begin
    command = 52'd0;
    command[0] = pass_done;
    if (!pass_done) begin
      command[3:1] = user_count;
      for (int u = 0; u < 4; u++) begin
        if (3'(u) < user_count) begin
          command[12*u + 4 +: 7] = user_index[u];
          if (format) begin
            case ({user_b0[u], user_b1[u]})
              2'b00: command[12*u + 11 +: 5] = 5'd3;
              2'b01: command[12*u + 11 +: 5] = 5'd21;
              2'b10: command[12*u + 11 +: 5] = 5'd9;
              default: command[12*u + 11 +: 5] = 5'd15;
            endcase
          end
        end
      end
    end
  end

  // central register on the spine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 8'h00;
    end else begin
      issue_valid <= pass_end ? job_slices : 8'h00;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_end) begin
      issue_data <= command;
    end
  end

  // the south row takes the command straight from the spine
  for (genvar k = 0; k < 4; k++) begin : g_south
    assign cmd_data[k] = issue_data;
    assign cmd_valid[k] = issue_valid[k];
  end

  // one more register in the channel for each pair of north slices
  for (genvar p = 0; p < 2; p++) begin : g_north
    always_ff @(posedge clk) begin
      if (!north_rst_n) begin
        north_valid[p] <= 2'b00;
      end else begin
        north_valid[p] <= issue_valid[4 + 2*p +: 2];
      end
    end

    always_ff @(posedge clk) begin
      if (issue_valid[4 + 2*p]) begin
        north_data[p] <= issue_data;
      end
    end

    assign cmd_data[4 + 2*p] = north_data[p];
    assign cmd_data[5 + 2*p] = north_data[p];
    assign cmd_valid[4 + 2*p +: 2] = north_valid[p];
  end

endmodule
