// Reset synchronizer: asynchronous assertion, release two edges after release_in is seen
module ozona_reset_sync (
  input  logic clock,
  input  logic reset_n,
  input  logic release_in,
  output logic reset
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= release_in;
      stage2 <= stage1;
    end
  end

  assign reset = ~stage2;

endmodule
