// Header matches of packets cut inside their second header copies, on ozona_trigger
module header_cut_match_tb;

  import ozona_pkg::*;

  localparam int MATCHER_COUNT = 6;
  localparam int MAX_TICKS = 160;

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

  // Connected with .* so that the bench also builds on a trigger without restart_qtr
  logic [2:0][6:0]                       deskew_delay = '0;
  logic                                  restart_qtr;

  ozona_trigger #(.MATCHERS(MATCHER_COUNT)) dut (.*);

  always #2 clk_qtr = ~clk_qtr;

  // Time base: qtr_cycle is base + tick, and restarts at 0 with restart_qtr in tick restart_tick
  // when one is set.
  logic [57:0] base = '0;
  int          tick;
  int          restart_tick = -1;

  always @(posedge clk_qtr) begin
    if (rst_qtr) begin
      qtr_cycle <= base;
      restart_qtr <= 1'b0;
      tick <= 0;
    end else begin
      tick <= tick + 1;
      restart_qtr <= tick + 1 == restart_tick;
      if (tick + 1 == restart_tick) begin
        qtr_cycle <= '0;
      end else begin
        qtr_cycle <= qtr_cycle + 58'd1;
      end
    end
  end

  // schedule of the merge outputs by tick, each tick's words in packet order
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

  trigger_t     seen_triggers[$];
  trigger_t     expect_triggers[$];
  logic [127:0] seen_records[$];
  logic [127:0] expect_records[$];
  int           header_events;
  int           late_events;

  // Header events are probed where they leave the sequencer, because the release hides a
  // second or a late one behind the first.
  always @(posedge clk_qtr) begin
    if (!rst_qtr) begin
      if (dut.event_valid[0]) begin
        header_events++;
        if (dut.event_lag[0] > 7'(TRIG_LATENCY - 1)) begin
          late_events++;
        end
      end
      if (trig_valid) begin
        seen_triggers.push_back('{tick, int'(trig_pos), int'(trig_src), int'(trig_event.trio), trig_event.cycle});
      end
      if (record_valid) begin
        seen_records.push_back(record_data);
      end
    end
  end

  // results
  int    failures = 0;
  int    checks = 0;
  string case_name;

  function automatic void check(bit condition, string what);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL %s: %s", case_name, what);
    end
  endfunction

  // CRC-16 of the header bytes, reflected 0x8408 from 0xFFFF
  function automatic logic [15:0] header_crc(logic [15:0] h0, logic [15:0] h1);
    logic [31:0] bytes;
    logic [15:0] crc;
    bytes = {h1, h0};
    crc = 16'hFFFF;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      if (crc[0] ^ bytes[bit_index]) begin
        crc = (crc >> 1) ^ 16'h8408;
      end else begin
        crc = crc >> 1;
      end
    end
    return crc;
  endfunction

  // header copies of the packet being placed, by trio and copy
  logic [2:0][1:0][15:0] copy_h0;
  logic [2:0][1:0][15:0] copy_h1;
  bit   [2:0][1:0]       copy_bad;
  int                    packet_row;

  function automatic logic [15:0] header_word(int trio, int index);
    int copy;
    copy = index / 3;
    case (index % 3)
      0: return copy_h0[trio][copy];
      1: return copy_h1[trio][copy];
      default: return header_crc(copy_h0[trio][copy], copy_h1[trio][copy]) ^ (copy_bad[trio][copy] ? 16'h0101 : 16'h0000);
    endcase
  endfunction

  function automatic int fine_of(int trio, int index);
    return (11 * trio + 5 * index + 7) % 64;
  endfunction

  function automatic int tick_of(longint row);
    return int'(row - longint'(base));
  endfunction

  // one packet with the same header in every copy, trio 0 copy 1 bad when asked
  function automatic void new_packet(longint row, logic [15:0] h0, logic [15:0] h1, bit first_bad);
    packet_row = int'(row - longint'(base));
    for (int trio = 0; trio < 3; trio++) begin
      for (int copy = 0; copy < 2; copy++) begin
        copy_h0[trio][copy] = h0;
        copy_h1[trio][copy] = h1;
        copy_bad[trio][copy] = 1'b0;
      end
    end
    copy_bad[0][0] = first_bad;
  endfunction

  // Header words first_index to last_index of every trio in use, on merge_word in tick at,
  // with trio t's words in aligned row base + rows[t]. The first call starts the packet.
  function automatic void place(int first_index, int last_index, int trios, int rows[3], int at, bit start);
    if (start) begin
      schedule_start[at] = 1'b1;
      schedule_sync[at] = {58'(longint'(base) + packet_row - 3), 6'd21};
    end
    for (int index = first_index; index <= last_index; index++) begin
      for (int trio = 0; trio < trios; trio++) begin
        schedule_word[at][schedule_count[at]] = '{valid: 1'b1, header: 1'b1, index: 3'(index), trio: 2'(trio),
                                                  data: header_word(trio, index), code_error: 1'b0,
                                                  fine: 6'(fine_of(trio, index)), row: 7'(longint'(base) + rows[trio])};
        schedule_count[at]++;
      end
    end
  endfunction

  function automatic void expect_trigger(int row, int trio, int index);
    expect_triggers.push_back('{row + 13, fine_of(trio, index), 0, trio, 58'(longint'(base) + row)});
  endfunction

  function automatic void expect_record(bit found, logic [15:0] h0, logic [15:0] h1, int bad, bit crc_good,
                                        bit truncated, bit triggered);
    logic [127:0] r;
    r = '0;
    r[63:0] = {58'(longint'(base) + packet_row - 3), 6'd21};
    r[79:64] = found ? h0 : 16'h0000;
    r[95:80] = found ? h1 : 16'h0000;
    r[112] = found;
    r[116:114] = 3'(bad);
    r[117] = crc_good;
    r[118] = truncated;
    r[120] = triggered;
    expect_records.push_back(r);
  endfunction

  // Every case: reset, matcher 0 in header mode with mask 0, TRIG_SETS 0x001, enable and rearm
  task automatic start_case(string name, logic [57:0] first_cycle);
    case_name = name;
    base = first_cycle;
    restart_tick = -1;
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
    header_events = 0;
    late_events = 0;
    lanes = 2'd3;
    matcher_config = '0;
    matcher_config[0].mode = 2'd1;
    trig_config = '0;
    trig_config.enable = 1'b1;
    trig_config.rearm = 1'b1;
    trig_config.set_a = 12'h001;
    rst_qtr = 1'b1;
    repeat (3) @(posedge clk_qtr);
    rst_qtr <= 1'b0;
  endtask

  task automatic finish_case(int ticks);
    repeat (ticks) @(posedge clk_qtr);
    check(seen_triggers.size() == expect_triggers.size(),
          $sformatf("%0d triggers seen, %0d expected", seen_triggers.size(), expect_triggers.size()));
    for (int n = 0; n < seen_triggers.size() && n < expect_triggers.size(); n++) begin
      check(seen_triggers[n] == expect_triggers[n],
            $sformatf("trigger %0d at tick %0d pos %0d src %0d trio %0d K %0d, expected tick %0d pos %0d src %0d trio %0d K %0d",
                      n, seen_triggers[n].at, seen_triggers[n].pos, seen_triggers[n].src, seen_triggers[n].trio,
                      seen_triggers[n].cycle, expect_triggers[n].at, expect_triggers[n].pos, expect_triggers[n].src,
                      expect_triggers[n].trio, expect_triggers[n].cycle));
    end
    for (int n = seen_triggers.size(); n < expect_triggers.size(); n++) begin
      check(1'b0, $sformatf("no trigger at tick %0d (K %0d pos %0d trio %0d)", expect_triggers[n].at,
                            expect_triggers[n].cycle, expect_triggers[n].pos, expect_triggers[n].trio));
    end
    check(header_events == expect_triggers.size(),
          $sformatf("%0d header events, %0d expected", header_events, expect_triggers.size()));
    check(late_events == 0, $sformatf("%0d header events after the release lag", late_events));
    check(seen_records.size() == expect_records.size(),
          $sformatf("%0d records seen, %0d expected", seen_records.size(), expect_records.size()));
    for (int n = 0; n < seen_records.size() && n < expect_records.size(); n++) begin
      check(seen_records[n][120] == expect_records[n][120],
            $sformatf("record %0d bit 120 is %0b, expected %0b", n, seen_records[n][120], expect_records[n][120]));
      check({seen_records[n][127:121], seen_records[n][119:0]} == {expect_records[n][127:121], expect_records[n][119:0]},
            $sformatf("record %0d is %032h, expected %032h", n, seen_records[n], expect_records[n]));
    end
  endtask

  // Cases. K is base + 10 unless noted, and a word of aligned row K is on merge_word in tick
  // K - base + 8 at the earliest.
  int rows[3];

  // trio 0 copy 1 bad and trio 0 cut inside word 3: trio 1 copy 1 is the header, and the
  // latest H2 is trio 1's on the tie
  task automatic case_cut_in_word_3();
    start_case("cut_in_word_3", 58'd1000);
    new_packet(longint'(base) + 10, {2'b01, 6'h2A, 8'h00}, 16'd64, 1'b1);
    rows = '{10, 10, 10};
    place(0, 2, 3, rows, 18, 1'b1);
    schedule_lost[19] = 1'b1;
    expect_trigger(10, 1, 2);
    expect_record(1'b1, copy_h0[1][0], copy_h1[1][0], 1, 1'b0, 1'b1, 1'b1);
    finish_case(40);
  endtask

  // trio 0 one row late and cut inside word 5: the bad copy's H2 on trio 0 is the latest,
  // and the match is released at once, in the cycle the record closes
  task automatic case_cut_in_word_5();
    start_case("cut_in_word_5", 58'd2000);
    new_packet(longint'(base) + 10, {2'b00, 6'h12, 8'h01}, 16'd300, 1'b1);
    rows = '{11, 10, 10};
    place(0, 2, 3, rows, 19, 1'b1);
    rows = '{12, 11, 11};
    place(3, 4, 3, rows, 20, 1'b0);
    schedule_lost[21] = 1'b1;
    expect_trigger(11, 0, 2);
    expect_record(1'b1, copy_h0[1][0], copy_h1[1][0], 1, 1'b0, 1'b1, 1'b1);
    finish_case(40);
  endtask

  // two trios, trio 1 cut inside word 3 after trio 0's word 3 came
  task automatic case_two_trios();
    start_case("two_trios", 58'd3000);
    new_packet(longint'(base) + 10, {2'b10, 6'h05, 8'h02}, 16'h1234, 1'b1);
    lanes = 2'd2;
    rows = '{10, 10, 10};
    place(0, 2, 2, rows, 18, 1'b1);
    schedule_word[19][0] = '{valid: 1'b1, header: 1'b1, index: 3'd3, trio: 2'd0, data: header_word(0, 3),
                             code_error: 1'b0, fine: 6'(fine_of(0, 3)), row: 7'(longint'(base) + 11)};
    schedule_count[19] = 1;
    schedule_lost[20] = 1'b1;
    expect_trigger(10, 1, 2);
    expect_record(1'b1, copy_h0[1][0], copy_h1[1][0], 1, 1'b0, 1'b1, 1'b1);
    finish_case(40);
  endtask

  // A full packet 100 rows earlier leaves trio 0 copy 2's row behind, and the cut packet
  // must not take it as its latest H2.
  task automatic case_after_full_packet();
    start_case("after_full_packet", 58'd4000);
    new_packet(longint'(base) + 10, {2'b00, 6'h01, 8'h00}, 16'h00AA, 1'b0);
    rows = '{10, 10, 10};
    place(0, 2, 3, rows, 18, 1'b1);
    rows = '{11, 11, 11};
    place(3, 5, 3, rows, 19, 1'b0);
    schedule_lost[20] = 1'b1;
    expect_trigger(10, 0, 2);
    expect_record(1'b1, copy_h0[0][0], copy_h1[0][0], 0, 1'b1, 1'b0, 1'b1);
    new_packet(longint'(base) + 110, {2'b00, 6'h03, 8'h00}, 16'h00BB, 1'b1);
    rows = '{110, 110, 110};
    place(0, 2, 3, rows, 118, 1'b1);
    schedule_lost[119] = 1'b1;
    expect_trigger(110, 1, 2);
    expect_record(1'b1, copy_h0[1][0], copy_h1[1][0], 1, 1'b0, 1'b1, 1'b1);
    finish_case(140);
  endtask

  // trio 0 copy 1 good: matched once when it completes, and not again at the cut
  task automatic case_matched_once();
    start_case("matched_once", 58'd5000);
    new_packet(longint'(base) + 10, {2'b01, 6'h22, 8'h03}, 16'd90, 1'b0);
    rows = '{10, 10, 10};
    place(0, 2, 3, rows, 18, 1'b1);
    rows = '{11, 11, 11};
    place(3, 3, 3, rows, 19, 1'b0);
    schedule_lost[20] = 1'b1;
    expect_trigger(10, 0, 2);
    expect_record(1'b1, copy_h0[0][0], copy_h1[0][0], 0, 1'b0, 1'b1, 1'b1);
    finish_case(40);
  endtask

  // every copy 1 bad: no header and no match
  task automatic case_no_good_copy();
    start_case("no_good_copy", 58'd6000);
    new_packet(longint'(base) + 10, {2'b01, 6'h2A, 8'h00}, 16'd64, 1'b1);
    copy_bad[1][0] = 1'b1;
    copy_bad[2][0] = 1'b1;
    rows = '{10, 10, 10};
    place(0, 2, 3, rows, 18, 1'b1);
    schedule_lost[19] = 1'b1;
    expect_record(1'b0, 16'h0000, 16'h0000, 3, 1'b0, 1'b1, 1'b0);
    finish_case(40);
  endtask

  // A cut three cycles after the H2 comes too late for K + 13, so there is no match and no
  // late event at the release.
  task automatic case_cut_too_late();
    start_case("cut_too_late", 58'd7000);
    new_packet(longint'(base) + 10, {2'b01, 6'h2A, 8'h00}, 16'd64, 1'b1);
    rows = '{10, 10, 10};
    place(0, 2, 3, rows, 18, 1'b1);
    schedule_lost[21] = 1'b1;
    expect_record(1'b1, copy_h0[1][0], copy_h1[1][0], 1, 1'b0, 1'b1, 1'b0);
    finish_case(40);
  endtask

  // The time base restarts after the header words and the cut follows two cycles later. The
  // rows were read before the restart, so no trigger. K is 124 mod 128 so that the rows
  // would pass for on time in the new count.
  task automatic case_cut_after_restart();
    start_case("cut_after_restart", 58'd8050);
    new_packet(longint'(base) + 10, {2'b01, 6'h2A, 8'h00}, 16'd64, 1'b1);
    rows = '{10, 10, 10};
    place(0, 2, 3, rows, 18, 1'b1);
    restart_tick = 19;
    schedule_lost[21] = 1'b1;
    expect_record(1'b1, copy_h0[1][0], copy_h1[1][0], 1, 1'b0, 1'b1, 1'b0);
    finish_case(40);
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
    case_cut_in_word_3();
    case_cut_in_word_5();
    case_two_trios();
    case_after_full_packet();
    case_matched_once();
    case_no_good_copy();
    case_cut_too_late();
    case_cut_after_restart();
    $display("%0d checks, %0d failed", checks, failures);
    if (failures == 0) begin
      $display("header_cut_match_tb PASS");
      $finish;
    end else begin
      $fatal(1, "header_cut_match_tb FAIL");
    end
  end

  initial begin
    #100000;
    $display("FAIL %s: time-out", case_name);
    $fatal(1, "header_cut_match_tb time-out");
  end

endmodule
