module handshake_flag (
  input  logic clk,
  input  logic rst_in_n,
  input  logic flag_next,
  output logic flag
);

  logic stage_n;

  // A port's valid or ready, cleared by the reset input without a clock, so no transfer
  // completes once the reset falls. The flag rises only after its own synchronizer stage
  // has released, and keep stops synthesis from sharing that stage between ports.
  (* keep *)
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage_n <= 1'b0;
      flag <= 1'b0;
    end else begin
      stage_n <= 1'b1;
      flag <= flag_next && stage_n;
    end
  end

endmodule
