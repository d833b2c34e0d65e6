module iso_clamp (
  input  logic data_in,
  input  logic clamp_n,
  output logic data_out
);

  // Keep the clamp even where the top leaves its output unread (the candidate
  // index and last flag of slices 4 to 7), so that every north output stays
  // isolated.
  (* keep *)
  AND2x2_ASAP7_75t_R u_and (
    .A (data_in),
    .B (clamp_n),
    .Y (data_out)
  );

endmodule
