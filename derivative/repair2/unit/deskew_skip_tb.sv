// Unit testbench of ozona_deskew: packets right after a fall of the delays over full queues
`timescale 1ps/1ps

module deskew_skip_tb;

  import ozona_pkg::*;

  localparam int HALF_PS = 470;
  localparam int MAX_EDGES = 1 << 13;
  localparam int RESET_EDGES = 40;
  localparam int LATENCY_LIMIT = 9;
  localparam int LOST_LIMIT = 10;
  localparam int FAILURES_SHOWN = 100;

  // Units 0 to 7 lock in automatic mode twice, with the next packet 4 to 11 rows after the
  // measurement packet and twelve code-error fill words per trio in the rows that the lock
  // skips. Units 8 and 9 do the same behind a fill that nearly fills the queues, with the
  // next packet a random 4 to 11 rows on. Units 10 and 11 are programmed and lower their
  // delays twice with traffic running.
  localparam int UNITS = 12;
  localparam int DISTANCE_UNITS = 8;
  localparam int FIRST_PROGRAMMED = 10;
  localparam int FILL = 12;
  localparam int FILL_FULL = 56;
  localparam int MEASURE_GAP = 40;

  // least number of entries of skipped rows on each trio at a fall, by fill
  localparam int STALE_LEAST = 12;
  localparam int STALE_LEAST_FULL = 48;

  // clocks and time base
  logic clk_samp = 1'b0;
  logic clk_half = 1'b0;
  logic clk_qtr = 1'b0;
  logic rst_samp = 1'b1;
  logic rst_half = 1'b1;
  logic rst_qtr = 1'b1;
  logic [1:0] samp_phase = 2'd0;
  logic restart_samp = 1'b0;
  logic restart_qtr = 1'b0;
  logic [57:0] qtr_cycle = '0;
  int edge_index = -1;

  initial begin
    forever begin
      #(HALF_PS);
      edge_index = edge_index + 1;
      clk_samp = 1'b1;
      #(HALF_PS);
      clk_samp = 1'b0;
    end
  end

  always @(posedge clk_samp) begin
    clk_half <= edge_index % 2 == 0;
    if (edge_index % 4 == 0) begin
      clk_qtr <= 1'b1;
    end else if (edge_index % 4 == 2) begin
      clk_qtr <= 1'b0;
    end
  end

  always @(posedge clk_samp) begin
    samp_phase <= 2'(edge_index % 4);
    restart_samp <= edge_index == 0;
    rst_samp <= edge_index < RESET_EDGES + 2;
  end

  always @(posedge clk_half) begin
    rst_half <= edge_index < RESET_EDGES + 1;
  end

  always @(posedge clk_qtr) begin
    qtr_cycle <= 58'(edge_index / 4);
    restart_qtr <= edge_index == 0;
    rst_qtr <= edge_index < RESET_EDGES;
  end

  // failures, and a trace with +trace
  int failures = 0;
  bit trace = 0;

  initial begin
    trace = $test$plusargs("trace");
  end

  function automatic void fail(input int unit, input longint cycle, input string what);
    failures++;
    if (failures <= FAILURES_SHOWN) begin
      $display("FAIL unit %0d cycle %0d: %s", unit, cycle, what);
    end
  endfunction

  // stimulus and expectations per unit
  localparam int KIND_START = 0;
  localparam int KIND_WORD = 1;
  localparam int KIND_LOST = 2;

  typedef struct {
    int          kind;
    int          trio;
    int          index;
    logic [15:0] data;
    int          fine;
    longint      aligned;
    longint      sync_cycle;
    int          packet;
  } expect_t;

  typedef struct {
    longint      cycle;
    int          trio;
    bit          sync;
    logic [15:0] data;
    int          packet;
  } row_check_t;

  // A fall of the delays that the testbench expects: the first fall whose cycle lies in
  // [earliest, latest] must find at least stale_least entries of skipped rows on every trio.
  typedef struct {
    longint earliest;
    longint latest;
    int     stale_least;
  } fall_t;

  fe_group_t   fe_table [UNITS][3][MAX_EDGES];
  expect_t     expected [UNITS][$];
  row_check_t  row_checks [UNITS][$];
  fall_t       falls_expected [UNITS][$];
  acq_config_t acq_config [UNITS];

  int skew [3];
  int delay [UNITS][3];
  int ui_quarters [UNITS];
  int next_sample [UNITS];
  int packet_count [UNITS];
  int random_state;

  function automatic int next_random(input int limit);
    random_state = random_state * 1103515245 + 12345;
    return ((random_state >>> 8) & 32'h7fffff) % limit;
  endfunction

  function automatic logic [20:0] encode(input int value);
    logic [20:0] symbols;
    int rest;
    rest = value;
    for (int digit = 0; digit < 7; digit++) begin
      symbols[3 * digit +: 3] = 3'(rest % 5);
      rest = rest / 5;
    end
    return symbols;
  endfunction

  // last sample of symbol i of a burst that starts at sample start
  function automatic int symbol_sample(input int unit, input int start, input int symbol);
    return start + (symbol * ui_quarters[unit]) / 4;
  endfunction

  function automatic longint own_cycle(input int sample);
    return longint'(sample / 64);
  endfunction

  localparam int PLACE_WORD = 0;
  localparam int PLACE_SYNC = 1;
  localparam int PLACE_LOSS = 2;

  task automatic place(input int unit, input int trio, input int sample, input int what,
                       input logic [20:0] symbols);
    int edge_at;
    edge_at = sample / 16 + 8;
    if (edge_at >= MAX_EDGES) begin
      fail(unit, 0, "stimulus beyond the table");
      return;
    end
    if (what == PLACE_WORD) begin
      if (fe_table[unit][trio][edge_at].word || fe_table[unit][trio][edge_at].sync) begin
        fail(unit, 0, "testbench placed two items in one clk_samp cycle");
      end
      fe_table[unit][trio][edge_at].word = 1'b1;
      fe_table[unit][trio][edge_at].symbols = symbols;
      fe_table[unit][trio][edge_at].word_phase = 4'(sample % 16);
    end else if (what == PLACE_SYNC) begin
      fe_table[unit][trio][edge_at].sync = 1'b1;
      fe_table[unit][trio][edge_at].sync_phase = 4'(sample % 16);
    end else begin
      fe_table[unit][trio][edge_at].lost = 1'b1;
    end
  endtask

  // earliest start of a burst after one idle clk_samp cycle on every trio
  function automatic int start_after(input int loss_sample [3]);
    int next_start;
    next_start = 0;
    for (int trio = 0; trio < 3; trio++) begin
      if ((loss_sample[trio] / 16 + 2) * 16 - skew[trio] > next_start) begin
        next_start = (loss_sample[trio] / 16 + 2) * 16 - skew[trio];
      end
    end
    return next_start;
  endfunction

  // Short packet: a sync word and six header words on each trio, a loss one clk_samp cycle
  // after the last word. With merged set, the merge must start it and give every word in
  // packet order, and each trio's reader must hand over the sync row and the word rows. With
  // errors set, every word is a code error (radix-5 values of 65,536 and above).
  task automatic add_packet(input int unit, input bit merged, input bit errors, output int sync_sample [3],
                            output int next_start);
    int start;
    logic [15:0] data [3][6];
    int word_sample [3][6];
    int loss_sample [3];
    longint lost_aligned;
    expect_t item;
    row_check_t check;
    for (int trio = 0; trio < 3; trio++) begin
      start = next_sample[unit] + skew[trio];
      sync_sample[trio] = symbol_sample(unit, start, 6);
      place(unit, trio, sync_sample[trio], PLACE_SYNC, '0);
      for (int word = 0; word < 6; word++) begin
        data[trio][word] = 16'(next_random(65536));
        word_sample[trio][word] = symbol_sample(unit, start, 7 * word + 13);
        if (errors) begin
          place(unit, trio, word_sample[trio][word], PLACE_WORD, encode(65536 + next_random(78125 - 65536)));
        end else begin
          place(unit, trio, word_sample[trio][word], PLACE_WORD, encode(int'(data[trio][word])));
        end
      end
      loss_sample[trio] = (word_sample[trio][5] / 16 + 1) * 16;
      place(unit, trio, loss_sample[trio], PLACE_LOSS, '0);
    end
    next_start = start_after(loss_sample);
    if (merged) begin
      item.packet = packet_count[unit];
      item.kind = KIND_START;
      item.aligned = own_cycle(sync_sample[0]) + longint'(delay[unit][0]);
      item.sync_cycle = own_cycle(sync_sample[0]);
      item.fine = sync_sample[0] % 64;
      expected[unit].push_back(item);
      lost_aligned = 0;
      for (int word = 0; word < 6; word++) begin
        for (int trio = 0; trio < 3; trio++) begin
          item.kind = KIND_WORD;
          item.trio = trio;
          item.index = word;
          item.data = data[trio][word];
          item.fine = word_sample[trio][word] % 64;
          item.aligned = own_cycle(word_sample[trio][word]) + longint'(delay[unit][trio]);
          expected[unit].push_back(item);
          if (item.aligned > lost_aligned) begin
            lost_aligned = item.aligned;
          end
        end
      end
      item.kind = KIND_LOST;
      item.aligned = lost_aligned;
      expected[unit].push_back(item);

      // the row with trio t's own row r is handed over in cycle r + d_t + 6
      check.packet = packet_count[unit];
      for (int trio = 0; trio < 3; trio++) begin
        check.trio = trio;
        check.sync = 1'b1;
        check.data = '0;
        check.cycle = own_cycle(sync_sample[trio]) + longint'(delay[unit][trio]) + 6;
        row_checks[unit].push_back(check);
        check.sync = 1'b0;
        for (int word = 0; word < 6; word++) begin
          check.data = data[trio][word];
          check.cycle = own_cycle(word_sample[trio][word]) + longint'(delay[unit][trio]) + 6;
          row_checks[unit].push_back(check);
        end
      end
    end
    packet_count[unit]++;
  endtask

  // Long packet that the merge never takes: on each trio a sync word, six header words, four
  // payload words, the footer on trio 0 only, then fill words that are code errors, and a
  // loss. first_row, word_row and loss_row give each trio's own rows of the sync word, the
  // last fill word and the loss.
  function automatic int long_words(input int trio);
    return trio == 0 ? 11 : 10;
  endfunction

  function automatic int long_loss(input int unit, input int trio, input int start, input int fill);
    return (symbol_sample(unit, start + skew[trio], 7 * (long_words(trio) + fill - 1) + 13) / 16 + 1) * 16;
  endfunction

  task automatic add_long(input int unit, input int fill, output longint first_row [3],
                          output longint word_row [3], output longint loss_row [3], output int next_start);
    int start;
    int sample;
    int loss_sample [3];
    for (int trio = 0; trio < 3; trio++) begin
      start = next_sample[unit] + skew[trio];
      sample = symbol_sample(unit, start, 6);
      first_row[trio] = own_cycle(sample);
      place(unit, trio, sample, PLACE_SYNC, '0);
      for (int word = 0; word < long_words(trio) + fill; word++) begin
        sample = symbol_sample(unit, start, 7 * word + 13);
        if (word < long_words(trio)) begin
          place(unit, trio, sample, PLACE_WORD, encode(next_random(65536)));
        end else begin
          place(unit, trio, sample, PLACE_WORD, encode(65536 + next_random(78125 - 65536)));
        end
      end
      word_row[trio] = own_cycle(sample);
      loss_sample[trio] = (sample / 16 + 1) * 16;
      loss_row[trio] = own_cycle(loss_sample[trio]);
      place(unit, trio, loss_sample[trio], PLACE_LOSS, '0);
    end
    next_start = start_after(loss_sample);
    packet_count[unit]++;
  endtask

  // delays an acquisition measures on a packet that starts at next_sample
  task automatic measure_delays(input int unit, output longint latest);
    longint row [3];
    latest = 0;
    for (int trio = 0; trio < 3; trio++) begin
      row[trio] = own_cycle(symbol_sample(unit, next_sample[unit] + skew[trio], 6));
      if (row[trio] > latest) begin
        latest = row[trio];
      end
    end
    for (int trio = 0; trio < 3; trio++) begin
      delay[unit][trio] = int'(latest - row[trio]);
    end
  endtask

  // Automatic mode. deskew_restart at the start of restart_cycle, and at once a long packet
  // whose code-error fill leaves its entries in the queues. MEASURE_GAP rows after it the
  // measurement packet, which the merge does not take, then the next packet distance rows
  // after that and one more, which it must take. Skews are 0 to 5 rows plus a random part.
  // In the second acquisition the measurement packet's words are code errors too.
  localparam longint RESTART_CYCLE [2] = '{150, 420};
  int measured [UNITS][2][3];

  task automatic acquire_and_follow(input int unit, input int acquisition, input int fill,
                                    input int distance);
    int long_start;
    int measure_start;
    int next_start;
    int sync_sample [3];
    longint first_row [3];
    longint word_row [3];
    longint loss_row [3];
    longint measured_row [3];
    longint latest;
    for (int trio = 0; trio < 3; trio++) begin
      skew[trio] = 64 * next_random(6) + next_random(64);
    end
    long_start = 64 * int'(RESTART_CYCLE[acquisition] + 2);
    next_sample[unit] = long_start;
    add_long(unit, fill, first_row, word_row, loss_row, next_start);
    measure_start = long_start + 64 * MEASURE_GAP;
    if (next_start > measure_start) begin
      fail(unit, 0, "testbench long packet runs into the measurement packet");
    end
    next_sample[unit] = measure_start;
    measure_delays(unit, latest);
    measured[unit][acquisition] = delay[unit];
    add_packet(unit, 0, acquisition == 1, sync_sample, next_start);
    for (int trio = 0; trio < 3; trio++) begin
      measured_row[trio] = own_cycle(sync_sample[trio]);
    end
    if (next_start > measure_start + 64 * distance) begin
      fail(unit, 0, "testbench measurement packet runs into the next packet");
    end
    next_sample[unit] = measure_start + 64 * distance;
    add_packet(unit, 1, 0, sync_sample, next_start);
    for (int trio = 0; trio < 3; trio++) begin
      if (own_cycle(sync_sample[trio]) != measured_row[trio] + distance) begin
        fail(unit, 0, "testbench placed the packet after the measurement in the wrong row");
      end
    end
    next_sample[unit] = next_start + 400;
    add_packet(unit, 1, 0, sync_sample, next_start);
    begin
      fall_t fall;
      fall.earliest = latest;
      fall.latest = latest + 16;
      fall.stale_least = fill >= FILL_FULL ? STALE_LEAST_FULL : STALE_LEAST;
      falls_expected[unit].push_back(fall);
    end
    $display("unit %0d acquisition %0d: skews %0d %0d %0d samples, delays %0d %0d %0d, next packet %0d rows on",
             unit, acquisition, skew[0], skew[1], skew[2], delay[unit][0], delay[unit][1], delay[unit][2],
             distance);
  endtask

  // Programmed mode. The line skews match the base delays, and each unit lowers all three
  // delays at the start of CHANGE_CYCLE[change], from base + shift[change] to base +
  // shift[change + 1]. Before each change a long packet with code-error fill lies in the
  // rows that the change skips, and the next packet has its sync words in the first or
  // second row read with the new delays. When it starts in the first row, the fill runs on
  // until the idle clk_samp cycle before it, so the last skipped row holds fill entries too.
  localparam longint CHANGE_CYCLE [2] = '{450, 760};
  int shift [UNITS][3];
  int change_fill [UNITS][2];
  int next_offset [UNITS][2];
  int base_delay [UNITS][3];

  // Packet with its sync words in aligned row aligned_row under the base delays plus
  // shift_now, starting jitter samples into its row.
  task automatic programmed_packet(input int unit, input int shift_now, input longint aligned_row,
                                   input int jitter);
    int sync_sample [3];
    int next_start;
    for (int trio = 0; trio < 3; trio++) begin
      delay[unit][trio] = base_delay[unit][trio] + shift_now;
    end
    next_sample[unit] = 64 * int'(aligned_row - shift_now - 5) + jitter;
    add_packet(unit, 1, 0, sync_sample, next_start);
    for (int trio = 0; trio < 3; trio++) begin
      if (own_cycle(sync_sample[trio]) + longint'(delay[unit][trio]) != aligned_row) begin
        fail(unit, 0, "testbench placed a sync word outside its row");
      end
    end
  endtask

  task automatic programmed_changes(input int unit);
    longint change;
    longint first_skipped;
    longint last_skipped;
    longint first_row [3];
    longint word_row [3];
    longint loss_row [3];
    int next_start;
    int jitter;
    int long_start;
    bit fits;
    fall_t fall;
    for (int trio = 0; trio < 3; trio++) begin
      base_delay[unit][trio] = next_random(6);
      skew[trio] = 64 * (5 - base_delay[unit][trio]) + next_random(16);
    end
    for (int index = 0; index < 2; index++) begin
      change = CHANGE_CYCLE[index];
      programmed_packet(unit, shift[unit][index], change - 40, next_random(8));

      // Own row r of trio t is read before the change up to r + base + shift = change - 5,
      // and after it from r + base + new shift = change - 4, so in base-aligned rows the
      // change skips change - 4 - shift[index] to change - 5 - shift[index + 1].
      first_skipped = change - 4 - shift[unit][index];
      last_skipped = change - 5 - shift[unit][index + 1];
      jitter = next_random(8);
      if (next_offset[unit][index] == 0) begin
        long_start = 64 * int'(last_skipped + 1 - 5) + jitter;
        fits = 0;
        while (!fits) begin
          long_start--;
          fits = 1;
          for (int trio = 0; trio < 3; trio++) begin
            if ((long_loss(unit, trio, long_start, change_fill[unit][index]) / 16 + 2) * 16
                > 64 * int'(last_skipped + 1 - 5) + jitter + skew[trio]) begin
              fits = 0;
            end
          end
        end
        next_sample[unit] = long_start;
      end else begin
        next_sample[unit] = 64 * int'(first_skipped + 2 - 5) + next_random(8);
      end
      add_long(unit, change_fill[unit][index], first_row, word_row, loss_row, next_start);
      for (int trio = 0; trio < 3; trio++) begin
        if (first_row[trio] + base_delay[unit][trio] < first_skipped
            || word_row[trio] + base_delay[unit][trio] > last_skipped
            || loss_row[trio] + base_delay[unit][trio] > last_skipped + 1) begin
          fail(unit, 0, $sformatf("testbench long packet of trio %0d outside the skipped rows %0d to %0d", trio,
                                  first_skipped, last_skipped));
        end
      end

      programmed_packet(unit, shift[unit][index + 1], change - 4 + next_offset[unit][index], jitter);
      programmed_packet(unit, shift[unit][index + 1], change + 20, next_random(8));
      fall.earliest = change;
      fall.latest = change;
      fall.stale_least = change_fill[unit][index] >= FILL_FULL ? STALE_LEAST_FULL : STALE_LEAST;
      falls_expected[unit].push_back(fall);
    end
  endtask

  // deskew_restart pulses and delay writes
  always @(posedge clk_qtr) begin
    for (int unit = 0; unit < UNITS; unit++) begin
      if (unit >= FIRST_PROGRAMMED) begin
        for (int change = 0; change < 2; change++) begin
          if (longint'(qtr_cycle) + 1 == CHANGE_CYCLE[change]) begin
            for (int trio = 0; trio < 3; trio++) begin
              acq_config[unit].deskew_delay[trio] <= 7'(base_delay[unit][trio] + shift[unit][change + 1]);
            end
          end
        end
      end else begin
        acq_config[unit].deskew_restart <= longint'(qtr_cycle) + 1 == RESTART_CYCLE[0]
                                           || longint'(qtr_cycle) + 1 == RESTART_CYCLE[1];
      end
    end
  end

  // units
  merge_word_t [8:0]   merge_word [UNITS];
  merge_start_t        merge_start [UNITS];
  logic                merge_lost [UNITS];
  deskew_status_t      deskew_status [UNITS];
  int                  row_failures [UNITS];
  int                  rows_checked [UNITS];
  int                  stale_rows [UNITS];
  int                  stale_entries [UNITS][3];
  longint              falls_seen [UNITS][$];
  int                  falls_stale [UNITS][$];

  for (genvar unit = 0; unit < UNITS; unit++) begin : g_unit
    fe_group_t [2:0] fe_group = '0;
    deskew_row_t [2:0] aligned_row;
    bit row_reported [16][3];

    always @(posedge clk_samp) begin
      for (int trio = 0; trio < 3; trio++) begin
        fe_group[trio] <= edge_index < MAX_EDGES ? fe_table[unit][trio][edge_index] : '0;
      end
    end

    ozona_deskew u_dut (
      .clk_samp      (clk_samp),
      .clk_half      (clk_half),
      .clk_qtr       (clk_qtr),
      .rst_samp      (rst_samp),
      .rst_half      (rst_half),
      .rst_qtr       (rst_qtr),
      .test_mode     (1'b0),
      .samp_phase    (samp_phase),
      .restart_samp  (restart_samp),
      .restart_qtr   (restart_qtr),
      .qtr_cycle     (qtr_cycle),
      .fe_group      (fe_group),
      .acq_config    (acq_config[unit]),
      .queue_clear   (3'b000),
      .merge_word    (merge_word[unit]),
      .merge_start   (merge_start[unit]),
      .merge_lost    (merge_lost[unit]),
      .deskew_status (deskew_status[unit])
    );

    assign aligned_row = u_dut.aligned_row;

    // Entries of skipped rows, counted in the cycle in which the readers address with lower
    // delays: those in the queue whose own cycle lies before the first row read with them.
    for (genvar trio = 0; trio < 3; trio++) begin : g_count
      localparam int WIDTH = trio == 0 ? $bits(deskew_event_t) : $bits(deskew_event_t) - 4;

      always @(posedge clk_qtr) begin
        int count;
        int index;
        logic [7:0] ahead;
        logic [7:0] first_read;
        count = 0;
        first_read = 8'(qtr_cycle) - 8'd4 - {1'b0, u_dut.address_delay[trio]};
        index = int'(u_dut.g_trio[trio].u_queue.read_pointer);
        while (7'(index) != u_dut.g_trio[trio].u_queue.write_pointer) begin
          ahead = u_dut.g_trio[trio].u_queue.entry[index % 64][WIDTH-1 -: 8] - first_read;
          if (ahead[7]) begin
            count++;
          end
          index = (index + 1) % 128;
        end
        stale_entries[unit][trio] = count;
      end
    end

    // The counts above are taken at the same edge, so this waits a picosecond for them.
    always @(posedge clk_qtr) begin
      bit fell;
      int least;
      longint cycle;
      logic [2:0][6:0] delay_now;
      cycle = longint'(qtr_cycle);
      delay_now = u_dut.address_delay;
      fell = 0;
      if (!rst_qtr) begin
        for (int trio = 0; trio < 3; trio++) begin
          if (delay_now[trio] < u_dut.read_delay[trio]) begin
            fell = 1;
          end
        end
      end
      if (fell) begin
        #1;
        least = stale_entries[unit][0];
        for (int trio = 1; trio < 3; trio++) begin
          if (stale_entries[unit][trio] < least) begin
            least = stale_entries[unit][trio];
          end
        end
        falls_seen[unit].push_back(cycle);
        falls_stale[unit].push_back(least);
        $display("unit %0d cycle %0d: delays fell to %0d %0d %0d over %0d %0d %0d entries of skipped rows", unit,
                 cycle, delay_now[0], delay_now[1], delay_now[2], stale_entries[unit][0], stale_entries[unit][1],
                 stale_entries[unit][2]);
      end
    end

    always @(posedge clk_qtr) begin
      if (trace && !rst_qtr) begin
        if (u_dut.resync) begin
          $display("unit %0d cycle %0d: read delays %0d %0d %0d resync", unit, qtr_cycle, u_dut.read_delay[0],
                   u_dut.read_delay[1], u_dut.read_delay[2]);
        end
        for (int trio = 0; trio < 3; trio++) begin
          if (aligned_row[trio].sync) begin
            $display("unit %0d cycle %0d: trio %0d sync in aligned row %0d", unit, qtr_cycle, trio, qtr_cycle - 6);
          end
        end
      end
    end

    // A row that reaches the merge unblanked must have been read with the delay that the
    // merge applies in that cycle.
    always @(posedge clk_qtr) begin
      if (!rst_qtr && !u_dut.resync) begin
        if (u_dut.g_trio[0].u_reader.data_cycle != 8'(qtr_cycle - 6 - u_dut.read_delay[0])
            || u_dut.g_trio[1].u_reader.data_cycle != 8'(qtr_cycle - 6 - u_dut.read_delay[1])
            || u_dut.g_trio[2].u_reader.data_cycle != 8'(qtr_cycle - 6 - u_dut.read_delay[2])) begin
          stale_rows[unit]++;
          if (stale_rows[unit] == 1) begin
            fail(unit, longint'(qtr_cycle), "a row read with another delay reached the merge unblanked");
          end
        end
      end
    end

    // rows at the reader outputs
    always @(posedge clk_qtr) begin
      longint cycle;
      bit found;
      cycle = longint'(qtr_cycle);
      while (!rst_qtr && row_checks[unit].size() != 0 && row_checks[unit][0].cycle <= cycle) begin
        row_check_t check;
        check = row_checks[unit].pop_front();
        if (check.cycle != cycle) begin
          row_failures[unit]++;
          fail(unit, cycle, $sformatf("packet %0d: row check of cycle %0d missed", check.packet, check.cycle));
        end else begin
          rows_checked[unit]++;
          if (check.sync) begin
            found = aligned_row[check.trio].sync === 1'b1;
          end else begin
            found = 0;
            for (int slot = 0; slot < 3; slot++) begin
              if (aligned_row[check.trio].word[slot].valid === 1'b1
                  && aligned_row[check.trio].word[slot].data === check.data
                  && aligned_row[check.trio].word[slot].code_error === 1'b0) begin
                found = 1;
              end
            end
          end
          // one line for each trio of a packet
          if (!found) begin
            row_failures[unit]++;
            if (!row_reported[check.packet % 16][check.trio]) begin
              row_reported[check.packet % 16][check.trio] = 1;
              fail(unit, cycle, $sformatf("packet %0d: trio %0d row of aligned cycle %0d reached the merge without its %s",
                                        check.packet, check.trio, cycle - 6,
                                        check.sync ? "sync flag" : $sformatf("word %h", check.data)));
            end
          end
        end
      end
    end
  end

  // trace of the merge output, with +trace
  always @(posedge clk_qtr) begin
    if (trace && !rst_qtr) begin
      for (int unit = 0; unit < UNITS; unit++) begin
        if (merge_start[unit].start) begin
          $display("unit %0d cycle %0d: start %0d/%0d", unit, qtr_cycle, merge_start[unit].sync_cycle,
                   merge_start[unit].sync_fine);
        end
        for (int position = 0; position < 9; position++) begin
          if (merge_word[unit][position].valid) begin
            $display("unit %0d cycle %0d:   [%0d] trio %0d idx %0d row %0d fine %0d data %h", unit, qtr_cycle,
                     position, merge_word[unit][position].trio, merge_word[unit][position].index,
                     merge_word[unit][position].row, merge_word[unit][position].fine, merge_word[unit][position].data);
          end
        end
        if (merge_lost[unit]) begin
          $display("unit %0d cycle %0d: end", unit, qtr_cycle);
        end
      end
    end
  end

  // merge outputs and status against the expectations
  int packets_started [UNITS];
  int packets_merged [UNITS];
  int align_errors [UNITS];
  bit locked_seen [UNITS];
  int locks [UNITS];

  always @(posedge clk_qtr) begin
    longint cycle;
    expect_t item;
    cycle = longint'(qtr_cycle);
    for (int unit = 0; unit < UNITS; unit++) begin
      if (!rst_qtr) begin
        if (deskew_status[unit].align_error === 1'b1) begin
          align_errors[unit]++;
          if (align_errors[unit] == 1) begin
            fail(unit, cycle, "alignment error");
          end
        end
        if (deskew_status[unit].queue_overflow !== 3'b000) begin
          fail(unit, cycle, "queue overflow");
        end
        if (deskew_status[unit].locked === 1'b1 && !locked_seen[unit]) begin
          locked_seen[unit] = 1;
          $display("unit %0d cycle %0d: locked, delays %0d %0d %0d", unit, cycle, deskew_status[unit].delay[0],
                   deskew_status[unit].delay[1], deskew_status[unit].delay[2]);
          if (unit < FIRST_PROGRAMMED) begin
            if (locks[unit] > 1 || deskew_status[unit].delay != {7'(measured[unit][locks[unit]][2]),
                7'(measured[unit][locks[unit]][1]), 7'(measured[unit][locks[unit]][0])}) begin
              fail(unit, cycle, "lock with other delays than the measurement packet gives");
            end
            locks[unit]++;
          end
        end
        if (deskew_status[unit].locked !== 1'b1) begin
          locked_seen[unit] = 0;
        end
        if (merge_start[unit].start === 1'b1) begin
          // packets before the one that started are reported once each and dropped
          while (expected[unit].size() != 0 && expected[unit][0].kind == KIND_START
                 && 58'(expected[unit][0].sync_cycle) != merge_start[unit].sync_cycle
                 && expected[unit][0].aligned < cycle - 6) begin
            item = expected[unit].pop_front();
            fail(unit, cycle, $sformatf("packet %0d with sync words in aligned cycle %0d never started",
                                        item.packet, item.aligned));
            while (expected[unit].size() != 0 && expected[unit][0].packet == item.packet) begin
              void'(expected[unit].pop_front());
            end
          end
          if (expected[unit].size() == 0 || expected[unit][0].kind != KIND_START) begin
            fail(unit, cycle, "unexpected packet start");
          end else begin
            item = expected[unit].pop_front();
            if (merge_start[unit].sync_cycle != 58'(item.sync_cycle) || merge_start[unit].sync_fine != 6'(item.fine)) begin
              fail(unit, cycle, $sformatf("packet %0d started at %0d/%0d, expected %0d/%0d", item.packet,
                                          merge_start[unit].sync_cycle, merge_start[unit].sync_fine,
                                          item.sync_cycle, item.fine));
            end
            packets_started[unit]++;
          end
        end
        for (int position = 0; position < 9; position++) begin
          if (merge_word[unit][position].valid === 1'b1) begin
            if (expected[unit].size() == 0 || expected[unit][0].kind != KIND_WORD) begin
              fail(unit, cycle, $sformatf("unexpected word at position %0d (trio %0d data %h)", position,
                                          merge_word[unit][position].trio, merge_word[unit][position].data));
            end else begin
              item = expected[unit].pop_front();
              if (merge_word[unit][position].trio != 2'(item.trio) || merge_word[unit][position].data != item.data
                  || merge_word[unit][position].fine != 6'(item.fine)
                  || merge_word[unit][position].row != 7'(item.aligned)
                  || merge_word[unit][position].index != 3'(item.index)
                  || merge_word[unit][position].code_error !== 1'b0
                  || cycle - item.aligned > LATENCY_LIMIT) begin
                fail(unit, cycle, $sformatf("packet %0d word %0d of trio %0d: got trio %0d data %h row %0d error %0d, expected data %h row %0d",
                                            item.packet, item.index, item.trio, merge_word[unit][position].trio,
                                            merge_word[unit][position].data, merge_word[unit][position].row,
                                            merge_word[unit][position].code_error, item.data, item.aligned % 128));
              end
            end
          end
        end
        if (merge_lost[unit] === 1'b1) begin
          if (expected[unit].size() == 0 || expected[unit][0].kind != KIND_LOST) begin
            fail(unit, cycle, "unexpected end of packet");
          end else begin
            item = expected[unit].pop_front();
            packets_merged[unit]++;
            if (cycle > item.aligned + LOST_LIMIT) begin
              fail(unit, cycle, $sformatf("packet %0d ended late", item.packet));
            end
          end
        end
        // an expected item whose time has passed will not come; a packet that never started
        // is reported once
        while (expected[unit].size() != 0 && cycle > expected[unit][0].aligned + LOST_LIMIT + LATENCY_LIMIT) begin
          item = expected[unit].pop_front();
          if (item.kind == KIND_START) begin
            fail(unit, cycle, $sformatf("packet %0d with sync words in aligned cycle %0d never started",
                                        item.packet, item.aligned));
            while (expected[unit].size() != 0 && expected[unit][0].packet == item.packet) begin
              void'(expected[unit].pop_front());
            end
          end else begin
            fail(unit, cycle, $sformatf("packet %0d never gave its %s", item.packet,
                                        item.kind == KIND_WORD ? $sformatf("word %0d of trio %0d", item.index, item.trio)
                                        : "end"));
          end
        end
      end
    end
  end

  // scenario
  int run_edges;
  int packets_expected [UNITS];

  initial begin
    for (int unit = 0; unit < UNITS; unit++) begin
      for (int trio = 0; trio < 3; trio++) begin
        for (int index = 0; index < MAX_EDGES; index++) begin
          fe_table[unit][trio][index] = '0;
        end
      end
      acq_config[unit] = '0;
      acq_config[unit].acq_enable = 1'b1;
      acq_config[unit].lanes = 2'd3;
      acq_config[unit].acq_quiet = 8'd30;
      ui_quarters[unit] = unit % 2 == 1 ? 16 : 17;
      packet_count[unit] = 0;
      packets_expected[unit] = 0;
    end
    // the simulator's seed, or +seed=N
    random_state = $urandom;
    void'($value$plusargs("seed=%d", random_state));
    $display("random state %0d", random_state);

    // automatic units
    for (int unit = 0; unit < FIRST_PROGRAMMED; unit++) begin
      for (int acquisition = 0; acquisition < 2; acquisition++) begin
        if (unit < DISTANCE_UNITS) begin
          acquire_and_follow(unit, acquisition, FILL, 4 + unit);
        end else begin
          acquire_and_follow(unit, acquisition, FILL_FULL, 4 + next_random(8));
        end
        packets_expected[unit] += 2;
        if (acquisition == 0 && next_sample[unit] / 64 + 20 > RESTART_CYCLE[1]) begin
          fail(unit, 0, "testbench traffic runs into the second restart");
        end
      end
    end

    // Programmed units. Unit 10 skips 35 rows over twelve fill words, then 60 rows over a
    // nearly full queue. Unit 11 skips 65 rows over a nearly full queue, then 30 rows over
    // twelve fill words with the next packet one row later.
    shift[10] = '{95, 60, 0};
    change_fill[10] = '{FILL, FILL_FULL};
    next_offset[10] = '{0, 0};
    shift[11] = '{95, 30, 0};
    change_fill[11] = '{FILL_FULL, FILL};
    next_offset[11] = '{0, 1};
    for (int unit = FIRST_PROGRAMMED; unit < UNITS; unit++) begin
      programmed_changes(unit);
      acq_config[unit].deskew_program = 1'b1;
      for (int trio = 0; trio < 3; trio++) begin
        acq_config[unit].deskew_delay[trio] = 7'(base_delay[unit][trio] + shift[unit][0]);
      end
      packets_expected[unit] = 6;
      $display("unit %0d: base delays %0d %0d %0d, shifts %0d %0d %0d", unit, base_delay[unit][0],
               base_delay[unit][1], base_delay[unit][2], shift[unit][0], shift[unit][1], shift[unit][2]);
    end

    // row checks in cycle order
    for (int unit = 0; unit < UNITS; unit++) begin
      row_checks[unit].sort() with (item.cycle);
    end

    run_edges = 0;
    for (int unit = 0; unit < UNITS; unit++) begin
      if (next_sample[unit] / 16 + 4 * 140 > run_edges) begin
        run_edges = next_sample[unit] / 16 + 4 * 140;
      end
    end
    if (run_edges >= MAX_EDGES) begin
      fail(0, 0, "testbench run beyond the table");
    end
    wait (edge_index >= run_edges);
    @(posedge clk_qtr);

    for (int unit = 0; unit < UNITS; unit++) begin
      if (expected[unit].size() != 0) begin
        fail(unit, 0, $sformatf("%0d expected merge items never came", expected[unit].size()));
      end
      if (unit < FIRST_PROGRAMMED) begin
        for (int trio = 0; trio < 3; trio++) begin
          if (deskew_status[unit].delay[trio] != 7'(measured[unit][1][trio])) begin
            fail(unit, 0, $sformatf("trio %0d delay %0d, expected %0d", trio, deskew_status[unit].delay[trio],
                                    measured[unit][1][trio]));
          end
        end
      end

      // each expected fall, over enough entries of skipped rows
      for (int index = 0; index < falls_expected[unit].size(); index++) begin
        bit found;
        found = 0;
        for (int seen = 0; seen < falls_seen[unit].size(); seen++) begin
          if (!found && falls_seen[unit][seen] >= falls_expected[unit][index].earliest
              && falls_seen[unit][seen] <= falls_expected[unit][index].latest) begin
            found = 1;
            if (falls_stale[unit][seen] < falls_expected[unit][index].stale_least) begin
              fail(unit, falls_seen[unit][seen], $sformatf("testbench fall over %0d entries of skipped rows, fewer than %0d",
                                                           falls_stale[unit][seen],
                                                           falls_expected[unit][index].stale_least));
            end
          end
        end
        if (!found) begin
          fail(unit, 0, $sformatf("no fall of the delays in cycles %0d to %0d", falls_expected[unit][index].earliest,
                                  falls_expected[unit][index].latest));
        end
      end

      if (packets_merged[unit] != packets_expected[unit]) begin
        fail(unit, 0, $sformatf("%0d of %0d packets merged to their end", packets_merged[unit],
                                packets_expected[unit]));
      end
      $display("unit %0d: %0d of %0d packets started, %0d rows checked, %0d rows without their sync flag or word",
               unit, packets_started[unit], packets_expected[unit], rows_checked[unit], row_failures[unit]);
    end
    if (failures == 0) begin
      $display("deskew_skip_tb PASS");
    end else begin
      $display("deskew_skip_tb FAIL: %0d failed checks", failures);
      $fatal(1, "deskew_skip_tb failed");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(64'd400_000_000);
    $fatal(1, "FAIL watchdog");
  end

endmodule
