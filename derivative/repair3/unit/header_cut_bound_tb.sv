// Bound on matching a header chosen at a cut, through the lane merge and the trigger
`timescale 1ps/1ps

module header_cut_bound_tb;

  import ozona_pkg::*;

  localparam int PERIOD_PS = 3764;
  localparam int READ_LAG = 6;
  localparam int RESET_CYCLES = 4;
  localparam int RANDOM_CASES = 100;
  localparam int FIXED_CASES = 8;
  localparam int SPACING = 40;
  localparam int PHASE_GAP = 40;
  localparam int ROWS = 3 * PHASE_GAP + 2 * (RANDOM_CASES + FIXED_CASES) * SPACING;
  localparam int SUBCYCLES = 4 * ROWS;
  localparam int WORDS = 10;
  localparam int MATCHERS = 6;
  localparam int FAILURES_SHOWN = 40;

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

  // The deskew delays are 0, so every aligned cycle is also the trios' own cycle.
  ozona_lane_merge u_merge (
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

  trig_config_t                   trig_config;
  matcher_config_t [MATCHERS-1:0] matcher_config;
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

  // line items by trio and aligned clk_samp cycle (sub-cycle)
  bit          sync_at [3][SUBCYCLES];
  bit          loss_at [3][SUBCYCLES];
  bit          word_at [3][SUBCYCLES];
  logic [3:0]  phase_at [3][SUBCYCLES];
  logic [15:0] data_at [3][SUBCYCLES];

  // settings by aligned row
  logic [1:0]  lanes_of [ROWS];
  bit          resync_at [ROWS];
  deskew_row_t row_table [ROWS][3];

  // one packet: its placement, the bound's terms and what was seen
  typedef struct {
    string       name;
    int          lane_count;
    real         ui;
    int          sync_sample [3];
    int          cut_trio;
    int          cut_symbol;
    logic [5:0]  bad_mask;
    int          first_row;
    logic [63:0] sync_time;
    bit          at_cut;
    int          k_row;
    int          k_trio;
    int          k_fine;
    int          loss_row;
    int          last_row;
    bit          matched;
    int          triggers;
    int          trigger_cycle;
    logic [57:0] trigger_k;
    int          trigger_trio;
    int          trigger_pos;
    int          trigger_source;
    int          records;
    logic [127:0] record;
  } case_t;

  case_t cases [$];
  int    next_row = 20;
  int    failures = 0;
  int    checks = 0;
  string case_name = "setup";

  function automatic void check(bit condition, string what);
    checks++;
    if (!condition) begin
      failures++;
      if (failures <= FAILURES_SHOWN) begin
        $display("FAIL %s: %s", case_name, what);
      end
    end
  endfunction

  function automatic string offset_text(int value);
    return value < 0 ? $sformatf("K - %0d", -value) : $sformatf("K + %0d", value);
  endfunction

  // CRC-16 of H0 and H1, reflected 0x8408 from 0xFFFF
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

  function automatic int symbol_sample(int sync_sample, real ui, int symbol);
    return sync_sample + int'($floor(ui * symbol));
  endfunction

  // Expected result of one packet. Trio t's sync word ends at sample sync_sample[t], and its
  // word w at symbol 7 * (w + 1) after it. The cut trio is lost at symbol cut_symbol, inside
  // one of its words 3 to 5, and the other trios give all WORDS words. Bit 2 * t + c of
  // bad_mask spoils the CRC of copy c of trio t.
  function automatic case_t plan_packet(string name, int lane_count, real ui, int sync_sample [3], int cut_trio,
                                        int cut_symbol, logic [5:0] bad_mask);
    case_t item;
    int    cut_position;
    bit    complete [6];
    bit    blocked;
    int    choice;
    item.name = name;
    item.lane_count = lane_count;
    item.ui = ui;
    item.sync_sample = sync_sample;
    item.cut_trio = cut_trio;
    item.cut_symbol = cut_symbol;
    item.bad_mask = bad_mask;
    item.first_row = next_row;
    item.sync_time = {58'(sync_sample[0] / 64), 6'(sync_sample[0] % 64)};
    item.trigger_k = '0;
    item.record = '0;
    item.loss_row = symbol_sample(sync_sample[cut_trio], ui, cut_symbol) / 64;

    // words delivered before the cut
    cut_position = lane_count * ((cut_symbol - 1) / 7) + cut_trio;
    item.last_row = -1;
    for (int trio = 0; trio < lane_count; trio++) begin
      for (int word = 0; word < WORDS; word++) begin
        int word_row;
        word_row = symbol_sample(sync_sample[trio], ui, 7 * (word + 1)) / 64;
        if (lane_count * word + trio < cut_position && word_row > item.last_row) begin
          item.last_row = word_row;
        end
      end
    end

    // header choice in copy order, trio 0 copy 1 first
    blocked = 0;
    choice = -1;
    for (int copy = 0; copy < 2 * lane_count; copy++) begin
      complete[copy] = lane_count * (3 * (copy % 2) + 2) + copy / 2 < cut_position;
      if (choice < 0) begin
        if (complete[copy] && !bad_mask[copy]) begin
          choice = copy;
        end else if (!complete[copy]) begin
          blocked = 1;
        end
      end
    end
    item.at_cut = choice >= 0 && blocked;

    // matched word, the latest H2 of the judged copies and the later copy on a tie
    item.k_row = -1;
    for (int copy = 0; copy <= choice; copy++) begin
      int h2_sample;
      h2_sample = symbol_sample(sync_sample[copy / 2], ui, 7 * (3 * (copy % 2) + 3));
      if (complete[copy] && h2_sample / 64 >= item.k_row) begin
        item.k_row = h2_sample / 64;
        item.k_trio = copy / 2;
        item.k_fine = h2_sample % 64;
      end
    end
    item.matched = choice >= 0 && (!item.at_cut || (item.loss_row <= item.k_row + 2 && item.last_row <= item.k_row + 2));
    return item;
  endfunction

  // line items of a planned packet
  function automatic void place_packet(case_t item);
    logic [15:0] h0;
    logic [15:0] h1;
    h0 = {2'b01, 6'h2A, 6'd0, 2'b00};
    h1 = 16'(2 * (WORDS - 7) - 1);
    for (int trio = 0; trio < item.lane_count; trio++) begin
      int sample;
      int last_end;
      sample = item.sync_sample[trio];
      sync_at[trio][sample / 16] = 1;
      phase_at[trio][sample / 16] = 4'(sample % 16);
      last_end = sample;
      for (int word = 0; word < WORDS; word++) begin
        logic [15:0] data;
        int          end_sample;
        if (trio == item.cut_trio && 7 * (word + 1) >= item.cut_symbol) begin
          break;
        end
        case (word)
          0, 3: data = h0;
          1, 4: data = h1;
          2, 5: data = header_crc(h0, h1) ^ (item.bad_mask[2 * trio + word / 3] ? 16'h0101 : 16'h0000);
          default: data = 16'(16'hA000 + 16 * trio + word);
        endcase
        end_sample = symbol_sample(sample, item.ui, 7 * (word + 1));
        if (word_at[trio][end_sample / 16] || sync_at[trio][end_sample / 16]) begin
          $fatal(1, "testbench placed two items in one clk_samp cycle of trio %0d", trio);
        end
        word_at[trio][end_sample / 16] = 1;
        phase_at[trio][end_sample / 16] = 4'(end_sample % 16);
        data_at[trio][end_sample / 16] = data;
        last_end = end_sample;
      end
      if (trio == item.cut_trio) begin
        loss_at[trio][symbol_sample(sample, item.ui, item.cut_symbol) / 16] = 1;
      end else begin
        loss_at[trio][last_end / 16 + 2] = 1;
      end
    end
  endfunction

  function automatic void add_case(case_t item);
    for (int index = item.first_row; index < item.first_row + SPACING; index++) begin
      lanes_of[index] = 2'(item.lane_count);
    end
    place_packet(item);
    cases.push_back(item);
    next_row += SPACING;
  endfunction

  // A phase of one lanes setting starts with a resync while the lanes are idle.
  function automatic void begin_phase(int lane_count);
    for (int index = next_row; index < next_row + PHASE_GAP; index++) begin
      lanes_of[index] = 2'(lane_count);
    end
    resync_at[next_row + PHASE_GAP / 2] = 1;
    resync_at[next_row + PHASE_GAP / 2 + 1] = 1;
    next_row += PHASE_GAP;
  endfunction

  // A fixed case must land on the bound it was chosen for.
  function automatic void add_fixed(string name, int lane_count, real ui, int offset [3], int cut_symbol,
                                    int loss_offset, int last_offset);
    case_t item;
    int    sample [3];
    for (int trio = 0; trio < 3; trio++) begin
      sample[trio] = 64 * next_row + offset[trio];
    end
    item = plan_packet(name, lane_count, ui, sample, 0, cut_symbol, 6'b000001);
    if (!item.at_cut || item.loss_row - item.k_row != loss_offset || item.last_row - item.k_row != last_offset) begin
      $fatal(1, "testbench case %s lands at L = %s, R = %s", name, offset_text(item.loss_row - item.k_row),
             offset_text(item.last_row - item.k_row));
    end
    add_case(item);
  endfunction

  // Random packets whose header is chosen at the cut, near the bound: the later of L and R
  // lies 1 to 4 cycles after K.
  function automatic void add_random(int lane_count, int number);
    case_t item;
    int    sample [3];
    int    latest;
    real   ui;
    int    attempt;
    attempt = 0;
    do begin
      attempt++;
      if (attempt > 10000) begin
        $fatal(1, "testbench drew no packet chosen at the cut on %0d trios", lane_count);
      end
      case ($urandom_range(3))
        0: ui = 4.0;
        1: ui = 4.25;
        2: ui = 4.0 + $urandom_range(1100) / 100.0;
        default: ui = 15.0;
      endcase
      for (int trio = 0; trio < 3; trio++) begin
        sample[trio] = 64 * next_row + 64 * int'($urandom_range(1)) + int'($urandom_range(63));
      end
      item = plan_packet("", lane_count, ui, sample, $urandom_range(lane_count - 1), $urandom_range(42, 22),
                         6'($urandom_range(63)));
      latest = item.loss_row > item.last_row ? item.loss_row : item.last_row;
    end while (!item.at_cut || latest - item.k_row < 1 || latest - item.k_row > 4);
    item.name = $sformatf("random %0d on %0d trios, ui %0.2f, trio %0d cut at symbol %0d, copies %b bad",
                          number, lane_count, ui, item.cut_trio, item.cut_symbol, item.bad_mask);
    add_case(item);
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

  // monitor: an output that is high in clk_qtr cycle c is seen with qtr_cycle c
  always @(negedge clk_qtr) begin
    if (!rst_qtr) begin
      if (align_error) begin
        check(0, $sformatf("cycle %0d: alignment error", cycle));
      end
      if (trig_valid) begin
        int owner;
        owner = -1;
        foreach (cases[index]) begin
          if (owner < 0 && cases[index].first_row <= int'(trig_event.cycle)
              && int'(trig_event.cycle) < cases[index].first_row + SPACING) begin
            owner = index;
          end
        end
        check(owner >= 0, $sformatf("cycle %0d: trigger for K %0d outside every packet", cycle, trig_event.cycle));
        if (owner >= 0) begin
          cases[owner].triggers++;
          cases[owner].trigger_cycle = cycle;
          cases[owner].trigger_k = trig_event.cycle;
          cases[owner].trigger_trio = int'(trig_event.trio);
          cases[owner].trigger_pos = int'(trig_pos);
          cases[owner].trigger_source = int'(trig_src);
        end
      end
      if (record_valid) begin
        int owner;
        owner = -1;
        foreach (cases[index]) begin
          if (owner < 0 && record_data[63:0] == cases[index].sync_time) begin
            owner = index;
          end
        end
        check(owner >= 0, $sformatf("cycle %0d: record %h of no packet", cycle, record_data));
        if (owner >= 0) begin
          cases[owner].records++;
          cases[owner].record = record_data;
        end
      end
    end
  end

  // one packet's result
  function automatic void judge(case_t item);
    string bound;
    case_name = item.name;
    bound = $sformatf("K %0d on trio %0d, L = %s, R = %s", item.k_row, item.k_trio,
                      offset_text(item.loss_row - item.k_row), offset_text(item.last_row - item.k_row));
    check(item.records == 1, $sformatf("%0d records (%s)", item.records, bound));
    if (item.records == 1) begin
      check(item.record[120] == item.matched, $sformatf("record bit 120 is %0b, expected %0b (%s)", item.record[120],
                                                        item.matched, bound));
    end
    if (item.matched) begin
      check(item.triggers == 1, $sformatf("%0d triggers, expected one in cycle %0d (%s)", item.triggers,
                                          item.k_row + TRIG_LATENCY, bound));
      if (item.triggers == 1) begin
        check(item.trigger_cycle == item.k_row + TRIG_LATENCY && item.trigger_k == 58'(item.k_row)
              && item.trigger_trio == item.k_trio && item.trigger_pos == item.k_fine && item.trigger_source == 0,
              $sformatf("trigger in cycle %0d for K %0d trio %0d pos %0d matcher %0d, expected cycle %0d pos %0d (%s)",
                        item.trigger_cycle, item.trigger_k, item.trigger_trio, item.trigger_pos, item.trigger_source,
                        item.k_row + TRIG_LATENCY, item.k_fine, bound));
      end
    end else begin
      check(item.triggers == 0, $sformatf("%0d triggers, expected none (%s)", item.triggers, bound));
    end
  endfunction

  // scenarios
  initial begin
    int offset [3];
    int near_bound [4];
    int matched_count;

    // matcher 0 takes every header
    matcher_config = '0;
    matcher_config[0].mode = 2'd1;
    trig_config = '0;
    trig_config.enable = 1'b1;
    trig_config.rearm = 1'b1;
    trig_config.set_a = 12'h001;
    for (int index = 0; index < ROWS; index++) begin
      lanes_of[index] = 2'd2;
      resync_at[index] = 0;
    end

    // Fixed cases at the bound. Trio 0's copy 1 is bad and trio 0 is cut inside its copy 2,
    // so trio 1's copy 1 is chosen at the cut, and its H2 on trio 1 is the matched word except
    // where trio 0's late copy 1 ends later.
    begin_phase(2);
    offset = '{60, 64 + 40, 0};
    add_fixed("R = K + 2, L = K + 2", 2, 15.0, offset, 31, 2, 2);
    add_fixed("R = K + 2, L = K + 1", 2, 15.0, offset, 29, 1, 2);
    add_fixed("L = K + 3, R = K + 2", 2, 15.0, offset, 35, 3, 2);
    offset = '{10, 12, 0};
    add_fixed("L = K + 2, R = K + 1", 2, 15.0, offset, 30, 2, 1);
    add_fixed("L = K + 3, R = K + 1", 2, 15.0, offset, 34, 3, 1);
    offset = '{64 + 20, 30, 0};
    add_fixed("L = K + 2 on the matched trio", 2, 4.25, offset, 41, 2, 1);
    for (int number = 0; number < RANDOM_CASES; number++) begin
      add_random(2, number);
    end

    begin_phase(3);
    offset = '{2, 10, 64 + 62};
    add_fixed("R = K + 2 behind a late trio 2", 3, 4.25, offset, 22, 0, 2);
    add_fixed("R = K + 3 behind a late trio 2", 3, 4.25, offset, 36, 1, 3);
    for (int number = 0; number < RANDOM_CASES; number++) begin
      add_random(3, number);
    end
    if (next_row + PHASE_GAP > ROWS) begin
      $fatal(1, "scenarios need %0d rows", next_row + PHASE_GAP);
    end
    build_rows();

    wait (cycle >= next_row + PHASE_GAP + READ_LAG);
    @(negedge clk_qtr);

    near_bound = '{0, 0, 0, 0};
    matched_count = 0;
    foreach (cases[index]) begin
      judge(cases[index]);
      near_bound[0] += int'(cases[index].last_row == cases[index].k_row + 2);
      near_bound[1] += int'(cases[index].last_row == cases[index].k_row + 3);
      near_bound[2] += int'(cases[index].loss_row == cases[index].k_row + 2);
      near_bound[3] += int'(cases[index].loss_row == cases[index].k_row + 3);
      matched_count += int'(cases[index].matched);
    end
    $display("%0d packets chosen at the cut, %0d to be matched", cases.size(), matched_count);
    $display("R = K + 2 in %0d, R = K + 3 in %0d, L = K + 2 in %0d, L = K + 3 in %0d", near_bound[0], near_bound[1],
             near_bound[2], near_bound[3]);
    $display("%0d checks, %0d failed", checks, failures);
    if (failures == 0) begin
      $display("header_cut_bound_tb PASS");
      $finish;
    end else begin
      $fatal(1, "header_cut_bound_tb FAIL");
    end
  end

  initial begin
    #(longint'(PERIOD_PS) * (ROWS + 100));
    $display("FAIL time-out");
    $fatal(1, "header_cut_bound_tb time-out");
  end

endmodule
