// OZONA-TRG top level: clocks, resets, the three datapath groups, records, registers and AHB
module ozona_trg #(
  parameter int MATCHERS = 6
) (
  // clocks, resets and time base
  input  logic         clk_samp,
  input  logic         hclk,
  input  logic         rst_n,
  input  logic         hresetn,
  input  logic         div_sync,
  // samples
  input  logic [143:0] samp_data,
  input  logic         samp_valid,
  // AHB-Lite
  input  logic         hsel,
  input  logic [15:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,
  // trigger and record stream
  output logic         trig_valid,
  output logic [5:0]   trig_pos,
  output logic [3:0]   trig_src,
  output logic         rec_valid,
  output logic [127:0] rec_data,
  input  logic         rec_ready,
  // scan
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         scan_en,
  input  logic         test_mode
);

  import ozona_pkg::*;

  // The scan chains are stitched in the layout flow.
  logic unused_scan;

  assign unused_scan = ^{scan_in, scan_en};
  assign scan_out = 16'd0;

  // clocks
  logic       clk_half;
  logic       clk_qtr;
  logic       hclk_muxed;
  logic [1:0] samp_phase;
  logic [2:0] clk_trio;
  logic [2:0] trio_enable;
  logic       rst_samp;
  logic       rst_half;
  logic       rst_qtr;

  ozona_clocks u_clocks (
    .clk_samp    (clk_samp),
    .hclk        (hclk),
    .div_sync    (div_sync),
    .test_mode   (test_mode),
    .rst_samp    (rst_samp),
    .trio_enable (trio_enable),
    .clk_half    (clk_half),
    .clk_qtr     (clk_qtr),
    .hclk_muxed  (hclk_muxed),
    .samp_phase  (samp_phase),
    .clk_trio    (clk_trio)
  );

  // resets: clk_qtr leaves reset first, then clk_half, then clk_samp
  logic rst_hclk;
  logic rst_bridge_hclk;
  logic rst_bridge_qtr;
  logic bridge_reset_n;

  ozona_reset_sync u_rst_qtr (
    .clock      (clk_qtr),
    .reset_n    (rst_n),
    .release_in (1'b1),
    .reset      (rst_qtr)
  );

  ozona_reset_sync u_rst_half (
    .clock      (clk_half),
    .reset_n    (rst_n),
    .release_in (~rst_qtr),
    .reset      (rst_half)
  );

  ozona_reset_sync u_rst_samp (
    .clock      (clk_samp),
    .reset_n    (rst_n),
    .release_in (~rst_half),
    .reset      (rst_samp)
  );

  ozona_reset_sync u_rst_hclk (
    .clock      (hclk_muxed),
    .reset_n    (hresetn),
    .release_in (1'b1),
    .reset      (rst_hclk)
  );

  // Both bridge halves stay in reset while either reset is asserted. The clk_qtr half also waits
  // for clk_samp, the last domain to leave reset, so that no access is served while any is in reset.
  assign bridge_reset_n = rst_n & hresetn;

  ozona_reset_sync u_rst_bridge_hclk (
    .clock      (hclk_muxed),
    .reset_n    (bridge_reset_n),
    .release_in (1'b1),
    .reset      (rst_bridge_hclk)
  );

  ozona_reset_sync u_rst_bridge_qtr (
    .clock      (clk_qtr),
    .reset_n    (bridge_reset_n),
    .release_in (~rst_samp),
    .reset      (rst_bridge_qtr)
  );

  // time base
  logic        restart_samp;
  logic [57:0] qtr_cycle;
  logic        restart_qtr;
  logic [3:0]  realign_events;

  ozona_timebase u_timebase (
    .clk_samp       (clk_samp),
    .clk_qtr        (clk_qtr),
    .rst_qtr        (rst_qtr),
    .div_sync       (div_sync),
    .samp_phase     (samp_phase),
    .restart_samp   (restart_samp),
    .qtr_cycle      (qtr_cycle),
    .restart_qtr    (restart_qtr),
    .realign_events (realign_events)
  );

  // datapath
  fe_group_t [2:0]       fe_group;
  logic [2:0][7:0]       loss_count;
  logic                  loss_clear;
  merge_word_t [8:0]     merge_word;
  merge_start_t          merge_start;
  logic                  merge_lost;
  deskew_status_t        deskew_status;
  acq_config_t           acq_config;
  trig_config_t          trig_config;
  matcher_config_t [MATCHERS-1:0] matcher_config;
  trig_event_t           trig_event;
  logic                  trig_disarm;
  logic                  trigger_valid;
  logic                  record_valid;
  logic [127:0]          record_data;

  ozona_front_end u_front_end (
    .clk_samp    (clk_samp),
    .clk_trio    (clk_trio),
    .rst_samp    (rst_samp),
    .samp_data   (samp_data),
    .samp_valid  (samp_valid),
    .trio_enable (trio_enable),
    .restart     (restart_samp),
    .loss_clear  (loss_clear),
    .fe_group    (fe_group),
    .loss_count  (loss_count)
  );

  ozona_deskew u_deskew (
    .clk_samp      (clk_samp),
    .clk_half      (clk_half),
    .clk_qtr       (clk_qtr),
    .rst_samp      (rst_samp),
    .rst_half      (rst_half),
    .rst_qtr       (rst_qtr),
    .samp_phase    (samp_phase),
    .restart_samp  (restart_samp),
    .restart_qtr   (restart_qtr),
    .qtr_cycle     (qtr_cycle),
    .fe_group      (fe_group),
    .acq_config    (acq_config),
    .merge_word    (merge_word),
    .merge_start   (merge_start),
    .merge_lost    (merge_lost),
    .deskew_status (deskew_status)
  );

  ozona_trigger #(
    .MATCHERS (MATCHERS)
  ) u_trigger (
    .clk_qtr        (clk_qtr),
    .rst_qtr        (rst_qtr),
    .qtr_cycle      (qtr_cycle),
    .merge_word     (merge_word),
    .merge_start    (merge_start),
    .merge_lost     (merge_lost),
    .lanes          (acq_config.lanes),
    .deskew_delay   (deskew_status.delay),
    .trig_config    (trig_config),
    .matcher_config (matcher_config),
    .trig_valid     (trigger_valid),
    .trig_pos       (trig_pos),
    .trig_src       (trig_src),
    .trig_event     (trig_event),
    .trig_disarm    (trig_disarm),
    .record_valid   (record_valid),
    .record_data    (record_data)
  );

  // trig_valid drops as soon as the reset is asserted
  assign trig_valid = trigger_valid && !rst_qtr;

  // records
  rec_config_t     rec_config;
  logic            table_read;
  logic            table_bank;
  logic [7:0]      table_record;
  logic [1:0]      table_word;
  logic            table_done;
  logic [31:0]     table_data;
  logic [1:0][1:0] bank_state;
  logic            fill_bank;
  logic [1:0][8:0] bank_count;
  logic            record_dropped;
  logic            record_written;

  ozona_records u_records (
    .clk_qtr        (clk_qtr),
    .rst_qtr        (rst_qtr),
    .record_valid   (record_valid),
    .record_data    (record_data),
    .rec_config     (rec_config),
    .rec_ready      (rec_ready),
    .rec_valid      (rec_valid),
    .rec_data       (rec_data),
    .table_read     (table_read),
    .table_bank     (table_bank),
    .table_record   (table_record),
    .table_word     (table_word),
    .table_done     (table_done),
    .table_data     (table_data),
    .bank_state     (bank_state),
    .fill_bank      (fill_bank),
    .bank_count     (bank_count),
    .record_dropped (record_dropped),
    .record_written (record_written)
  );

  // registers
  logic        access;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_data;
  logic        access_done;
  logic        access_error;
  logic [31:0] access_read_data;

  ozona_registers #(
    .MATCHERS (MATCHERS)
  ) u_registers (
    .clk_qtr          (clk_qtr),
    .rst_qtr          (rst_qtr),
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
    .deskew_status    (deskew_status),
    .trig_event       (trig_event),
    .trig_disarm      (trig_disarm),
    .loss_count       (loss_count),
    .realign_events   (realign_events),
    .bank_state       (bank_state),
    .fill_bank        (fill_bank),
    .bank_count       (bank_count),
    .record_dropped   (record_dropped),
    .record_written   (record_written),
    .table_read       (table_read),
    .table_bank       (table_bank),
    .table_record     (table_record),
    .table_word       (table_word),
    .table_done       (table_done),
    .table_data       (table_data)
  );

  // AHB slave and register bridge
  logic        bridge_ready;
  logic        bridge_idle;
  logic        bridge_done;
  logic        bridge_error;
  logic [31:0] bridge_read_data;
  logic        bridge_start;
  logic        bridge_write;
  logic [15:0] bridge_address;
  logic [31:0] bridge_write_data;
  logic        request;
  logic        held_write;
  logic [15:0] held_address;
  logic [31:0] held_data;
  logic        acknowledge;
  logic        far_ready;
  logic        response_error;
  logic [31:0] response_data;

  ozona_ahb_slave u_ahb_slave (
    .hclk              (hclk_muxed),
    .reset             (rst_hclk),
    .hsel              (hsel),
    .haddr             (haddr),
    .htrans            (htrans),
    .hwrite            (hwrite),
    .hsize             (hsize),
    .hwdata            (hwdata),
    .hready            (hready),
    .hreadyout         (hreadyout),
    .hresp             (hresp),
    .hrdata            (hrdata),
    .bridge_ready      (bridge_ready),
    .bridge_idle       (bridge_idle),
    .bridge_done       (bridge_done),
    .bridge_error      (bridge_error),
    .bridge_read_data  (bridge_read_data),
    .bridge_start      (bridge_start),
    .bridge_write      (bridge_write),
    .bridge_address    (bridge_address),
    .bridge_write_data (bridge_write_data)
  );

  ozona_bridge_hclk u_bridge_hclk (
    .hclk           (hclk_muxed),
    .reset          (rst_bridge_hclk),
    .start          (bridge_start),
    .write          (bridge_write),
    .address        (bridge_address),
    .write_data     (bridge_write_data),
    .ready          (bridge_ready),
    .idle           (bridge_idle),
    .done           (bridge_done),
    .error          (bridge_error),
    .read_data      (bridge_read_data),
    .request        (request),
    .held_write     (held_write),
    .held_address   (held_address),
    .held_data      (held_data),
    .acknowledge    (acknowledge),
    .far_ready      (far_ready),
    .response_error (response_error),
    .response_data  (response_data)
  );

  ozona_bridge_qtr u_bridge_qtr (
    .clk_qtr          (clk_qtr),
    .reset            (rst_bridge_qtr),
    .request          (request),
    .held_write       (held_write),
    .held_address     (held_address),
    .held_data        (held_data),
    .acknowledge      (acknowledge),
    .ready            (far_ready),
    .response_error   (response_error),
    .response_data    (response_data),
    .access           (access),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_data      (access_data),
    .access_done      (access_done),
    .access_error     (access_error),
    .access_read_data (access_read_data)
  );

endmodule
