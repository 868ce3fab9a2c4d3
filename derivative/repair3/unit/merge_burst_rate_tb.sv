// Bursts back to back at the top symbol rate, through the lane merge and ozona_trigger
`timescale 1ps/1ps

module merge_burst_rate_tb;

  import ozona_pkg::*;

  localparam int PERIOD_PS = 3764;
  localparam int ROWS = 24000;
  localparam int SUBCYCLES = 4 * ROWS;
  localparam int READ_LAG = 6;
  localparam int RESET_CYCLES = 4;
  localparam int PHASE_GAP = 40;
  localparam int GROUP_GAP = 12;
  localparam int DRAIN_ROWS = 60;
  localparam int MAX_WORDS = 12;
  localparam int ROUNDS = 2;
  localparam int FAILURES_SHOWN = 8;
  localparam int MATCHERS = 6;

  // group kinds by words per trio, UI and header
  localparam int KINDS = 4 * (MAX_WORDS + 1);

  // check classes, each with its own share of FAIL lines
  localparam int FRAMING = 0;
  localparam int WORDS = 1;
  localparam int STARTS = 2;
  localparam int RECORDS = 3;

  logic clk_qtr = 1'b0;

  always #(PERIOD_PS / 2) clk_qtr = !clk_qtr;

  logic               rst_qtr = 1'b1;
  logic               resync = 1'b0;
  logic [1:0]         lanes = 2'd1;
  logic [57:0]        qtr_cycle = '0;
  deskew_row_t [2:0]  row = '0;
  merge_word_t [8:0]  merge_word;
  merge_start_t       merge_start;
  logic               merge_lost;
  logic               align_error;

  // The deskew delays are 0, so trio 0's own cycle is the aligned cycle.
  ozona_lane_merge dut (
    .clk_qtr     (clk_qtr),
    .rst_qtr     (rst_qtr),
    .test_mode   (1'b0),
    .resync      (resync),
    .locked      (1'b1),
    .lanes       (lanes),
    .qtr_cycle   (qtr_cycle),
    .delay_trio0 (7'd0),
    .row         (row),
    .merge_word  (merge_word),
    .merge_start (merge_start),
    .merge_lost  (merge_lost),
    .align_error (align_error)
  );

  // trigger side as the block wires it, with every matcher off
  logic               trig_valid;
  logic [5:0]         trig_pos;
  logic [3:0]         trig_src;
  trig_event_t        trig_event;
  logic               trig_disarm;
  logic               record_valid;
  logic [127:0]       record_data;

  ozona_trigger #(.MATCHERS(MATCHERS)) u_trigger (
    .clk_qtr        (clk_qtr),
    .rst_qtr        (rst_qtr),
    .test_mode      (1'b0),
    .qtr_cycle      (qtr_cycle),
    .merge_word     (merge_word),
    .merge_start    (merge_start),
    .merge_lost     (merge_lost),
    .lanes          (lanes),
    .deskew_delay   ('0),
    .trig_config    ('0),
    .matcher_config ('0),
    .trig_valid     (trig_valid),
    .trig_pos       (trig_pos),
    .trig_src       (trig_src),
    .trig_event     (trig_event),
    .trig_disarm    (trig_disarm),
    .record_valid   (record_valid),
    .record_data    (record_data)
  );

  // line events by trio and clk_samp cycle (sub-cycle) of the aligned time
  bit          sync_at [3][SUBCYCLES];
  bit          loss_at [3][SUBCYCLES];
  bit          word_at [3][SUBCYCLES];
  logic [3:0]  phase_at [3][SUBCYCLES];
  logic [15:0] data_at [3][SUBCYCLES];

  // settings by aligned row
  logic [1:0]  lanes_of [ROWS];
  bit          resync_at [ROWS];
  deskew_row_t row_table [ROWS][3];

  // bursts in order, with their words in packet order and the record they give
  typedef struct {
    int           kind;
    int           group;
    int           number;
    int           sync_sample;
    bit           starts;
    int           words;
    logic [15:0]  data [3 * MAX_WORDS];
    logic [1:0]   trio [3 * MAX_WORDS];
    int           sample [3 * MAX_WORDS];
    logic [127:0] record;
  } burst_t;

  burst_t expected_starts [$];
  burst_t expected_records [$];

  string group_name [$];
  int    bursts_made [KINDS];
  int    packets_made [KINDS];
  int    starts_seen [KINDS];
  int    records_seen [KINDS];

  string class_name [4] = '{"framing", "words", "starts", "records"};
  int    class_failures [4];

  int next_sample = 64 * 20;
  int phase_row = 0;
  int failures = 0;
  int checks = 0;

  function automatic void check(input bit condition, input int check_class, input string what);
    checks++;
    if (!condition) begin
      failures++;
      class_failures[check_class]++;
      if (class_failures[check_class] <= FAILURES_SHOWN) begin
        $display("FAIL %s", what);
      end
    end
  endfunction

  function automatic int kind_of(input int word_count, input bit mixed, input bit good_header);
    return 4 * word_count + 2 * int'(mixed) + int'(good_header);
  endfunction

  function automatic string kind_name(input int kind);
    return $sformatf("%0d word(s), UI %s%s", kind / 4, kind % 4 >= 2 ? "4 or 5" : "4",
                     kind % 2 == 1 ? ", good header" : "");
  endfunction

  function automatic string describe(input burst_t burst);
    return $sformatf("burst %0d of group %0d (%s) at row %0d fine %0d", burst.number, burst.group,
                     group_name[burst.group], burst.sync_sample / 64, burst.sync_sample % 64);
  endfunction

  // CRC-16 of H0 and H1, reflected 0x8408 from 0xFFFF, low byte first
  function automatic logic [15:0] header_crc(input logic [15:0] h0, input logic [15:0] h1);
    logic [31:0] stream;
    logic [15:0] crc;
    stream = {h1, h0};
    crc = 16'hFFFF;
    for (int index = 0; index < 32; index++) begin
      if (crc[0] ^ stream[index]) begin
        crc = (crc >> 1) ^ 16'h8408;
      end else begin
        crc = crc >> 1;
      end
    end
    return crc;
  endfunction

  function automatic bit copy_good(input logic [15:0] trio_words [3][MAX_WORDS], input int trio, input int copy);
    return trio_words[trio][3 * copy + 2] == header_crc(trio_words[trio][3 * copy], trio_words[trio][3 * copy + 1]);
  endfunction

  // stimulus placement
  function automatic void put_sync(input int trio, input int sample);
    int subcycle;
    subcycle = sample / 16;
    if (sync_at[trio][subcycle] || word_at[trio][subcycle]) begin
      $fatal(1, "testbench placed a sync word on another item of trio %0d", trio);
    end
    if (sync_at[trio][subcycle ^ 1]) begin
      $fatal(1, "testbench placed two sync words in one clk_half cycle of trio %0d", trio);
    end
    sync_at[trio][subcycle] = 1;
    phase_at[trio][subcycle] = 4'(sample % 16);
  endfunction

  function automatic void put_word(input int trio, input int sample, input logic [15:0] data);
    int subcycle;
    subcycle = sample / 16;
    if (sync_at[trio][subcycle] || word_at[trio][subcycle]) begin
      $fatal(1, "testbench placed a word on another item of trio %0d", trio);
    end
    word_at[trio][subcycle] = 1;
    phase_at[trio][subcycle] = 4'(sample % 16);
    data_at[trio][subcycle] = data;
  endfunction

  function automatic void put_loss(input int trio, input int subcycle);
    loss_at[trio][subcycle] = 1;
  endfunction

  function automatic int unit_interval(input bit mixed);
    return mixed ? $urandom_range(5, 4) : 4;
  endfunction

  // Trio words of one burst, drawn independently on each trio. A complete copy that passes its
  // CRC by chance is drawn again, because a header would let a short or complete long packet
  // end before its loss. The good header is a long packet whose footer lies beyond the burst.
  function automatic void make_words(input int lane_count, input int word_count, input bit good_header,
                                     output logic [15:0] trio_words [3][MAX_WORDS]);
    for (int trio = 0; trio < 3; trio++) begin
      for (int word = 0; word < MAX_WORDS; word++) begin
        trio_words[trio][word] = 16'($urandom());
      end
    end
    if (good_header) begin
      trio_words[0][0] = {2'($urandom()), 6'($urandom_range(63, 16)), 6'b000000, 2'($urandom())};
      trio_words[0][1] = 16'($urandom_range(65535, 64));
      trio_words[0][2] = header_crc(trio_words[0][0], trio_words[0][1]);
    end
    for (int trio = 0; trio < lane_count; trio++) begin
      for (int copy = 0; copy < 2; copy++) begin
        if (!(good_header && trio == 0 && copy == 0)) begin
          while (copy_good(trio_words, trio, copy)) begin
            trio_words[trio][3 * copy + 2] = 16'($urandom());
          end
        end
      end
    end
  endfunction

  // Record of a burst cut by its loss: the first good copy among the complete ones, and the
  // count of the complete bad ones.
  function automatic logic [127:0] make_record(input int sync_sample, input int lane_count, input int word_count,
                                               input logic [15:0] trio_words [3][MAX_WORDS]);
    logic [127:0] record;
    bit           found;
    int           bad;
    record = '0;
    record[63:0] = 64'(sync_sample);
    found = 0;
    bad = 0;
    for (int trio = 0; trio < lane_count; trio++) begin
      for (int copy = 0; copy < 2; copy++) begin
        if (word_count >= 3 * copy + 3) begin
          if (!copy_good(trio_words, trio, copy)) begin
            bad++;
          end else if (!found) begin
            found = 1;
            record[79:64] = trio_words[trio][3 * copy];
            record[95:80] = trio_words[trio][3 * copy + 1];
            record[112] = 1'b1;
          end
        end
      end
    end
    record[116:114] = 3'(bad);
    record[118] = 1'b1;
    return record;
  endfunction

  // A phase starts after a resync with its lanes setting.
  function automatic void begin_phase(input int lane_count);
    int first_row;
    first_row = next_sample / 64 + 1;
    for (int index = first_row; index < first_row + PHASE_GAP; index++) begin
      lanes_of[index] = 2'(lane_count);
    end
    resync_at[first_row + PHASE_GAP / 2] = 1;
    resync_at[first_row + PHASE_GAP / 2 + 1] = 1;
    phase_row = first_row + PHASE_GAP;
    next_sample = 64 * phase_row + $urandom_range(63, 0);
  endfunction

  function automatic void end_phase();
    int last_row;
    last_row = next_sample / 64;
    for (int index = phase_row; index < last_row; index++) begin
      lanes_of[index] = lanes_of[phase_row - 1];
    end
  endfunction

  // One group of bursts on lane_count trios, each a sync word and word_count words of seven
  // symbols. A symbol's second state is sampled two samples after its UI boundary, and the
  // burst ends with the clk_samp cycle after its last boundary, which has none. The next burst's
  // first boundary comes in the first samples of the cycle after that.
  function automatic void add_group(input int lane_count, input int word_count, input bit mixed,
                                    input bit good_header, input int bursts);
    int          kind;
    int          group;
    int          boundary;
    int          symbol_sample [7 * (MAX_WORDS + 1) + 1];
    logic [15:0] trio_words [3][MAX_WORDS];
    burst_t      burst;
    burst_t      made [$];
    kind = kind_of(word_count, mixed, good_header);
    group = group_name.size();
    group_name.push_back($sformatf("%0d trio(s), %s, %0d bursts", lane_count, kind_name(kind), bursts));
    for (int number = 0; number < bursts; number++) begin
      boundary = next_sample;
      for (int symbol = 1; symbol <= 7 * (word_count + 1); symbol++) begin
        boundary = boundary + unit_interval(mixed);
        symbol_sample[symbol] = boundary + 2;
      end
      make_words(lane_count, word_count, good_header, trio_words);

      burst = '{default: 0};
      burst.kind = kind;
      burst.group = group;
      burst.number = number;
      burst.sync_sample = symbol_sample[7];
      burst.starts = 1;
      burst.words = lane_count * word_count;
      for (int trio = 0; trio < lane_count; trio++) begin
        put_sync(trio, symbol_sample[7]);
        for (int word = 0; word < word_count; word++) begin
          put_word(trio, symbol_sample[7 * (word + 2)], trio_words[trio][word]);
          burst.data[word * lane_count + trio] = trio_words[trio][word];
          burst.trio[word * lane_count + trio] = 2'(trio);
          burst.sample[word * lane_count + trio] = symbol_sample[7 * (word + 2)];
        end
        put_loss(trio, boundary / 16 + 1);
      end
      burst.record = make_record(burst.sync_sample, lane_count, word_count, trio_words);
      made.push_back(burst);
      next_sample = 16 * (boundary / 16 + 2) + $urandom_range(3, 0);
    end

    // A row carries one sync word per trio, so of two sync-only bursts whose sync words end in
    // one row only the second starts a packet.
    for (int number = 0; number < bursts; number++) begin
      if (number + 1 < bursts && made[number].sync_sample / 64 == made[number + 1].sync_sample / 64) begin
        made[number].starts = 0;
      end
      bursts_made[kind]++;
      if (made[number].starts) begin
        expected_starts.push_back(made[number]);
        expected_records.push_back(made[number]);
        packets_made[kind]++;
      end
    end
    next_sample = 64 * (next_sample / 64 + GROUP_GAP) + $urandom_range(63, 0);
  endfunction

  // Rows as the row reader gives them: words tagged with the burst they follow, the last sync
  // word of the row, and the burst state after the rows before. Within a sub-cycle a word comes
  // first, then a sync word, then a loss.
  function automatic void build_rows();
    logic [2:0] burst [3];
    bit         in_burst_now [3];
    for (int trio = 0; trio < 3; trio++) begin
      burst[trio] = 3'd0;
      in_burst_now[trio] = 0;
    end
    for (int index = 0; index < ROWS; index++) begin
      for (int trio = 0; trio < 3; trio++) begin
        deskew_row_t value;
        int          slot;
        if (resync_at[index]) begin
          burst[trio] = 3'd0;
          in_burst_now[trio] = 0;
        end
        value = '0;
        value.burst = burst[trio];
        value.in_burst = in_burst_now[trio];
        value.sync_burst = burst[trio];
        slot = 0;
        for (int subcycle = 0; subcycle < 4; subcycle++) begin
          int at;
          at = 4 * index + subcycle;
          if (word_at[trio][at]) begin
            if (slot == 3) begin
              $fatal(1, "testbench placed four words in row %0d of trio %0d", index, trio);
            end
            value.word[slot].valid = in_burst_now[trio];
            value.word[slot].burst = burst[trio];
            value.word[slot].fine = {2'(subcycle), phase_at[trio][at]};
            value.word[slot].data = data_at[trio][at];
            slot++;
          end
          if (sync_at[trio][at]) begin
            burst[trio] = burst[trio] + 3'd1;
            in_burst_now[trio] = 1;
            value.sync = 1'b1;
            value.sync_burst = burst[trio];
            value.sync_fine = {2'(subcycle), phase_at[trio][at]};
          end
          if (loss_at[trio][at]) begin
            in_burst_now[trio] = 0;
          end
        end
        row_table[index][trio] = resync_at[index] ? deskew_row_t'('0) : value;
      end
    end
  endfunction

  // drive: aligned row r is on the row inputs in clk_qtr cycle r + READ_LAG
  int cycle = 0;

  always @(posedge clk_qtr) begin
    int                aligned;
    deskew_row_t [2:0] rows;
    #(PERIOD_PS / 4);
    cycle = cycle + 1;
    aligned = cycle - READ_LAG;
    qtr_cycle = 58'(cycle);
    rst_qtr = cycle < RESET_CYCLES;
    rows = '0;
    resync = 1'b0;
    if (aligned >= 0 && aligned < ROWS) begin
      lanes = lanes_of[aligned];
      resync = resync_at[aligned];
      for (int trio = 0; trio < 3; trio++) begin
        rows[trio] = row_table[aligned][trio];
      end
    end
    row = rows;
  end

  // Merge outputs of clk_qtr cycle c are seen in cycle c + 1. A start opens a packet before
  // the words of its cycle, and merge_lost closes it after them.
  bit     packet_open = 0;
  burst_t current;
  int     word_count = 0;

  always @(negedge clk_qtr) begin
    int     seen_cycle;
    int     found;
    burst_t skipped;
    seen_cycle = cycle - 1;
    if (!rst_qtr) begin
      if (align_error) begin
        check(0, FRAMING, $sformatf("cycle %0d: alignment error", seen_cycle));
      end

      // start
      if (merge_start.start) begin
        check(!packet_open, FRAMING, $sformatf("cycle %0d: start while the %s runs", seen_cycle, describe(current)));
        found = -1;
        foreach (expected_starts[index]) begin
          if (found < 0 && 58'(expected_starts[index].sync_sample / 64) == merge_start.sync_cycle
              && 6'(expected_starts[index].sync_sample % 64) == merge_start.sync_fine) begin
            found = index;
          end
        end
        for (int index = 0; index < found; index++) begin
          skipped = expected_starts.pop_front();
          check(0, STARTS, $sformatf("cycle %0d: no start for the %s", seen_cycle, describe(skipped)));
        end
        check(found >= 0, STARTS, $sformatf("cycle %0d: start at row %0d fine %0d matches no burst", seen_cycle,
                                            merge_start.sync_cycle, merge_start.sync_fine));
        packet_open = found >= 0;
        if (found >= 0) begin
          current = expected_starts.pop_front();
          starts_seen[current.kind]++;
          word_count = 0;
        end
      end

      // words in packet order
      for (int position = 0; position < 9; position++) begin
        if (merge_word[position].valid) begin
          if (!packet_open || word_count >= current.words) begin
            check(0, WORDS, $sformatf("cycle %0d: word %h of trio %0d outside a packet", seen_cycle,
                                      merge_word[position].data, merge_word[position].trio));
          end else begin
            check(merge_word[position].data == current.data[word_count]
                  && merge_word[position].trio == current.trio[word_count]
                  && merge_word[position].row == 7'(current.sample[word_count] / 64)
                  && merge_word[position].fine == 6'(current.sample[word_count] % 64),
                  WORDS, $sformatf("cycle %0d: word %0d of the %s is %h of trio %0d at row %0d fine %0d, %s",
                                   seen_cycle, word_count, describe(current), merge_word[position].data,
                                   merge_word[position].trio, merge_word[position].row, merge_word[position].fine,
                                   $sformatf("expected %h of trio %0d at row %0d fine %0d", current.data[word_count],
                                             current.trio[word_count], current.sample[word_count] / 64 % 128,
                                             current.sample[word_count] % 64)));
            word_count++;
          end
        end
      end

      // end of the packet
      if (merge_lost) begin
        check(packet_open, FRAMING, $sformatf("cycle %0d: merge_lost with no packet running", seen_cycle));
        if (packet_open) begin
          check(word_count == current.words, WORDS,
                $sformatf("cycle %0d: the %s ended after %0d of its %0d words", seen_cycle, describe(current),
                          word_count, current.words));
        end
        packet_open = 0;
      end
    end
  end

  // records in burst order, one per packet
  always @(negedge clk_qtr) begin
    burst_t burst;
    int     found;
    if (!rst_qtr && record_valid === 1'b1) begin
      found = -1;
      foreach (expected_records[index]) begin
        if (found < 0 && 64'(expected_records[index].sync_sample) == record_data[63:0]) begin
          found = index;
        end
      end
      for (int index = 0; index < found; index++) begin
        burst = expected_records.pop_front();
        check(0, RECORDS, $sformatf("cycle %0d: no record for the %s", cycle - 1, describe(burst)));
      end
      check(found >= 0, RECORDS, $sformatf("cycle %0d: record %h matches no burst", cycle - 1, record_data));
      if (found >= 0) begin
        burst = expected_records.pop_front();
        records_seen[burst.kind]++;
        check(record_data == burst.record, RECORDS, $sformatf("cycle %0d: record of the %s is %h, expected %h",
                                                              cycle - 1, describe(burst), record_data, burst.record));
      end
    end
  end

  // scenarios
  initial begin
    int groups [$];
    int last_row;
    for (int index = 0; index < ROWS; index++) begin
      lanes_of[index] = 2'd1;
      resync_at[index] = 0;
    end

    // Every word count twice with each UI, and groups whose trio 0 copy 1 is good, cut inside
    // the header or after it, in random order on one, two and three trios
    for (int lane_count = 1; lane_count <= 3; lane_count++) begin
      begin_phase(lane_count);
      groups.delete();
      for (int round = 0; round < ROUNDS; round++) begin
        for (int word_count = 0; word_count <= MAX_WORDS; word_count++) begin
          groups.push_back(kind_of(word_count, 0, 0));
          groups.push_back(kind_of(word_count, 1, 0));
        end
      end
      for (int word_count = 3; word_count <= 5; word_count++) begin
        groups.push_back(kind_of(word_count, $urandom_range(1, 0), 1));
      end
      groups.push_back(kind_of($urandom_range(MAX_WORDS, 6), $urandom_range(1, 0), 1));
      groups.shuffle();
      foreach (groups[index]) begin
        add_group(lane_count, groups[index] / 4, groups[index] % 4 >= 2, groups[index] % 2 == 1,
                  $urandom_range(20, 6));
      end
      end_phase();
    end
    last_row = next_sample / 64 + DRAIN_ROWS;
    if (last_row > ROWS) begin
      $fatal(1, "scenarios need %0d rows", last_row);
    end
    build_rows();

    wait (cycle >= last_row + READ_LAG);
    @(negedge clk_qtr);

    check(!packet_open, FRAMING, $sformatf("the %s never ended", describe(current)));
    while (expected_starts.size() != 0) begin
      burst_t burst;
      burst = expected_starts.pop_front();
      check(0, STARTS, $sformatf("no start for the %s", describe(burst)));
    end
    while (expected_records.size() != 0) begin
      burst_t burst;
      burst = expected_records.pop_front();
      check(0, RECORDS, $sformatf("no record for the %s", describe(burst)));
    end
    for (int kind = 0; kind < KINDS; kind++) begin
      if (bursts_made[kind] != 0) begin
        $display("%s: %0d bursts, %0d packets, %0d starts, %0d records", kind_name(kind), bursts_made[kind],
                 packets_made[kind], starts_seen[kind], records_seen[kind]);
      end
    end
    for (int check_class = 0; check_class < 4; check_class++) begin
      $display("%s: %0d failed", class_name[check_class], class_failures[check_class]);
    end
    $display("%0d checks, %0d failed", checks, failures);
    if (failures == 0) begin
      $display("merge_burst_rate_tb PASS");
      $finish;
    end else begin
      $fatal(1, "merge_burst_rate_tb FAIL");
    end
  end

  initial begin
    #(longint'(PERIOD_PS) * (ROWS + 100));
    $display("FAIL time-out");
    $fatal(1, "merge_burst_rate_tb time-out");
  end

endmodule
