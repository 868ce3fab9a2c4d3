module utilisation_bad (clock, data, out);
  input clock;
  input data;
  output out;
  wire state;

  DFFHQNx1_ASAP7_75t_R flop (.CLK(clock), .D(data), .QN(state));
  INVx1_ASAP7_75t_R inverter (.A(state), .Y(out));
endmodule
