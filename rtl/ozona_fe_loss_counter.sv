// Saturating count of a trio's loss events
module ozona_fe_loss_counter (
  input  logic       clk_samp,
  input  logic       rst,
  input  logic       loss,
  input  logic       clear,
  output logic [7:0] count
);

  always_ff @(posedge clk_samp) begin
    if (rst || clear) begin
      count <= '0;
    end else if (loss && count != 8'hff) begin
      count <= count + 8'd1;
    end
  end

endmodule
