module oqb_clock_mux (
  input  logic clk,
  input  logic scan_clk,
  input  logic test_mode,
  output logic core_clk
);

  logic test_mode_n;

  // the select is static in each mode, so a plain and-or select is enough
  INVx1_ASAP7_75t_R u_select_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x2_ASAP7_75t_R u_select (
    .A1 (clk),
    .A2 (test_mode_n),
    .B1 (scan_clk),
    .B2 (test_mode),
    .Y  (core_clk)
  );

endmodule
