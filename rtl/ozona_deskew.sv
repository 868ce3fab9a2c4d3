// Deskew and lane merge. Each trio's groups are carried into clk_half, demapped, and written
// one row per clk_qtr cycle into the trio's own register file, with sync, loss and code-error
// positions in a register queue beside it. The read side reads every enabled trio in step,
// each its own delay behind the latest, and the lane merge rebuilds the packet order.
//
// The write of own row k is complete at the clk_half edge that starts clk_qtr cycle k + 5,
// and the read of aligned row K (own row K - delay) is taken at the clk_qtr edge that starts
// cycle K + 6, so a row is never read at the edge that writes it, and the row is overwritten
// only 128 cycles later. A word of aligned cycle K is on merge_word during cycle K + 8, or
// K + 9 when it waits for a word of a later row.
module ozona_deskew (
  input  logic                          clk_samp,
  input  logic                          clk_half,
  input  logic                          clk_qtr,
  input  logic                          rst_samp,
  input  logic                          rst_half,
  input  logic                          rst_qtr,
  input  logic [1:0]                    samp_phase,
  input  logic                          restart_samp,
  input  logic                          restart_qtr,
  input  logic [57:0]                   qtr_cycle,
  input  ozona_pkg::fe_group_t [2:0]    fe_group,
  input  ozona_pkg::acq_config_t        acq_config,
  output ozona_pkg::merge_word_t [8:0]  merge_word,
  output ozona_pkg::merge_start_t       merge_start,
  output logic                          merge_lost,
  output ozona_pkg::deskew_status_t     deskew_status
);

  import ozona_pkg::*;

  // clk_samp to clk_half
  fe_group_t [2:0] group_even;
  fe_group_t [2:0] group_odd;
  logic            pair_high;
  logic [7:0]      pair_cycle;

  ozona_half_slots u_slots (
    .clk_samp      (clk_samp),
    .clk_half      (clk_half),
    .rst_samp      (rst_samp),
    .rst_half      (rst_half),
    .restart_samp  (restart_samp),
    .samp_phase    (samp_phase),
    .qtr_cycle_low (qtr_cycle[7:0]),
    .fe_group      (fe_group),
    .group_even    (group_even),
    .group_odd     (group_odd),
    .pair_high     (pair_high),
    .pair_cycle    (pair_cycle)
  );

  // acquisition
  logic [2:0]      row_sync;
  logic            align_error;
  logic            locked;
  logic            out_of_range;
  logic [2:0][6:0] status_delay;
  logic [2:0][6:0] read_delay;
  logic            resync;
  logic            queue_flush;

  ozona_deskew_control u_control (
    .clk_qtr      (clk_qtr),
    .rst_qtr      (rst_qtr),
    .restart_qtr  (restart_qtr),
    .acq_config   (acq_config),
    .row_sync     (row_sync),
    .align_error  (align_error),
    .locked       (locked),
    .out_of_range (out_of_range),
    .status_delay (status_delay),
    .read_delay   (read_delay),
    .resync       (resync),
    .queue_flush  (queue_flush)
  );

  // Per trio: writer, register file, event queue, row reader. Trio 0's sync phase gives the
  // packet's fine position; the other trios' queues leave it out, since only their sync rows
  // matter.
  deskew_row_t [2:0] aligned_row;

  for (genvar trio = 0; trio < 3; trio++) begin : g_trio
    localparam int WIDTH = trio == 0 ? $bits(deskew_event_t) : $bits(deskew_event_t) - 4;

    logic               ram_wen;
    logic [6:0]         ram_waddr;
    logic [63:0]        ram_wdata;
    logic [63:0]        ram_wmask;
    logic [6:0]         ram_raddr;
    logic [63:0]        ram_rdata;
    logic               push;
    deskew_event_t      push_event;
    logic [WIDTH-1:0]   push_entry;
    logic [1:0]         pop_count;
    logic [1:0]         head_valid;
    logic [1:0][WIDTH-1:0] head_entry;
    deskew_event_t [1:0] head_event;

    ozona_deskew_writer #(
      .KEEP_PHASE (trio == 0)
    ) u_writer (
      .clk_half   (clk_half),
      .rst_half   (rst_half),
      .group_even (group_even[trio]),
      .group_odd  (group_odd[trio]),
      .pair_high  (pair_high),
      .pair_cycle (pair_cycle),
      .ram_wen    (ram_wen),
      .ram_waddr  (ram_waddr),
      .ram_wdata  (ram_wdata),
      .ram_wmask  (ram_wmask),
      .push_valid (push),
      .push_event (push_event),
      .row_sync   (row_sync[trio])
    );

    ozona_deskew_ram u_ram (
      .write_clk     (clk_half),
      .write_enable  (ram_wen),
      .write_address (ram_waddr),
      .write_data    (ram_wdata),
      .write_mask    (ram_wmask),
      .read_clk      (clk_qtr),
      .read_enable   (1'b1),
      .read_address  (ram_raddr),
      .read_data     (ram_rdata)
    );

    ozona_event_queue #(
      .WIDTH (WIDTH)
    ) u_queue (
      .clk_half   (clk_half),
      .rst_half   (rst_half),
      .push       (push),
      .push_entry (push_entry),
      .clk_qtr    (clk_qtr),
      .rst_qtr    (rst_qtr),
      .flush      (queue_flush),
      .pop_count  (pop_count),
      .head_valid (head_valid),
      .head_entry (head_entry)
    );

    assign push_entry = push_event[$bits(deskew_event_t)-1 -: WIDTH];

    always_comb begin
      for (int index = 0; index < 2; index++) begin
        head_event[index] = '0;
        head_event[index][$bits(deskew_event_t)-1 -: WIDTH] = head_entry[index];
      end
    end

    ozona_row_reader u_reader (
      .clk_qtr       (clk_qtr),
      .rst_qtr       (rst_qtr),
      .resync        (resync),
      .qtr_cycle_low (qtr_cycle[7:0]),
      .delay         (read_delay[trio]),
      .ram_raddr     (ram_raddr),
      .ram_rdata     (ram_rdata),
      .head_valid    (head_valid),
      .head_event    (head_event),
      .pop_count     (pop_count),
      .row           (aligned_row[trio])
    );
  end

  // lane merge
  ozona_lane_merge u_merge (
    .clk_qtr     (clk_qtr),
    .rst_qtr     (rst_qtr),
    .resync      (resync),
    .locked      (locked),
    .lanes       (acq_config.lanes),
    .qtr_cycle   (qtr_cycle),
    .delay_trio0 (read_delay[0]),
    .row         (aligned_row),
    .merge_word  (merge_word),
    .merge_start (merge_start),
    .merge_lost  (merge_lost),
    .align_error (align_error)
  );

  assign deskew_status.locked = locked;
  assign deskew_status.out_of_range = out_of_range;
  assign deskew_status.align_error = align_error;
  assign deskew_status.delay = status_delay;

endmodule
