// Trigger unit across time-base restarts, with the lane merge's behaviour at a restart replayed
// on merge_word
module trigger_restart_tb;

  import ozona_pkg::*;

  localparam int MATCHERS = 6;
  localparam int MAX_CYCLES = 512;

  // what triggers: every payload window, a window then a header, or every header
  localparam int WINDOWS = 0;
  localparam int SEQUENCE = 1;
  localparam int HEADERS = 2;
  localparam int WINDOW_MATCHER = 1;
  localparam int HEADER_MATCHER = 2;

  // DUT ports, connected with .* so that the bench also builds on release 2.2's trigger, which
  // has no restart_qtr
  logic                           clk_qtr = 1'b0;
  logic                           rst_qtr = 1'b1;
  logic                           test_mode = 1'b0;
  logic [57:0]                    qtr_cycle;
  logic                           restart_qtr;
  merge_word_t [8:0]              merge_word;
  merge_start_t                   merge_start;
  logic                           merge_lost;
  logic [1:0]                     lanes;
  logic [2:0][6:0]                deskew_delay = '0;
  trig_config_t                   trig_config;
  matcher_config_t [MATCHERS-1:0] matcher_config;
  logic                           trig_valid;
  logic [5:0]                     trig_pos;
  logic [3:0]                     trig_src;
  trig_event_t                    trig_event;
  logic                           trig_disarm;
  logic                           record_valid;
  logic [127:0]                   record_data;

  ozona_trigger #(.MATCHERS(MATCHERS)) dut (.*);

  always #2 clk_qtr = ~clk_qtr;

  // Time base as the time base unit gives it: qtr_cycle is base + tick until the restart,
  // and restart_qtr is high in the first cycle of the new count.
  logic [57:0] base;
  logic [57:0] new_count;
  int          restart_tick;
  int          tick;

  always @(posedge clk_qtr) begin
    if (rst_qtr) begin
      tick <= 0;
      qtr_cycle <= base;
      restart_qtr <= 1'b0;
    end else begin
      tick <= tick + 1;
      restart_qtr <= tick + 1 == restart_tick;
      qtr_cycle <= (tick + 1 == restart_tick) ? new_count : qtr_cycle + 58'd1;
    end
  end

  // merge outputs by tick
  merge_word_t schedule_word [MAX_CYCLES][9];
  int          schedule_count [MAX_CYCLES];
  bit          schedule_start [MAX_CYCLES];
  bit          schedule_lost [MAX_CYCLES];

  always @(negedge clk_qtr) begin
    merge_word = '0;
    merge_start = '0;
    merge_lost = 1'b0;
    if (!rst_qtr && tick < MAX_CYCLES) begin
      for (int n = 0; n < schedule_count[tick]; n++) begin
        merge_word[n] = schedule_word[tick][n];
      end
      merge_start.start = schedule_start[tick];
      merge_lost = schedule_lost[tick];
    end
  end

  // results
  string test_name;
  int    passed = 0;
  int    failed = 0;

  function automatic void fail(string what);
    failed++;
    $display("FAIL %s: %s", test_name, what);
  endfunction

  function automatic void check(bit condition, string what);
    if (condition) begin
      passed++;
    end else begin
      fail(what);
    end
  endfunction

  // triggers and release checks
  typedef struct {
    int          at;
    int          pos;
    int          src;
    int          trio;
    logic [57:0] cycle;
  } trigger_t;

  trigger_t seen[$];
  trigger_t expected[$];
  int       late_cycles;
  int       armed_from;
  int       armed_to;
  int       armed_cycles;

  // late is what the release's assertion event_too_late checks, so it shows here as a failed check too
  always @(posedge clk_qtr) begin
    if (!rst_qtr) begin
      if (trig_valid) begin
        seen.push_back('{tick, int'(trig_pos), int'(trig_src), int'(trig_event.trio), trig_event.cycle});
      end
      if (dut.u_release.late != '0) begin
        if (late_cycles == 0) begin
          fail($sformatf("event past its release cycle at tick %0d (event_too_late)", tick));
        end
        late_cycles++;
      end
      if (tick >= armed_from && tick <= armed_to && dut.u_sequencer.armed) begin
        if (armed_cycles == 0) begin
          fail($sformatf("sequencer armed at tick %0d, after the restart at tick %0d", tick, restart_tick));
        end
        armed_cycles++;
      end
    end
  end

  // packets
  typedef struct {
    bit          header;
    int          index;
    int          trio;
    logic [15:0] data;
    int          fine;
    longint      k;
    int          late;
  } word_t;

  // CRC-16, reflected 0x8408, initial 0xFFFF
  function automatic logic [15:0] header_crc(logic [15:0] h0, logic [15:0] h1);
    logic [15:0] crc;
    logic [31:0] bits;
    crc = 16'hFFFF;
    bits = {h1, h0};
    for (int b = 0; b < 32; b++) begin
      if (crc[0] ^ bits[b]) begin
        crc = (crc >> 1) ^ 16'h8408;
      end else begin
        crc = crc >> 1;
      end
    end
    return crc;
  endfunction

  // Long packet from aligned cycle k0, header words index-major, then payload words and the
  // footer, two words a trio and cycle with three trios and three with one
  function automatic void build_packet(longint k0, int payload_words, int seed, ref word_t packet[$]);
    int          trios;
    int          per_cycle;
    logic [15:0] h0;
    logic [15:0] h1;
    word_t       w;
    packet.delete();
    trios = int'(lanes);
    per_cycle = trios == 1 ? 3 : 2 * trios;
    h0 = {2'b01, 6'h2B, 6'b000000, 2'b10};
    h1 = 16'(2 * payload_words);
    for (int index = 0; index < 6; index++) begin
      for (int trio = 0; trio < trios; trio++) begin
        w.header = 1;
        w.index = index;
        w.trio = trio;
        w.data = (index % 3 == 0) ? h0 : (index % 3 == 1) ? h1 : header_crc(h0, h1);
        packet.push_back(w);
      end
    end
    for (int i = 0; i <= payload_words; i++) begin
      w.header = 0;
      w.index = 0;
      w.trio = i % trios;
      w.data = 16'(seed * 4099 + i * 37);
      packet.push_back(w);
    end
    foreach (packet[m]) begin
      packet[m].k = k0 + longint'(m / per_cycle);
      packet[m].fine = (m * 11 + seed) % 64;
      packet[m].late = 0;
    end
  endfunction

  // Tick of aligned cycle k. Counts before the restart are base + tick, after it
  // new_count + tick - restart_tick; k is given in the count that the word was read in.
  function automatic int tick_of(longint k, bit after);
    return after ? int'(k - longint'(new_count)) + restart_tick : int'(k - longint'(base));
  endfunction

  // The merge at a restart in tick R: the row reaching it in R was read with the old count but
  // is stamped new_count - 6, rows reaching it in R + 1 to R + 3 are dropped, and the store is
  // emptied at the end of R + 1, so the last words come out in R + 2 with merge_lost.
  // A word of aligned cycle k reaches the merge in k + 6 and merge_word in k + 8 + late, in
  // packet order and at most nine a tick.
  task automatic place_packet(word_t packet[$], bit after, int start_shift);
    int  arrive;
    int  out;
    int  first;
    int  last;
    bit  cut;
    first = tick_of(packet[0].k, after) + 8;
    schedule_start[first - start_shift] = 1;
    last = first;
    cut = 0;
    foreach (packet[m]) begin
      arrive = tick_of(packet[m].k, after) + 6;
      out = arrive + 2 + packet[m].late;
      if (out < last) begin
        out = last;
      end
      if (schedule_count[out] >= 9) begin
        out++;
      end
      if (!after && restart_tick >= 0 && (arrive > restart_tick || out > restart_tick + 2)) begin
        cut = 1;
        continue;
      end
      schedule_word[out][schedule_count[out]] = '{valid: 1'b1, header: packet[m].header,
                                                 index: 3'(packet[m].index), trio: 2'(packet[m].trio),
                                                 data: packet[m].data, code_error: 1'b0,
                                                 fine: 6'(packet[m].fine),
                                                 row: (!after && arrive == restart_tick) ? 7'(new_count - 58'd6)
                                                                                         : 7'(packet[m].k)};
      schedule_count[out]++;
      last = out;
    end
    if (!after && restart_tick >= 0 && (cut || last + 1 > restart_tick + 2)) begin
      schedule_lost[restart_tick + 2] = 1;
    end else begin
      schedule_lost[last + 1] = 1;
    end
  endtask

  // Expected triggers of a packet: for windows, every aligned cycle that holds a payload word 3
  // or later before the footer, by its first such word; for headers, and in a sequence when a
  // window armed before, the H2 of trio 0. Only words read after the restart, or released by
  // the restart's cycle, count.
  task automatic expect_packet(word_t packet[$], bit after, int mode, bit armed, int payload_words);
    longint done_k;
    int     at;
    int     payload;
    done_k = -1000;
    foreach (packet[m]) begin
      bit wanted;
      payload = m - 6 * int'(lanes);
      if (mode == WINDOWS) begin
        wanted = !packet[m].header && payload >= 3 && payload < payload_words;
      end else begin
        wanted = (armed || mode == HEADERS) && packet[m].header && packet[m].index == 2 && packet[m].trio == 0;
      end
      at = tick_of(packet[m].k, after) + 13;
      if (wanted && packet[m].k != done_k && (after || restart_tick < 0 || at <= restart_tick)) begin
        expected.push_back('{at, packet[m].fine, mode == WINDOWS ? WINDOW_MATCHER : HEADER_MATCHER,
                            packet[m].trio, 58'(packet[m].k)});
        done_k = packet[m].k;
      end
    end
  endtask

  task automatic start_test(string name, logic [57:0] first_count, logic [57:0] restart_count, int restart_at,
                            int mode, int trios);
    test_name = name;
    base = first_count;
    new_count = restart_count;
    restart_tick = restart_at;
    lanes = 2'(trios);
    for (int c = 0; c < MAX_CYCLES; c++) begin
      schedule_count[c] = 0;
      schedule_start[c] = 0;
      schedule_lost[c] = 0;
    end
    seen.delete();
    expected.delete();
    late_cycles = 0;
    armed_cycles = 0;
    armed_from = MAX_CYCLES;
    armed_to = -1;
    matcher_config = '0;
    trig_config = '0;
    trig_config.enable = 1'b1;
    trig_config.rearm = 1'b1;
    trig_config.a_then_b = mode == SEQUENCE;
    trig_config.timeout = 24'd1000;
    // mask 0, so every payload window or every header matches
    matcher_config[WINDOW_MATCHER].mode = 2'd2;
    matcher_config[HEADER_MATCHER].mode = 2'd1;
    if (mode == WINDOWS) begin
      trig_config.set_a = 12'(1 << WINDOW_MATCHER);
    end else if (mode == SEQUENCE) begin
      trig_config.set_a = 12'(1 << WINDOW_MATCHER);
      trig_config.set_b = 12'(1 << HEADER_MATCHER);
    end else begin
      trig_config.set_a = 12'(1 << HEADER_MATCHER);
    end
    rst_qtr = 1'b1;
    repeat (3) @(posedge clk_qtr);
    rst_qtr <= 1'b0;
  endtask

  task automatic finish_test(int cycles);
    repeat (cycles) @(posedge clk_qtr);
    check(seen.size() == expected.size(), $sformatf("triggers: %0d seen, %0d expected", seen.size(), expected.size()));
    foreach (seen[n]) begin
      bit found;
      found = 0;
      foreach (expected[e]) begin
        found = found || seen[n] == expected[e];
      end
      check(found, $sformatf("trigger not expected: tick %0d pos %0d src %0d trio %0d cycle %0h (restart at tick %0d)",
                             seen[n].at, seen[n].pos, seen[n].src, seen[n].trio, seen[n].cycle, restart_tick));
    end
    foreach (expected[e]) begin
      bit found;
      found = 0;
      foreach (seen[n]) begin
        found = found || seen[n] == expected[e];
      end
      check(found, $sformatf("trigger missing: tick %0d pos %0d src %0d trio %0d cycle %0h",
                             expected[e].at, expected[e].pos, expected[e].src, expected[e].trio, expected[e].cycle));
    end
    check(late_cycles == 0, $sformatf("%0d cycles with an event past its release cycle", late_cycles));
    check(armed_cycles == 0, $sformatf("%0d cycles armed between the restart and the first new window", armed_cycles));
    $display("test %s: %0d triggers", test_name, seen.size());
  endtask

  // One restart under back-to-back traffic. Packet 0 ends before the restart, packet 1 is cut
  // by it, and packets 2 and 3 come after it in the new count. start_k places packet 1, and
  // late_k delays the words of one aligned cycle by a tick, as the merge does when a word
  // waits for a later row.
  task automatic restart_case(string name, logic [57:0] first_count, logic [57:0] restart_count, int restart_at,
                              int mode, int trios, int start_k, int start_shift, int late_k);
    word_t packet0[$];
    word_t packet1[$];
    word_t packet2[$];
    word_t packet3[$];
    longint k1;
    start_test(name, first_count, restart_count, restart_at, mode, trios);

    k1 = longint'(base) + start_k;
    build_packet(k1 - 12, 6, 1, packet0);
    build_packet(k1, 60, 2, packet1);
    foreach (packet1[m]) begin
      if (packet1[m].k == longint'(base) + late_k) begin
        packet1[m].late = 1;
      end
    end
    place_packet(packet0, 0, 0);
    place_packet(packet1, 0, start_shift);
    expect_packet(packet0, 0, mode, 0, 6);
    expect_packet(packet1, 0, mode, 1, 60);

    // The first rows read after the restart hold no words, since the readers' queues are
    // flushed, so the next packet comes some cycles later.
    build_packet(longint'(new_count) + 6, 24, 3, packet2);
    build_packet(packet2[packet2.size() - 1].k + 2, 12, 4, packet3);
    place_packet(packet2, 1, 0);
    place_packet(packet3, 1, 0);
    expect_packet(packet2, 1, mode, 0, 24);
    expect_packet(packet3, 1, mode, 1, 12);

    // no arming from the restart until packet 2's first window reaches the sequencer
    if (mode == SEQUENCE) begin
      armed_from = restart_tick + 1;
      armed_to = tick_of(packet2[6 * trios + 3].k, 1) + 10;
    end
    finish_test(restart_tick + 100);
  endtask

  initial begin
    matcher_config = '0;
    trig_config = '0;
    base = '0;
    new_count = '0;
    restart_tick = -1;
    repeat (2) @(posedge clk_qtr);

    // div_sync out of phase, so the new count starts at 1, with the words of the row before
    // the restart held a tick in the store
    restart_case("out_of_phase", 58'd5000, 58'd1, 40, WINDOWS, 3, 24, 0, 33);
    // in phase, new count 0
    restart_case("in_phase", 58'd7300, 58'd0, 41, WINDOWS, 3, 24, 0, -1);
    // new count equal to the old count plus one modulo 128, from 127 to 0 and from 0 to 1
    restart_case("plus_one_to_0", 58'd128 * 58'd40 + 58'd128 - 58'd42, 58'd0, 42, WINDOWS, 3, 24, 0, -1);
    restart_case("plus_one_to_1", 58'd128 * 58'd41 + 58'd1 - 58'd39, 58'd1, 39, WINDOWS, 3, 24, 0, 32);
    // the restart meets packet 1's last window and its footer
    restart_case("late_phase", 58'd11000, 58'd1, 40, WINDOWS, 3, 21, 0, -1);
    // packet 1 starts from the row that reaches the merge in the restart cycle; with one trio
    // that row completes a header copy
    restart_case("start_at_restart", 58'd9000, 58'd1, 40, WINDOWS, 3, 34, 1, -1);
    restart_case("start_at_restart_one_trio", 58'd9500, 58'd1, 40, HEADERS, 1, 34, 1, -1);
    // one trio, header matches, packet 1's header in flight at a restart to the old count plus one
    restart_case("headers_one_trio", 58'd128 * 58'd20 + 58'd1 - 58'd40, 58'd1, 40, HEADERS, 1, 30, 0, -1);

    // sequence: packet 1's header is released before the restart and its windows arm again,
    // so only the restart keeps packet 2's header from being an event
    restart_case("sequence_out_of_phase", 58'd13000, 58'd1, 40, SEQUENCE, 3, 24, 0, 33);
    restart_case("sequence_plus_one", 58'd128 * 58'd50 + 58'd128 - 58'd40, 58'd0, 40, SEQUENCE, 3, 24, 0, -1);
    // no window in flight at the restart to the old count plus one, packet 1 armed long before
    restart_case("sequence_quiet", 58'd128 * 58'd60 + 58'd1 - 58'd40, 58'd1, 40, SEQUENCE, 3, 15, 0, -1);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("trigger_restart_tb PASS");
    end else begin
      $display("trigger_restart_tb FAIL");
      $fatal(1, "trigger_restart_tb failed");
    end
    $finish;
  end

  initial begin
    #100000;
    $display("FAIL trigger_restart_tb: watchdog");
    $fatal(1, "watchdog");
  end

endmodule
