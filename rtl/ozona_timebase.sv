// Time base. The clk_samp side numbers the div_sync restarts and realignments and counts the edges
// since the last restart. The clk_qtr side sees a new restart number at its first edge after
// div_sync and restarts qtr_cycle there. After a realignment that edge is j + 5 rather than j + 1,
// so the count starts at 1 and still equals the cycle number k.
module ozona_timebase (
  input  logic        clk_samp,
  input  logic        clk_qtr,
  input  logic        rst_qtr,
  input  logic        div_sync,
  input  logic [1:0]  samp_phase,
  output logic        restart_samp,
  output logic [57:0] qtr_cycle,
  output logic        restart_qtr,
  output logic [3:0]  realign_events
);

  // clk_samp side
  logic [3:0] restart_number;
  logic [3:0] realign_number;
  logic [2:0] since_restart;

  always_ff @(posedge clk_samp) begin
    restart_samp <= div_sync;
  end

  // These counters are reset with the clk_qtr side that reads them, so that both leave reset together.
  always_ff @(posedge clk_samp) begin
    if (rst_qtr) begin
      restart_number <= 4'd0;
      realign_number <= 4'd0;
      since_restart <= 3'd7;
    end else if (div_sync) begin
      restart_number <= restart_number + 4'd1;
      since_restart <= 3'd0;
      if (samp_phase != 2'd2) begin
        realign_number <= realign_number + 4'd1;
      end
    end else if (since_restart != 3'd7) begin
      since_restart <= since_restart + 3'd1;
    end
  end

  // clk_qtr side
  logic [3:0] restart_seen;
  logic [3:0] realign_seen;

  always_ff @(posedge clk_qtr) begin
    if (rst_qtr) begin
      restart_seen <= 4'd0;
      realign_seen <= 4'd0;
      realign_events <= 4'd0;
      qtr_cycle <= 58'd0;
      restart_qtr <= 1'b0;
    end else begin
      restart_seen <= restart_number;
      realign_seen <= realign_number;
      realign_events <= realign_number - realign_seen;
      if (restart_number != restart_seen) begin
        qtr_cycle <= {57'd0, since_restart[2]};
        restart_qtr <= 1'b1;
      end else begin
        qtr_cycle <= qtr_cycle + 58'd1;
        restart_qtr <= 1'b0;
      end
    end
  end

endmodule
