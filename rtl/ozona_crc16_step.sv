// CRC-16 update over one or two bytes, low byte first, reflected polynomial 0x8408
module ozona_crc16_step #(
  parameter int BYTES = 2
) (
  input  logic [15:0]          crc_in,
  input  logic [8*BYTES-1:0]   data,
  output logic [15:0]          crc_out
);

  logic [15:0] crc;
  logic        feedback;

  always_comb begin
    crc = crc_in;
    feedback = 1'b0;
    for (int bit_index = 0; bit_index < 8 * BYTES; bit_index++) begin
      feedback = crc[0] ^ data[bit_index];
      crc = {1'b0, crc[15:1]};
      if (feedback) begin
        crc = crc ^ 16'h8408;
      end
    end
    crc_out = crc;
  end

endmodule
