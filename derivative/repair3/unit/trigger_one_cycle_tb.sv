// Packets of one clk_qtr cycle at the trigger's merge interface
module trigger_one_cycle_tb;

  import ozona_pkg::*;

  localparam int MATCHER_COUNT = 6;
  localparam int MAX_TICKS = 200;

  // A word of aligned cycle K reaches the merge outputs at K + 8 at the earliest, so every
  // trigger of a packet that ends in cycle T is raised by T + 5, and its record, which waits
  // until bit 120 is final, must have left by T + 6.
  localparam int RECORD_BOUND = 6;

  // DUT ports
  logic                                  clk_qtr = 1'b0;
  logic                                  rst_qtr = 1'b1;
  logic [57:0]                           qtr_cycle;
  merge_word_t [8:0]                     merge_word;
  merge_start_t                          merge_start;
  logic                                  merge_lost;
  logic [1:0]                            lanes;
  trig_config_t                          trig_config;
  matcher_config_t [MATCHER_COUNT-1:0]   matcher_config;
  logic                                  trig_valid;
  logic [5:0]                            trig_pos;
  logic [3:0]                            trig_src;
  trig_event_t                           trig_event;
  logic                                  trig_disarm;
  logic                                  record_valid;
  logic [127:0]                          record_data;

  ozona_trigger #(.MATCHERS(MATCHER_COUNT)) dut (
    .clk_qtr        (clk_qtr),
    .rst_qtr        (rst_qtr),
    .test_mode      (1'b0),
    .qtr_cycle      (qtr_cycle),
    .restart_qtr    (1'b0),
    .merge_word     (merge_word),
    .merge_start    (merge_start),
    .merge_lost     (merge_lost),
    .lanes          (lanes),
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

  always #2 clk_qtr = ~clk_qtr;

  // time base, qtr_cycle is base + tick
  logic [57:0] base = '0;
  int          tick;

  always @(posedge clk_qtr) begin
    if (rst_qtr) begin
      qtr_cycle <= base;
      tick <= 0;
    end else begin
      qtr_cycle <= qtr_cycle + 58'd1;
      tick <= tick + 1;
    end
  end

  // merge outputs by tick, each tick's words in packet order
  merge_word_t  schedule_word [MAX_TICKS][9];
  int           schedule_count [MAX_TICKS];
  bit           schedule_start [MAX_TICKS];
  logic [63:0]  schedule_sync [MAX_TICKS];
  bit           schedule_lost [MAX_TICKS];

  always @(negedge clk_qtr) begin
    merge_word = '0;
    merge_start = '0;
    merge_lost = 1'b0;
    if (!rst_qtr && tick < MAX_TICKS) begin
      for (int n = 0; n < schedule_count[tick]; n++) begin
        merge_word[n] = schedule_word[tick][n];
      end
      merge_start.start = schedule_start[tick];
      merge_start.sync_cycle = schedule_sync[tick][63:6];
      merge_start.sync_fine = schedule_sync[tick][5:0];
      merge_lost = schedule_lost[tick];
    end
  end

  // monitors
  typedef struct {
    int          at;
    int          pos;
    int          src;
    int          trio;
    logic [57:0] cycle;
  } trigger_t;

  typedef struct {
    int           at;
    logic [127:0] data;
  } record_t;

  trigger_t seen_triggers[$];
  trigger_t expect_triggers[$];
  record_t  seen_records[$];
  record_t  expect_records[$];

  always @(posedge clk_qtr) begin
    if (!rst_qtr) begin
      if (trig_valid) begin
        seen_triggers.push_back('{tick, int'(trig_pos), int'(trig_src), int'(trig_event.trio), trig_event.cycle});
      end
      if (record_valid) begin
        seen_records.push_back('{tick, record_data});
      end
    end
  end

  // results
  int    failures = 0;
  int    checks = 0;
  string case_name = "setup";

  function automatic void check(bit condition, string what);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL %s: %s", case_name, what);
    end
  endfunction

  // CRC-16, reflected 0x8408, bits least significant first
  function automatic logic [15:0] crc_step(logic [15:0] crc, logic [15:0] data, int bits);
    for (int bit_index = 0; bit_index < bits; bit_index++) begin
      if (crc[0] ^ data[bit_index]) begin
        crc = (crc >> 1) ^ 16'h8408;
      end else begin
        crc = crc >> 1;
      end
    end
    return crc;
  endfunction

  function automatic logic [15:0] header_crc(logic [15:0] h0, logic [15:0] h1);
    return crc_step(crc_step(16'hFFFF, h0, 16), h1, 16);
  endfunction

  // header copies of the packet being placed, by trio and copy
  logic [2:0][1:0][15:0] copy_h0;
  logic [2:0][1:0][15:0] copy_h1;
  bit   [2:0][1:0]       copy_bad;

  // payload of the packet being placed, the footer at index payload_words
  logic [15:0] payload [64];
  int          payload_words;
  logic [63:0] packet_sync;

  function automatic void new_packet(logic [15:0] h0, logic [15:0] h1);
    for (int trio = 0; trio < 3; trio++) begin
      for (int copy = 0; copy < 2; copy++) begin
        copy_h0[trio][copy] = h0;
        copy_h1[trio][copy] = h1;
        copy_bad[trio][copy] = 1'b0;
      end
    end
    payload_words = 0;
  endfunction

  // random payload of a long packet and its footer
  function automatic void new_payload(int bytes);
    logic [15:0] crc;
    payload_words = (bytes + 1) / 2;
    crc = 16'hFFFF;
    for (int i = 0; i < payload_words; i++) begin
      payload[i] = 16'($urandom);
      if (2 * i + 1 == bytes) begin
        payload[i][15:8] = 8'h00;
        crc = crc_step(crc, payload[i], 8);
      end else begin
        crc = crc_step(crc, payload[i], 16);
      end
    end
    payload[payload_words] = crc;
  endfunction

  function automatic logic [15:0] header_word(int trio, int index);
    int copy;
    copy = index / 3;
    case (index % 3)
      0: return copy_h0[trio][copy];
      1: return copy_h1[trio][copy];
      default: return header_crc(copy_h0[trio][copy], copy_h1[trio][copy]) ^ (copy_bad[trio][copy] ? 16'h0101 : 16'h0000);
    endcase
  endfunction

  function automatic int header_fine(int trio, int index);
    return (11 * trio + 5 * index + 7) % 64;
  endfunction

  function automatic int payload_fine(int i);
    return (7 * i + 40) % 64;
  endfunction

  // placement, rows in ticks
  function automatic void add_word(int at, bit header, int index, int trio, logic [15:0] data, int fine, int row,
                                   bit code_error);
    schedule_word[at][schedule_count[at]] = '{valid: 1'b1, header: header, index: 3'(index), trio: 2'(trio),
                                              data: data, code_error: code_error, fine: 6'(fine),
                                              row: 7'(longint'(base) + row)};
    schedule_count[at]++;
  endfunction

  // header words first_index to last_index of trios first_trio to last_trio, index by index
  function automatic void put_header(int at, int first_index, int last_index, int first_trio, int last_trio,
                                     int rows[3]);
    for (int index = first_index; index <= last_index; index++) begin
      for (int trio = first_trio; trio <= last_trio; trio++) begin
        add_word(at, 1'b1, index, trio, header_word(trio, index), header_fine(trio, index), rows[trio], 1'b0);
      end
    end
  endfunction

  function automatic void put_payload(int at, int first, int last, int row);
    for (int i = first; i <= last; i++) begin
      add_word(at, 1'b0, 0, i % int'(lanes), payload[i], payload_fine(i), row, 1'b0);
    end
  endfunction

  function automatic void frame(int first_at, int last_at);
    packet_sync = {58'(longint'(base) + first_at - 11), 6'($urandom_range(63))};
    schedule_start[first_at] = 1'b1;
    schedule_sync[first_at] = packet_sync;
    schedule_lost[last_at] = 1'b1;
  endfunction

  // expectations
  function automatic void expect_trigger(int row, int trio, int fine, int source);
    expect_triggers.push_back('{row + TRIG_LATENCY, fine, source, trio, 58'(longint'(base) + row)});
  endfunction

  function automatic void expect_record(int end_at, bit found, logic [15:0] h0, logic [15:0] h1, logic [15:0] footer,
                                        bit differ, int bad, bit crc_good, bit truncated, bit code_error,
                                        bit triggered);
    logic [127:0] record;
    record = '0;
    record[63:0] = packet_sync;
    record[79:64] = h0;
    record[95:80] = h1;
    record[111:96] = footer;
    record[112] = found;
    record[113] = differ;
    record[116:114] = 3'(bad);
    record[117] = crc_good;
    record[118] = truncated;
    record[119] = code_error;
    record[120] = triggered;
    expect_records.push_back('{end_at, record});
  endfunction

  function automatic logic [63:0] header_key(logic [15:0] h0, logic [15:0] h1);
    return {32'h0, h1, h0};
  endfunction

  // Each case starts from reset with its matchers off, all six in set_a, enabled and rearmed.
  task automatic start_case(string name, logic [57:0] first_cycle, logic [1:0] lane_count);
    case_name = name;
    base = first_cycle;
    for (int at = 0; at < MAX_TICKS; at++) begin
      schedule_count[at] = 0;
      schedule_start[at] = 1'b0;
      schedule_sync[at] = '0;
      schedule_lost[at] = 1'b0;
    end
    seen_triggers.delete();
    expect_triggers.delete();
    seen_records.delete();
    expect_records.delete();
    lanes = lane_count;
    matcher_config = '0;
    trig_config = '0;
    trig_config.enable = 1'b1;
    trig_config.rearm = 1'b1;
    trig_config.set_a = 12'h03F;
    rst_qtr = 1'b1;
    repeat (3) @(posedge clk_qtr);
    rst_qtr <= 1'b0;
  endtask

  function automatic void set_matcher(int matcher, int mode, logic [63:0] value, logic [63:0] mask);
    matcher_config[matcher].mode = 2'(mode);
    matcher_config[matcher].value = value;
    matcher_config[matcher].mask = mask;
  endfunction

  task automatic finish_case(int ticks);
    repeat (ticks) @(posedge clk_qtr);

    // triggers
    check(seen_triggers.size() == expect_triggers.size(),
          $sformatf("%0d triggers seen, %0d expected", seen_triggers.size(), expect_triggers.size()));
    for (int n = 0; n < seen_triggers.size() && n < expect_triggers.size(); n++) begin
      check(seen_triggers[n] == expect_triggers[n],
            $sformatf("trigger %0d at tick %0d pos %0d src %0d trio %0d K %0d, expected tick %0d pos %0d src %0d trio %0d K %0d",
                      n, seen_triggers[n].at, seen_triggers[n].pos, seen_triggers[n].src, seen_triggers[n].trio,
                      seen_triggers[n].cycle, expect_triggers[n].at, expect_triggers[n].pos, expect_triggers[n].src,
                      expect_triggers[n].trio, expect_triggers[n].cycle));
    end
    for (int n = expect_triggers.size(); n < seen_triggers.size(); n++) begin
      check(1'b0, $sformatf("trigger %0d at tick %0d (K %0d pos %0d src %0d trio %0d) not expected", n,
                            seen_triggers[n].at, seen_triggers[n].cycle, seen_triggers[n].pos, seen_triggers[n].src,
                            seen_triggers[n].trio));
    end

    // records
    check(seen_records.size() == expect_records.size(),
          $sformatf("%0d records seen, %0d expected", seen_records.size(), expect_records.size()));
    for (int n = 0; n < seen_records.size() && n < expect_records.size(); n++) begin
      check(seen_records[n].data == expect_records[n].data,
            $sformatf("record %0d is %032h, expected %032h", n, seen_records[n].data, expect_records[n].data));
      check(seen_records[n].at > expect_records[n].at && seen_records[n].at <= expect_records[n].at + RECORD_BOUND,
            $sformatf("record %0d at tick %0d, expected in ticks %0d to %0d", n, seen_records[n].at,
                      expect_records[n].at + 1, expect_records[n].at + RECORD_BOUND));
    end
    for (int n = seen_records.size(); n < expect_records.size(); n++) begin
      check(1'b0, $sformatf("no record %0d (sync %016h, packet end at tick %0d)", n, expect_records[n].data[63:0],
                            expect_records[n].at));
    end
  endtask

  // Cases. Rows are given in ticks, and a word on merge_word in tick t has aligned row t - 8
  // unless noted.
  int rows[3];

  // one packet of one cycle on trio 0 of three, then 40 quiet cycles, three times
  task automatic case_one_cycle_alone();
    logic [15:0] h0;
    logic [15:0] h1;
    start_case("one_cycle_alone", 58'd1000, 2'd3);
    h0 = {2'b01, 6'h2A, 6'h00, 2'b10};
    h1 = 16'd64;
    set_matcher(0, 1, header_key(h0, h1), 64'hFFFF_FFFF);

    // a good copy 1, matched as it completes
    new_packet(h0, h1);
    rows = '{12, 12, 12};
    frame(20, 20);
    put_header(20, 0, 2, 0, 0, rows);
    expect_trigger(12, 0, header_fine(0, 2), 0);
    expect_record(20, 1'b1, h0, h1, 16'h0000, 1'b0, 0, 1'b0, 1'b1, 1'b0, 1'b1);

    // a bad copy 1
    new_packet(h0, h1);
    copy_bad[0][0] = 1'b1;
    rows = '{57, 57, 57};
    frame(65, 65);
    put_header(65, 0, 2, 0, 0, rows);
    expect_record(65, 1'b0, 16'h0000, 16'h0000, 16'h0000, 1'b0, 1, 1'b0, 1'b1, 1'b0, 1'b0);

    // H0 and H1 only
    new_packet(h0, h1);
    rows = '{102, 102, 102};
    frame(110, 110);
    put_header(110, 0, 1, 0, 0, rows);
    expect_record(110, 1'b0, 16'h0000, 16'h0000, 16'h0000, 1'b0, 0, 1'b0, 1'b1, 1'b0, 1'b0);

    finish_case(160);
  endtask

  // One trio, a packet of one cycle in every cycle from tick 20 to 35, of six kinds in turn.
  // A trio gives at most three words a row, so the words of a longer packet come from rows
  // t - 10 to t - 8. The time base passes a multiple of 128 rows on the way.
  task automatic case_back_to_back_one_trio();
    logic [15:0] short_h0;
    logic [15:0] long_h0;
    logic [15:0] h1;
    int          kind;
    start_case("back_to_back_one_trio", 58'd1262, 2'd1);
    short_h0 = {2'b00, 6'h08, 6'h00, 2'b00};
    long_h0 = {2'b11, 6'h2B, 6'h00, 2'b01};
    set_matcher(0, 1, header_key(short_h0, 16'h0000), 64'h0000_FFFF);

    for (int at = 20; at <= 35; at++) begin
      kind = (at - 20) % 6;
      h1 = 16'h1000 + 16'(at);
      frame(at, at);
      case (kind)

        // no words
        0: begin
          expect_record(at, 1'b0, 16'h0000, 16'h0000, 16'h0000, 1'b0, 0, 1'b0, 1'b1, 1'b0, 1'b0);
        end

        // short packet, both copies good, matched on copy 1
        1: begin
          new_packet(short_h0, h1);
          rows = '{at - 9, 0, 0};
          put_header(at, 0, 2, 0, 0, rows);
          rows = '{at - 8, 0, 0};
          put_header(at, 3, 5, 0, 0, rows);
          expect_trigger(at - 9, 0, header_fine(0, 2), 0);
          expect_record(at, 1'b1, short_h0, h1, 16'h0000, 1'b0, 0, 1'b1, 1'b0, 1'b0, 1'b1);
        end

        // copy 1 only
        2: begin
          new_packet(short_h0, h1);
          rows = '{at - 8, 0, 0};
          put_header(at, 0, 2, 0, 0, rows);
          expect_trigger(at - 8, 0, header_fine(0, 2), 0);
          expect_record(at, 1'b1, short_h0, h1, 16'h0000, 1'b0, 0, 1'b0, 1'b1, 1'b0, 1'b1);
        end

        // long packet of three bytes with its footer, a code error on payload word 1
        3: begin
          new_packet(long_h0, 16'd3);
          new_payload(3);
          rows = '{at - 10, 0, 0};
          put_header(at, 0, 2, 0, 0, rows);
          rows = '{at - 9, 0, 0};
          put_header(at, 3, 5, 0, 0, rows);
          put_payload(at, 0, 2, at - 8);
          schedule_word[at][7].code_error = 1'b1;
          expect_record(at, 1'b1, long_h0, 16'd3, payload[2], 1'b0, 0, 1'b1, 1'b0, 1'b1, 1'b0);
        end

        // two good copies that differ, copy 1 taken
        4: begin
          new_packet(short_h0, h1);
          copy_h1[0][1] = ~h1;
          rows = '{at - 9, 0, 0};
          put_header(at, 0, 2, 0, 0, rows);
          rows = '{at - 8, 0, 0};
          put_header(at, 3, 5, 0, 0, rows);
          expect_trigger(at - 9, 0, header_fine(0, 2), 0);
          expect_record(at, 1'b1, short_h0, h1, 16'h0000, 1'b1, 0, 1'b1, 1'b0, 1'b0, 1'b1);
        end
        // copy 1 bad, so copy 2's H2 is the matched word
        default: begin
          new_packet(short_h0, h1);
          copy_bad[0][0] = 1'b1;
          rows = '{at - 9, 0, 0};
          put_header(at, 0, 2, 0, 0, rows);
          rows = '{at - 8, 0, 0};
          put_header(at, 3, 5, 0, 0, rows);
          expect_trigger(at - 8, 0, header_fine(0, 5), 0);
          expect_record(at, 1'b1, short_h0, h1, 16'h0000, 1'b0, 1, 1'b1, 1'b0, 1'b0, 1'b1);
        end

      endcase
    end

    finish_case(60);
  endtask

  // three trios, a packet of one cycle in every cycle from tick 20 to 31, of four kinds in turn
  task automatic case_back_to_back_three_trios();
    logic [15:0] h0;
    logic [15:0] h1;
    int          kind;
    start_case("back_to_back_three_trios", 58'd2000, 2'd3);
    h0 = {2'b10, 6'h30, 6'h00, 2'b00};
    h1 = 16'd512;
    set_matcher(0, 1, header_key(h0, h1), 64'hFFFF_FFFF);

    for (int at = 20; at <= 31; at++) begin
      kind = (at - 20) % 4;
      frame(at, at);
      rows = '{at - 8, at - 8, at - 8};
      new_packet(h0, h1);
      case (kind)

        // no words
        0: begin
          expect_record(at, 1'b0, 16'h0000, 16'h0000, 16'h0000, 1'b0, 0, 1'b0, 1'b1, 1'b0, 1'b0);
        end

        // copy 1 of every trio, the header from trio 0
        1: begin
          put_header(at, 0, 2, 0, 2, rows);
          expect_trigger(at - 8, 0, header_fine(0, 2), 0);
          expect_record(at, 1'b1, h0, h1, 16'h0000, 1'b0, 0, 1'b0, 1'b1, 1'b0, 1'b1);
        end

        // no good copy
        2: begin
          copy_bad[0][0] = 1'b1;
          copy_bad[1][0] = 1'b1;
          put_header(at, 0, 2, 0, 1, rows);
          put_header(at, 0, 1, 2, 2, rows);
          expect_record(at, 1'b0, 16'h0000, 16'h0000, 16'h0000, 1'b0, 2, 1'b0, 1'b1, 1'b0, 1'b0);
        end

        // trio 1's copy 1 alone, chosen at the cut with L = K
        default: begin
          put_header(at, 0, 2, 1, 1, rows);
          expect_trigger(at - 8, 1, header_fine(1, 2), 0);
          expect_record(at, 1'b1, h0, h1, 16'h0000, 1'b0, 0, 1'b0, 1'b1, 1'b0, 1'b1);
        end
      endcase
    end

    finish_case(60);
  endtask

  // A header chosen at the cut of a packet of one cycle. Trio 0's copy 1 is bad, trio 1's copy
  // 1 good, and trio 2 gives H0 and H1 only. We take the loss's aligned cycle L as the cut's
  // tick minus 8, the earliest a row reaches the merge outputs, and R is the latest row placed.
  task automatic case_header_at_cut();
    logic [15:0] h0;
    logic [15:0] h1;
    int          at;
    start_case("header_at_cut", 58'd3000, 2'd3);
    h0 = {2'b10, 6'h2C, 6'h00, 2'b01};
    h1 = 16'd200;
    set_matcher(0, 1, header_key(h0, h1), 64'hFFFF_FFFF);

    // rows T - 8 on all trios, K = L = R, the tie goes to trio 1
    at = 20;
    new_packet(h0, h1);
    copy_h1[0][0] = 16'd201;
    copy_bad[0][0] = 1'b1;
    rows = '{at - 8, at - 8, at - 8};
    frame(at, at);
    put_header(at, 0, 2, 0, 1, rows);
    put_header(at, 0, 1, 2, 2, rows);
    expect_trigger(at - 8, 1, header_fine(1, 2), 0);
    expect_record(at, 1'b1, h0, h1, 16'h0000, 1'b0, 1, 1'b0, 1'b1, 1'b0, 1'b1);

    // trio 0 a row late, so its bad copy's H2 is the matched word
    at = 45;
    new_packet(h0, h1);
    copy_h1[0][0] = 16'd201;
    copy_bad[0][0] = 1'b1;
    rows = '{at - 8, at - 9, at - 9};
    frame(at, at);
    put_header(at, 0, 2, 0, 1, rows);
    put_header(at, 0, 1, 2, 2, rows);
    expect_trigger(at - 8, 0, header_fine(0, 2), 0);
    expect_record(at, 1'b1, h0, h1, 16'h0000, 1'b0, 1, 1'b0, 1'b1, 1'b0, 1'b1);

    // Rows T - 10 put L at K + 2, the last cycle that still matches. The trigger at K + 13
    // is then T + 3.
    at = 70;
    new_packet(h0, h1);
    copy_h1[0][0] = 16'd201;
    copy_bad[0][0] = 1'b1;
    rows = '{at - 10, at - 10, at - 10};
    frame(at, at);
    put_header(at, 0, 2, 0, 1, rows);
    put_header(at, 0, 1, 2, 2, rows);
    expect_trigger(at - 10, 1, header_fine(1, 2), 0);
    expect_record(at, 1'b1, h0, h1, 16'h0000, 1'b0, 1, 1'b0, 1'b1, 1'b0, 1'b1);

    // rows T - 11, L is K + 3 and the header is not matched
    at = 95;
    new_packet(h0, h1);
    copy_h1[0][0] = 16'd201;
    copy_bad[0][0] = 1'b1;
    rows = '{at - 11, at - 11, at - 11};
    frame(at, at);
    put_header(at, 0, 2, 0, 1, rows);
    put_header(at, 0, 1, 2, 2, rows);
    expect_record(at, 1'b1, h0, h1, 16'h0000, 1'b0, 1, 1'b0, 1'b1, 1'b0, 1'b0);

    finish_case(130);
  endtask

  // Valid words between packets, with no start, that matcher 0 (a header) or matcher 1 (a
  // payload window) would hit
  task automatic case_stray_words();
    logic [15:0] stray_h0;
    logic [15:0] stray_h1;
    logic [15:0] long_h0;
    logic [15:0] short_h0;
    logic [15:0] stray [6];
    start_case("stray_words", 58'd4000, 2'd1);
    stray_h0 = {2'b01, 6'h05, 6'h00, 2'b00};
    stray_h1 = 16'hBEEF;
    long_h0 = {2'b00, 6'h2E, 6'h00, 2'b00};
    short_h0 = {2'b00, 6'h06, 6'h00, 2'b11};
    for (int i = 0; i < 6; i++) begin
      stray[i] = 16'($urandom);
    end
    set_matcher(0, 1, header_key(stray_h0, stray_h1), 64'hFFFF_FFFF);
    set_matcher(1, 2, {stray[3], stray[2], stray[1], stray[0]}, '1);

    // empty packet of one cycle, then both header copies as stray words
    frame(20, 20);
    expect_record(20, 1'b0, 16'h0000, 16'h0000, 16'h0000, 1'b0, 0, 1'b0, 1'b1, 1'b0, 1'b0);
    new_packet(stray_h0, stray_h1);
    rows = '{13, 0, 0};
    put_header(21, 0, 2, 0, 0, rows);
    rows = '{14, 0, 0};
    put_header(22, 3, 5, 0, 0, rows);

    // long packet of nine bytes over four cycles
    new_packet(long_h0, 16'd9);
    new_payload(9);
    frame(24, 27);
    rows = '{16, 0, 0};
    put_header(24, 0, 2, 0, 0, rows);
    rows = '{17, 0, 0};
    put_header(25, 3, 5, 0, 0, rows);
    put_payload(26, 0, 2, 18);
    put_payload(27, 3, 5, 19);
    expect_record(27, 1'b1, long_h0, 16'd9, payload[5], 1'b0, 0, 1'b1, 1'b0, 1'b0, 1'b0);

    // packet of one cycle with a long header, then stray payload words
    new_packet(long_h0, 16'd40);
    frame(50, 50);
    rows = '{42, 0, 0};
    put_header(50, 0, 2, 0, 0, rows);
    expect_record(50, 1'b1, long_h0, 16'd40, 16'h0000, 1'b0, 0, 1'b0, 1'b1, 1'b0, 1'b0);
    for (int i = 0; i < 6; i++) begin
      add_word(51 + i / 3, 1'b0, 0, 0, stray[i], payload_fine(i), 43 + i / 3, 1'b0);
    end

    // short packet over two cycles
    new_packet(short_h0, 16'h0077);
    frame(55, 56);
    rows = '{47, 0, 0};
    put_header(55, 0, 2, 0, 0, rows);
    rows = '{48, 0, 0};
    put_header(56, 3, 5, 0, 0, rows);
    expect_record(56, 1'b1, short_h0, 16'h0077, 16'h0000, 1'b0, 0, 1'b1, 1'b0, 1'b0, 1'b0);

    finish_case(90);
  endtask

  // packets of several cycles that end with merge_lost in the cycle of their last words
  task automatic case_multi_cycle_end();
    logic [15:0] long_h0;
    logic [15:0] short_h0;
    logic [15:0] cut_h0;
    start_case("multi_cycle_end", 58'd5000, 2'd3);
    long_h0 = {2'b01, 6'h24, 6'h00, 2'b00};
    short_h0 = {2'b10, 6'h0A, 6'h00, 2'b10};
    cut_h0 = {2'b00, 6'h25, 6'h00, 2'b00};

    // long packet of 19 bytes, footer on trio 1 in the last cycle
    new_packet(long_h0, 16'd19);
    new_payload(19);
    set_matcher(0, 1, header_key(long_h0, 16'd19), 64'hFFFF_FFFF);
    set_matcher(1, 2, {payload[6], payload[5], payload[4], payload[3]}, '1);
    frame(20, 23);
    rows = '{12, 12, 12};
    put_header(20, 0, 2, 0, 2, rows);
    rows = '{13, 13, 13};
    put_header(21, 3, 5, 0, 2, rows);
    put_payload(22, 0, 8, 14);
    put_payload(23, 9, 10, 15);
    expect_trigger(12, 0, header_fine(0, 2), 0);
    expect_trigger(14, 0, payload_fine(6), 1);
    expect_record(23, 1'b1, long_h0, 16'd19, payload[10], 1'b0, 0, 1'b1, 1'b0, 1'b0, 1'b1);

    // short packet over two cycles, trio 2's copy 2 bad
    new_packet(short_h0, 16'h5A5A);
    copy_bad[2][1] = 1'b1;
    set_matcher(2, 1, header_key(short_h0, 16'h5A5A), 64'hFFFF_FFFF);
    frame(50, 51);
    rows = '{42, 42, 42};
    put_header(50, 0, 2, 0, 2, rows);
    rows = '{43, 43, 43};
    put_header(51, 3, 5, 0, 2, rows);
    expect_trigger(42, 0, header_fine(0, 2), 2);
    expect_record(51, 1'b1, short_h0, 16'h5A5A, 16'h0000, 1'b0, 1, 1'b1, 1'b0, 1'b0, 1'b1);

    // long packet cut in its payload, in the cycle of its last words
    new_packet(cut_h0, 16'd30);
    new_payload(30);
    frame(80, 82);
    rows = '{72, 72, 72};
    put_header(80, 0, 2, 0, 2, rows);
    rows = '{73, 73, 73};
    put_header(81, 3, 5, 0, 2, rows);
    put_payload(82, 0, 4, 74);
    expect_record(82, 1'b1, cut_h0, 16'd30, 16'h0000, 1'b0, 0, 1'b0, 1'b1, 1'b0, 1'b0);

    finish_case(120);
  endtask

  initial begin
    lanes = 2'd3;
    matcher_config = '0;
    trig_config = '0;
    for (int at = 0; at < MAX_TICKS; at++) begin
      schedule_count[at] = 0;
      schedule_start[at] = 1'b0;
      schedule_lost[at] = 1'b0;
    end
    repeat (2) @(posedge clk_qtr);
    case_one_cycle_alone();
    case_back_to_back_one_trio();
    case_back_to_back_three_trios();
    case_header_at_cut();
    case_stray_words();
    case_multi_cycle_end();
    $display("%0d checks, %0d failed", checks, failures);
    if (failures == 0) begin
      $display("trigger_one_cycle_tb PASS");
      $finish;
    end else begin
      $fatal(1, "trigger_one_cycle_tb FAIL");
    end
  end

  initial begin
    #100000;
    $display("FAIL %s: time-out", case_name);
    $fatal(1, "trigger_one_cycle_tb time-out");
  end

endmodule
