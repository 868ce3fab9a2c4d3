// Front end: the west input register and, per trio, the phase tracker, symbol decoder and framer on the trio's
// own gated clock. A group leaves FE_LATENCY edges after the capture of its last sample. Inside the units a
// register named sN holds a cycle's data N edges after the capture of its samples.
module ozona_front_end (
  input  logic                        clk_samp,
  input  logic [2:0]                  clk_trio,
  input  logic                        rst_samp,
  input  logic [143:0]                samp_data,
  input  logic                        samp_valid,
  input  logic [2:0]                  trio_enable,
  input  logic                        restart,
  input  logic                        loss_clear,
  output ozona_pkg::fe_group_t [2:0]  fe_group,
  output logic [2:0][7:0]             loss_count
);

  import ozona_pkg::*;

  logic [143:0] data_q;
  logic         valid_q;
  logic         restart_q;

  ozona_input_reg u_input_reg (
    .clk_samp   (clk_samp),
    .samp_data  (samp_data),
    .samp_valid (samp_valid),
    .data_q     (data_q),
    .valid_q    (valid_q)
  );

  // restart travels with the samples captured at the same edge
  always_ff @(posedge clk_samp) begin
    restart_q <= restart;
  end

  for (genvar t = 0; t < TRIOS; t++) begin : g_trio
    logic            hold;
    logic            cycle_valid;
    logic [3:0]      slot_valid;
    logic [3:0][2:0] slot_state;
    logic [3:0][3:0] slot_phase;
    logic            slot_burst_end;
    logic            slot_restart;
    logic [3:0]      symbol_valid;
    logic [3:0][2:0] symbol_value;
    logic [3:0]      symbol_error;
    logic [3:0][3:0] symbol_phase;
    logic            symbol_burst_end;
    logic            symbol_restart;

    ozona_fe_enable_hold u_hold (
      .clk_samp    (clk_samp),
      .rst         (rst_samp),
      .trio_enable (trio_enable[t]),
      .hold        (hold)
    );

    assign cycle_valid = valid_q && trio_enable[t] && !hold;

    ozona_phase_tracker u_tracker (
      .clk         (clk_trio[t]),
      .rst         (rst_samp),
      .data        (data_q[48*t +: 48]),
      .data_valid  (cycle_valid),
      .restart     (restart_q),
      .slot_valid  (slot_valid),
      .slot_state  (slot_state),
      .slot_phase  (slot_phase),
      .burst_end   (slot_burst_end),
      .restart_out (slot_restart)
    );

    ozona_symbol_decoder u_decoder (
      .clk           (clk_trio[t]),
      .rst           (rst_samp),
      .slot_valid    (slot_valid),
      .slot_state    (slot_state),
      .slot_phase    (slot_phase),
      .burst_end     (slot_burst_end),
      .restart       (slot_restart),
      .symbol_valid  (symbol_valid),
      .symbol_value  (symbol_value),
      .symbol_error  (symbol_error),
      .symbol_phase  (symbol_phase),
      .burst_end_out (symbol_burst_end),
      .restart_out   (symbol_restart)
    );

    ozona_framer u_framer (
      .clk          (clk_trio[t]),
      .clk_samp     (clk_samp),
      .rst          (rst_samp),
      .symbol_valid (symbol_valid),
      .symbol_value (symbol_value),
      .symbol_error (symbol_error),
      .symbol_phase (symbol_phase),
      .burst_end    (symbol_burst_end),
      .restart      (symbol_restart),
      .hold         (hold),
      .trio_enable  (trio_enable[t]),
      .fe_group     (fe_group[t])
    );

    ozona_fe_loss_counter u_loss (
      .clk_samp (clk_samp),
      .rst      (rst_samp),
      .loss     (fe_group[t].lost),
      .clear    (loss_clear),
      .count    (loss_count[t])
    );
  end

endmodule
