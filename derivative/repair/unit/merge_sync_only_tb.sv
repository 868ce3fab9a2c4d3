// Unit testbench of the lane merge and the records behind it, with dense bursts that end right
// after their sync word
`timescale 1ps/1ps

module merge_sync_only_tb;

  import ozona_pkg::*;

  localparam int PERIOD_PS = 3764;
  localparam int ROWS = 2400;
  localparam int SUBCYCLES = 4 * ROWS;
  localparam int READ_LAG = 6;
  localparam int RESET_CYCLES = 4;
  localparam int PHASE_GAP = 40;
  localparam int FAILURES_SHOWN = 8;
  localparam int MATCHERS = 6;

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

  // expected packets in order
  typedef struct {
    int          phase;
    int          sync_row;
    logic [5:0]  fine;
    int          words;
    logic [15:0] data [16];
  } packet_t;

  packet_t expected [$];
  packet_t expected_records [$];

  string phase_name [$];
  int    phase_bursts [$];
  int    phase_starts [$];
  int    phase_cuts [$];
  int    phase_lag [$];
  int    phase_records [$];

  int next_row = 20;
  int failures = 0;

  task automatic fail(input string what);
    failures++;
    if (failures <= FAILURES_SHOWN) begin
      $display("FAIL %s", what);
    end
  endtask

  // stimulus placement
  task automatic put_sync(input int trio, input int sample);
    int subcycle;
    subcycle = sample / 16;
    if (sync_at[trio][subcycle] || word_at[trio][subcycle]) begin
      $fatal(1, "testbench placed two items in one cycle of trio %0d", trio);
    end
    for (int other = 4 * (subcycle / 4); other < 4 * (subcycle / 4) + 4; other++) begin
      if (sync_at[trio][other]) begin
        $fatal(1, "testbench placed two sync words in one row of trio %0d", trio);
      end
    end
    sync_at[trio][subcycle] = 1;
    phase_at[trio][subcycle] = 4'(sample % 16);
  endtask

  task automatic put_word(input int trio, input int sample, input logic [15:0] data);
    int subcycle;
    subcycle = sample / 16;
    if (sync_at[trio][subcycle] || word_at[trio][subcycle]) begin
      $fatal(1, "testbench placed two items in one cycle of trio %0d", trio);
    end
    word_at[trio][subcycle] = 1;
    phase_at[trio][subcycle] = 4'(sample % 16);
    data_at[trio][subcycle] = data;
  endtask

  // A phase starts after a resync with its lanes setting and ends with an idle gap.
  task automatic begin_phase(input string name, input int lane_setting);
    int first;
    first = next_row;
    for (int index = first; index < first + PHASE_GAP; index++) begin
      lanes_of[index] = 2'(lane_setting);
    end
    resync_at[first + PHASE_GAP / 2] = 1;
    resync_at[first + PHASE_GAP / 2 + 1] = 1;
    next_row = first + PHASE_GAP;
    phase_name.push_back(name);
    phase_bursts.push_back(0);
    phase_starts.push_back(0);
    phase_cuts.push_back(0);
    phase_lag.push_back(0);
    phase_records.push_back(0);
  endtask

  task automatic end_phase(input int last_sample);
    int last_row;
    last_row = last_sample / 64 + 4;
    for (int index = next_row; index < last_row; index++) begin
      lanes_of[index] = lanes_of[next_row - 1];
    end
    next_row = last_row;
  endtask

  // sync-only bursts: trio t's sync word at sample offset[t] + n * spacing of the phase, each
  // burst ending in the next clk_samp cycle
  task automatic sync_bursts(input int count, input int spacing, input int offset [3], input int lane_count,
                             input int first_sample, output int last_sample);
    packet_t packet;
    int sample;
    last_sample = first_sample;
    for (int burst = 0; burst < count; burst++) begin
      for (int trio = 0; trio < lane_count; trio++) begin
        sample = first_sample + burst * spacing + offset[trio];
        put_sync(trio, sample);
        loss_at[trio][sample / 16 + 1] = 1;
        if (sample > last_sample) begin
          last_sample = sample;
        end
      end
      sample = first_sample + burst * spacing + offset[0];
      packet.phase = phase_name.size() - 1;
      packet.sync_row = sample / 64;
      packet.fine = 6'(sample % 64);
      packet.words = 0;
      expected.push_back(packet);
      expected_records.push_back(packet);
      phase_bursts[phase_name.size() - 1]++;
    end
  endtask

  task automatic add_sync_phase(input string name, input int lane_setting, input int count, input int spacing,
                                input int offset [3]);
    int lane_count;
    int last_sample;
    lane_count = lane_setting == 0 ? 3 : lane_setting;
    begin_phase(name, lane_setting);
    sync_bursts(count, spacing, offset, lane_count, 64 * next_row, last_sample);
    end_phase(last_sample);
  endtask

  // One trio: a burst of eight words (UI of 4 samples, 28 samples a word), then sync-only bursts
  // one row apart, the first one delay clk_samp cycles after the earliest the line allows.
  task automatic add_words_phase(input string name, input int count, input int delay);
    packet_t packet;
    int sync_sample;
    int word_sample;
    int loss_subcycle;
    int offset [3];
    int last_sample;
    begin_phase(name, 1);
    sync_sample = 64 * next_row + 10;
    put_sync(0, sync_sample);
    packet.phase = phase_name.size() - 1;
    packet.sync_row = sync_sample / 64;
    packet.fine = 6'(sync_sample % 64);
    packet.words = 8;
    for (int word = 0; word < 8; word++) begin
      word_sample = sync_sample + 28 * (word + 1);
      packet.data[word] = 16'(16'hA500 + word);
      put_word(0, word_sample, packet.data[word]);
    end
    loss_subcycle = word_sample / 16 + 1;
    loss_at[0][loss_subcycle] = 1;
    expected.push_back(packet);
    expected_records.push_back(packet);
    phase_bursts[phase_name.size() - 1]++;
    offset = '{16 * (loss_subcycle + 2 + delay) + 12, 0, 0};
    sync_bursts(count, 64, offset, 1, 0, last_sample);
    end_phase(last_sample);
  endtask

  // Rows as the row reader gives them: words tagged with the burst they follow, the last sync
  // word of the row, and the burst state after the rows before.
  task automatic build_rows();
    logic [2:0] burst [3];
    bit         in_burst_now [3];
    for (int trio = 0; trio < 3; trio++) begin
      burst[trio] = 3'd0;
      in_burst_now[trio] = 0;
    end
    for (int index = 0; index < ROWS; index++) begin
      for (int trio = 0; trio < 3; trio++) begin
        deskew_row_t value;
        int slot;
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
          if (word_at[trio][at] && slot < 3) begin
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
  endtask

  // drive: aligned row r is on the row inputs in clk_qtr cycle r + READ_LAG
  int cycle = 0;

  always @(posedge clk_qtr) begin
    int aligned;
    #(PERIOD_PS / 4);
    cycle = cycle + 1;
    aligned = cycle - READ_LAG;
    qtr_cycle = 58'(cycle);
    rst_qtr = cycle < RESET_CYCLES;
    if (aligned >= 0 && aligned < ROWS) begin
      lanes = lanes_of[aligned];
      resync = resync_at[aligned];
      for (int trio = 0; trio < 3; trio++) begin
        row[trio] = row_table[aligned][trio];
      end
    end else begin
      resync = 1'b0;
      row = '0;
    end
  end

  // check: outputs of clk_qtr cycle c are seen in cycle c + 1
  bit      packet_open = 0;
  packet_t current;
  int      word_count = 0;

  // With +lost_with_last_word, merge_lost comes in the cycle of the packet's last words or
  // later, and a start with merge_lost in one cycle frames a packet of that cycle alone.
  bit lost_with_last_word = 0;

  initial begin
    lost_with_last_word = $test$plusargs("lost_with_last_word");
  end

  task automatic take_lost(input int seen_cycle, input int position_count);
    if (!lost_with_last_word && position_count != 0) begin
      fail($sformatf("cycle %0d: merge_lost in a cycle with a word", seen_cycle));
    end
    if (!packet_open) begin
      fail($sformatf("cycle %0d: merge_lost with no packet running", seen_cycle));
    end else begin
      phase_cuts[current.phase]++;
      if (word_count != current.words) begin
        fail($sformatf("cycle %0d: packet of row %0d cut after %0d of its %0d words", seen_cycle,
                       current.sync_row, word_count, current.words));
      end
    end
    packet_open = 0;
  endtask

  task automatic take_start(input int seen_cycle);
    packet_t packet;
    bit      found;
    if (packet_open) begin
      fail($sformatf("cycle %0d: start while the packet of row %0d runs", seen_cycle, current.sync_row));
    end
    found = 0;
    foreach (expected[index]) begin
      if (!found && 58'(expected[index].sync_row) == merge_start.sync_cycle
          && expected[index].fine == merge_start.sync_fine) begin
        found = 1;
        for (int skipped = 0; skipped < index; skipped++) begin
          packet = expected.pop_front();
          fail($sformatf("cycle %0d: no start for the burst of row %0d fine %0d (%s)", seen_cycle,
                         packet.sync_row, packet.fine, phase_name[packet.phase]));
        end
      end
    end
    if (!found) begin
      fail($sformatf("cycle %0d: start at %0d/%0d matches no burst", seen_cycle, merge_start.sync_cycle,
                     merge_start.sync_fine));
    end else begin
      current = expected.pop_front();
      phase_starts[current.phase]++;
      if (seen_cycle - current.sync_row - READ_LAG > phase_lag[current.phase]) begin
        phase_lag[current.phase] = seen_cycle - current.sync_row - READ_LAG;
      end
      packet_open = 1;
      word_count = 0;
    end
  endtask

  task automatic take_words(input int seen_cycle);
    for (int position = 0; position < 9; position++) begin
      if (merge_word[position].valid) begin
        if (!packet_open || word_count >= current.words) begin
          fail($sformatf("cycle %0d: word %h outside a packet", seen_cycle, merge_word[position].data));
        end else begin
          if (merge_word[position].data != current.data[word_count]) begin
            fail($sformatf("cycle %0d: word %0d of row %0d is %h, expected %h", seen_cycle, word_count,
                           current.sync_row, merge_word[position].data, current.data[word_count]));
          end
          word_count++;
        end
      end
    end
  endtask

  always @(negedge clk_qtr) begin
    int seen_cycle;
    int position_count;
    seen_cycle = cycle - 1;
    if (!rst_qtr) begin
      position_count = 0;
      for (int position = 0; position < 9; position++) begin
        if (merge_word[position].valid) begin
          position_count++;
        end
      end
      if (align_error) begin
        fail($sformatf("cycle %0d: alignment error", seen_cycle));
      end

      // With +lost_with_last_word a start opens its packet before the cycle's words and
      // merge_lost closes it after them. Without it, merge_lost closes the packet before a start
      // in its cycle opens the next.
      if (lost_with_last_word) begin
        if (merge_start.start) begin
          take_start(seen_cycle);
        end
        take_words(seen_cycle);
        if (merge_lost) begin
          take_lost(seen_cycle, position_count);
        end
      end else begin
        if (merge_lost) begin
          take_lost(seen_cycle, position_count);
        end
        if (merge_start.start) begin
          take_start(seen_cycle);
        end
        take_words(seen_cycle);
      end
    end
  end

  // Every packet is cut, so its record is truncated with no trigger. A packet with no words
  // has nothing else in its record but the time of its sync word.
  function automatic bit record_matches(input packet_t packet, input logic [127:0] record);
    logic [127:0] wanted;
    logic [127:0] mask;
    wanted = '0;
    wanted[63:0] = {58'(packet.sync_row), packet.fine};
    wanted[118] = 1'b1;
    mask = '1;
    if (packet.words != 0) begin
      mask = '0;
      mask[63:0] = '1;
      mask[112] = 1'b1;
      mask[118] = 1'b1;
      mask[127:120] = '1;
    end
    return ((record ^ wanted) & mask) == '0;
  endfunction

  always @(negedge clk_qtr) begin
    packet_t packet;
    bit      found;
    if (!rst_qtr && record_valid) begin
      found = 0;
      foreach (expected_records[index]) begin
        if (!found && 58'(expected_records[index].sync_row) == record_data[63:6]
            && expected_records[index].fine == record_data[5:0]) begin
          found = 1;
          for (int skipped = 0; skipped < index; skipped++) begin
            packet = expected_records.pop_front();
            fail($sformatf("cycle %0d: no record for the burst of row %0d fine %0d (%s)", cycle - 1,
                           packet.sync_row, packet.fine, phase_name[packet.phase]));
          end
        end
      end
      if (!found) begin
        fail($sformatf("cycle %0d: record %h matches no burst", cycle - 1, record_data));
      end else begin
        packet = expected_records.pop_front();
        phase_records[packet.phase]++;
        if (!record_matches(packet, record_data)) begin
          fail($sformatf("cycle %0d: record of row %0d is %h", cycle - 1, packet.sync_row, record_data));
        end
      end
    end
  end

  // scenarios
  initial begin
    int offset [3];
    for (int index = 0; index < ROWS; index++) begin
      lanes_of[index] = 2'd1;
      resync_at[index] = 0;
    end

    // sync word at sample 63 of its row: the burst's loss falls in the next row
    offset = '{63, 0, 0};
    add_sync_phase("one trio, sync words late in the row", 1, 100, 64, offset);
    offset = '{20, 0, 0};
    add_sync_phase("one trio, sync words early in the row", 1, 100, 64, offset);
    offset = '{17, 40, 62};
    add_sync_phase("three trios", 3, 100, 64, offset);
    offset = '{60, 5, 0};
    add_sync_phase("two trios, trio 1 first", 2, 100, 64, offset);
    offset = '{0, 33, 50};
    add_sync_phase("three trios with lanes 0", 0, 100, 64, offset);
    offset = '{30, 0, 0};
    add_sync_phase("one trio, 1.5 rows apart", 1, 100, 96, offset);
    offset = '{30, 0, 0};
    add_sync_phase("one trio, 1.75 rows apart", 1, 100, 112, offset);
    add_words_phase("one trio, after a burst of words", 50, 0);
    add_words_phase("one trio, after a burst of words, sync words late in the row", 50, 2);
    if (next_row + PHASE_GAP > ROWS) begin
      $fatal(1, "scenarios need %0d rows", next_row + PHASE_GAP);
    end
    build_rows();

    wait (cycle >= next_row + PHASE_GAP + READ_LAG);
    @(negedge clk_qtr);

    if (packet_open) begin
      fail($sformatf("the packet of row %0d was never cut", current.sync_row));
    end
    while (expected.size() != 0) begin
      packet_t packet;
      packet = expected.pop_front();
      fail($sformatf("no start for the burst of row %0d fine %0d (%s)", packet.sync_row, packet.fine,
                     phase_name[packet.phase]));
    end
    while (expected_records.size() != 0) begin
      packet_t packet;
      packet = expected_records.pop_front();
      fail($sformatf("no record for the burst of row %0d fine %0d (%s)", packet.sync_row, packet.fine,
                     phase_name[packet.phase]));
    end
    foreach (phase_name[phase]) begin
      $display("%s: %0d bursts, %0d starts, %0d cuts, %0d records, start at most %0d cycles after its row",
               phase_name[phase], phase_bursts[phase], phase_starts[phase], phase_cuts[phase],
               phase_records[phase], phase_lag[phase]);
      if (phase_starts[phase] != phase_bursts[phase] || phase_cuts[phase] != phase_bursts[phase]) begin
        failures++;
        $display("FAIL %s: %0d starts and %0d cuts for %0d bursts", phase_name[phase], phase_starts[phase],
                 phase_cuts[phase], phase_bursts[phase]);
      end
      if (phase_records[phase] != phase_bursts[phase]) begin
        failures++;
        $display("FAIL %s: %0d records for %0d bursts", phase_name[phase], phase_records[phase],
                 phase_bursts[phase]);
      end
    end
    if (failures == 0) begin
      $display("merge_sync_only_tb PASS");
      $finish;
    end else begin
      $error("%0d failed checks", failures);
      $finish;
    end
  end

endmodule
