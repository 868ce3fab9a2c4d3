// Packets cut while other trios still hold their words, and the packets right behind them
`timescale 1ps/1ps

module merge_cut_leftover_tb;

  import ozona_pkg::*;

  localparam int PERIOD_PS = 3764;
  localparam int ROWS = 12000;
  localparam int SUBCYCLES = 4 * ROWS;
  localparam int READ_LAG = 6;
  localparam int RESET_CYCLES = 4;
  localparam int PHASE_GAP = 40;
  localparam int CASE_GAP = 10;
  localparam int DRAIN_ROWS = 40;
  localparam int MAX_WORDS = 32;
  localparam int SYMBOLS = 7 * (MAX_WORDS + 1);
  localparam int RANDOM_CASES = 90;
  localparam int TARGET_TRIES = 400;
  localparam int STALE_CYCLES = 3;
  localparam int FAILURES_SHOWN = 8;
  localparam int MATCHERS = 6;

  // word contents
  localparam int NOISE = 0;
  localparam int PROPER = 1;
  localparam int HEADER = 2;

  // kinds of the packet after the cut
  localparam int SYNC_ONLY = 0;
  localparam int SHORT = 1;
  localparam int LONG = 2;

  // packet roles
  localparam int CUT = 0;
  localparam int NEXT = 1;

  // check classes, each with its own share of FAIL lines
  localparam int FRAMING = 0;
  localparam int STARTS = 1;
  localparam int WORDS = 2;
  localparam int TIMING = 3;
  localparam int RECORDS = 4;

  logic clk_qtr = 1'b0;

  always #(PERIOD_PS / 2) clk_qtr = !clk_qtr;

  logic               rst_qtr = 1'b1;
  logic               resync = 1'b0;
  logic [1:0]         lanes = 2'd2;
  logic [57:0]        qtr_cycle = '0;
  deskew_row_t [2:0]  row = '0;
  merge_word_t [8:0]  merge_word;
  merge_start_t       merge_start;
  logic               merge_lost;
  logic               align_error;

  // deskew delays of 0, trio 0's own cycle as the aligned cycle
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

  // one burst of a trio, interval[j] the UI ending at symbol j
  typedef struct {
    int          count;
    logic [15:0] data [MAX_WORDS];
    int          interval [SYMBOLS + 1];
    int          sync_sample;
    int          sample [MAX_WORDS];
    int          loss_subcycle;
  } burst_t;

  // one case, offsets in samples from its first row
  typedef struct {
    string name;
    int    lane_count;
    bit    mixed;
    int    cut_offset [3];
    int    cut_count [3];
    int    cut_content;
    int    cut_payload;
    int    next_kind;
    int    next_count [3];
    int    next_content;
    int    next_payload;
    int    gap;
    bit    earliest;
    bit    trim;
    bit    tight;
    int    least_held;
  } case_t;

  // expected packet, its words in packet order, and the words it leaves behind
  typedef struct {
    int           role;
    int           case_number;
    int           lane_count;
    int           sync_sample;
    int           last_sync_row;
    int           words;
    logic [15:0]  data [3 * MAX_WORDS];
    logic [1:0]   trio [3 * MAX_WORDS];
    int           sample [3 * MAX_WORDS];
    int           left;
    logic [15:0]  left_data [3 * MAX_WORDS];
    logic [1:0]   left_trio [3 * MAX_WORDS];
    int           left_sample [3 * MAX_WORDS];
    int           cut_trio;
    int           known_cycle;
    bit           stale_ahead;
    logic [127:0] record;
  } packet_t;

  packet_t expected_starts [$];
  packet_t expected_records [$];

  // windows that must fail, by their first row
  int failing_windows [$];

  string case_name [$];
  string role_name [2] = '{"cut packet", "next packet"};
  string kind_name [3] = '{"sync-only", "short", "long"};
  string class_name [5] = '{"framing", "starts", "words", "timing", "records"};
  int    class_failures [5];

  // statistics of the stimulus
  int held_cases [4][10];
  int next_cases [4][3];
  int cut_truncated = 0;
  int cut_complete = 0;
  int missed_targets = 0;

  int next_row = 20;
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

  function automatic int later(input int first, input int second);
    return first > second ? first : second;
  endfunction

  function automatic string describe(input packet_t packet);
    return $sformatf("%s of row %0d fine %0d (case %0d, %s)", role_name[packet.role], packet.sync_sample / 64,
                     packet.sync_sample % 64, packet.case_number, case_name[packet.case_number]);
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

  function automatic logic [15:0] header_crc(input logic [15:0] h0, input logic [15:0] h1);
    logic [15:0] header [$];
    header = '{h0, h1};
    return crc_words(header, 4);
  endfunction

  // stimulus placement
  function automatic void put_sync(input int trio, input int sample);
    int subcycle;
    subcycle = sample / 16;
    if (sync_at[trio][subcycle] || word_at[trio][subcycle]) begin
      $fatal(1, "testbench placed a sync word on another item of trio %0d", trio);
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

  function automatic void put_burst(input int trio, input burst_t burst);
    put_sync(trio, burst.sync_sample);
    for (int word = 0; word < burst.count; word++) begin
      put_word(trio, burst.sample[word], burst.data[word]);
    end
    put_loss(trio, burst.loss_subcycle);
  endfunction

  // burst timing
  function automatic void draw_intervals(input bit mixed, inout burst_t burst);
    for (int symbol = 1; symbol <= SYMBOLS; symbol++) begin
      burst.interval[symbol] = mixed ? $urandom_range(5, 4) : 4;
    end
  endfunction

  // samples from the burst's first UI boundary to its sync word's second state
  function automatic int time_to_sync(input burst_t burst);
    int total;
    total = 2;
    for (int symbol = 1; symbol <= 7; symbol++) begin
      total += burst.interval[symbol];
    end
    return total;
  endfunction

  // A symbol's second state is sampled two samples after its UI boundary, and the burst ends
  // with the clk_samp cycle after its last boundary, which has none.
  function automatic void time_burst(inout burst_t burst);
    int boundary;
    boundary = burst.sync_sample - 2;
    for (int symbol = 8; symbol <= 7 * (burst.count + 1); symbol++) begin
      boundary += burst.interval[symbol];
      if (symbol % 7 == 0) begin
        burst.sample[symbol / 7 - 2] = boundary + 2;
      end
    end
    burst.loss_subcycle = boundary / 16 + 1;
  endfunction

  // Trio words of a packet with count[t] words on trio t. A proper packet is long and carries
  // both header copies on each trio, then payload_words payload words striped over the trios,
  // the footer and fill. Header content stops after the copies, with a short or long data type.
  // Noise has random words, and a copy that passes its CRC by chance is drawn again.
  function automatic void make_content(input int content, input int lane_count, input int payload_words,
                                       inout burst_t bursts [3]);
    logic [15:0] h0;
    logic [15:0] h1;
    logic [15:0] payload [$];
    logic [15:0] stream [$];
    int          word_count;
    h0 = {2'($urandom()), 6'($urandom_range(63, 16)), 6'b000000, 2'($urandom())};
    h1 = 16'($urandom());
    if (content == PROPER) begin
      word_count = 2 * payload_words - int'($urandom_range(1, 0));
      h1 = 16'(word_count);
      for (int index = 0; index < payload_words; index++) begin
        payload.push_back(16'($urandom()));
      end
      if (word_count % 2 == 1) begin
        payload[payload_words - 1][15:8] = 8'h00;
      end
      stream = payload;
      stream.push_back(crc_words(payload, word_count));
    end
    if (content == HEADER && $urandom_range(1, 0) == 1) begin
      h0[13:8] = 6'($urandom_range(15, 0));
    end
    for (int trio = 0; trio < lane_count; trio++) begin
      for (int word = 0; word < bursts[trio].count; word++) begin
        logic [15:0] value;
        int          index;
        value = 16'($urandom());
        if (content != NOISE && word < 6) begin
          value = word % 3 == 0 ? h0 : word % 3 == 1 ? h1 : header_crc(h0, h1);
        end else if (content == PROPER) begin
          index = (word - 6) * lane_count + trio;
          if (index < stream.size()) begin
            value = stream[index];
          end
        end
        bursts[trio].data[word] = value;
      end
      if (content == NOISE) begin
        for (int copy = 0; copy < 2; copy++) begin
          if (bursts[trio].count >= 3 * copy + 3) begin
            while (bursts[trio].data[3 * copy + 2] == header_crc(bursts[trio].data[3 * copy],
                                                                bursts[trio].data[3 * copy + 1])) begin
              bursts[trio].data[3 * copy + 2] = 16'($urandom());
            end
          end
        end
      end
    end
  endfunction

  // Trio t's words that a packet cut at position cut delivers
  function automatic int delivered(input int cut, input int lane_count, input int trio);
    return cut > trio ? (cut - trio + lane_count - 1) / lane_count : 0;
  endfunction

  // The packet ends at the first position whose trio's burst has no word for it. Its record
  // takes the first good copy among the complete ones, counts the complete bad ones, and
  // closes normally after the footer of a long packet or after every header copy of a short
  // one. Anything else is truncated.
  function automatic packet_t make_packet(input int role, input int lane_count, input burst_t bursts [3]);
    packet_t     packet;
    int          got [3];
    bit          found;
    bit          short_type;
    bit          all_copies;
    bit          normal;
    logic [15:0] h0;
    logic [15:0] h1;
    logic [15:0] payload [$];
    int          bad;
    int          payload_words;
    int          footer_trio;
    int          footer_word;
    packet = '{default: 0};
    packet.role = role;
    packet.case_number = case_name.size() - 1;
    packet.lane_count = lane_count;
    packet.sync_sample = bursts[0].sync_sample;
    packet.words = 3 * MAX_WORDS;
    for (int trio = 0; trio < lane_count; trio++) begin
      packet.last_sync_row = later(packet.last_sync_row, bursts[trio].sync_sample / 64);
      if (bursts[trio].count * lane_count + trio < packet.words) begin
        packet.words = bursts[trio].count * lane_count + trio;
        packet.cut_trio = trio;
      end
    end
    packet.known_cycle = bursts[packet.cut_trio].loss_subcycle / 4 + 1 + READ_LAG;
    for (int position = 0; position < packet.words; position++) begin
      packet.data[position] = bursts[position % lane_count].data[position / lane_count];
      packet.trio[position] = 2'(position % lane_count);
      packet.sample[position] = bursts[position % lane_count].sample[position / lane_count];
    end
    packet.left = 0;
    for (int trio = 0; trio < lane_count; trio++) begin
      got[trio] = delivered(packet.words, lane_count, trio);
      for (int word = got[trio]; word < bursts[trio].count; word++) begin
        packet.left_data[packet.left] = bursts[trio].data[word];
        packet.left_trio[packet.left] = 2'(trio);
        packet.left_sample[packet.left] = bursts[trio].sample[word];
        packet.left++;
      end
    end

    // header copies in order
    found = 0;
    bad = 0;
    all_copies = 1;
    h0 = '0;
    h1 = '0;
    for (int trio = 0; trio < lane_count; trio++) begin
      for (int copy = 0; copy < 2; copy++) begin
        if (got[trio] >= 3 * copy + 3) begin
          if (bursts[trio].data[3 * copy + 2] != header_crc(bursts[trio].data[3 * copy],
                                                            bursts[trio].data[3 * copy + 1])) begin
            bad++;
          end else if (!found) begin
            found = 1;
            h0 = bursts[trio].data[3 * copy];
            h1 = bursts[trio].data[3 * copy + 1];
          end
        end else begin
          all_copies = 0;
        end
      end
    end

    // normal end
    normal = 0;
    short_type = h0[13:8] < 6'h10;
    if (found && short_type) begin
      normal = all_copies;
    end else if (found) begin
      payload_words = (int'(h1) + 1) / 2;
      footer_trio = payload_words % lane_count;
      footer_word = 6 + payload_words / lane_count;
      normal = got[footer_trio] > footer_word;
      if (normal) begin
        for (int index = 0; index < payload_words; index++) begin
          payload.push_back(bursts[index % lane_count].data[6 + index / lane_count]);
        end
        packet.record[111:96] = bursts[footer_trio].data[footer_word];
        packet.record[117] = crc_words(payload, int'(h1)) == bursts[footer_trio].data[footer_word];
      end
    end
    if (found && short_type && normal) begin
      packet.record[117] = 1'b1;
    end

    packet.record[63:0] = 64'(bursts[0].sync_sample);
    packet.record[79:64] = h0;
    packet.record[95:80] = h1;
    packet.record[112] = found;
    packet.record[116:114] = 3'(bad);
    packet.record[118] = !normal;
    return packet;
  endfunction

  // phase of one lanes setting, after a resync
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

  // The cut packet's bursts, their sync words at the case's offsets from first_row
  function automatic void plan_cut(input case_t plan, input int first_row, output burst_t cut [3]);
    for (int trio = 0; trio < 3; trio++) begin
      cut[trio] = '{default: 0};
    end
    for (int trio = 0; trio < plan.lane_count; trio++) begin
      cut[trio].count = plan.cut_count[trio];
      draw_intervals(plan.mixed, cut[trio]);
      cut[trio].sync_sample = 64 * first_row + plan.cut_offset[trio];
      time_burst(cut[trio]);
    end
  endfunction

  // words held beyond the delivered ones when the cut packet ends, by trio and at most
  function automatic int words_held(input int lane_count, input burst_t cut [3], output int held [3]);
    int cut_position;
    int end_cycle;
    int most;
    cut_position = 3 * MAX_WORDS;
    for (int trio = 0; trio < lane_count; trio++) begin
      if (cut[trio].count * lane_count + trio < cut_position) begin
        cut_position = cut[trio].count * lane_count + trio;
      end
    end
    end_cycle = cut[0].loss_subcycle / 4 + 1 + READ_LAG;
    for (int position = 0; position < cut_position; position++) begin
      end_cycle = later(end_cycle, cut[position % lane_count].sample[position / lane_count] / 64 + READ_LAG + 1);
    end
    most = 0;
    for (int trio = 0; trio < 3; trio++) begin
      held[trio] = 0;
    end
    for (int trio = 1; trio < lane_count; trio++) begin
      for (int word = delivered(cut_position, lane_count, trio); word < cut[trio].count; word++) begin
        if (cut[trio].sample[word] / 64 + READ_LAG <= end_cycle) begin
          held[trio]++;
        end
      end
      most = later(most, held[trio]);
    end
    return most;
  endfunction

  // The next packet's bursts. On each trio the next burst's first UI boundary comes in the
  // first samples of the clk_samp cycle after the loss, or later. The sync words then share
  // the two rows of a window, the earliest such rows that every trio can reach, plus the case's
  // gap. They stay out of the cut packet's window, because the merge leaves out a trio's second
  // sync word in an open window.
  function automatic void plan_next(input case_t plan, input burst_t cut [3], output burst_t next [3]);
    int earliest [3];
    int cut_window_end;
    int window_row;
    int lowest_row;
    int low;
    int high;
    bit in_first_row;
    int first_trio;
    for (int trio = 0; trio < 3; trio++) begin
      next[trio] = '{default: 0};
    end
    for (int trio = 0; trio < plan.lane_count; trio++) begin
      next[trio].count = plan.next_count[trio];
      draw_intervals(plan.mixed, next[trio]);
    end
    make_content(plan.next_content, plan.lane_count, plan.next_payload, next);

    window_row = 0;
    lowest_row = ROWS;
    for (int trio = 0; trio < plan.lane_count; trio++) begin
      if (cut[trio].sync_sample / 64 < lowest_row) begin
        lowest_row = cut[trio].sync_sample / 64;
      end
    end
    cut_window_end = 64 * (lowest_row + 2);
    lowest_row = ROWS;
    for (int trio = 0; trio < plan.lane_count; trio++) begin
      earliest[trio] = 16 * (cut[trio].loss_subcycle + 1) + $urandom_range(3, 0) + time_to_sync(next[trio]);
      earliest[trio] = later(earliest[trio], cut_window_end);
      window_row = later(window_row, earliest[trio] / 64 - 1);
      if (earliest[trio] / 64 < lowest_row) begin
        lowest_row = earliest[trio] / 64;
      end
    end
    window_row = later(window_row, lowest_row) + plan.gap;

    in_first_row = 0;
    first_trio = 0;
    for (int trio = 0; trio < plan.lane_count; trio++) begin
      low = later(earliest[trio], 64 * window_row);
      high = 64 * window_row + 127;
      if (plan.earliest) begin
        next[trio].sync_sample = low + $urandom_range(3, 0);
        if (next[trio].sync_sample > high) begin
          next[trio].sync_sample = high;
        end
      end else begin
        next[trio].sync_sample = $urandom_range(high, low);
      end
      if (next[trio].sync_sample / 64 == window_row) begin
        in_first_row = 1;
      end
      if (earliest[trio] < earliest[first_trio]) begin
        first_trio = trio;
      end
    end
    if (!in_first_row) begin
      next[first_trio].sync_sample = later(earliest[first_trio], 64 * window_row)
                                     + $urandom_range(3, 0);
      if (next[first_trio].sync_sample / 64 != window_row) begin
        next[first_trio].sync_sample = 64 * window_row + 63;
      end
    end
    for (int trio = 0; trio < plan.lane_count; trio++) begin
      time_burst(next[trio]);
    end
  endfunction

  function automatic int last_row_of(input int lane_count, input burst_t bursts [3]);
    int last;
    last = 0;
    for (int trio = 0; trio < lane_count; trio++) begin
      last = later(last, bursts[trio].loss_subcycle / 4);
    end
    return last;
  endfunction

  function automatic string count_list(input int lane_count, input int counts [3]);
    string text;
    text = "";
    for (int trio = 0; trio < lane_count; trio++) begin
      text = {text, $sformatf("%s%0d", trio == 0 ? "" : "/", counts[trio])};
    end
    return text;
  endfunction

  function automatic void add_case(input case_t plan, input bit target);
    burst_t  cut [3];
    burst_t  next [3];
    packet_t packet;
    int      held;
    int      held_by_trio [3];
    int      tries;
    int      first_row;
    first_row = next_row + 2;
    tries = 0;
    plan_cut(plan, first_row, cut);
    held = words_held(plan.lane_count, cut, held_by_trio);

    // redraw random cases until enough words are held
    while (target && (held < plan.least_held || held > 8) && tries < TARGET_TRIES) begin
      plan = random_case(plan.lane_count, plan.tight);
      plan_cut(plan, first_row, cut);
      held = words_held(plan.lane_count, cut, held_by_trio);
      tries++;
    end
    if (target && (held < plan.least_held || held > 8)) begin
      missed_targets++;
    end

    // Trimmed trios end their bursts with the words they hold, so their next bursts can come
    // while those words still wait in the merge.
    if (plan.trim) begin
      for (int trio = 1; trio < plan.lane_count; trio++) begin
        cut[trio].count = plan.cut_count[0] + held_by_trio[trio];
        plan.cut_count[trio] = cut[trio].count;
        time_burst(cut[trio]);
      end
    end
    make_content(plan.cut_content, plan.lane_count, plan.cut_payload, cut);
    plan_next(plan, cut, next);

    case_name.push_back($sformatf("%s, %0d trios, words %s then %s %s, %0d held", plan.name, plan.lane_count,
                                  count_list(plan.lane_count, plan.cut_count), kind_name[plan.next_kind],
                                  count_list(plan.lane_count, plan.next_count), held));
    held_cases[plan.lane_count][held > 9 ? 9 : held]++;
    next_cases[plan.lane_count][plan.next_kind]++;

    for (int trio = 0; trio < plan.lane_count; trio++) begin
      put_burst(trio, cut[trio]);
      put_burst(trio, next[trio]);
    end
    // expected packets
    packet = make_packet(CUT, plan.lane_count, cut);
    if (packet.record[118]) begin
      cut_truncated++;
    end else begin
      cut_complete++;
    end
    expected_starts.push_back(packet);
    expected_records.push_back(packet);

    // The next packet's cutting trio may still hold words of the cut packet, which the merge
    // must clear before it can tell that the trio has no more words.
    packet = make_packet(NEXT, plan.lane_count, next);
    packet.stale_ahead = packet.cut_trio != 0
                         && plan.cut_count[packet.cut_trio] > delivered(expected_starts[$].words, plan.lane_count,
                                                                        packet.cut_trio);
    expected_starts.push_back(packet);
    expected_records.push_back(packet);
    hold_lanes(later(last_row_of(plan.lane_count, cut), last_row_of(plan.lane_count, next)) + CASE_GAP);
  endfunction

  // A cut packet, a burst on trio 1 alone, and the next packet, all at fixed offsets with UIs of
  // four samples. The lone burst's window fails for want of trio 0, so its word is stale, but it
  // waits behind the cut packet's held trio 1 word until the cut takes that out. It is then
  // still in front of trio 1's store in the next packet's first cycle, when the next packet's
  // one-word trio 1 burst has already ended behind it. The merge stays locked, as with programmed
  // delays, so the alignment error restarts nothing.
  function automatic void add_failed_window_case(input int lane_count);
    case_t   plan;
    burst_t  cut [3];
    burst_t  lone;
    burst_t  next [3];
    packet_t packet;
    int      next_offset [3];
    int      held;
    int      held_by_trio [3];
    int      first_row;
    first_row = next_row + 2;
    plan = fixed_case("fixed, failed window between the packets", lane_count, 64 + 61, '{2, 3, 2}, HEADER, SHORT,
                      '{3, 1, 3});
    plan_cut(plan, first_row, cut);
    held = words_held(lane_count, cut, held_by_trio);
    make_content(plan.cut_content, lane_count, plan.cut_payload, cut);

    // lone burst, its sync word and word in row 2
    lone = '{default: 0};
    lone.count = 1;
    draw_intervals(0, lone);
    lone.sync_sample = 64 * first_row + 2 * 64 + 16;
    lone.data[0] = 16'($urandom());
    time_burst(lone);

    // next packet, every sync word in row 4
    next_offset = '{4 * 64 + 4, 4 * 64 + 2, 4 * 64 + 6};
    for (int trio = 0; trio < 3; trio++) begin
      next[trio] = '{default: 0};
    end
    for (int trio = 0; trio < lane_count; trio++) begin
      next[trio].count = plan.next_count[trio];
      draw_intervals(0, next[trio]);
      next[trio].sync_sample = 64 * first_row + next_offset[trio];
      time_burst(next[trio]);
    end
    make_content(plan.next_content, lane_count, plan.next_payload, next);

    // each burst after the clk_samp cycle that ends the one before
    if (lone.sync_sample - time_to_sync(lone) < 16 * (cut[1].loss_subcycle + 1)
        || next[1].sync_sample - time_to_sync(next[1]) < 16 * (lone.loss_subcycle + 1)) begin
      $fatal(1, "testbench placed the lone burst of trio 1 too close");
    end
    for (int trio = 0; trio < lane_count; trio++) begin
      if (next[trio].sync_sample - time_to_sync(next[trio]) < 16 * (cut[trio].loss_subcycle + 1)) begin
        $fatal(1, "testbench placed the next burst of trio %0d too close", trio);
      end
    end

    case_name.push_back($sformatf("%s, %0d trios, words %s then %s %s, %0d held", plan.name, lane_count,
                                  count_list(lane_count, plan.cut_count), kind_name[plan.next_kind],
                                  count_list(lane_count, plan.next_count), held));
    held_cases[lane_count][held]++;
    next_cases[lane_count][plan.next_kind]++;
    for (int trio = 0; trio < lane_count; trio++) begin
      put_burst(trio, cut[trio]);
      put_burst(trio, next[trio]);
    end
    put_burst(1, lone);
    failing_windows.push_back(lone.sync_sample / 64);

    packet = make_packet(CUT, lane_count, cut);
    cut_truncated++;
    expected_starts.push_back(packet);
    expected_records.push_back(packet);
    packet = make_packet(NEXT, lane_count, next);
    expected_starts.push_back(packet);
    expected_records.push_back(packet);
    hold_lanes(later(last_row_of(lane_count, cut), last_row_of(lane_count, next)) + CASE_GAP);
  endfunction

  // A random case. Trio 0 or another trio is late, by a row or within the row, and the
  // trios ahead of trio 0 hold its words until trio 0's burst ends early. A tight case puts
  // trio 0 a row late near the end of its row, so that 6 to 8 words wait, ends the other
  // trios' bursts with them, and follows at once with a short packet whose other trios carry
  // one or two words. Their next words then come behind the held ones while those still wait.
  function automatic case_t random_case(input int lane_count, input bit tight);
    case_t plan;
    int    late;
    bit    by_row;
    int    choice;
    plan = '{default: 0};
    plan.lane_count = lane_count;
    plan.tight = tight;
    plan.least_held = tight ? 6 : 4;
    plan.mixed = $urandom_range(1, 0);
    late = $urandom_range(3, 0) != 0 || tight ? 0 : $urandom_range(lane_count - 1, 1);
    by_row = $urandom_range(1, 0) || tight;
    for (int trio = 0; trio < lane_count; trio++) begin
      if (trio == late) begin
        plan.cut_offset[trio] = by_row ? $urandom_range(127, tight ? 96 : 64) : $urandom_range(63, 32);
      end else begin
        plan.cut_offset[trio] = $urandom_range(by_row && !tight ? 63 : 31, 0);
      end
    end
    plan.cut_count[0] = $urandom_range(8, 0);
    for (int trio = 1; trio < lane_count; trio++) begin
      plan.cut_count[trio] = plan.cut_count[0] + $urandom_range(10, 0);
    end
    plan.cut_content = $urandom_range(1, 0) == 1 ? PROPER : NOISE;
    plan.cut_payload = $urandom_range(14, 1);
    choice = $urandom_range(9, 0);
    plan.next_kind = tight ? SHORT : choice < 3 ? SYNC_ONLY : choice < 6 ? SHORT : LONG;
    if (plan.next_kind == SHORT) begin
      plan.next_content = $urandom_range(1, 0) == 1 ? HEADER : NOISE;
      for (int trio = 0; trio < lane_count; trio++) begin
        plan.next_count[trio] = $urandom_range(trio > 0 && tight ? 2 : 5, 1);
      end
    end else if (plan.next_kind == LONG) begin
      plan.next_content = PROPER;
      plan.next_payload = $urandom_range(20, 1);
      for (int trio = 0; trio < lane_count; trio++) begin
        plan.next_count[trio] = 6 + (plan.next_payload + lane_count) / lane_count + $urandom_range(2, 0);
      end
    end
    choice = $urandom_range(9, 0);
    plan.gap = tight ? 0 : choice < 6 ? 0 : choice < 9 ? 1 : 2;
    plan.earliest = $urandom_range(1, 0);
    plan.trim = $urandom_range(1, 0) || tight;
    plan.name = $sformatf("random%s, trio %0d late %s%s", tight ? " tight" : "", late,
                          by_row ? "by a row" : "in its row", plan.trim ? ", held words end the bursts" : "");
    return plan;
  endfunction

  // fixed case, the other trios' sync words early in their row
  function automatic case_t fixed_case(input string name, input int lane_count, input int trio0_offset,
                                       input int cut_counts [3], input int cut_content, input int next_kind,
                                       input int next_counts [3]);
    case_t plan;
    plan = '{default: 0};
    plan.name = name;
    plan.lane_count = lane_count;
    plan.cut_offset = '{trio0_offset, 2, 5};
    plan.cut_count = cut_counts;
    plan.cut_content = cut_content;
    plan.cut_payload = 12;
    plan.next_kind = next_kind;
    plan.next_count = next_counts;
    plan.next_content = next_kind == LONG ? PROPER : HEADER;
    plan.next_payload = 9;
    plan.earliest = 1;
    return plan;
  endfunction

  // Rows as the row reader gives them, with words tagged by the burst they follow, the last
  // sync word of the row, and the burst state after the rows before. Within a sub-cycle a word
  // comes first, then a sync word, then a loss.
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

  // aligned row r on the row inputs in clk_qtr cycle r + READ_LAG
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

  // monitor, outputs of clk_qtr cycle c seen in cycle c + 1
  bit      packet_open = 0;
  packet_t current;
  packet_t previous;
  bit      previous_valid = 0;
  int      word_count = 0;
  int      last_word_cycle = 0;
  bit      last_word_full = 0;
  int      end_cycle = -100;

  // where a wrong word comes from, when it is a word that the cut packet left behind
  function automatic string origin(input merge_word_t word);
    if (previous_valid) begin
      for (int index = 0; index < previous.left; index++) begin
        if (word.data == previous.left_data[index] && word.trio == previous.left_trio[index]
            && word.row == 7'(previous.left_sample[index] / 64)
            && word.fine == 6'(previous.left_sample[index] % 64)) begin
          return $sformatf(", a word that the %s left behind", describe(previous));
        end
      end
    end
    return "";
  endfunction

  function automatic void take_start(input int seen_cycle);
    packet_t skipped;
    int      found;
    int      first;
    int      last;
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
    check(found >= 0, STARTS, $sformatf("cycle %0d: start at row %0d fine %0d matches no packet", seen_cycle,
                                        merge_start.sync_cycle, merge_start.sync_fine));
    if (packet_open) begin
      previous = current;
      previous_valid = 1;
    end
    packet_open = found >= 0;
    if (found >= 0) begin
      current = expected_starts.pop_front();
      word_count = 0;
      last_word_cycle = seen_cycle;
      last_word_full = 0;

      // A packet starts in the cycle after the packet before ends, once trio 0's sync word is
      // read and at the latest when every sync word of its window is.
      first = later(end_cycle + 1, current.sync_sample / 64 + READ_LAG);
      last = later(end_cycle + 1, current.last_sync_row + READ_LAG);
      check(seen_cycle >= first && seen_cycle <= last, TIMING,
            $sformatf("cycle %0d: start of the %s, expected in cycles %0d to %0d", seen_cycle, describe(current),
                      first, last));
    end
  endfunction

  function automatic void take_words(input int seen_cycle, input int position_count);
    for (int position = 0; position < 9; position++) begin
      if (merge_word[position].valid) begin
        if (!packet_open || word_count >= current.words) begin
          check(0, WORDS, $sformatf("cycle %0d: word %h of trio %0d at row %0d fine %0d outside a packet%s",
                                    seen_cycle, merge_word[position].data, merge_word[position].trio,
                                    merge_word[position].row, merge_word[position].fine, origin(merge_word[position])));
        end else begin
          check(merge_word[position].data == current.data[word_count]
                && merge_word[position].trio == current.trio[word_count]
                && merge_word[position].row == 7'(current.sample[word_count] / 64)
                && merge_word[position].fine == 6'(current.sample[word_count] % 64),
                WORDS, $sformatf("cycle %0d: word %0d of the %s is %h of trio %0d at row %0d fine %0d%s, %s",
                                 seen_cycle, word_count, describe(current), merge_word[position].data,
                                 merge_word[position].trio, merge_word[position].row, merge_word[position].fine,
                                 origin(merge_word[position]),
                                 $sformatf("expected %h of trio %0d at row %0d fine %0d", current.data[word_count],
                                           current.trio[word_count], current.sample[word_count] / 64 % 128,
                                           current.sample[word_count] % 64)));
          word_count++;
          last_word_cycle = seen_cycle;
          last_word_full = position_count == 3 * current.lane_count;
        end
      end
    end
  endfunction

  // The packet ends in the cycle of its last words once its cutting trio's burst is known to
  // have ended, which the row after the loss shows. A cycle whose positions are all taken shows
  // no free position, so the end then comes a cycle later. Words of the packet before on the
  // cutting trio may hold the end back by up to STALE_CYCLES cycles.
  function automatic void take_lost(input int seen_cycle);
    int due;
    check(packet_open, FRAMING, $sformatf("cycle %0d: merge_lost with no packet running", seen_cycle));
    if (packet_open) begin
      check(word_count == current.words, WORDS, $sformatf("cycle %0d: the %s ended after %0d of its %0d words",
                                                          seen_cycle, describe(current), word_count, current.words));
      due = later(last_word_cycle + int'(last_word_full), current.known_cycle);
      if (current.stale_ahead) begin
        check(seen_cycle >= due && seen_cycle <= due + STALE_CYCLES, TIMING,
              $sformatf("cycle %0d: the %s ended, expected in cycles %0d to %0d", seen_cycle, describe(current),
                        due, due + STALE_CYCLES));
      end else begin
        check(seen_cycle == due, TIMING, $sformatf("cycle %0d: the %s ended, expected in cycle %0d", seen_cycle,
                                                   describe(current), due));
      end
      previous = current;
      previous_valid = 1;
    end
    packet_open = 0;
    end_cycle = seen_cycle;
  endfunction

  // A start opens its packet before the cycle's words, and merge_lost closes it after them.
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

      // A window fails in the cycle that reads its second row.
      while (failing_windows.size() != 0 && failing_windows[0] + 1 + READ_LAG < seen_cycle) begin
        check(0, FRAMING, $sformatf("cycle %0d: no alignment error for the window of row %0d", seen_cycle,
                                    failing_windows.pop_front()));
      end
      if (align_error) begin
        if (failing_windows.size() != 0 && failing_windows[0] + 1 + READ_LAG == seen_cycle) begin
          void'(failing_windows.pop_front());
        end else begin
          check(0, FRAMING, $sformatf("cycle %0d: alignment error", seen_cycle));
        end
      end
      if (merge_start.start) begin
        take_start(seen_cycle);
      end
      take_words(seen_cycle, position_count);
      if (merge_lost) begin
        take_lost(seen_cycle);
      end
    end
  end

  // records in packet order, one per packet
  always @(negedge clk_qtr) begin
    packet_t packet;
    int      found;
    if (!rst_qtr && record_valid === 1'b1) begin
      found = -1;
      foreach (expected_records[index]) begin
        if (found < 0 && 64'(expected_records[index].sync_sample) == record_data[63:0]) begin
          found = index;
        end
      end
      for (int index = 0; index < found; index++) begin
        packet = expected_records.pop_front();
        check(0, RECORDS, $sformatf("cycle %0d: no record for the %s", cycle - 1, describe(packet)));
      end
      check(found >= 0, RECORDS, $sformatf("cycle %0d: record %h matches no packet", cycle - 1, record_data));
      if (found >= 0) begin
        packet = expected_records.pop_front();
        check(record_data == packet.record, RECORDS, $sformatf("cycle %0d: record of the %s is %h, expected %h",
                                                               cycle - 1, describe(packet), record_data,
                                                               packet.record));
      end
    end
  end

  // scenarios
  initial begin
    int none [3];
    int choice;
    for (int index = 0; index < ROWS; index++) begin
      lanes_of[index] = 2'd2;
      resync_at[index] = 0;
    end
    none = '{0, 0, 0};

    for (int lane_count = 2; lane_count <= 3; lane_count++) begin
      begin_phase(lane_count);

      // Fixed cases. Trio 0's sync word ends its row, a row after the others', so trio 1 runs
      // about four words ahead. In the first one the next packet's trio 1 word comes while
      // words of the cut packet still wait in front of it.
      add_case(fixed_case("fixed, short next packet behind held words", lane_count, 64 + 60, '{4, 10, 10}, NOISE,
                          SHORT, '{2, 1, 1}), 0);
      add_case(fixed_case("fixed, sync-only next packet", lane_count, 64 + 58, '{3, 9, 8}, PROPER, SYNC_ONLY, none), 0);
      add_case(fixed_case("fixed, trio 0 sync-only", lane_count, 64 + 50, '{0, 6, 6}, NOISE, SHORT, '{3, 3, 3}), 0);
      add_case(fixed_case("fixed, long next packet", lane_count, 64 + 61, '{5, 12, 11}, PROPER, LONG,
                          '{12, 12, 12}), 0);
      add_case(fixed_case("fixed, trio 0 late in its row", lane_count, 60, '{6, 11, 10}, PROPER, SHORT,
                          '{5, 4, 5}), 0);
      add_case(fixed_case("fixed, cut after the footer", lane_count, 64 + 40, '{16, 21, 20}, PROPER, LONG,
                          '{14, 13, 13}), 0);
      add_failed_window_case(lane_count);

      // Trio 1 holds six words of the cut packet and ends last, so the next packet's trio 1 sync
      // word comes late in the window's second row while trio 2's, after a short burst, starts
      // the first. Trio 2 then runs more than a row ahead, and its store fills while it waits.
      if (lane_count == 3) begin
        add_case(fixed_case("fixed, long next packet with trio 2 a row ahead", lane_count, 64 + 44, '{3, 9, 4},
                            PROPER, LONG, '{12, 12, 12}), 0);
        add_case(fixed_case("fixed, long next packet with trio 2 a row ahead", lane_count, 64 + 56, '{5, 11, 6},
                            PROPER, LONG, '{12, 12, 12}), 0);
      end

      // random cases, most of them leaving 4 to 8 words behind
      for (int index = 0; index < RANDOM_CASES; index++) begin
        choice = $urandom_range(3, 0);
        add_case(random_case(lane_count, choice == 0), choice != 1);
      end
    end
    if (next_row + DRAIN_ROWS > ROWS) begin
      $fatal(1, "scenarios need %0d rows", next_row + DRAIN_ROWS);
    end
    build_rows();

    wait (cycle >= next_row + DRAIN_ROWS + READ_LAG);
    @(negedge clk_qtr);

    // leftovers of the run
    check(!packet_open, FRAMING, $sformatf("the %s never ended", describe(current)));
    while (expected_starts.size() != 0) begin
      packet_t packet;
      packet = expected_starts.pop_front();
      check(0, STARTS, $sformatf("no start for the %s", describe(packet)));
    end
    while (expected_records.size() != 0) begin
      packet_t packet;
      packet = expected_records.pop_front();
      check(0, RECORDS, $sformatf("no record for the %s", describe(packet)));
    end
    while (failing_windows.size() != 0) begin
      check(0, FRAMING, $sformatf("no alignment error for the window of row %0d", failing_windows.pop_front()));
    end

    // summary
    for (int lane_count = 2; lane_count <= 3; lane_count++) begin
      string line;
      line = "";
      for (int held = 0; held < 10; held++) begin
        line = {line, $sformatf(" %0d", held_cases[lane_count][held])};
      end
      $display("%0d trios, cases by words held (0 to 9 or more)%s", lane_count, line);
      $display("%0d trios, next packets %0d sync-only, %0d short, %0d long", lane_count,
               next_cases[lane_count][SYNC_ONLY], next_cases[lane_count][SHORT], next_cases[lane_count][LONG]);
    end
    $display("cut packets, %0d truncated and %0d complete", cut_truncated, cut_complete);
    $display("random cases off their held target, %0d", missed_targets);
    for (int check_class = 0; check_class < 5; check_class++) begin
      $display("%s: %0d failed", class_name[check_class], class_failures[check_class]);
    end
    $display("%0d checks, %0d failed", checks, failures);
    if (failures == 0) begin
      $display("merge_cut_leftover_tb PASS");
      $finish;
    end else begin
      $fatal(1, "merge_cut_leftover_tb FAIL");
    end
  end

  initial begin
    #(longint'(PERIOD_PS) * (ROWS + 100));
    $display("FAIL time-out");
    $fatal(1, "merge_cut_leftover_tb time-out");
  end

endmodule
