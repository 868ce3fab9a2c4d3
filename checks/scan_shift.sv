`timescale 1ns/1ps

// Shift-mode testbench of the stitched netlist: scan_in from a file, scan_out to the log
module scan_shift;

  localparam int CYCLES_MAX = 1 << 14;
  localparam real PERIOD = 10.0;

  logic clk_samp = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [15:0] stimulus [CYCLES_MAX];
  string path;
  int cycles;

  logic hreadyout;
  logic hresp;
  logic rec_valid;
  logic trig_valid;
  logic [31:0] hrdata;
  logic [127:0] rec_data;
  logic [5:0] trig_pos;
  logic [3:0] trig_src;

  // Shift mode: every register on clk_samp, resets inactive, functional inputs quiet
  ozona_trg u_dut (
    .clk_samp   (clk_samp),
    .div_sync   (1'b0),
    .hclk       (1'b0),
    .hready     (1'b1),
    .hreadyout  (hreadyout),
    .hresetn    (1'b1),
    .hresp      (hresp),
    .hsel       (1'b0),
    .hwrite     (1'b0),
    .rec_ready  (1'b0),
    .rec_valid  (rec_valid),
    .rst_n      (1'b1),
    .samp_valid (1'b0),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .trig_valid (trig_valid),
    .haddr      (16'd0),
    .hrdata     (hrdata),
    .hsize      (3'd2),
    .htrans     (2'd0),
    .hwdata     (32'd0),
    .rec_data   (rec_data),
    .samp_data  (144'd0),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .trig_pos   (trig_pos),
    .trig_src   (trig_src)
  );

  always #(PERIOD / 2) clk_samp = ~clk_samp;

  // scan_in changes and scan_out is read at the falling edge, half a period from either rising edge
  initial begin
    if (!$value$plusargs("stimulus=%s", path))
      path = "build/scan/stimulus.mem";
    for (int cycle = 0; cycle < CYCLES_MAX; cycle++)
      stimulus[cycle] = 'x;
    $readmemb(path, stimulus);
    cycles = 0;
    while (cycles < CYCLES_MAX && !$isunknown(stimulus[cycles]))
      cycles++;
    $display("stimulus %s, %0d cycles", path, cycles);

    scan_in = stimulus[0];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_samp);
      $display("SHIFT %0d %b", cycle, scan_out);
      if (cycle + 1 < cycles)
        scan_in = stimulus[cycle + 1];
    end
    $display("SHIFT END");
    $finish;
  end

endmodule
