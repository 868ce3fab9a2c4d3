// clk_qtr half of the register bridge: takes a request, runs one register access, acknowledges
module ozona_bridge_qtr (
  input  logic        clk_qtr,
  input  logic        reset,
  // from and to the hclk half
  input  logic        request,
  input  logic        held_write,
  input  logic [15:0] held_address,
  input  logic [31:0] held_data,
  output logic        acknowledge,
  output logic        ready,
  output logic        response_error,
  output logic [31:0] response_data,
  // register access
  output logic        access,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_data,
  input  logic        access_done,
  input  logic        access_error,
  input  logic [31:0] access_read_data
);

  logic request_sync;
  logic busy;

  // The synchronizer has no reset, so that a request left from before a reset is seen.
  ozona_sync_bit u_request_sync (
    .clock (clk_qtr),
    .reset (1'b0),
    .d     (request),
    .q     (request_sync)
  );

  // The held access is read only while the request is up, when it has been stable for two edges.
  always_ff @(posedge clk_qtr) begin
    if (request_sync && ready && !acknowledge && !busy) begin
      access_write <= held_write;
      access_address <= held_address;
      access_data <= held_data;
    end
  end

  // After a reset the side waits for a low request, so that a request left from before the
  // reset is never served twice. That happens when hclk stops while both halves are in reset.
  always_ff @(posedge clk_qtr) begin
    if (reset) begin
      ready <= 1'b0;
      busy <= 1'b0;
      access <= 1'b0;
      acknowledge <= 1'b0;
      response_error <= 1'b0;
      response_data <= 32'd0;
    end else begin
      access <= 1'b0;
      if (!ready) begin
        ready <= !request_sync;
      end else if (request_sync && !acknowledge && !busy) begin
        busy <= 1'b1;
        access <= 1'b1;
      end else if (busy && access_done) begin
        busy <= 1'b0;
        acknowledge <= 1'b1;
        response_error <= access_error;
        response_data <= access_read_data;
      end else if (acknowledge && !request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

endmodule
