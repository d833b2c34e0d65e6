module ingest_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        lane_rst_n,
  input  logic        open,
  input  logic        drop,

  // top port
  input  logic [31:0] re_data,
  input  logic        re_valid,
  output logic        re_ready,

  // beats granted by job dispatch
  input  logic        credit_valid,
  input  logic [9:0]  credit_beats,

  // slice port
  output logic [31:0] slice_re_data,
  output logic        slice_re_valid,
  input  logic        slice_re_ready
);

  logic [10:0] allowance;
  logic [10:0] allowance_granted;
  logic [10:0] owed;
  logic [10:0] owed_idle;
  logic [10:0] owed_taken;
  logic        dropping;
  logic        ready_q;
  logic        ready_idle;
  logic        ready_taken;
  logic        accept;
  logic        take;
  logic        spare_valid;
  logic [31:0] spare_data;
  logic        advance;

  // port handshake
  assign re_ready = ready_q && rst_n;
  assign accept = re_valid && re_ready;
  assign dropping = owed != 11'd0;
  assign take = accept && !dropping;
  assign advance = slice_re_ready || !slice_re_valid;

  // beats still owed to dispatched jobs
  // After a loss of VDD_AG the beats owed to the lost jobs are taken and
  // dropped, so the port stays on a job boundary for the next unmute.
  assign allowance_granted = allowance + (credit_valid ? {1'b0, credit_beats} : 11'd0);
  assign owed_idle = drop ? owed + allowance_granted : owed;
  assign owed_taken = drop ? owed + allowance_granted - 11'd1 : owed - {10'd0, dropping};

  // ready for the next cycle, with and without a beat on this edge, so the
  // late re_valid only selects
  always_comb begin
    if (drop) begin
      ready_idle = owed_idle != 11'd0;
      ready_taken = owed_taken != 11'd0;
    end else if (dropping) begin
      ready_idle = 1'b1;
      ready_taken = owed > 11'd1 || (open && !(spare_valid && !advance) && allowance_granted != 11'd0);
    end else begin
      ready_idle = open && !(spare_valid && !advance) && allowance_granted != 11'd0;
      ready_taken = open && advance && allowance_granted > 11'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allowance <= 11'd0;
      owed <= 11'd0;
      ready_q <= 1'b0;
    end else begin
      if (drop) begin
        allowance <= 11'd0;
      end else begin
        allowance <= allowance_granted - {10'd0, take};
      end
      owed <= accept ? owed_taken : owed_idle;
      ready_q <= accept ? ready_taken : ready_idle;
    end
  end

  // skid pair next to the pins
  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      slice_re_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (advance) begin
        slice_re_valid <= spare_valid || take;
        spare_valid <= 1'b0;
      end else if (take) begin
        spare_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance && spare_valid) begin
      slice_re_data <= spare_data;
    end else if (advance && take) begin
      slice_re_data <= re_data;
    end
    if (!advance && take) begin
      spare_data <= re_data;
    end
  end

endmodule
