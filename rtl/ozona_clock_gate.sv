// Clock gate, open while enabled, while its domain is in reset, and in test
module ozona_clock_gate (
  input  logic clock,
  input  logic enable,
  input  logic reset,
  input  logic test,
  output logic gated_clock
);

  logic open_gate;

  assign open_gate = enable | reset;

  ICGx2_ASAP7_75t_L u_cell (
    .GCLK (gated_clock),
    .ENA  (open_gate),
    .SE   (test),
    .CLK  (clock)
  );

endmodule
