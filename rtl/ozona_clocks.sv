// We divide clk_samp with a two-bit counter that has no reset. clk_qtr is its inverted high bit and
// clk_half its inverted low bit, so both rise together on every fourth clk_samp edge. div_sync loads
// the replica phase counter. While running, the divider holds at 3 (both clocks low) while it
// disagrees with the replica, so a divided cycle can be stretched but never shortened. Each trio's
// front-end clock has its own gate.
module ozona_clocks (
  input  logic       clk_samp,
  input  logic       hclk,
  input  logic       div_sync,
  input  logic       test_mode,
  input  logic       rst_samp,
  input  logic [2:0] trio_enable,
  output logic       clk_half,
  output logic       clk_qtr,
  output logic       hclk_muxed,
  output logic [1:0] samp_phase,
  output logic [2:0] clk_trio
);

  // replica phase counter
  logic [1:0] replica;

  always_ff @(posedge clk_samp) begin
    if (div_sync) begin
      replica <= 2'd3;
    end else begin
      replica <= replica + 2'd1;
    end
  end

  assign samp_phase = replica;

  // divider
  logic half_raw;
  logic qtr_raw;
  logic count0;
  logic count1;
  logic hold;
  logic next0;
  logic next1;

  assign count0 = ~half_raw;
  assign count1 = ~qtr_raw;
  logic sync_seen;
  logic load;

  // div_sync is registered on the clock tree first, so that no port feeds the divider flops,
  // which are clocked ahead of the tree.
  always_ff @(posedge clk_samp) begin
    sync_seen <= div_sync;
  end

  // A div_sync during reset loads the divider at 0 one edge later, on the replica's grid. Nothing
  // is clocked out of reset then, so a short divided cycle does no harm, and the divider's
  // power-up state is cleared.
  assign load = sync_seen & rst_samp;
  assign hold = count0 & count1 & ~(replica[0] & replica[1]);
  assign next0 = ~load & (hold | ~count0);
  assign next1 = ~load & (hold | (count1 ^ count0));

  // The divider flops take clk_samp from the pin, ahead of its tree, and drive only the muxes.
  DFFHQNx1_ASAP7_75t_L u_div0 (
    .QN  (half_raw),
    .D   (next0),
    .CLK (clk_samp)
  );

  DFFHQNx1_ASAP7_75t_L u_div1 (
    .QN  (qtr_raw),
    .D   (next1),
    .CLK (clk_samp)
  );

  // bypass muxes
  ozona_clock_mux u_half_mux (
    .clock        (half_raw),
    .bypass_clock (clk_samp),
    .bypass       (test_mode),
    .clock_out    (clk_half)
  );

  ozona_clock_mux u_qtr_mux (
    .clock        (qtr_raw),
    .bypass_clock (clk_samp),
    .bypass       (test_mode),
    .clock_out    (clk_qtr)
  );

  ozona_clock_mux u_hclk_mux (
    .clock        (hclk),
    .bypass_clock (clk_samp),
    .bypass       (test_mode),
    .clock_out    (hclk_muxed)
  );

  // Trio gates stay open for 15 clk_samp cycles after their enable falls, so that the front
  // end sees the disable and empties its pipeline before its clock stops.
  logic [2:0][3:0] drain;
  logic [2:0] gate_enable;

  always_ff @(posedge clk_samp) begin
    for (int trio = 0; trio < 3; trio++) begin
      if (rst_samp || trio_enable[trio]) begin
        drain[trio] <= 4'd15;
      end else if (drain[trio] != 4'd0) begin
        drain[trio] <= drain[trio] - 4'd1;
      end
    end
  end

  always_comb begin
    for (int trio = 0; trio < 3; trio++) begin
      gate_enable[trio] = trio_enable[trio] || (drain[trio] != 4'd0);
    end
  end

  ozona_clock_gate u_trio0_gate (
    .clock       (clk_samp),
    .enable      (gate_enable[0]),
    .reset       (rst_samp),
    .test        (test_mode),
    .gated_clock (clk_trio[0])
  );

  ozona_clock_gate u_trio1_gate (
    .clock       (clk_samp),
    .enable      (gate_enable[1]),
    .reset       (rst_samp),
    .test        (test_mode),
    .gated_clock (clk_trio[1])
  );

  ozona_clock_gate u_trio2_gate (
    .clock       (clk_samp),
    .enable      (gate_enable[2]),
    .reset       (rst_samp),
    .test        (test_mode),
    .gated_clock (clk_trio[2])
  );

endmodule
