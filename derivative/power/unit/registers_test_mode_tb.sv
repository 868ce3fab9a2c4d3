`timescale 1ps/1ps

// Register block in test mode beside a twin in function mode, on the same random accesses
module registers_test_mode_tb;

  import ozona_pkg::*;

  localparam int MATCHERS = 6;
  localparam int HALF_PS = 5000;
  localparam int CYCLES = 40000;
  localparam int FAILURES_SHOWN = 20;
  localparam int GATED_WORDS = 4 + 4 * MATCHERS;

  logic        clk_qtr = 1'b0;
  logic        rst_qtr = 1'b1;
  logic        access = 1'b0;
  logic        access_write = 1'b0;
  logic [15:0] access_address = '0;
  logic [31:0] access_data = '0;
  deskew_status_t deskew_status = '0;
  trig_event_t trig_event = '0;
  logic        trig_disarm = 1'b0;
  logic [2:0][7:0] loss_count = '0;
  logic [3:0]  realign_events = '0;
  logic [1:0][1:0] bank_state = '0;
  logic        fill_bank = 1'b0;
  logic [1:0][8:0] bank_count = '0;
  logic        record_dropped = 1'b0;
  logic        record_written = 1'b0;
  logic        table_done = 1'b0;
  logic [31:0] table_data = '0;

  // outputs, index 0 in function mode and 1 in test mode
  logic [1:0]       access_done;
  logic [1:0]       access_error;
  logic [1:0][31:0] access_read_data;
  acq_config_t [1:0] acq_config;
  logic [1:0][2:0]  trio_enable;
  trig_config_t [1:0] trig_config;
  matcher_config_t [1:0][MATCHERS-1:0] matcher_config;
  rec_config_t [1:0] rec_config;
  logic [1:0]       loss_clear;
  logic [1:0][2:0]  queue_clear;
  logic [1:0]       table_read;
  logic [1:0]       table_bank;
  logic [1:0][7:0]  table_record;
  logic [1:0][1:0]  table_word;

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    ozona_registers #(
      .MATCHERS (MATCHERS)
    ) dut (
      .clk_qtr          (clk_qtr),
      .rst_qtr          (rst_qtr),
      .test_mode        (copy == 1),
      .access           (access),
      .access_write     (access_write),
      .access_address   (access_address),
      .access_data      (access_data),
      .access_done      (access_done[copy]),
      .access_error     (access_error[copy]),
      .access_read_data (access_read_data[copy]),
      .acq_config       (acq_config[copy]),
      .trio_enable      (trio_enable[copy]),
      .trig_config      (trig_config[copy]),
      .matcher_config   (matcher_config[copy]),
      .rec_config       (rec_config[copy]),
      .loss_clear       (loss_clear[copy]),
      .queue_clear      (queue_clear[copy]),
      .deskew_status    (deskew_status),
      .trig_event       (trig_event),
      .trig_disarm      (trig_disarm),
      .loss_count       (loss_count),
      .realign_events   (realign_events),
      .bank_state       (bank_state),
      .fill_bank        (fill_bank),
      .bank_count       (bank_count),
      .record_dropped   (record_dropped),
      .record_written   (record_written),
      .table_read       (table_read[copy]),
      .table_bank       (table_bank[copy]),
      .table_record     (table_record[copy]),
      .table_word       (table_word[copy]),
      .table_done       (table_done),
      .table_data       (table_data)
    );
  end

  always #(HALF_PS) clk_qtr = !clk_qtr;

  int failures = 0;
  int cycle = 0;
  int writes = 0;

  function automatic void fail(string what);
    failures++;
    if (failures <= FAILURES_SHOWN) begin
      $error("cycle %0d: %s", cycle, what);
      $display("FAIL cycle %0d: %s", cycle, what);
    end
  endfunction

  function automatic logic [127:0] random_bits();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // outputs, compared in the low phase
  always @(negedge clk_qtr) begin
    cycle++;
    if (access_done[0] !== access_done[1] || access_error[0] !== access_error[1])
      fail($sformatf("done %b, error %b", access_done, access_error));
    if (access_read_data[0] !== access_read_data[1])
      fail($sformatf("read data %h in function mode, %h in test mode", access_read_data[0], access_read_data[1]));
    if (acq_config[0] !== acq_config[1] || trio_enable[0] !== trio_enable[1])
      fail($sformatf("acquisition settings %h in function mode, %h in test mode", acq_config[0], acq_config[1]));
    if (trig_config[0] !== trig_config[1])
      fail($sformatf("trigger settings %h in function mode, %h in test mode", trig_config[0], trig_config[1]));
    for (int m = 0; m < MATCHERS; m++) begin
      if (matcher_config[0][m] !== matcher_config[1][m])
        fail($sformatf("matcher %0d settings %h in function mode, %h in test mode", m, matcher_config[0][m],
                       matcher_config[1][m]));
    end
    if (rec_config[0] !== rec_config[1] || loss_clear[0] !== loss_clear[1] || queue_clear[0] !== queue_clear[1])
      fail("record settings or clears differ");
    if ({table_read[0], table_bank[0], table_record[0], table_word[0]}
        !== {table_read[1], table_bank[1], table_record[1], table_word[1]})
      fail("table request differs");
  end

  // gated clocks of the test-mode twin, high in every high phase
  always @(posedge clk_qtr) begin
    #(HALF_PS / 2);
    if (g_copy[1].dut.deskew_set_clock !== 1'b1)
      fail("deskew_set_clock closed in test mode");
    if (g_copy[1].dut.acq_quiet_clock !== 1'b1)
      fail("acq_quiet_clock closed in test mode");
    if (g_copy[1].dut.trig_sets_clock !== 1'b1)
      fail("trig_sets_clock closed in test mode");
    if (g_copy[1].dut.trig_timeout_clock !== 1'b1)
      fail("trig_timeout_clock closed in test mode");
  end

  // writes of each gated word in the function-mode twin, settings words first, then the matcher
  // value and mask words
  int word_writes [GATED_WORDS];

  initial begin
    foreach (word_writes[word])
      word_writes[word] = 0;
  end

  always @(posedge clk_qtr) begin
    if (rst_qtr === 1'b0) begin
      writes += (access && access_write);
      word_writes[0] += g_copy[0].dut.deskew_set_write;
      word_writes[1] += g_copy[0].dut.acq_quiet_write;
      word_writes[2] += g_copy[0].dut.trig_sets_write;
      word_writes[3] += g_copy[0].dut.trig_timeout_write;
    end
  end

  for (genvar word = 0; word < 2 * MATCHERS; word++) begin : g_word
    always @(posedge clk_qtr) begin
      if (rst_qtr === 1'b0) begin
        word_writes[4 + word] += g_copy[0].dut.g_match_value[word].word_write;
        word_writes[4 + 2 * MATCHERS + word] += g_copy[0].dut.g_match_mask[word].word_write;
      end
    end

    always @(posedge clk_qtr) begin
      #(HALF_PS / 2);
      if (g_copy[1].dut.g_match_value[word].match_value_clock !== 1'b1)
        fail($sformatf("match_value_clock of word %0d closed in test mode", word));
      if (g_copy[1].dut.g_match_mask[word].match_mask_clock !== 1'b1)
        fail($sformatf("match_mask_clock of word %0d closed in test mode", word));
    end
  end

  // base registers, matcher words (one matcher past the last) and the record table
  function automatic logic [15:0] random_address();
    int kind;

    kind = $urandom_range(0, 9);
    if (kind < 5)
      return 16'($urandom_range(0, 18) * 4);
    if (kind < 9)
      return 16'(($urandom_range(8, 8 + MATCHERS) << 5) | ($urandom_range(0, 5) << 2));
    return 16'h8000 | 16'($urandom_range(0, 16'h1FFF) & 16'hFFFC);
  endfunction

  initial begin
    int unwritten;

    void'($urandom(7));
    repeat (10) @(posedge clk_qtr);
    rst_qtr <= 1'b0;

    for (int step = 0; step < CYCLES; step++) begin
      @(posedge clk_qtr);
      access <= ($urandom_range(0, 2) == 0);
      access_write <= ($urandom_range(0, 1) == 0);
      access_address <= random_address();
      access_data <= $urandom;
      deskew_status <= deskew_status_t'(random_bits());
      trig_event <= trig_event_t'(random_bits());
      trig_disarm <= ($urandom_range(0, 15) == 0);
      loss_count <= $urandom;
      realign_events <= $urandom;
      bank_state <= $urandom;
      fill_bank <= $urandom;
      bank_count <= $urandom;
      record_dropped <= $urandom;
      record_written <= $urandom;
      table_done <= $urandom;
      table_data <= $urandom;
      rst_qtr <= ($urandom_range(0, 4999) == 0);
    end
    @(negedge clk_qtr);

    // A gated word that was never written would leave its gate's enable untried.
    unwritten = 0;
    foreach (word_writes[word]) begin
      if (word_writes[word] == 0)
        unwritten++;
    end
    if (unwritten != 0)
      fail($sformatf("%0d of %0d gated words never written", unwritten, GATED_WORDS));

    $display("%0d cycles, %0d write cycles out of reset, each gated word written %0d to %0d times", cycle,
             writes, word_writes.min()[0], word_writes.max()[0]);
    if (failures == 0)
      $display("registers_test_mode_tb PASS");
    else
      $display("registers_test_mode_tb FAIL: %0d failed checks", failures);
    $finish;
  end

endmodule
