// Isolation clamp that forces one switched-domain output to 0.
module vld_clamp_and (
  input  logic data,
  input  logic enable_n,
  output logic clamped
);

  // Kept as a cell so that synthesis cannot merge the clamp into its load.
  AND2x2_ASAP7_75t_R u_cell (
    .A (data),
    .B (enable_n),
    .Y (clamped)
  );

endmodule
