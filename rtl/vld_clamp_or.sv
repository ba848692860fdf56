// Isolation clamp that forces one switched-domain output to 1.
module vld_clamp_or (
  input  logic data,
  input  logic enable,
  output logic clamped
);

  // Kept as a cell so that synthesis cannot merge the clamp into its load.
  OR2x2_ASAP7_75t_R u_cell (
    .A (data),
    .B (enable),
    .Y (clamped)
  );

endmodule
