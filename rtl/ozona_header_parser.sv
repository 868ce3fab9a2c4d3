// Header copies of the packet. Each copy of the trios in use is stored as its words arrive and
// checked against its CRC, and the header is the first good copy in the order trio 0 copy 1,
// trio 0 copy 2, trio 1 copy 1 and so on. We decide from the stored copies together with the
// words of the same cycle, so that a header match travels with that cycle's payload slots.
// When the packet is lost before a copy of higher rank is complete, the missing copy counts
// as not good and the record takes the first good copy, but no header match is made so late.
module ozona_header_parser (
  input  logic                           clk_qtr,
  input  logic                           rst_qtr,
  input  logic                           start,
  input  logic                           finish,
  input  logic [8:0]                     taken,
  input  ozona_pkg::merge_word_t [8:0]   merge_word,
  input  logic [2:0]                     trio_used,
  output logic                           found,
  output logic                           chosen,
  output logic                           fresh,
  output logic [15:0]                    h0,
  output logic [15:0]                    h1,
  output logic [15:0]                    word_total,
  output logic [1:0]                     h2_trio,
  output logic [5:0]                     h2_fine,
  output logic [6:0]                     h2_row,
  output logic                           copies_differ,
  output logic [2:0]                     bad_copies,
  output logic                           complete,
  output logic                           code_error
);

  localparam int COPIES = 6;

  // stored copies, index 2 * trio + copy
  logic [COPIES-1:0][2:0][15:0] copy_word;
  logic [COPIES-1:0][2:0]       copy_got;
  logic [COPIES-1:0][5:0]       copy_fine;
  logic [COPIES-1:0][6:0]       copy_row;

  // words of this cycle
  logic [COPIES-1:0][2:0]       arrive;
  logic [COPIES-1:0][2:0][15:0] arrive_word;
  logic [COPIES-1:0][5:0]       arrive_fine;
  logic [COPIES-1:0][6:0]       arrive_row;
  logic                         arrive_code_error;

  always_comb begin
    arrive = '0;
    arrive_word = '0;
    arrive_fine = '0;
    arrive_row = '0;
    arrive_code_error = 1'b0;
    for (int position = 0; position < 9; position++) begin
      for (int copy = 0; copy < COPIES; copy++) begin
        for (int word = 0; word < 3; word++) begin
          if (taken[position] && merge_word[position].header
              && merge_word[position].trio == 2'(copy / 2)
              && merge_word[position].index == 3'(3 * (copy % 2) + word)) begin
            arrive[copy][word] = 1'b1;
            arrive_word[copy][word] = arrive_word[copy][word] | merge_word[position].data;
            if (word == 2) begin
              arrive_fine[copy] = arrive_fine[copy] | merge_word[position].fine;
              arrive_row[copy] = arrive_row[copy] | merge_word[position].row;
            end
          end
        end
      end
      if (taken[position] && merge_word[position].header && merge_word[position].code_error) begin
        arrive_code_error = 1'b1;
      end
    end
  end

  // store after this cycle
  logic [COPIES-1:0][2:0]       got_next;
  logic [COPIES-1:0][2:0][15:0] word_next;
  logic [COPIES-1:0][5:0]       fine_next;
  logic [COPIES-1:0][6:0]       row_next;

  always_comb begin
    for (int copy = 0; copy < COPIES; copy++) begin
      got_next[copy] = (start ? 3'b000 : copy_got[copy]) | arrive[copy];
      for (int word = 0; word < 3; word++) begin
        word_next[copy][word] = arrive[copy][word] ? arrive_word[copy][word] : copy_word[copy][word];
      end
      fine_next[copy] = arrive[copy][2] ? arrive_fine[copy] : copy_fine[copy];
      row_next[copy] = arrive[copy][2] ? arrive_row[copy] : copy_row[copy];
    end
  end

  // CRC of each copy
  logic [COPIES-1:0] copy_complete;
  logic [COPIES-1:0] copy_good;
  logic [COPIES-1:0] copy_bad;

  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    logic [15:0] crc_h0;
    logic [15:0] crc_h1;

    ozona_crc16_step #(.BYTES(2)) u_crc_h0 (
      .crc_in  (16'hFFFF),
      .data    (word_next[copy][0]),
      .crc_out (crc_h0)
    );

    ozona_crc16_step #(.BYTES(2)) u_crc_h1 (
      .crc_in  (crc_h0),
      .data    (word_next[copy][1]),
      .crc_out (crc_h1)
    );

    assign copy_complete[copy] = trio_used[copy / 2] && (&got_next[copy]);
    assign copy_good[copy] = copy_complete[copy] && crc_h1 == word_next[copy][2];
    assign copy_bad[copy] = copy_complete[copy] && crc_h1 != word_next[copy][2];
  end

  // first good copy
  logic             found_before;
  logic             settled;
  logic             good_seen;
  logic [2:0]       choice;
  logic             blocked;

  assign found_before = found && !start;

  always_comb begin
    settled = 1'b0;
    good_seen = 1'b0;
    choice = 3'd0;
    blocked = 1'b0;
    for (int copy = 0; copy < COPIES; copy++) begin
      if (trio_used[copy / 2] && !good_seen) begin
        if (copy_good[copy]) begin
          settled = !blocked;
          good_seen = 1'b1;
          choice = 3'(copy);
        end else if (!copy_complete[copy]) begin
          blocked = 1'b1;
        end
      end
    end
  end

  logic        choose;
  logic [15:0] chosen_h0;
  logic [15:0] chosen_h1;
  logic [5:0]  chosen_fine;
  logic [6:0]  chosen_row;

  assign choose = (settled || (finish && good_seen)) && !found_before;

  always_comb begin
    chosen_h0 = word_next[0][0];
    chosen_h1 = word_next[0][1];
    for (int copy = 1; copy < COPIES; copy++) begin
      if (choice == 3'(copy)) begin
        chosen_h0 = word_next[copy][0];
        chosen_h1 = word_next[copy][1];
      end
    end
  end

  // Matched word: the latest H2 by aligned row of the copies judged up to the chosen one, the
  // later in the order on a tie. A bad copy that completes after the chosen one holds the
  // choice back, and the trigger can only be released a fixed time after that word.
  logic [2:0] reference;

  always_comb begin
    reference = 3'd0;
    for (int copy = 1; copy < COPIES; copy++) begin
      if (trio_used[copy / 2] && 3'(copy) <= choice && 7'(row_next[copy] - row_next[reference]) < 7'd64) begin
        reference = 3'(copy);
      end
    end
  end

  always_comb begin
    chosen_fine = fine_next[0];
    chosen_row = row_next[0];
    for (int copy = 1; copy < COPIES; copy++) begin
      if (reference == 3'(copy)) begin
        chosen_fine = fine_next[copy];
        chosen_row = row_next[copy];
      end
    end
  end

  // flags over all copies
  logic [15:0] header_h0;
  logic [15:0] header_h1;
  logic        differ_next;
  logic [2:0]  bad_next;

  assign header_h0 = choose ? chosen_h0 : h0;
  assign header_h1 = choose ? chosen_h1 : h1;

  always_comb begin
    differ_next = 1'b0;
    bad_next = 3'd0;
    for (int copy = 0; copy < COPIES; copy++) begin
      if (copy_good[copy] && (word_next[copy][0] != header_h0 || word_next[copy][1] != header_h1)) begin
        differ_next = 1'b1;
      end
      bad_next = bad_next + 3'(copy_bad[copy]);
    end
    if (!(found_before || choose)) begin
      differ_next = 1'b0;
    end
  end

  // data registers
  always_ff @(posedge clk_qtr) begin
    copy_word <= word_next;
    copy_fine <= fine_next;
    copy_row <= row_next;
    if (choose) begin
      h0 <= chosen_h0;
      h1 <= chosen_h1;
      word_total <= 16'((17'(chosen_h1) + 17'd1) >> 1);
      h2_trio <= 2'(reference / 3'd2);
      h2_fine <= chosen_fine;
      h2_row <= chosen_row;
    end
  end

  // control registers
  always_ff @(posedge clk_qtr) begin
    if (rst_qtr) begin
      copy_got <= '0;
      found <= 1'b0;
      chosen <= 1'b0;
      fresh <= 1'b0;
      copies_differ <= 1'b0;
      bad_copies <= 3'd0;
      complete <= 1'b0;
      code_error <= 1'b0;
    end else begin
      copy_got <= got_next;
      found <= found_before || choose;
      chosen <= choose;
      fresh <= settled && !found_before;
      copies_differ <= differ_next;
      bad_copies <= bad_next;
      complete <= &(copy_complete | ~{trio_used[2], trio_used[2], trio_used[1], trio_used[1], trio_used[0], trio_used[0]});
      code_error <= (code_error && !start) || arrive_code_error;
    end
  end

endmodule
