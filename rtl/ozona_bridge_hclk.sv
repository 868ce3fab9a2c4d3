// hclk half of the register bridge: holds one access and runs the four-phase handshake
module ozona_bridge_hclk (
  input  logic        hclk,
  input  logic        reset,
  // from the AHB slave
  input  logic        start,
  input  logic        write,
  input  logic [15:0] address,
  input  logic [31:0] write_data,
  output logic        ready,
  output logic        idle,
  output logic        done,
  output logic        error,
  output logic [31:0] read_data,
  // to and from the clk_qtr half
  output logic        request,
  output logic        held_write,
  output logic [15:0] held_address,
  output logic [31:0] held_data,
  input  logic        acknowledge,
  input  logic        far_ready,
  input  logic        response_error,
  input  logic [31:0] response_data
);

  logic acknowledge_sync;
  logic far_ready_sync;

  // The synchronizers run through the reset and show the clk_qtr side as it is at the release.
  ozona_sync_bit u_acknowledge_sync (
    .clock (hclk),
    .reset (1'b0),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  ozona_sync_bit u_ready_sync (
    .clock (hclk),
    .reset (1'b0),
    .d     (far_ready),
    .q     (far_ready_sync)
  );

  // The held access has no reset, so that an access caught by the clk_qtr side while hresetn
  // falls still carries its own address and data.
  always_ff @(posedge hclk) begin
    if (start && !reset) begin
      held_write <= write;
      held_address <= address;
      held_data <= write_data;
    end
  end

  // handshake
  always_ff @(posedge hclk) begin
    if (reset) begin
      request <= 1'b0;
      done <= 1'b0;
      error <= 1'b0;
      read_data <= 32'd0;
    end else begin
      done <= 1'b0;
      if (start) begin
        request <= 1'b1;
      end else if (request && acknowledge_sync) begin
        request <= 1'b0;
        done <= 1'b1;
        error <= response_error;
        read_data <= response_data;
      end
    end
  end

  assign ready = far_ready_sync && !reset;
  assign idle = !request && !acknowledge_sync;

endmodule
