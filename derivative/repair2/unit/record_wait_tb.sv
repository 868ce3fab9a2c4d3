// Records of packets that end while an earlier record waits for its triggers, through the lane
// merge and ozona_trigger
`timescale 1ps/1ps

module record_wait_tb;

  import ozona_pkg::*;

  localparam int PERIOD_PS = 3764;
  localparam int ROWS = 4000;
  localparam int SUBCYCLES = 4 * ROWS;
  localparam int READ_LAG = 6;
  localparam int RESET_CYCLES = 4;
  localparam int GROUP_GAP = 24;
  localparam int WORD_SAMPLES = 28;
  localparam int FAILURES_SHOWN = 12;
  localparam int MATCHERS = 6;
  localparam int HEADER_MATCHER = 0;
  localparam int WINDOW_MATCHER = 1;
  localparam int RANDOM_GROUPS = 40;

  // kinds of the packet that leads a group of sync-only bursts
  localparam int LONG = 0;
  localparam int SHORT = 1;
  localparam int CUT = 2;
  localparam int SEQUENCE = 3;
  localparam int BURST = 4;

  logic clk_qtr = 1'b0;

  always #(PERIOD_PS / 2) clk_qtr = !clk_qtr;

  logic               rst_qtr = 1'b1;
  logic [57:0]        qtr_cycle = '0;
  deskew_row_t [2:0]  row = '0;
  merge_word_t [8:0]  merge_word;
  merge_start_t       merge_start;
  logic               merge_lost;
  logic               align_error;

  // One trio with a deskew delay of 0, so trio 0's own cycle is the aligned cycle.
  ozona_lane_merge merge (
    .clk_qtr     (clk_qtr),
    .rst_qtr     (rst_qtr),
    .test_mode   (1'b0),
    .resync      (1'b0),
    .locked      (1'b1),
    .lanes       (2'd1),
    .qtr_cycle   (qtr_cycle),
    .delay_trio0 (7'd0),
    .row         (row),
    .merge_word  (merge_word),
    .merge_start (merge_start),
    .merge_lost  (merge_lost),
    .align_error (align_error)
  );

  trig_config_t                   trig_config = '0;
  matcher_config_t [MATCHERS-1:0] matcher_config = '0;
  logic                           trig_valid;
  logic [5:0]                     trig_pos;
  logic [3:0]                     trig_src;
  trig_event_t                    trig_event;
  logic                           trig_disarm;
  logic                           record_valid;
  logic [127:0]                   record_data;

  ozona_trigger #(.MATCHERS(MATCHERS)) u_trigger (
    .clk_qtr        (clk_qtr),
    .rst_qtr        (rst_qtr),
    .test_mode      (1'b0),
    .qtr_cycle      (qtr_cycle),
    .merge_word     (merge_word),
    .merge_start    (merge_start),
    .merge_lost     (merge_lost),
    .lanes          (2'd1),
    .deskew_delay   ('0),
    .trig_config    (trig_config),
    .matcher_config (matcher_config),
    .trig_valid     (trig_valid),
    .trig_pos       (trig_pos),
    .trig_src       (trig_src),
    .trig_event     (trig_event),
    .trig_disarm    (trig_disarm),
    .record_valid   (record_valid),
    .record_data    (record_data)
  );

  // line events of trio 0 by clk_samp cycle
  bit          sync_at [SUBCYCLES];
  bit          loss_at [SUBCYCLES];
  bit          word_at [SUBCYCLES];
  logic [3:0]  phase_at [SUBCYCLES];
  logic [15:0] data_at [SUBCYCLES];
  deskew_row_t row_table [ROWS];

  // settings by group, and the group of each aligned row
  trig_config_t                   group_trig [$];
  matcher_config_t [MATCHERS-1:0] group_matchers [$];
  int                             group_of_row [ROWS];

  // packets in order
  typedef struct {
    int           kind;
    int           group;
    int           sync_sample;
    logic [127:0] record;
  } packet_t;

  packet_t packets [$];
  string   kind_name [5] = '{"long packet", "short packet", "cut packet", "A-then-B packet", "sync-only burst"};

  // matched words by sample, and the triggers they give
  int event_owner [int];
  int event_source [int];

  typedef struct {
    int row;
    int sample;
    int source;
  } trigger_t;

  trigger_t expected_triggers [$];

  // results
  int failures = 0;
  int checks = 0;
  int records_seen [5];
  int packets_made [5];
  int triggers_seen = 0;
  bit record_taken [int];
  bit record_bit120 [int];
  bit trigger_owned [int];

  function automatic void check(bit condition, string what);
    checks++;
    if (!condition) begin
      failures++;
      if (failures <= FAILURES_SHOWN) begin
        $display("FAIL %s", what);
      end
    end
  endfunction

  // CRC-16, reflected 0x8408 from 0xFFFF, over the bytes of words, low byte first
  function automatic logic [15:0] crc_words(logic [15:0] words [$], int bytes);
    logic [15:0] crc;
    logic [7:0]  value;
    crc = 16'hFFFF;
    for (int index = 0; index < bytes; index++) begin
      value = index % 2 == 0 ? words[index / 2][7:0] : words[index / 2][15:8];
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        if (crc[0] ^ value[bit_index]) begin
          crc = (crc >> 1) ^ 16'h8408;
        end else begin
          crc = crc >> 1;
        end
      end
    end
    return crc;
  endfunction

  // stimulus placement
  int next_sample = 64 * 20;

  function automatic void put_sync(int sample);
    int subcycle;
    subcycle = sample / 16;
    if (sync_at[subcycle] || word_at[subcycle]) begin
      $fatal(1, "testbench placed two items in one clk_samp cycle");
    end
    sync_at[subcycle] = 1;
    phase_at[subcycle] = 4'(sample % 16);
  endfunction

  function automatic void put_word(int sample, logic [15:0] data);
    int subcycle;
    subcycle = sample / 16;
    if (sync_at[subcycle] || word_at[subcycle]) begin
      $fatal(1, "testbench placed two items in one clk_samp cycle");
    end
    word_at[subcycle] = 1;
    phase_at[subcycle] = 4'(sample % 16);
    data_at[subcycle] = data;
  endfunction

  function automatic logic [127:0] record_time(int sample);
    logic [127:0] record;
    record = '0;
    record[63:0] = {58'(sample / 64), 6'(sample % 64)};
    return record;
  endfunction

  function automatic void add_event(int sample, int source);
    event_owner[sample] = packets.size();
    event_source[sample] = source;
  endfunction

  // A packet on the line: sync word, two header copies, then words payload words (and the
  // footer when the packet is whole) until the burst ends after kept words. Returns the
  // clk_samp cycle of the burst's loss.
  function automatic int add_packet(int kind, int group, int word_count, int timeout);
    packet_t          packet;
    logic [15:0]      h0;
    logic [15:0]      h1;
    logic [15:0]      payload [$];
    logic [15:0]      stream [$];
    logic [15:0]      header [$];
    int               words;
    int               kept;
    int               sample;
    int               header_row;
    bit               whole;
    int               events;
    packet.kind = kind;
    packet.group = group;
    packet.sync_sample = next_sample;
    packet.record = record_time(next_sample);
    put_sync(next_sample);
    if (kind == SHORT) begin
      h0 = {2'b01, 6'($urandom_range(15, 0)), 6'b000000, 2'b10};
      h1 = 16'($urandom());
      words = 0;
    end else begin
      h0 = {2'b01, 6'h2B, 6'b000000, 2'b10};
      h1 = 16'(word_count);
      words = (word_count + 1) / 2;
      for (int index = 0; index < words; index++) begin
        payload.push_back(16'($urandom()));
      end
      if (word_count % 2 == 1) begin
        payload[words - 1][15:8] = 8'h00;
      end
    end
    whole = kind != CUT;
    kept = whole ? words : $urandom_range(words - 1, 1);
    header = '{h0, h1};
    for (int copy = 0; copy < 2; copy++) begin
      stream.push_back(h0);
      stream.push_back(h1);
      stream.push_back(crc_words(header, 4));
    end
    foreach (payload[index]) begin
      if (index < kept) begin
        stream.push_back(payload[index]);
      end
    end
    if (kind != SHORT && whole) begin
      stream.push_back(crc_words(payload, word_count));
    end
    header_row = (next_sample + 3 * WORD_SAMPLES) / 64;
    events = 0;
    foreach (stream[index]) begin
      sample = next_sample + WORD_SAMPLES * (index + 1);
      put_word(sample, stream[index]);
      if (kind == SHORT && index == 2) begin
        add_event(sample, HEADER_MATCHER);
        events++;
      end
      if (kind != SHORT && index >= 9 && index - 6 < words
          && (kind != SEQUENCE || sample / 64 - header_row <= timeout)) begin
        add_event(sample, WINDOW_MATCHER);
        events++;
      end
    end
    packet.record[79:64] = h0;
    packet.record[95:80] = h1;
    packet.record[112] = 1'b1;
    packet.record[117] = whole;
    packet.record[118] = !whole;
    if (kind != SHORT && whole) begin
      packet.record[111:96] = stream[stream.size() - 1];
    end
    packet.record[120] = events != 0;
    packets.push_back(packet);
    packets_made[kind]++;
    sample = next_sample + WORD_SAMPLES * stream.size();
    loss_at[sample / 16 + 1] = 1;
    return sample / 16 + 1;
  endfunction

  // a burst of its sync word alone, ending in the next clk_samp cycle
  function automatic void add_burst(int group, int sample);
    packet_t packet;
    put_sync(sample);
    loss_at[sample / 16 + 1] = 1;
    packet.kind = BURST;
    packet.group = group;
    packet.sync_sample = sample;
    packet.record = record_time(sample);
    packet.record[118] = 1'b1;
    packets.push_back(packet);
    packets_made[BURST]++;
  endfunction

  // One group: its leading packets, then bursts sync-only bursts one row apart, the first one
  // idle + 1 clk_samp cycles after the last packet's loss. Every payload window triggers for
  // long and cut packets, every header for short ones, and a window within timeout aligned
  // cycles of the header for the sequence, with rearm on.
  function automatic void add_group(int kind, int word_count, int leaders, int bursts, int idle, int timeout);
    trig_config_t                   trig;
    matcher_config_t [MATCHERS-1:0] matchers;
    int                             group;
    int                             first_row;
    int                             loss;
    int                             sample;
    group = group_trig.size();
    first_row = next_sample / 64 - GROUP_GAP / 2;
    trig = '0;
    trig.enable = 1'b1;
    trig.rearm = 1'b1;
    matchers = '0;
    case (kind)
      SHORT: begin
        matchers[HEADER_MATCHER].mode = 2'd1;
        trig.set_a = 12'(1 << HEADER_MATCHER);
      end
      SEQUENCE: begin
        matchers[HEADER_MATCHER].mode = 2'd1;
        matchers[WINDOW_MATCHER].mode = 2'd2;
        trig.a_then_b = 1'b1;
        trig.set_a = 12'(1 << HEADER_MATCHER);
        trig.set_b = 12'(1 << WINDOW_MATCHER);
        trig.timeout = 24'(timeout);
      end
      default: begin
        matchers[WINDOW_MATCHER].mode = 2'd2;
        trig.set_a = 12'(1 << WINDOW_MATCHER);
      end
    endcase
    group_trig.push_back(trig);
    group_matchers.push_back(matchers);
    for (int leader = 0; leader < leaders; leader++) begin
      loss = add_packet(kind, group, word_count, timeout);
      next_sample = 16 * (loss + 1 + idle) + $urandom_range(15, 0);
    end
    for (int burst = 0; burst < bursts; burst++) begin
      sample = next_sample + 64 * burst;
      add_burst(group, sample);
    end
    next_sample = 64 * (sample / 64 + GROUP_GAP) + $urandom_range(63, 0);
    for (int index = first_row; index < next_sample / 64 - GROUP_GAP / 2; index++) begin
      group_of_row[index] = group;
    end
  endfunction

  // Rows as the row reader gives them: words tagged with the burst they follow, the last sync
  // word of the row, and the burst state after the rows before.
  function automatic void build_rows();
    logic [2:0] burst;
    bit         in_burst;
    burst = 3'd0;
    in_burst = 0;
    for (int index = 0; index < ROWS; index++) begin
      deskew_row_t value;
      int          slot;
      value = '0;
      value.burst = burst;
      value.in_burst = in_burst;
      value.sync_burst = burst;
      slot = 0;
      for (int subcycle = 0; subcycle < 4; subcycle++) begin
        int at;
        at = 4 * index + subcycle;
        if (word_at[at]) begin
          value.word[slot].valid = in_burst;
          value.word[slot].burst = burst;
          value.word[slot].fine = {2'(subcycle), phase_at[at]};
          value.word[slot].data = data_at[at];
          slot++;
        end
        if (sync_at[at]) begin
          burst = burst + 3'd1;
          in_burst = 1;
          value.sync = 1'b1;
          value.sync_burst = burst;
          value.sync_fine = {2'(subcycle), phase_at[at]};
        end
        if (loss_at[at]) begin
          in_burst = 0;
        end
      end
      row_table[index] = value;
    end
  endfunction

  // The first matched word of an aligned cycle gives its trigger.
  function automatic void build_triggers();
    int last_row;
    last_row = -1;
    foreach (event_owner[sample]) begin
      if (sample / 64 != last_row) begin
        expected_triggers.push_back('{sample / 64, sample, event_source[sample]});
        last_row = sample / 64;
      end
    end
  endfunction

  // drive: aligned row r is on the row inputs in clk_qtr cycle r + READ_LAG, with its group's
  // settings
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
    if (aligned >= 0 && aligned < ROWS) begin
      rows[0] = row_table[aligned];
      if (group_trig.size() != 0) begin
        trig_config = group_trig[group_of_row[aligned]];
        matcher_config = group_matchers[group_of_row[aligned]];
      end
    end
    row = rows;
  end

  // checks at the outputs of clk_qtr cycle cycle
  int next_record = 0;

  always @(negedge clk_qtr) begin
    if (!rst_qtr) begin
      if (align_error) begin
        check(0, $sformatf("cycle %0d: alignment error", cycle));
      end
      if ($isunknown(record_valid) || $isunknown(trig_valid)) begin
        check(0, $sformatf("cycle %0d: record_valid %b, trig_valid %b", cycle, record_valid, trig_valid));
      end
      if (u_trigger.u_record_builder.overflow) begin
        check(0, $sformatf("cycle %0d: record_lost fires, a record is dropped", cycle));
      end
    end
  end

  // records in packet order, one per packet
  always @(negedge clk_qtr) begin
    int     found;
    packet_t packet;
    if (!rst_qtr && record_valid === 1'b1) begin
      found = -1;
      for (int index = next_record; index < packets.size() && found < 0; index++) begin
        if (record_data[63:0] == packets[index].record[63:0]) begin
          found = index;
        end
      end
      if (found < 0) begin
        check(0, $sformatf("cycle %0d: record %032h matches no packet after packet %0d", cycle, record_data,
                           next_record));
      end else begin
        for (int index = next_record; index < found; index++) begin
          check(0, $sformatf("cycle %0d: no record for the %s of sample %0d (group %0d), the next one came",
                             cycle, kind_name[packets[index].kind], packets[index].sync_sample,
                             packets[index].group));
        end
        packet = packets[found];
        check(1, "record found");
        records_seen[packet.kind]++;
        record_taken[found] = 1;
        record_bit120[found] = record_data[120];
        check(record_data[120] == packet.record[120],
              $sformatf("cycle %0d: bit 120 of the %s of sample %0d (group %0d) is %0b, expected %0b", cycle,
                        kind_name[packet.kind], packet.sync_sample, packet.group, record_data[120],
                        packet.record[120]));
        check({record_data[127:121], record_data[119:0]} == {packet.record[127:121], packet.record[119:0]},
              $sformatf("cycle %0d: record of the %s of sample %0d (group %0d) is %032h, expected %032h", cycle,
                        kind_name[packet.kind], packet.sync_sample, packet.group, record_data, packet.record));
        next_record = found + 1;
      end
    end
  end

  // triggers in order, each on the first matched word of its aligned cycle
  int next_trigger = 0;

  always @(negedge clk_qtr) begin
    int       found;
    int       sample;
    trigger_t wanted;
    if (!rst_qtr && trig_valid === 1'b1) begin
      triggers_seen++;
      sample = 64 * int'(trig_event.cycle) + int'(trig_pos);
      if (event_owner.exists(sample)) begin
        trigger_owned[event_owner[sample]] = 1;
      end
      found = -1;
      for (int index = next_trigger; index < expected_triggers.size() && found < 0; index++) begin
        if (expected_triggers[index].sample == sample) begin
          found = index;
        end
      end
      if (found < 0) begin
        check(0, $sformatf("cycle %0d: trigger of cycle %0d pos %0d src %0d matches no word", cycle,
                           trig_event.cycle, trig_pos, trig_src));
      end else begin
        for (int index = next_trigger; index < found; index++) begin
          check(0, $sformatf("cycle %0d: no trigger for aligned cycle %0d", cycle, expected_triggers[index].row));
        end
        wanted = expected_triggers[found];
        check(cycle == wanted.row + TRIG_LATENCY && int'(trig_src) == wanted.source && trig_event.trio == 2'd0
              && int'(trig_event.source) == wanted.source,
              $sformatf("cycle %0d: trigger of cycle %0d pos %0d src %0d trio %0d, expected in cycle %0d src %0d",
                        cycle, trig_event.cycle, trig_pos, trig_src, trig_event.trio, wanted.row + TRIG_LATENCY,
                        wanted.source));
        next_trigger = found + 1;
      end
    end
  end

  // scenarios
  initial begin
    int kind;
    for (int index = 0; index < ROWS; index++) begin
      group_of_row[index] = 0;
    end

    // fixed groups at the ends of the ranges, then random groups
    add_group(LONG, 47, 1, 15, 1, 0);
    add_group(LONG, 8, 1, 3, 1, 0);
    add_group(LONG, 40, 1, 15, 4, 0);
    add_group(SHORT, 0, 3, 15, 1, 0);
    add_group(CUT, 47, 1, 15, 1, 0);
    add_group(SEQUENCE, 47, 1, 15, 1, 8);
    for (int group = 0; group < RANDOM_GROUPS; group++) begin
      kind = group % 4;
      add_group(kind, $urandom_range(47, 8), kind == SHORT ? $urandom_range(3, 1) : 1, $urandom_range(15, 3),
                $urandom_range(4, 1), $urandom_range(12, 1));
    end
    if (next_sample / 64 + GROUP_GAP > ROWS) begin
      $fatal(1, "scenarios need %0d rows", next_sample / 64 + GROUP_GAP);
    end
    build_rows();
    build_triggers();

    wait (cycle >= next_sample / 64 + GROUP_GAP + READ_LAG);
    @(negedge clk_qtr);

    for (int index = next_record; index < packets.size(); index++) begin
      check(0, $sformatf("no record for the %s of sample %0d (group %0d)", kind_name[packets[index].kind],
                         packets[index].sync_sample, packets[index].group));
    end
    for (int index = next_trigger; index < expected_triggers.size(); index++) begin
      check(0, $sformatf("no trigger for aligned cycle %0d", expected_triggers[index].row));
    end
    foreach (packets[index]) begin
      if (record_taken.exists(index)) begin
        check(record_bit120[index] == trigger_owned.exists(index),
              $sformatf("bit 120 of the %s of sample %0d (group %0d) is %0b, but %s trigger was seen on its words",
                        kind_name[packets[index].kind], packets[index].sync_sample, packets[index].group,
                        record_bit120[index], trigger_owned.exists(index) ? "a" : "no"));
      end
    end
    for (int index = 0; index < 5; index++) begin
      $display("%s: %0d packets, %0d records", kind_name[index], packets_made[index], records_seen[index]);
    end
    $display("%0d triggers seen, %0d expected", triggers_seen, expected_triggers.size());
    $display("%0d checks, %0d failed", checks, failures);
    if (failures == 0) begin
      $display("record_wait_tb PASS");
      $finish;
    end else begin
      $fatal(1, "record_wait_tb FAIL");
    end
  end

  initial begin
    #(longint'(PERIOD_PS) * (ROWS + 100));
    $display("FAIL time-out");
    $fatal(1, "record_wait_tb time-out");
  end

endmodule
