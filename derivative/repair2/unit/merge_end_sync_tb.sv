// Unit testbench of the lane merge and the records behind it, with sync-only bursts whose first
// sync word shares a row with the last words of the packet before
`timescale 1ps/1ps

module merge_end_sync_tb;

  import ozona_pkg::*;

  localparam int PERIOD_PS = 3764;
  localparam int ROWS = 5200;
  localparam int SUBCYCLES = 4 * ROWS;
  localparam int READ_LAG = 6;
  localparam int RESET_CYCLES = 4;
  localparam int PHASE_GAP = 40;
  localparam int CASE_GAP = 6;
  localparam int WORD_SAMPLES = 28;
  localparam int MAX_WORDS = 64;
  localparam int FAILURES_SHOWN = 12;
  localparam int MATCHERS = 6;

  // kinds of the packet that leads a case
  localparam int LONG = 0;
  localparam int SHORT = 1;
  localparam int CUT_PAYLOAD = 2;
  localparam int CUT_HEADER = 3;
  localparam int BURST = 4;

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

  // expected packets in order, with the cycles of their start and cut as the merge computes them
  typedef struct {
    int           kind;
    int           case_number;
    int           sync_row;
    logic [5:0]   fine;
    int           start_cycle;
    int           cut_cycle;
    int           words;
    logic [15:0]  data [MAX_WORDS];
    logic [127:0] record;
  } packet_t;

  packet_t expected [$];
  packet_t expected_records [$];

  string kind_name [5] = '{"long packet", "short packet", "packet cut in its payload", "packet cut in its header",
                           "sync-only burst"};
  string case_name [$];
  int    packets_made [5];
  int    starts_seen [5];
  int    records_seen [5];

  int next_row = 20;
  int failures = 0;
  int checks = 0;

  // With +lost_with_last_word, merge_lost comes in the cycle of the packet's last words or
  // later, and a start with merge_lost in one cycle frames a packet of that cycle alone.
  bit lost_with_last_word = 0;
  int previous_cut = 0;

  function automatic void check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      failures++;
      if (failures <= FAILURES_SHOWN) begin
        $display("FAIL %s", what);
      end
    end
  endfunction

  // CRC-16, reflected 0x8408 from 0xFFFF, over the bytes of words, low byte first
  function automatic logic [15:0] crc_words(input logic [15:0] words [$], input int bytes);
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
  function automatic void put_sync(input int trio, input int sample);
    int subcycle;
    subcycle = sample / 16;
    if (sync_at[trio][subcycle] || word_at[trio][subcycle] || loss_at[trio][subcycle]) begin
      $fatal(1, "testbench placed two items in one cycle of trio %0d", trio);
    end
    for (int other = 4 * (subcycle / 4); other < 4 * (subcycle / 4) + 4; other++) begin
      if (sync_at[trio][other]) begin
        $fatal(1, "testbench placed two sync words in row %0d of trio %0d", subcycle / 4, trio);
      end
    end
    sync_at[trio][subcycle] = 1;
    phase_at[trio][subcycle] = 4'(sample % 16);
  endfunction

  function automatic void put_word(input int trio, input int sample, input logic [15:0] data);
    int subcycle;
    subcycle = sample / 16;
    if (sync_at[trio][subcycle] || word_at[trio][subcycle] || loss_at[trio][subcycle]) begin
      $fatal(1, "testbench placed two items in one cycle of trio %0d", trio);
    end
    word_at[trio][subcycle] = 1;
    phase_at[trio][subcycle] = 4'(sample % 16);
    data_at[trio][subcycle] = data;
  endfunction

  function automatic void put_loss(input int trio, input int subcycle);
    if (sync_at[trio][subcycle] || word_at[trio][subcycle]) begin
      $fatal(1, "testbench placed a loss on an item of trio %0d", trio);
    end
    loss_at[trio][subcycle] = 1;
  endfunction

  function automatic int later(input int first, input int second);
    return first > second ? first : second;
  endfunction

  // Cycles of a packet when merge_lost comes with the last words, in packet order. The packet
  // ends in the cycle that gives its last words or in the first cycle that knows its burst has
  // ended, the later, and the next one starts in the cycle after or when its window opens, the
  // later. The words of row r leave in cycle r + READ_LAG + 1, and a burst's end is known in
  // the cycle that reads the row after its loss. Every trio holds as many words as trio 0, so
  // the packet waits for the end of trio 0's burst. A packet with no words passes 0 for its
  // words' cycle.
  function automatic void frame_packet(inout packet_t packet, input int words_cycle, input int known_cycle);
    packet.start_cycle = later(previous_cut + 1, packet.sync_row + READ_LAG);
    packet.cut_cycle = later(packet.start_cycle, later(words_cycle, known_cycle));
    previous_cut = packet.cut_cycle;
  endfunction

  function automatic void add_expected(input packet_t packet);
    expected.push_back(packet);
    expected_records.push_back(packet);
    packets_made[packet.kind]++;
  endfunction

  // A phase starts after a resync with its lanes setting.
  function automatic void begin_phase(input int lane_count);
    for (int index = next_row; index < next_row + PHASE_GAP; index++) begin
      lanes_of[index] = 2'(lane_count);
    end
    resync_at[next_row + PHASE_GAP / 2] = 1;
    resync_at[next_row + PHASE_GAP / 2 + 1] = 1;
    next_row = next_row + PHASE_GAP;
  endfunction

  function automatic void hold_lanes(input int last_row);
    for (int index = next_row; index < last_row; index++) begin
      lanes_of[index] = lanes_of[next_row - 1];
    end
    next_row = last_row;
  endfunction

  // Trio words of a packet on lane_count trios: both header copies, then the payload words
  // striped over the trios with the footer and fill. Every trio gets the same number of words,
  // and a cut packet keeps 1 to 5 of them on each trio when cut in its header, or at least one
  // payload word but not the footer when cut in its payload. The packet order is word w of
  // trio t at position w * lane_count + t.
  function automatic void make_packet(input int kind, input int lane_count,
                                      output logic [15:0] trio_words [3][$], output packet_t packet);
    logic [15:0] h0;
    logic [15:0] h1;
    logic [15:0] h2;
    logic [15:0] header [$];
    logic [15:0] payload [$];
    logic [15:0] stream [$];
    int          word_count;
    int          payload_words;
    int          per_trio;
    int          kept;
    bit          whole;
    packet = '{default: 0};
    packet.kind = kind;
    if (kind == SHORT) begin
      h0 = {2'b01, 6'($urandom_range(15, 0)), 6'b000000, 2'b10};
      h1 = 16'($urandom());
      payload_words = 0;
    end else begin
      word_count = $urandom_range(47, 8);
      h0 = {2'b01, 6'h2B, 6'b000000, 2'b10};
      h1 = 16'(word_count);
      payload_words = (word_count + 1) / 2;
      for (int index = 0; index < payload_words; index++) begin
        payload.push_back(16'($urandom()));
      end
      if (word_count % 2 == 1) begin
        payload[payload_words - 1][15:8] = 8'h00;
      end
      stream = payload;
      stream.push_back(crc_words(payload, word_count));
    end
    header = '{h0, h1};
    h2 = crc_words(header, 4);
    per_trio = 6 + (stream.size() + lane_count - 1) / lane_count;
    for (int trio = 0; trio < lane_count; trio++) begin
      trio_words[trio] = '{h0, h1, h2, h0, h1, h2};
    end
    for (int index = 0; index < (per_trio - 6) * lane_count; index++) begin
      trio_words[index % lane_count].push_back(index < stream.size() ? stream[index] : 16'($urandom()));
    end
    whole = kind == LONG || kind == SHORT;
    kept = kind == CUT_HEADER ? $urandom_range(5, 1) : $urandom_range(per_trio - 1, 7);
    if (!whole) begin
      for (int trio = 0; trio < lane_count; trio++) begin
        while (trio_words[trio].size() > kept) begin
          void'(trio_words[trio].pop_back());
        end
      end
    end
    packet.words = lane_count * trio_words[0].size();
    for (int position = 0; position < packet.words; position++) begin
      packet.data[position] = trio_words[position % lane_count][position / lane_count];
    end
    packet.record = '0;
    if (whole || kept >= 3) begin
      packet.record[79:64] = h0;
      packet.record[95:80] = h1;
      packet.record[112] = 1'b1;
    end
    if (kind == LONG) begin
      packet.record[111:96] = stream[stream.size() - 1];
    end
    packet.record[117] = whole;
    packet.record[118] = !whole;
  endfunction

  // Places a packet whose last word on trio t lies at sample last_sample[t], words 28 samples
  // apart. The sync word of a packet cut after its first word is moved back out of the row of
  // that word, which the next sync word takes.
  function automatic void place_packet_ending(input logic [15:0] trio_words [3][$], input int lane_count,
                                              input int last_sample [3], inout packet_t packet);
    int count;
    int sync_sample;
    int last_row;
    count = trio_words[0].size();
    last_row = 0;
    for (int trio = 0; trio < lane_count; trio++) begin
      sync_sample = last_sample[trio] - WORD_SAMPLES * count;
      if (sync_sample / 64 == last_sample[trio] / 64) begin
        sync_sample = sync_sample - 64;
      end
      put_sync(trio, sync_sample);
      for (int word = 0; word < count; word++) begin
        put_word(trio, last_sample[trio] - WORD_SAMPLES * (count - 1 - word), trio_words[trio][word]);
      end
      put_loss(trio, last_sample[trio] / 16 + 1);
      if (trio == 0) begin
        packet.sync_row = sync_sample / 64;
        packet.fine = 6'(sync_sample % 64);
      end
      if (last_sample[trio] / 64 > last_row) begin
        last_row = last_sample[trio] / 64;
      end
    end
    if (lost_with_last_word) begin
      frame_packet(packet, last_row + READ_LAG + 1, (last_sample[0] / 16 + 1) / 4 + READ_LAG + 1);
    end else begin
      packet.start_cycle = packet.sync_row + READ_LAG;
      packet.cut_cycle = last_row + READ_LAG + 2;
    end
    packet.record[63:0] = {58'(packet.sync_row), packet.fine};
  endfunction

  // Places a packet whose sync word on trio t lies at sample sync_sample[t] and returns the
  // row of its last word.
  function automatic int place_packet_from(input logic [15:0] trio_words [3][$], input int lane_count,
                                           input int sync_sample [3], inout packet_t packet);
    int count;
    int last_sample;
    int last_row;
    int loss_row;
    count = trio_words[0].size();
    last_row = 0;
    for (int trio = 0; trio < lane_count; trio++) begin
      put_sync(trio, sync_sample[trio]);
      for (int word = 0; word < count; word++) begin
        last_sample = sync_sample[trio] + WORD_SAMPLES * (word + 1);
        put_word(trio, last_sample, trio_words[trio][word]);
      end
      put_loss(trio, last_sample / 16 + 1);
      if (trio == 0) begin
        loss_row = (last_sample / 16 + 1) / 4;
      end
      if (last_sample / 64 > last_row) begin
        last_row = last_sample / 64;
      end
    end
    packet.sync_row = sync_sample[0] / 64;
    packet.fine = 6'(sync_sample[0] % 64);
    if (lost_with_last_word) begin
      frame_packet(packet, last_row + READ_LAG + 1, loss_row + READ_LAG + 1);
    end else begin
      packet.start_cycle = packet.sync_row + READ_LAG;
      packet.cut_cycle = last_row + READ_LAG + 2;
    end
    packet.record[63:0] = {58'(packet.sync_row), packet.fine};
    return last_row;
  endfunction

  // One case on lane_count trios: a packet of the kind whose last word on trio t lies in sub-cycle
  // last_sub[t] of row K, then bursts sync-only bursts, the first one's sync word on trio t in
  // sub-cycle sync_sub[t] of row K and the others one row apart, then a long and a short packet.
  // By default the packet is cut in cycle K + 8, the cycle after its last word leaves. The first
  // burst starts there when the second one waits behind it, and a cycle later when it is alone or
  // the packet was cut inside its header, then one burst starts in every cycle. With
  // +lost_with_last_word the packet ends in cycle K + 7 with its last words, and every burst
  // starts and ends in the cycle after the packet before.
  function automatic void add_case(input int kind, input int lane_count, input int last_sub [3],
                                   input int sync_sub [3], input int bursts);
    logic [15:0] trio_words [3][$];
    packet_t     packet;
    packet_t     burst;
    int          first_row;
    int          last_sample [3];
    int          sync_sample [3];
    int          first_start;
    int          last_row;
    case_name.push_back($sformatf("%0d trio(s), %s, last word in sub-cycle %0d, sync word in sub-cycle %0d, %0d burst(s)",
                                  lane_count, kind_name[kind], last_sub[0], sync_sub[0], bursts));
    make_packet(kind, lane_count, trio_words, packet);
    first_row = next_row + (trio_words[0].size() * WORD_SAMPLES) / 64 + 2;
    for (int trio = 0; trio < lane_count; trio++) begin
      last_sample[trio] = 64 * first_row + 16 * last_sub[trio] + $urandom_range(15, 0);
    end
    place_packet_ending(trio_words, lane_count, last_sample, packet);
    packet.case_number = case_name.size() - 1;
    add_expected(packet);

    first_start = first_row + READ_LAG + 2;
    if (bursts == 1 || kind == CUT_HEADER) begin
      first_start++;
    end
    for (int index = 0; index < bursts; index++) begin
      burst = '{default: 0};
      burst.kind = BURST;
      burst.case_number = case_name.size() - 1;
      for (int trio = 0; trio < lane_count; trio++) begin
        sync_sample[trio] = 64 * (first_row + index) + 16 * sync_sub[trio] + $urandom_range(15, 0);
        put_sync(trio, sync_sample[trio]);
        put_loss(trio, sync_sample[trio] / 16 + 1);
      end
      burst.sync_row = sync_sample[0] / 64;
      burst.fine = 6'(sync_sample[0] % 64);
      if (lost_with_last_word) begin
        frame_packet(burst, 0, (sync_sample[0] / 16 + 1) / 4 + READ_LAG + 1);
      end else begin
        burst.start_cycle = first_start + index;
        burst.cut_cycle = burst.start_cycle + 1;
      end
      burst.record[63:0] = {58'(burst.sync_row), burst.fine};
      burst.record[118] = 1'b1;
      add_expected(burst);
    end

    // normal packets once the merge is free
    make_packet(LONG, lane_count, trio_words, packet);
    for (int trio = 0; trio < lane_count; trio++) begin
      sync_sample[trio] = 64 * (first_row + bursts + 4) + $urandom_range(63, 0);
    end
    last_row = place_packet_from(trio_words, lane_count, sync_sample, packet);
    packet.case_number = case_name.size() - 1;
    add_expected(packet);
    make_packet(SHORT, lane_count, trio_words, packet);
    for (int trio = 0; trio < lane_count; trio++) begin
      sync_sample[trio] = 64 * (last_row + 3) + $urandom_range(63, 0);
    end
    last_row = place_packet_from(trio_words, lane_count, sync_sample, packet);
    packet.case_number = case_name.size() - 1;
    add_expected(packet);
    hold_lanes(last_row + CASE_GAP);
  endfunction

  // Rows as the row reader gives them: words tagged with the burst they follow, the last sync
  // word of the row, and the burst state after the rows before.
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

  // check: outputs of clk_qtr cycle c are seen in cycle c + 1
  bit      packet_open = 0;
  packet_t current;
  int      word_count = 0;

  function automatic void take_lost(input int seen_cycle, input int position_count);
    if (!lost_with_last_word) begin
      check(position_count == 0, $sformatf("cycle %0d: merge_lost in a cycle with a word", seen_cycle));
    end
    check(packet_open, $sformatf("cycle %0d: merge_lost with no packet running", seen_cycle));
    if (packet_open) begin
      check(word_count == current.words,
            $sformatf("cycle %0d: %s of row %0d cut after %0d of its %0d words", seen_cycle,
                      kind_name[current.kind], current.sync_row, word_count, current.words));
      check(seen_cycle == current.cut_cycle,
            $sformatf("cycle %0d: %s of row %0d cut, expected in cycle %0d (%s)", seen_cycle,
                      kind_name[current.kind], current.sync_row, current.cut_cycle,
                      case_name[current.case_number]));
    end
    packet_open = 0;
  endfunction

  function automatic void take_start(input int seen_cycle);
    packet_t packet;
    bit      found;
    check(!packet_open, $sformatf("cycle %0d: start while the packet of row %0d runs", seen_cycle,
                                  current.sync_row));
    found = 0;
    foreach (expected[index]) begin
      if (!found && 58'(expected[index].sync_row) == merge_start.sync_cycle
          && expected[index].fine == merge_start.sync_fine) begin
        found = 1;
        for (int skipped = 0; skipped < index; skipped++) begin
          packet = expected.pop_front();
          check(0, $sformatf("cycle %0d: no start for the %s of row %0d fine %0d (%s)", seen_cycle,
                             kind_name[packet.kind], packet.sync_row, packet.fine,
                             case_name[packet.case_number]));
        end
      end
    end
    check(found, $sformatf("cycle %0d: start at %0d/%0d matches no packet", seen_cycle,
                           merge_start.sync_cycle, merge_start.sync_fine));
    if (found) begin
      current = expected.pop_front();
      starts_seen[current.kind]++;
      check(seen_cycle == current.start_cycle,
            $sformatf("cycle %0d: start of the %s of row %0d fine %0d, expected in cycle %0d (%s)", seen_cycle,
                      kind_name[current.kind], current.sync_row, current.fine, current.start_cycle,
                      case_name[current.case_number]));
      packet_open = 1;
      word_count = 0;
    end
  endfunction

  function automatic void take_words(input int seen_cycle);
    for (int position = 0; position < 9; position++) begin
      if (merge_word[position].valid) begin
        if (!packet_open || word_count >= current.words) begin
          check(0, $sformatf("cycle %0d: word %h outside a packet", seen_cycle, merge_word[position].data));
        end else begin
          check(merge_word[position].data == current.data[word_count],
                $sformatf("cycle %0d: word %0d of row %0d is %h, expected %h", seen_cycle, word_count,
                          current.sync_row, merge_word[position].data, current.data[word_count]));
          word_count++;
        end
      end
    end
  endfunction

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
        check(0, $sformatf("cycle %0d: alignment error", seen_cycle));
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

  // records in packet order, one per packet
  always @(negedge clk_qtr) begin
    packet_t packet;
    bit      found;
    if (!rst_qtr && record_valid === 1'b1) begin
      found = 0;
      foreach (expected_records[index]) begin
        if (!found && 58'(expected_records[index].sync_row) == record_data[63:6]
            && expected_records[index].fine == record_data[5:0]) begin
          found = 1;
          for (int skipped = 0; skipped < index; skipped++) begin
            packet = expected_records.pop_front();
            check(0, $sformatf("cycle %0d: no record for the %s of row %0d fine %0d (%s)", cycle - 1,
                               kind_name[packet.kind], packet.sync_row, packet.fine, case_name[packet.case_number]));
          end
        end
      end
      check(found, $sformatf("cycle %0d: record %h matches no packet", cycle - 1, record_data));
      if (found) begin
        packet = expected_records.pop_front();
        records_seen[packet.kind]++;
        check(record_data == packet.record,
              $sformatf("cycle %0d: record of the %s of row %0d is %h, expected %h (%s)", cycle - 1,
                        kind_name[packet.kind], packet.sync_row, record_data, packet.record,
                        case_name[packet.case_number]));
      end
    end
  end

  // scenarios
  initial begin
    int last_sub [3];
    int sync_sub [3];
    int pairs [3][2];
    lost_with_last_word = $test$plusargs("lost_with_last_word");
    for (int index = 0; index < ROWS; index++) begin
      lanes_of[index] = 2'd1;
      resync_at[index] = 0;
    end
    pairs = '{'{0, 2}, '{0, 3}, '{1, 3}};

    // Every kind and every pair of last-word and sync sub-cycles, with one burst, two, or 3 to
    // 15. On three trios each trio takes another pair.
    for (int lane_count = 1; lane_count <= 3; lane_count += 2) begin
      begin_phase(lane_count);
      for (int kind = LONG; kind <= CUT_HEADER; kind++) begin
        for (int pair = 0; pair < 3; pair++) begin
          for (int variant = 0; variant < 3; variant++) begin
            for (int trio = 0; trio < 3; trio++) begin
              last_sub[trio] = pairs[(pair + trio) % 3][0];
              sync_sub[trio] = pairs[(pair + trio) % 3][1];
            end
            add_case(kind, lane_count, last_sub, sync_sub, variant == 0 ? 1 : variant == 1 ? 2 : $urandom_range(15, 3));
          end
        end
      end
    end
    if (next_row + PHASE_GAP > ROWS) begin
      $fatal(1, "scenarios need %0d rows", next_row + PHASE_GAP);
    end
    build_rows();

    wait (cycle >= next_row + PHASE_GAP + READ_LAG);
    @(negedge clk_qtr);

    check(!packet_open, $sformatf("the %s of row %0d was never cut", kind_name[current.kind], current.sync_row));
    while (expected.size() != 0) begin
      packet_t packet;
      packet = expected.pop_front();
      check(0, $sformatf("no start for the %s of row %0d fine %0d (%s)", kind_name[packet.kind], packet.sync_row,
                         packet.fine, case_name[packet.case_number]));
    end
    while (expected_records.size() != 0) begin
      packet_t packet;
      packet = expected_records.pop_front();
      check(0, $sformatf("no record for the %s of row %0d fine %0d (%s)", kind_name[packet.kind], packet.sync_row,
                         packet.fine, case_name[packet.case_number]));
    end
    for (int kind = 0; kind < 5; kind++) begin
      $display("%s: %0d packets, %0d starts, %0d records", kind_name[kind], packets_made[kind], starts_seen[kind],
               records_seen[kind]);
    end
    $display("%0d checks, %0d failed", checks, failures);
    if (failures == 0) begin
      $display("merge_end_sync_tb PASS");
      $finish;
    end else begin
      $fatal(1, "merge_end_sync_tb FAIL");
    end
  end

  initial begin
    #(longint'(PERIOD_PS) * (ROWS + PHASE_GAP + 100));
    $display("FAIL time-out");
    $fatal(1, "merge_end_sync_tb time-out");
  end

endmodule
