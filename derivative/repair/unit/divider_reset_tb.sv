// Divided clocks, time base and the deskew clear edge around a div_sync in the first edges after rst_n
`timescale 1ps/1ps

module divider_reset_tb;

  localparam int SAMP_HALF_PS = 471;
  localparam int HCLK_HALF_PS = 2500;
  localparam int DRIVE_PS = 100;
  localparam int PHASES = 4;
  localparam int LAST_OFFSET = 12;
  localparam int WATCH_EDGES = 60;
  localparam int FAILURES_SHOWN = 40;

  logic         clk_samp = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n = 1'b1;
  logic         hresetn = 1'b1;
  logic         div_sync = 1'b0;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic         trig_valid;
  logic [5:0]   trig_pos;
  logic [3:0]   trig_src;
  logic         rec_valid;
  logic [127:0] rec_data;
  logic [15:0]  scan_out;

  ozona_trg dut (
    .clk_samp   (clk_samp),
    .hclk       (hclk),
    .rst_n      (rst_n),
    .hresetn    (hresetn),
    .div_sync   (div_sync),
    .samp_data  (144'd0),
    .samp_valid (1'b0),
    .hsel       (1'b0),
    .haddr      (16'd0),
    .htrans     (2'b00),
    .hwrite     (1'b0),
    .hsize      (3'd2),
    .hwdata     (32'd0),
    .hready     (hreadyout),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .trig_valid (trig_valid),
    .trig_pos   (trig_pos),
    .trig_src   (trig_src),
    .rec_valid  (rec_valid),
    .rec_data   (rec_data),
    .rec_ready  (1'b1),
    .scan_in    (16'd0),
    .scan_out   (scan_out),
    .scan_en    (1'b0),
    .test_mode  (1'b0)
  );

  always #(SAMP_HALF_PS) clk_samp = ~clk_samp;
  always #(HCLK_HALF_PS) hclk = ~hclk;

  // edge bookkeeping
  int    edge_number = -1;
  int    failures = 0;
  string case_name = "start-up";

  function automatic void fail(string what);
    failures++;
    if (failures <= FAILURES_SHOWN)
      $display("FAIL %s, edge %0d: %s", case_name, edge_number, what);
  endfunction

  // The div_sync under test, and whether clk_qtr was still in reset at the edge that sampled it
  int sync_edge = -1;
  bit sync_in_reset = 1'b0;
  bit watching = 1'b0;

  // Design values are read as the edge comes, before its own updates, and the divided clocks
  // once they have settled after it.
  localparam int SETTLE_PS = 50;

  int last_qtr_rise = -100;
  int last_half_rise = -100;
  bit qtr_before = 1'b0;
  bit half_before = 1'b0;

  always @(posedge clk_samp) begin
    bit running;
    bit restarting;
    bit clear_edge;
    bit qtr_rose;
    bit half_rose;
    edge_number++;
    running = !dut.rst_qtr;
    restarting = dut.restart_qtr;
    clear_edge = dut.u_deskew.g_trio[0].clear_edge || dut.u_deskew.g_trio[1].clear_edge
                 || dut.u_deskew.g_trio[2].clear_edge;
    if (div_sync && watching) begin
      sync_edge = edge_number;
      sync_in_reset = !running;
    end
    #(SETTLE_PS);
    qtr_rose = dut.clk_qtr && !qtr_before;
    half_rose = dut.clk_half && !half_before;
    qtr_before = dut.clk_qtr;
    half_before = dut.clk_half;

    // once clk_qtr is out of reset, no divided cycle is cut short
    if (half_rose) begin
      if (running && edge_number - last_half_rise < 2)
        fail($sformatf("clk_half cycle of %0d clk_samp periods with clk_qtr out of reset", edge_number - last_half_rise));
      last_half_rise = edge_number;
    end
    if (qtr_rose) begin
      if (running && edge_number - last_qtr_rise < 4)
        fail($sformatf("clk_qtr cycle of %0d clk_samp periods with clk_qtr out of reset", edge_number - last_qtr_rise));
      last_qtr_rise = edge_number;

      // The event queues' clear edge, as the deskew unit's own check sees it. That check is off
      // while rst_qtr or rst_samp is high after the edge.
      if (!dut.rst_qtr && !dut.rst_samp && !restarting && clear_edge)
        fail("event queue clear_edge high at a clk_qtr edge");

      // Every rise after the div_sync is on its grid. A div_sync sampled out of reset also gives
      // the count its origin: k in the clk_qtr cycle that starts at edge j + 1 + 4k.
      if (sync_edge >= 0 && edge_number > sync_edge) begin
        if ((edge_number - sync_edge - 1) % 4 != 0) begin
          fail($sformatf("clk_qtr rose off the grid of the div_sync at edge %0d", sync_edge));
        end else if (running && !sync_in_reset && dut.qtr_cycle != 58'((edge_number - sync_edge - 1) / 4)) begin
          fail($sformatf("timestamp %0d, expected %0d for the div_sync at edge %0d", dut.qtr_cycle,
                         (edge_number - sync_edge - 1) / 4, sync_edge));
        end
      end
    end
  end

  task automatic next_edge();
    @(posedge clk_samp);
    #(DRIVE_PS);
  endtask

  task automatic pulse_div_sync();
    div_sync = 1'b1;
    next_edge();
    div_sync = 1'b0;
  endtask

  // A div_sync in reset sets the phase, and rst_n is released PHASE edges later than in case 0.
  // The div_sync under test is then sampled OFFSET edges after rst_n rises.
  task automatic run_case(int phase, int offset);
    sync_edge = -1;
    rst_n = 1'b0;
    repeat (4) next_edge();
    pulse_div_sync();
    repeat (16 + phase) next_edge();
    rst_n = 1'b1;
    case_name = $sformatf("phase %0d, div_sync %0d edges after rst_n rises", phase, offset);
    repeat (offset - 1) next_edge();
    watching = 1'b1;
    pulse_div_sync();
    watching = 1'b0;
    repeat (WATCH_EDGES) next_edge();
    if (dut.rst_qtr || dut.rst_half || dut.rst_samp)
      fail("a domain still in reset at the end of the case");
  endtask

  initial begin
    #1;
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (3) next_edge();
    hresetn = 1'b1;
    for (int phase = 0; phase < PHASES; phase++) begin
      for (int offset = 1; offset <= LAST_OFFSET; offset++)
        run_case(phase, offset);
    end
    $display("%0d cases", PHASES * LAST_OFFSET);
    if (failures == 0) begin
      $display("divider_reset_tb PASS");
    end else begin
      $display("divider_reset_tb FAIL: %0d failed checks", failures);
      $fatal(1, "divider_reset_tb failed");
    end
    $finish;
  end

  initial begin
    #(2 * SAMP_HALF_PS * 20000);
    $display("FAIL divider_reset_tb: watchdog");
    $fatal(1, "watchdog");
  end

endmodule
