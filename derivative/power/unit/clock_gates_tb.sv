`timescale 1ps/1ps

// The whole chip in test mode, with an edge counter bound into every clock gate
module clock_gates_tb;

  localparam int SAMP_HALF_PS = 400;
  localparam int HCLK_HALF_PS = 2500;
  localparam int HCLK_START_PS = 1300;
  localparam int RESET_CYCLES = 40;
  localparam int TEST_CYCLES = 20000;
  localparam int EXPECTED_GATES = 273;

  // ports
  logic clk_samp = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic div_sync = 1'b0;
  logic [143:0] samp_data = '0;
  logic samp_valid = 1'b0;
  logic hsel = 1'b1;
  logic [15:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic hready;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;
  logic trig_valid;
  logic [5:0] trig_pos;
  logic [3:0] trig_src;
  logic rec_valid;
  logic [127:0] rec_data;
  logic rec_ready = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic scan_en = 1'b0;
  logic test_mode = 1'b1;

  ozona_trg dut (
    .clk_samp   (clk_samp),
    .hclk       (hclk),
    .rst_n      (rst_n),
    .hresetn    (hresetn),
    .div_sync   (div_sync),
    .samp_data  (samp_data),
    .samp_valid (samp_valid),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .trig_valid (trig_valid),
    .trig_pos   (trig_pos),
    .trig_src   (trig_src),
    .rec_valid  (rec_valid),
    .rec_data   (rec_data),
    .rec_ready  (rec_ready),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .scan_en    (scan_en),
    .test_mode  (test_mode)
  );

  // The counter does not read the wrapper's test input, which a broken instance can tie low. It
  // takes the test phase from this bench instead.
  bind ozona_clock_gate clock_gate_edges u_edges (
    .clock       (clock),
    .enable      (enable),
    .reset       (reset),
    .gated_clock (gated_clock)
  );

  // clocks
  always #(SAMP_HALF_PS) clk_samp = !clk_samp;

  initial begin
    #(HCLK_START_PS);
    forever #(HCLK_HALF_PS) hclk = !hclk;
  end

  // test phase and results, read and written by every clock_gate_edges
  bit counting = 1'b0;
  int test_edges = 0;
  int gates_found = 0;
  int gates_checked = 0;
  int gates_failed = 0;
  int gates_never_closed = 0;
  event report;

  always @(posedge clk_samp) begin
    if (counting)
      test_edges++;
  end

  // AHB master on clk_samp. Every divider bypass, hclk's included, selects clk_samp in test mode,
  // and hclk only toggles beside it.
  logic ready_seen = 1'b0;

  assign hready = hreadyout;

  always @(posedge clk_samp) ready_seen <= hready;

  // traffic seen, for the log
  int transfers = 0;
  int bus_errors = 0;
  int records = 0;
  int triggers = 0;

  always @(posedge clk_samp) begin
    if (counting) begin
      transfers += (hready === 1'b1 && htrans[1]);
      bus_errors += (hready === 1'b1 && hresp === 1'b1);
      records += (rec_valid === 1'b1 && rec_ready === 1'b1);
      triggers += (trig_valid === 1'b1);
    end
  end

  function automatic logic [15:0] random_address();
    int kind;

    kind = $urandom_range(0, 9);
    if (kind < 5)
      return 16'($urandom_range(0, 18) * 4);
    if (kind < 8)
      return 16'(($urandom_range(8, 14) << 5) | ($urandom_range(0, 5) << 2));
    if (kind < 9)
      return 16'h8000 | 16'($urandom_range(0, 16'h1FFF) & 16'hFFFC);
    return 16'($urandom);
  endfunction

  always @(negedge clk_samp) begin
    if (ready_seen === 1'b1) begin
      if (htrans[1] && hwrite)
        hwdata <= $urandom;
      htrans <= ($urandom_range(0, 3) == 0) ? 2'b10 : 2'b00;
      hwrite <= $urandom_range(0, 1);
      haddr <= random_address();
      hsize <= ($urandom_range(0, 31) == 0) ? 3'd1 : 3'd2;
    end
  end

  // sample stream
  always @(negedge clk_samp) begin
    samp_data <= {$urandom, $urandom, $urandom, $urandom, $urandom};
    samp_valid <= ($urandom_range(0, 9) != 0);
    rec_ready <= ($urandom_range(0, 3) != 0);
    div_sync <= ($urandom_range(0, 1999) == 0);
    scan_in <= $urandom;
  end

  // run
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk_samp);
  endtask

  initial begin
    int failures;

    // We switch off the deskew's clear_edge_phase assertions. clk_half and clk_qtr are both
    // clk_samp in test mode, so the middle clk_half edge they check for does not exist.
    $assertoff(0, dut.u_deskew.g_trio[0].clear_edge_phase);
    $assertoff(0, dut.u_deskew.g_trio[1].clear_edge_phase);
    $assertoff(0, dut.u_deskew.g_trio[2].clear_edge_phase);

    void'($urandom(11));
    @(negedge clk_samp);
    counting = 1'b1;

    wait_cycles(RESET_CYCLES);
    rst_n = 1'b1;
    wait_cycles(RESET_CYCLES / 4);
    hresetn = 1'b1;

    // second reset halfway, the bus one first
    wait_cycles(TEST_CYCLES / 2);
    hresetn = 1'b0;
    wait_cycles(RESET_CYCLES / 4);
    rst_n = 1'b0;
    wait_cycles(RESET_CYCLES);
    rst_n = 1'b1;
    hresetn = 1'b1;

    wait_cycles(TEST_CYCLES / 2);
    counting = 1'b0;
    -> report;
    #1;

    failures = gates_failed;
    if (gates_checked == 0 || gates_checked < EXPECTED_GATES) begin
      $error("%0d clock gates checked, %0d expected", gates_checked, EXPECTED_GATES);
      $display("FAIL clock_gates_tb: %0d clock gates checked, %0d expected", gates_checked, EXPECTED_GATES);
      failures++;
    end
    if (gates_checked != gates_found) begin
      $error("%0d clock gates found and %0d reported", gates_found, gates_checked);
      $display("FAIL clock_gates_tb: %0d clock gates found and %0d reported", gates_found, gates_checked);
      failures++;
    end
    if (test_edges < TEST_CYCLES) begin
      $error("only %0d clk_samp edges in test mode", test_edges);
      $display("FAIL clock_gates_tb: only %0d clk_samp edges in test mode", test_edges);
      failures++;
    end

    $display("%0d bus transfers (%0d error responses), %0d records and %0d trigger cycles out", transfers,
             bus_errors, records, triggers);
    $display("%0d clock gates checked over %0d clk_samp edges in test mode, %0d failed", gates_checked,
             test_edges, gates_failed);
    $display("%0d clock gates were held open by their enable or reset on every edge", gates_never_closed);
    if (failures == 0)
      $display("clock_gates_tb PASS");
    else
      $display("clock_gates_tb FAIL");
    $finish;
  end

endmodule

// Edge counts of one clock gate over the test phase of clock_gates_tb
module clock_gate_edges (
  input logic clock,
  input logic enable,
  input logic reset,
  input logic gated_clock
);

  localparam int SETTLE_PS = 1;

  int clock_edges = 0;
  int gated_edges = 0;
  int missed_edges = 0;
  int closed_edges = 0;

  initial clock_gates_tb.gates_found++;

  // Every clock is clk_samp in test mode, so each gate must pass each clk_samp edge.
  always @(posedge clock) begin
    if (clock_gates_tb.counting && clock === 1'b1) begin
      clock_edges++;
      if (enable !== 1'b1 && reset !== 1'b1)
        closed_edges++;
      #(SETTLE_PS);
      if (gated_clock !== 1'b1) begin
        missed_edges++;
        if (missed_edges == 1)
          $error("%m: gated_clock is %b after a rising clock edge in test mode", gated_clock);
      end
    end
  end

  always @(posedge gated_clock) begin
    if (clock_gates_tb.counting && gated_clock === 1'b1)
      gated_edges++;
  end

  always @(clock_gates_tb.report) begin
    clock_gates_tb.gates_checked++;
    if (closed_edges == 0)
      clock_gates_tb.gates_never_closed++;
    if (missed_edges != 0 || gated_edges != clock_edges || clock_edges != clock_gates_tb.test_edges) begin
      clock_gates_tb.gates_failed++;
      $error("%m: %0d of %0d clk_samp edges reached the clock pin, %0d the gated clock, %0d missed",
             clock_edges, clock_gates_tb.test_edges, gated_edges, missed_edges);
      $display("FAIL %m: %0d of %0d clock edges, %0d gated edges, %0d missed", clock_edges,
               clock_gates_tb.test_edges, gated_edges, missed_edges);
    end
  end

endmodule
