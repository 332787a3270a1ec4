// Scan clock selection at the root of each functional clock
module pws_clock_mux (
  input  logic functional_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clk
);

  logic functional_mode;

  assign functional_mode = ~scan_mode;

  // One AND-OR cell, so that the root of every tree passes two gate stages. Left to synthesis,
  // the mux became an OA222 of three stacked devices, 47 ps at SS. The select is static in both
  // modes, so the mux needs no term against glitches.
  AO22x2_ASAP7_75t_R u_mux (
    .A1(functional_clk),
    .A2(functional_mode),
    .B1(scan_clk),
    .B2(scan_mode),
    .Y(clk)
  );

endmodule
