// One matcher, a masked compare on the header key once per packet (mode 1) or on the
// four-word window of every payload slot (mode 2)
module ozona_matcher (
  input  logic                         clk_qtr,
  input  logic                         rst_qtr,
  input  ozona_pkg::matcher_config_t   settings,
  input  logic [11:0][15:0]            window,
  input  logic [8:0]                   window_valid,
  input  logic                         header_fresh,
  input  logic [31:0]                  header_key,
  output logic                         header_match,
  output logic [8:0]                   slot_match
);

  // bits that must be one and bits that must be zero
  logic [63:0] want_one;
  logic [63:0] want_zero;

  assign want_one = settings.mask & settings.value;
  assign want_zero = settings.mask & ~settings.value;

  // word compares, slot s window in words s to s + 3
  logic [8:0][3:0] word_hit;
  logic [8:0]      window_hit;
  logic            key_hit;

  always_comb begin
    for (int slot = 0; slot < 9; slot++) begin
      for (int part = 0; part < 4; part++) begin
        word_hit[slot][part] = ((window[slot + part] & want_zero[16 * part +: 16])
                                | (~window[slot + part] & want_one[16 * part +: 16])) == 16'h0000;
      end
      window_hit[slot] = &word_hit[slot];
    end
  end

  assign key_hit = (({32'h0, header_key} ^ settings.value) & settings.mask) == 64'h0;

  always_ff @(posedge clk_qtr) begin
    if (rst_qtr) begin
      header_match <= 1'b0;
      slot_match <= '0;
    end else begin
      header_match <= settings.mode == 2'd1 && header_fresh && key_hit;
      slot_match <= (settings.mode == 2'd2) ? (window_valid & window_hit) : 9'd0;
    end
  end

endmodule
