// Trigger release and register block around a TRIG_CTRL write that meets the rearm clear
`timescale 1ps/1ps

module trigger_rearm_tb;

  import ozona_pkg::*;

  localparam int PERIOD_PS = 3764;
  localparam int CANDIDATES = 10;
  localparam int RELEASE_LAG = TRIG_LATENCY - 1;
  localparam logic [15:0] ADDRESS_TRIG_CTRL = 16'h0014;
  localparam int FIRST_OFFSET = -4;
  localparam int LAST_OFFSET = 4;
  localparam int FAILURES_SHOWN = 12;

  logic clk_qtr = 1'b0;

  always #(PERIOD_PS / 2) clk_qtr = !clk_qtr;

  logic rst_qtr = 1'b1;
  logic [57:0] qtr_cycle = '0;

  always @(posedge clk_qtr) begin
    qtr_cycle <= qtr_cycle + 58'd1;
  end

  // register block
  logic                  access = 1'b0;
  logic                  access_write = 1'b0;
  logic [15:0]           access_address = '0;
  logic [31:0]           access_data = '0;
  logic                  access_done;
  logic                  access_error;
  logic [31:0]           access_read_data;
  acq_config_t           acq_config;
  logic [2:0]            trio_enable;
  trig_config_t          trig_config;
  matcher_config_t [7:0] matcher_config;
  rec_config_t           rec_config;
  logic                  loss_clear;
  logic [2:0]            queue_clear;
  logic                  table_read;
  logic                  table_bank;
  logic [7:0]            table_record;
  logic [1:0]            table_word;
  trig_event_t           trig_event;
  logic                  trig_disarm;

  ozona_registers u_registers (
    .clk_qtr          (clk_qtr),
    .rst_qtr          (rst_qtr),
    .test_mode        (1'b0),
    .access           (access),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_data      (access_data),
    .access_done      (access_done),
    .access_error     (access_error),
    .access_read_data (access_read_data),
    .acq_config       (acq_config),
    .trio_enable      (trio_enable),
    .trig_config      (trig_config),
    .matcher_config   (matcher_config),
    .rec_config       (rec_config),
    .loss_clear       (loss_clear),
    .queue_clear      (queue_clear),
    .deskew_status    ('0),
    .trig_event       (trig_event),
    .trig_disarm      (trig_disarm),
    .loss_count       ('0),
    .realign_events   ('0),
    .bank_state       ('0),
    .fill_bank        (1'b0),
    .bank_count       ('0),
    .record_dropped   (1'b0),
    .record_written   (1'b0),
    .table_read       (table_read),
    .table_bank       (table_bank),
    .table_record     (table_record),
    .table_word       (table_word),
    .table_done       (1'b0),
    .table_data       ('0)
  );

  // trigger release
  logic [CANDIDATES-1:0]      event_valid = '0;
  logic [CANDIDATES-1:0][3:0] event_source = '0;
  logic [CANDIDATES-1:0][6:0] event_lag = '0;
  logic [CANDIDATES-1:0][6:0] event_row = '0;
  logic [CANDIDATES-1:0][5:0] event_fine = '0;
  logic [CANDIDATES-1:0][1:0] event_trio = '0;
  logic                       trig_valid;
  logic [5:0]                 trig_pos;
  logic [3:0]                 trig_src;
  logic                       fire;

  ozona_trigger_release #(.CANDIDATES(CANDIDATES)) u_release (
    .clk_qtr      (clk_qtr),
    .rst_qtr      (rst_qtr),
    .flush        (1'b0),
    .qtr_cycle    (qtr_cycle),
    .enable       (trig_config.enable),
    .rearm        (trig_config.rearm),
    .event_valid  (event_valid),
    .event_source (event_source),
    .event_lag    (event_lag),
    .event_row    (event_row),
    .event_fine   (event_fine),
    .event_trio   (event_trio),
    .event_tag    ('0),
    .trig_valid   (trig_valid),
    .trig_pos     (trig_pos),
    .trig_src     (trig_src),
    .trig_event   (trig_event),
    .trig_disarm  (trig_disarm),
    .fire         (fire),
    .fire_tag     (),
    .pending_tags ()
  );

  // bookkeeping
  int checks = 0;
  int failures = 0;

  task automatic check(input bit ok, input string message);
    checks++;
    if (!ok) begin
      failures++;
      if (failures <= FAILURES_SHOWN) begin
        $display("FAIL %s", message);
      end
    end
  endtask

  // Trigger outputs by clk_qtr cycle; the bench compares them with what it expects.
  logic [57:0] valid_cycles[$];

  always @(posedge clk_qtr) begin
    if (!rst_qtr && trig_valid) begin
      valid_cycles.push_back(qtr_cycle);
    end
  end

  // Events are driven between edges and sampled at the next edge. An event of aligned cycle
  // K driven in cycle K + 12 goes straight out, one driven earlier waits in a slot.
  task automatic drive_event(input int candidate, input logic [57:0] aligned_cycle, input int lag,
                             input logic [3:0] source);
    while (qtr_cycle < aligned_cycle + 58'(lag)) begin
      @(negedge clk_qtr);
    end
    check(qtr_cycle == aligned_cycle + 58'(lag), $sformatf("bench: event of cycle %0d driven late", aligned_cycle));
    event_valid[candidate] = 1'b1;
    event_lag[candidate] = 7'(lag);
    event_row[candidate] = aligned_cycle[6:0];
    event_source[candidate] = source;
    event_fine[candidate] = 6'(aligned_cycle[5:0]);
    @(negedge clk_qtr);
    event_valid[candidate] = 1'b0;
  endtask

  // One access, started in the cycle whose count is start_cycle, held until answered.
  task automatic register_access(input logic [57:0] start_cycle, input bit write, input logic [31:0] data,
                                 output logic [31:0] read_data);
    while (qtr_cycle < start_cycle) begin
      @(negedge clk_qtr);
    end
    access = 1'b1;
    access_write = write;
    access_address = ADDRESS_TRIG_CTRL;
    access_data = data;
    @(negedge clk_qtr);
    access = 1'b0;
    access_write = 1'b0;
    while (!access_done) begin
      @(negedge clk_qtr);
    end
    read_data = access_read_data;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk_qtr);
  endtask

  // Count the trig_valid cycles in [first, last] and drop them from the list.
  function automatic int take_valid(input logic [57:0] first, input logic [57:0] last);
    int count;
    count = 0;
    for (int index = valid_cycles.size() - 1; index >= 0; index--) begin
      if (valid_cycles[index] >= first && valid_cycles[index] <= last) begin
        count++;
        valid_cycles.delete(index);
      end
    end
    return count;
  endfunction

  // One round: a first event disarms the release at aligned cycle K + 13, a write of
  // TRIG_CTRL = enable starts offset cycles from that cycle, events follow in the next cycles,
  // and a read of TRIG_CTRL tells whether the release must trigger again.
  task automatic rearm_round(input int offset, input int lag, input bit rearm);
    logic [57:0] first_cycle;
    logic [57:0] due;
    logic [57:0] write_cycle;
    logic [57:0] second_cycle;
    logic [31:0] read_data;
    logic [31:0] settings;
    bit          expect_enable;
    int          seen;
    string       name;

    settings = rearm ? 32'd3 : 32'd1;
    name = $sformatf("offset %0d, lag %0d, rearm %0d", offset, lag, rearm);
    register_access(qtr_cycle, 1'b1, settings, read_data);
    wait_cycles(4);

    first_cycle = qtr_cycle + 58'd8;
    due = first_cycle + 58'(TRIG_LATENCY);
    write_cycle = 58'(longint'(due) + offset);
    valid_cycles.delete();

    // An event due in the cycle after the first trigger is held off while the clear is on its
    // way, and fires only with rearm set.
    fork
      drive_event(0, first_cycle, lag, 4'd1);
      drive_event(1, first_cycle + 58'd1, RELEASE_LAG, 4'd2);
      register_access(write_cycle, 1'b1, settings, read_data);
    join
    wait_cycles(4);
    check(take_valid(due, due) == 1, $sformatf("%s: first trigger missing at K + 13", name));
    seen = take_valid(due + 58'd1, due + 58'd1);
    check(seen == (rearm ? 1 : 0), $sformatf("%s: %0d triggers in the cycle after the first, %0d expected",
                                             name, seen, rearm ? 1 : 0));

    register_access(qtr_cycle, 1'b0, 32'd0, read_data);
    expect_enable = rearm || offset >= 0;
    check(read_data[0] == expect_enable, $sformatf("%s: TRIG_CTRL reads enable %0d, %0d expected",
                                                   name, read_data[0], expect_enable));

    // With enable reading 1 every further event triggers at K + 13.
    second_cycle = qtr_cycle + 58'd2;
    drive_event(0, second_cycle, lag, 4'd3);
    wait_cycles(TRIG_LATENCY + 2);
    seen = take_valid(second_cycle + 58'(TRIG_LATENCY), second_cycle + 58'(TRIG_LATENCY));
    check(seen == (read_data[0] ? 1 : 0),
          $sformatf("%s: enable reads %0d, %0d triggers of the next event at K + 13", name, read_data[0], seen));
    check(valid_cycles.size() == 0, $sformatf("%s: %0d triggers at unexpected cycles", name, valid_cycles.size()));

    register_access(qtr_cycle, 1'b1, 32'd0, read_data);
    wait_cycles(4);
  endtask

  initial begin
    repeat (6) @(negedge clk_qtr);
    rst_qtr = 1'b0;
    wait_cycles(4);

    for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
      rearm_round(offset, RELEASE_LAG, 1'b0);
      rearm_round(offset, RELEASE_LAG - 3, 1'b0);
    end
    rearm_round(0, RELEASE_LAG, 1'b1);
    rearm_round(0, RELEASE_LAG - 3, 1'b1);

    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures == 0) begin
      $display("trigger_rearm_tb PASS");
    end else begin
      $display("trigger_rearm_tb FAIL");
    end
    $finish;
  end

endmodule
