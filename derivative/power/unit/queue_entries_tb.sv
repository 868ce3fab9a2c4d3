// Gated entries of ozona_event_queue: a push dropped at a full queue leaves every entry as it
// was, at each of the 64 positions of the write pointer
`timescale 1ps/1ps

module queue_entries_tb;

  localparam int HALF_PS = 470;
  localparam int DRIVE_PS = 100;
  localparam int DEPTH = 64;
  localparam int WIDTH = 19;
  localparam int DROPPED = 3;
  localparam int FAILURES_SHOWN = 20;

  // clk_half and clk_qtr from clk_samp as in the block: both rise together on every fourth
  // clk_samp edge, and clk_half rises again in the middle of the clk_qtr cycle
  logic clk_samp = 1'b0;
  logic clk_half = 1'b0;
  logic clk_qtr = 1'b0;
  int   samp_edges = 0;

  always #(HALF_PS) clk_samp = ~clk_samp;

  always @(posedge clk_samp) begin
    samp_edges <= samp_edges + 1;
    clk_half <= samp_edges % 2 == 0;
    clk_qtr <= samp_edges % 4 == 0 || samp_edges % 4 == 1;
  end

  logic                  rst_half = 1'b1;
  logic                  rst_qtr = 1'b1;
  logic                  push = 1'b0;
  logic [WIDTH-1:0]      push_entry = '0;
  logic [1:0]            pop_count = 2'd0;
  logic [1:0]            head_valid;
  logic [1:0][WIDTH-1:0] head_entry;
  logic                  overflow;

  ozona_event_queue #(
    .DEPTH (DEPTH),
    .WIDTH (WIDTH)
  ) dut (
    .clk_half   (clk_half),
    .rst_half   (rst_half),
    .push       (push),
    .push_entry (push_entry),
    .clk_qtr    (clk_qtr),
    .rst_qtr    (rst_qtr),
    .test_mode  (1'b0),
    .flush      (1'b0),
    .pop_count  (pop_count),
    .clear      (1'b0),
    .clear_edge (1'b0),
    .head_valid (head_valid),
    .head_entry (head_entry),
    .overflow   (overflow)
  );

  int failures = 0;
  int checks = 0;

  task automatic fail(string what);
    failures++;
    if (failures <= FAILURES_SHOWN)
      $display("FAIL %s", what);
  endtask

  task automatic next_half();
    @(posedge clk_half);
    #(DRIVE_PS);
  endtask

  task automatic next_qtr();
    @(posedge clk_qtr);
    #(DRIVE_PS);
  endtask

  // one push in each clk_half cycle
  task automatic push_entries(int count, int tag);
    for (int number = 0; number < count; number++) begin
      push = 1'b1;
      push_entry = WIDTH'(tag * 256 + number);
      next_half();
    end
    push = 1'b0;
    push_entry = '1;
  endtask

  // one pop in each clk_qtr cycle, each checked against the expected entries in order
  task automatic pop_all(int offset, logic [WIDTH-1:0] expected [$]);
    repeat (4) next_qtr();
    foreach (expected[number]) begin
      checks++;
      if (head_valid[0] !== 1'b1) begin
        fail($sformatf("offset %0d: entry %0d of %0d missing at the head", offset, number, expected.size()));
        return;
      end
      if (head_entry[0] !== expected[number])
        fail($sformatf("offset %0d: entry %0d reads %h, pushed %h", offset, number, head_entry[0],
                       expected[number]));
      pop_count = 2'd1;
      next_qtr();
      pop_count = 2'd0;
      next_qtr();
    end
    checks++;
    if (head_valid[0] !== 1'b0)
      fail($sformatf("offset %0d: an entry left over after %0d pops", offset, expected.size()));
  endtask

  initial begin
    logic [WIDTH-1:0] kept [$];
    repeat (8) next_qtr();

    for (int offset = 0; offset < DEPTH; offset++) begin
      rst_half = 1'b1;
      rst_qtr = 1'b1;
      repeat (4) next_qtr();
      rst_qtr = 1'b0;
      next_half();
      rst_half = 1'b0;
      repeat (2) next_qtr();

      // move both pointers to the offset
      kept = {};
      for (int number = 0; number < offset; number++)
        kept.push_back(WIDTH'(1 * 256 + number));
      push_entries(offset, 1);
      pop_all(offset, kept);

      // fill the queue, then push into the full queue and idle with another value on push_entry
      kept = {};
      for (int number = 0; number < DEPTH; number++)
        kept.push_back(WIDTH'(2 * 256 + number));
      push_entries(DEPTH, 2);
      push_entries(DROPPED, 3);
      repeat (6) next_half();
      checks++;
      if (overflow !== 1'b1)
        fail($sformatf("offset %0d: no overflow after %0d pushes into a full queue", offset, DROPPED));
      pop_all(offset, kept);
    end

    $display("%0d checks, %0d failed", checks, failures);
    if (failures == 0) begin
      $display("queue_entries_tb PASS");
    end else begin
      $display("queue_entries_tb FAIL: %0d failed checks", failures);
      $fatal(1, "queue_entries_tb failed");
    end
    $finish;
  end

endmodule
