// West-edge sample register
module ozona_input_reg (
  input  logic         clk_samp,
  input  logic [143:0] samp_data,
  input  logic         samp_valid,
  output logic [143:0] data_q,
  output logic         valid_q
);

  // No reset and no logic in front, so the west pins see one flop each.
  always_ff @(posedge clk_samp) begin
    data_q <= samp_data;
    valid_q <= samp_valid;
  end

endmodule
