// Holds a trio quiet for six cycles after reset or after its enable returns
module ozona_fe_enable_hold (
  input  logic clk_samp,
  input  logic rst,
  input  logic trio_enable,
  output logic hold
);

  // The trio clock stops with the enable, so the six trio stages ahead of the framer keep stale samples. For
  // six edges the trio takes invalid cycles and the framer stays silent, which flushes every one of them.
  logic [2:0] settle;

  always_ff @(posedge clk_samp) begin
    if (rst || !trio_enable) begin
      settle <= 3'd6;
    end else if (settle != 3'd0) begin
      settle <= settle - 3'd1;
    end
  end

  assign hold = settle != 3'd0;

endmodule
