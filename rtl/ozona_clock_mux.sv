// Test bypass of one clock: bypass = 1 selects bypass_clock
module ozona_clock_mux (
  input  logic clock,
  input  logic bypass_clock,
  input  logic bypass,
  output logic clock_out
);

  logic functional;

  assign functional = ~bypass;

  // The cell is instantiated so that the constraints can name its output pin.
  AO22x2_ASAP7_75t_L u_cell (
    .Y  (clock_out),
    .A1 (clock),
    .A2 (functional),
    .B1 (bypass_clock),
    .B2 (bypass)
  );

endmodule
