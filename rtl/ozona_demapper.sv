// Radix-5 demapper: seven symbols to one 16-bit word and a code-error flag, in two stages
module ozona_demapper (
  input  logic        clk,
  input  logic [20:0] symbols,
  output logic [15:0] word,
  output logic        code_error
);

  // Symbols are 0 to 4. The sums are sized for 7 as well, so that a stray value still
  // ends as a code error and not as a wrapped word.
  logic [17:0] leading;
  logic [10:0] trailing;
  logic [17:0] value;

  // first three digits, last four digits
  always_ff @(posedge clk) begin
    leading <= 18'(symbols[20:18]) * 18'd15625 + 18'(symbols[17:15]) * 18'd3125
               + 18'(symbols[14:12]) * 18'd625;
    trailing <= 11'(symbols[11:9]) * 11'd125 + 11'(symbols[8:6]) * 11'd25
                + 11'(symbols[5:3]) * 11'd5 + 11'(symbols[2:0]);
  end

  assign value = leading + 18'(trailing);

  always_ff @(posedge clk) begin
    word <= value[15:0];
    code_error <= value[17:16] != 2'd0;
  end

endmodule
