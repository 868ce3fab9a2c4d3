// Unit testbench of ozona_deskew: packets right after a lock or a programmed delay change
`timescale 1ps/1ps

module deskew_lock_tb;

  import ozona_pkg::*;

  localparam int UNITS = 5;
  localparam int HALF_PS = 470;
  localparam int MAX_EDGES = 1 << 15;
  localparam int RESET_EDGES = 40;
  localparam int LATENCY_LIMIT = 9;
  localparam int LOST_LIMIT = 10;
  localparam int FAILURES_SHOWN = 100;

  // Units 0 and 1 lock in automatic mode at 4.0 and 4.25 Gsym/s with the next packet four
  // rows on, units 3 and 4 likewise with the next packet back to back. Unit 2 is programmed.
  localparam int PROGRAMMED_UNIT = 2;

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

  fe_group_t   fe_table [UNITS][3][MAX_EDGES];
  expect_t     expected [UNITS][$];
  row_check_t  row_checks [UNITS][$];
  acq_config_t acq_config [UNITS];

  int lanes = 3;
  int skew [3];
  int delay [UNITS][3];
  int ui_quarters [UNITS];
  int next_sample [UNITS];
  int packet_count [UNITS];
  int random_state = 11;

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

  task automatic place(input int unit, input int trio, input int sample, input int what,
                       input logic [20:0] symbols);
    int edge_at;
    edge_at = sample / 16 + 8;
    if (edge_at >= MAX_EDGES) begin
      fail(unit, 0, "stimulus beyond the table");
      return;
    end
    if (what == 0) begin
      if (fe_table[unit][trio][edge_at].word || fe_table[unit][trio][edge_at].sync) begin
        fail(unit, 0, "testbench placed two items in one clk_samp cycle");
      end
      fe_table[unit][trio][edge_at].word = 1'b1;
      fe_table[unit][trio][edge_at].symbols = symbols;
      fe_table[unit][trio][edge_at].word_phase = 4'(sample % 16);
    end else if (what == 1) begin
      fe_table[unit][trio][edge_at].sync = 1'b1;
      fe_table[unit][trio][edge_at].sync_phase = 4'(sample % 16);
    end else begin
      fe_table[unit][trio][edge_at].lost = 1'b1;
    end
  endtask

  // Short packet: a sync word and six header words on each trio, a loss one clk_samp cycle
  // after the last word. With merged set, the merge must start it and give every word in
  // packet order, and each trio's reader must hand over the sync row and the word rows.
  task automatic add_packet(input int unit, input bit merged, output int sync_sample[3], output int next_start);
    int start;
    logic [15:0] data [3][6];
    int word_sample [3][6];
    int loss_sample [3];
    longint lost_aligned;
    expect_t item;
    row_check_t check;
    for (int trio = 0; trio < lanes; trio++) begin
      start = next_sample[unit] + skew[trio];
      sync_sample[trio] = symbol_sample(unit, start, 6);
      place(unit, trio, sync_sample[trio], 1, '0);
      for (int word = 0; word < 6; word++) begin
        data[trio][word] = 16'(next_random(65536));
        word_sample[trio][word] = symbol_sample(unit, start, 7 * word + 13);
        place(unit, trio, word_sample[trio][word], 0, encode(int'(data[trio][word])));
      end
      loss_sample[trio] = (word_sample[trio][5] / 16 + 1) * 16;
      place(unit, trio, loss_sample[trio], 2, '0);
    end
    // earliest start of a burst after one idle clk_samp cycle on every trio
    next_start = 0;
    for (int trio = 0; trio < lanes; trio++) begin
      if ((loss_sample[trio] / 16 + 2) * 16 - skew[trio] > next_start) begin
        next_start = (loss_sample[trio] / 16 + 2) * 16 - skew[trio];
      end
    end
    if (merged) begin
      item.packet = packet_count[unit];
      item.kind = KIND_START;
      item.aligned = own_cycle(sync_sample[0]) + longint'(delay[unit][0]);
      item.sync_cycle = own_cycle(sync_sample[0]);
      item.fine = sync_sample[0] % 64;
      expected[unit].push_back(item);
      lost_aligned = 0;
      for (int word = 0; word < 6; word++) begin
        for (int trio = 0; trio < lanes; trio++) begin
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
      for (int trio = 0; trio < lanes; trio++) begin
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

  // delays an acquisition measures on a packet that starts at next_sample
  task automatic measure_delays(input int unit);
    longint row [3];
    longint latest;
    latest = 0;
    for (int trio = 0; trio < lanes; trio++) begin
      row[trio] = own_cycle(symbol_sample(unit, next_sample[unit] + skew[trio], 6));
      if (row[trio] > latest) begin
        latest = row[trio];
      end
    end
    for (int trio = 0; trio < 3; trio++) begin
      delay[unit][trio] = int'(latest - row[trio]);
    end
  endtask

  // Automatic mode: trio 1 earliest, trio 0 a row later, trio 2 four rows after trio 1, each
  // plus a random part of a row. The measurement packet is not merged; the next one starts
  // 256 samples (four rows) later on every trio, or right after it with one idle clk_samp
  // cycle, and must be merged. Back to back, trio 2's sync words are put early in their rows
  // so that the next packet's sync row is the third after the measurement's.
  int measured [UNITS][2][3];

  task automatic acquire_and_follow(input int unit, input int acquisition, input bit back_to_back);
    int first_start;
    int next_start;
    int sync_sample [3];
    longint measured_row;
    skew[0] = 64 + next_random(64);
    skew[1] = next_random(64);
    skew[2] = 256 + next_random(64);
    if (back_to_back) begin
      next_sample[unit] = next_sample[unit] - (symbol_sample(unit, next_sample[unit] + skew[2], 6) % 64)
                          + next_random(4);
    end
    measure_delays(unit);
    measured[unit][acquisition] = delay[unit];
    first_start = next_sample[unit];
    add_packet(unit, 0, sync_sample, next_start);
    measured_row = own_cycle(sync_sample[2]);
    next_sample[unit] = back_to_back ? next_start : first_start + 256;
    add_packet(unit, 1, sync_sample, next_start);
    if (own_cycle(sync_sample[2]) != measured_row + (back_to_back ? 3 : 4)) begin
      fail(unit, 0, "testbench placed the packet after the measurement in the wrong row");
    end
    next_sample[unit] = next_start + 400;
    add_packet(unit, 1, sync_sample, next_start);
    next_sample[unit] = next_start + 900;
  endtask

  // deskew_restart pulse of the automatic units, and the start of their second acquisition
  localparam longint RESTART_CYCLE = 250;
  localparam longint REACQUIRE_CYCLE = 400;

  // Programmed mode. The line skews stay as they are, and the delay setting moves all three
  // delays down by a number of rows: from base + 7 to base + 3 at the start of
  // CHANGE_CYCLE[0], then to base at the start of CHANGE_CYCLE[1]. A packet starts in the
  // row of aligned cycle CHANGE_CYCLE[change] - 4 + change, the first or the second row
  // read with the new delays.
  localparam longint CHANGE_CYCLE [2] = '{600, 900};
  localparam int SHIFT [3] = '{7, 3, 0};
  int base_delay [3] = '{2, 0, 5};

  // a packet with its sync words in aligned row aligned_row with the base delays plus shift
  task automatic programmed_packet(input int unit, input int shift, input longint aligned_row);
    int sync_sample [3];
    int next_start;
    for (int trio = 0; trio < 3; trio++) begin
      delay[unit][trio] = base_delay[trio] + shift;
    end
    next_sample[unit] = 64 * int'(aligned_row - shift - 5) + next_random(8);
    add_packet(unit, 1, sync_sample, next_start);
    for (int trio = 0; trio < 3; trio++) begin
      if (own_cycle(sync_sample[trio]) + longint'(delay[unit][trio]) != aligned_row) begin
        fail(unit, 0, "testbench placed a sync word outside its row");
      end
    end
  endtask

  task automatic programmed_changes(input int unit);
    for (int trio = 0; trio < 3; trio++) begin
      skew[trio] = 64 * (5 - base_delay[trio]) + next_random(16);
    end
    programmed_packet(unit, SHIFT[0], CHANGE_CYCLE[0] - 40);
    for (int change = 0; change < 2; change++) begin
      programmed_packet(unit, SHIFT[change + 1], CHANGE_CYCLE[change] - 4 + change);
      programmed_packet(unit, SHIFT[change + 1], CHANGE_CYCLE[change] + 20);
    end
  endtask

  always @(posedge clk_qtr) begin
    for (int unit = 0; unit < UNITS; unit++) begin
      if (unit == PROGRAMMED_UNIT) begin
        for (int change = 0; change < 2; change++) begin
          if (longint'(qtr_cycle) + 1 == CHANGE_CYCLE[change]) begin
            for (int trio = 0; trio < 3; trio++) begin
              acq_config[unit].deskew_delay[trio] <= 7'(base_delay[trio] + SHIFT[change + 1]);
            end
          end
        end
      end else begin
        acq_config[unit].deskew_restart <= longint'(qtr_cycle) + 1 == RESTART_CYCLE;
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

    always @(posedge clk_qtr) begin
      if (trace && !rst_qtr) begin
        if (u_dut.read_delay != $past(u_dut.read_delay) || u_dut.resync) begin
          $display("unit %0d cycle %0d: read delays %0d %0d %0d resync %0d", unit, qtr_cycle, u_dut.read_delay[0],
                   u_dut.read_delay[1], u_dut.read_delay[2], u_dut.resync);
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
                  && aligned_row[check.trio].word[slot].data === check.data) begin
                found = 1;
              end
            end
          end
          // one line for each trio of a packet
          if (!found) begin
            row_failures[unit]++;
            if (!row_reported[check.packet][check.trio]) begin
              row_reported[check.packet][check.trio] = 1;
              fail(unit, cycle, $sformatf("packet %0d: trio %0d row of aligned cycle %0d reached the merge without its %s",
                                        check.packet, check.trio, cycle - 6,
                                        check.sync ? "sync flag" : $sformatf("word %h", check.data)));
            end
          end
        end
      end
    end
  end

  // trace of read delays, reader sync rows and merge output, with +trace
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

  // merge outputs against the expected packets
  int packets_started [UNITS];
  int align_errors [UNITS];
  bit locked_seen [UNITS];
  int locks [UNITS];

  always @(posedge clk_qtr) begin
    longint cycle;
    bit any_word;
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
        if (deskew_status[unit].locked === 1'b1 && !locked_seen[unit]) begin
          locked_seen[unit] = 1;
          $display("unit %0d cycle %0d: locked, delays %0d %0d %0d", unit, cycle, deskew_status[unit].delay[0],
                   deskew_status[unit].delay[1], deskew_status[unit].delay[2]);
          if (unit != PROGRAMMED_UNIT) begin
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
        any_word = 0;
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
            any_word = 1;
            if (expected[unit].size() == 0 || expected[unit][0].kind != KIND_WORD) begin
              fail(unit, cycle, $sformatf("unexpected word at position %0d (trio %0d data %h)", position,
                                          merge_word[unit][position].trio, merge_word[unit][position].data));
            end else begin
              item = expected[unit].pop_front();
              if (merge_word[unit][position].trio != 2'(item.trio) || merge_word[unit][position].data != item.data
                  || merge_word[unit][position].fine != 6'(item.fine)
                  || merge_word[unit][position].row != 7'(item.aligned)
                  || merge_word[unit][position].index != 3'(item.index)
                  || cycle - item.aligned > LATENCY_LIMIT) begin
                fail(unit, cycle, $sformatf("packet %0d word %0d of trio %0d: got trio %0d data %h row %0d, expected data %h row %0d",
                                            item.packet, item.index, item.trio, merge_word[unit][position].trio,
                                            merge_word[unit][position].data, merge_word[unit][position].row,
                                            item.data, item.aligned % 128));
              end
            end
          end
        end
        if (merge_lost[unit] === 1'b1) begin
          if (expected[unit].size() == 0 || expected[unit][0].kind != KIND_LOST) begin
            fail(unit, cycle, "unexpected end of packet");
          end else begin
            item = expected[unit].pop_front();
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
      ui_quarters[unit] = unit == 1 || unit == 4 ? 16 : 17;
      packet_count[unit] = 0;
    end
    if ($value$plusargs("seed=%d", random_state)) begin
      $display("seed %0d", random_state);
    end

    // automatic units: lock, a packet four rows on, then again after deskew_restart
    for (int unit = 0; unit < UNITS; unit++) begin
      if (unit != PROGRAMMED_UNIT) begin
        next_sample[unit] = 16 * (RESET_EDGES + 400);
        acquire_and_follow(unit, 0, unit >= 3);
        if (next_sample[unit] / 64 + 20 > RESTART_CYCLE) begin
          fail(unit, 0, "testbench traffic runs into the restart");
        end
        next_sample[unit] = 64 * int'(REACQUIRE_CYCLE);
        acquire_and_follow(unit, 1, unit >= 3);
      end
    end

    // programmed unit
    acq_config[PROGRAMMED_UNIT].deskew_program = 1'b1;
    for (int trio = 0; trio < 3; trio++) begin
      acq_config[PROGRAMMED_UNIT].deskew_delay[trio] = 7'(base_delay[trio] + SHIFT[0]);
    end
    programmed_changes(PROGRAMMED_UNIT);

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
    wait (edge_index >= run_edges);
    @(posedge clk_qtr);

    for (int unit = 0; unit < UNITS; unit++) begin
      if (expected[unit].size() != 0) begin
        fail(unit, 0, $sformatf("%0d expected merge items never came", expected[unit].size()));
      end
      if (unit != PROGRAMMED_UNIT) begin
        for (int trio = 0; trio < 3; trio++) begin
          if (deskew_status[unit].delay[trio] != 7'(measured[unit][1][trio])) begin
            fail(unit, 0, $sformatf("trio %0d delay %0d, expected %0d", trio, deskew_status[unit].delay[trio],
                                    measured[unit][1][trio]));
          end
        end
      end
      $display("unit %0d: %0d of %0d packets started, %0d rows checked, %0d rows without their sync flag or word",
               unit, packets_started[unit], packet_count[unit] - (unit == PROGRAMMED_UNIT ? 0 : 2),
               rows_checked[unit], row_failures[unit]);
    end
    if (failures == 0) begin
      $display("deskew_lock_tb PASS");
    end else begin
      $display("deskew_lock_tb FAIL: %0d failed checks", failures);
      $fatal(1, "deskew_lock_tb failed");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(64'd400_000_000);
    $fatal(1, "FAIL watchdog");
  end

endmodule
