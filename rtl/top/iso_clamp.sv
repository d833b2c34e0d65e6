module iso_clamp (
  input  logic data_in,
  input  logic clamp_n,
  output logic data_out
);

  AND2x2_ASAP7_75t_R u_and (
    .A (data_in),
    .B (clamp_n),
    .Y (data_out)
  );

endmodule
