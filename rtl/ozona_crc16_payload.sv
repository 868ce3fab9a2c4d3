// Payload CRC of the packet, nine positions a cycle. The positions that count are taken with
// both bytes in one chain of word steps. An odd word count ends the packet's bytes with the
// low byte of one more position, which is a single byte step on the chain's value there.
module ozona_crc16_payload (
  input  logic              clk_qtr,
  input  logic              rst_qtr,
  input  logic              start,
  input  logic [8:0][15:0]  words,
  input  logic [8:0]        full_word,
  input  logic [8:0]        odd_byte,
  output logic [15:0]       crc
);

  logic [9:0][15:0] chain;
  logic [8:0][15:0] stepped;
  logic [15:0]      picked;
  logic [7:0]       odd_data;
  logic [15:0]      odd_crc;

  // word steps
  assign chain[0] = start ? 16'hFFFF : crc;

  for (genvar position = 0; position < 9; position++) begin : g_step
    ozona_crc16_step #(.BYTES(2)) u_step (
      .crc_in  (chain[position]),
      .data    (words[position]),
      .crc_out (stepped[position])
    );

    assign chain[position + 1] = full_word[position] ? stepped[position] : chain[position];
  end

  // last odd byte
  always_comb begin
    picked = 16'h0000;
    odd_data = 8'h00;
    for (int position = 0; position < 9; position++) begin
      if (odd_byte[position]) begin
        picked = picked | chain[position];
        odd_data = odd_data | words[position][7:0];
      end
    end
  end

  ozona_crc16_step #(.BYTES(1)) u_odd (
    .crc_in  (picked),
    .data    (odd_data),
    .crc_out (odd_crc)
  );

  always_ff @(posedge clk_qtr) begin
    if (rst_qtr) begin
      crc <= 16'hFFFF;
    end else begin
      crc <= (odd_byte != '0) ? odd_crc : chain[9];
    end
  end

endmodule
