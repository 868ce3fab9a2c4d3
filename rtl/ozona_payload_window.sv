// Payload words for the matchers. The lane merge gives the words of a cycle as a prefix of
// the nine positions, header words ahead of payload words, so a payload word at position p
// finds the three words before it at positions p - 1 to p - 3 or among the last three words
// of the previous cycle. We keep those three words ahead of the nine positions, and slot p
// then has its four-word window in words p to p + 3. A window whose newest word is payload
// word 3 or later never reaches back into the header. The window register is kept in COPIES
// equal copies so that each copy drives only a few matchers. Synthesis keeps the registers
// of the design as written, so the copies stay apart.
module ozona_payload_window #(
  parameter int COPIES = 2
) (
  input  logic                            clk_qtr,
  input  logic                            rst_qtr,
  input  logic                            start,
  input  logic [8:0]                      accept,
  input  ozona_pkg::merge_word_t [8:0]    merge_word,
  output logic [COPIES-1:0][11:0][15:0]   window,
  output logic [8:0]                      slot_payload,
  output logic [3:0]                      slot_payload_count,
  output logic [3:0]                      payload_start,
  output logic [16:0]                     first_index,
  output logic [8:0][5:0]                 slot_fine,
  output logic [8:0][6:0]                 slot_row,
  output logic [8:0][1:0]                 slot_trio,
  output logic [8:0]                      slot_code_error
);

  // words and payload words of this cycle
  logic [3:0] word_count;
  logic [3:0] payload_count;
  logic [3:0] first_payload;
  logic [3:0] slot_words;

  always_comb begin
    word_count = 4'd0;
    payload_count = 4'd0;
    first_payload = 4'd9;
    for (int position = 8; position >= 0; position--) begin
      if (merge_word[position].valid) begin
        word_count = word_count + 4'd1;
      end
      if (accept[position]) begin
        payload_count = payload_count + 4'd1;
        first_payload = 4'(position);
      end
    end
  end

  // last three words so far
  logic [2:0][15:0] carry_next;

  always_comb begin
    carry_next = window[0][2:0];
    for (int shift = 1; shift < 10; shift++) begin
      if (slot_words == 4'(shift)) begin
        for (int word = 0; word < 3; word++) begin
          carry_next[word] = window[0][shift + word];
        end
      end
    end
  end

  // index of the first payload word of the cycle
  logic [17:0] index_sum;

  assign index_sum = 18'(first_index) + 18'(slot_payload_count);

  // window copies
  always_ff @(posedge clk_qtr) begin
    for (int copy = 0; copy < COPIES; copy++) begin
      window[copy][2:0] <= carry_next;
      for (int position = 0; position < 9; position++) begin
        window[copy][3 + position] <= merge_word[position].data;
      end
    end
    for (int position = 0; position < 9; position++) begin
      slot_fine[position] <= merge_word[position].fine;
      slot_row[position] <= merge_word[position].row;
      slot_trio[position] <= merge_word[position].trio;
      slot_code_error[position] <= merge_word[position].code_error;
    end
  end

  always_ff @(posedge clk_qtr) begin
    if (rst_qtr) begin
      slot_words <= 4'd0;
      slot_payload <= '0;
      slot_payload_count <= 4'd0;
      payload_start <= 4'd0;
      first_index <= 17'd0;
    end else begin
      slot_words <= word_count;
      slot_payload <= accept;
      slot_payload_count <= payload_count;
      payload_start <= first_payload;
      if (start) begin
        first_index <= 17'd0;
      end else if (index_sum[17]) begin
        first_index <= 17'h1FFFF;
      end else begin
        first_index <= index_sum[16:0];
      end
    end
  end

  // order of the merge's words
  logic [8:0] valid;
  logic [8:0] header_late;

  always_comb begin
    for (int position = 0; position < 9; position++) begin
      valid[position] = merge_word[position].valid;
      header_late[position] = 1'b0;
      for (int earlier = 0; earlier < position; earlier++) begin
        if (accept[earlier] && merge_word[position].valid && merge_word[position].header) begin
          header_late[position] = 1'b1;
        end
      end
    end
  end

  words_form_prefix: assert property (@(posedge clk_qtr) disable iff (rst_qtr) (valid & (valid + 9'd1)) == 9'd0);
  header_before_payload: assert property (@(posedge clk_qtr) disable iff (rst_qtr) header_late == '0);

endmodule
