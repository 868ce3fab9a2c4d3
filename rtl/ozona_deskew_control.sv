// Deskew acquisition, on clk_qtr. In automatic mode it waits for a quiet window with no sync
// word on any enabled trio, takes the next sync word of each enabled trio, and locks with
// each trio's delay behind the latest if all came within 100 cycles of the first. In
// programmed mode the delays are the register values. The row readers read at 100 cycles
// while unlocked, so that a lock only ever moves them forward and every event they still
// need stays in the queues.
module ozona_deskew_control (
  input  logic                      clk_qtr,
  input  logic                      rst_qtr,
  input  logic                      restart_qtr,
  input  ozona_pkg::acq_config_t    acq_config,
  input  logic [2:0]                row_sync,
  input  logic                      align_error,
  output logic                      locked,
  output logic                      out_of_range,
  output logic [2:0][6:0]           status_delay,
  output logic [2:0][6:0]           read_delay,
  output logic                      resync,
  output logic                      queue_flush
);

  import ozona_pkg::*;

  localparam logic [6:0] RANGE = 7'(DESKEW_MAX);

  typedef enum logic [1:0] {
    QUIET,
    MEASURE,
    LOCKED
  } acquire_state_t;

  // enabled trios
  logic [2:0] enabled;

  always_comb begin
    case (acq_config.lanes)
      2'd1: enabled = 3'b001;
      2'd2: enabled = 3'b011;
      default: enabled = 3'b111;
    endcase
  end

  // restart conditions
  logic [1:0] lanes_seen;
  logic       program_seen;
  logic       hard_restart;
  logic [2:0] flush_count;

  always_ff @(posedge clk_qtr) begin
    lanes_seen <= acq_config.lanes;
    program_seen <= acq_config.deskew_program;
  end

  assign hard_restart = restart_qtr || acq_config.deskew_restart || !acq_config.acq_enable
                        || acq_config.lanes != lanes_seen
                        || acq_config.deskew_program != program_seen;

  // The queues are emptied for eight cycles after a time-base restart, long enough for the
  // events that the write pipeline and the front ends still hold with old cycle numbers.
  always_ff @(posedge clk_qtr) begin
    if (rst_qtr || restart_qtr) begin
      flush_count <= 3'd7;
    end else if (flush_count != 3'd0) begin
      flush_count <= flush_count - 3'd1;
    end
  end

  assign queue_flush = restart_qtr || flush_count != 3'd0;

  // rows with a sync word
  logic [2:0] row_sync_seen;
  logic [2:0] sync_enabled;

  always_ff @(posedge clk_qtr) begin
    if (rst_qtr) begin
      row_sync_seen <= '0;
    end else begin
      row_sync_seen <= row_sync;
    end
  end

  assign sync_enabled = row_sync_seen & enabled;

  // quiet window
  logic [7:0] quiet_count;

  always_ff @(posedge clk_qtr) begin
    if (rst_qtr || hard_restart || sync_enabled != 3'b000) begin
      quiet_count <= 8'd0;
    end else if (quiet_count != 8'hff) begin
      quiet_count <= quiet_count + 8'd1;
    end
  end

  // measurement
  acquire_state_t  state;
  logic [2:0]      got;
  logic [6:0]      since;
  logic [2:0][6:0] arrival;
  logic [2:0][6:0] measured;
  logic [6:0]      since_next;
  logic [2:0]      fresh;
  logic            complete;

  assign since_next = since + 7'd1;
  assign fresh = sync_enabled & ~got;
  assign complete = ((got | fresh) & enabled) == enabled;

  always_ff @(posedge clk_qtr) begin
    if (rst_qtr) begin
      state <= QUIET;
      got <= '0;
      since <= '0;
      arrival <= '0;
      measured <= '0;
      out_of_range <= 1'b0;
    end else begin
      out_of_range <= 1'b0;
      if (hard_restart || acq_config.deskew_program) begin
        state <= QUIET;
      end else begin
        case (state)
          QUIET: begin
            if (sync_enabled != 3'b000 && quiet_count >= acq_config.acq_quiet) begin
              got <= sync_enabled;
              since <= 7'd0;
              arrival <= '0;
              if ((sync_enabled & enabled) == enabled) begin
                measured <= '0;
                state <= LOCKED;
              end else begin
                state <= MEASURE;
              end
            end
          end
          MEASURE: begin
            since <= since_next;
            if (since_next > RANGE) begin
              out_of_range <= 1'b1;
              state <= QUIET;
            end else begin
              got <= got | fresh;
              for (int trio = 0; trio < 3; trio++) begin
                if (fresh[trio]) begin
                  arrival[trio] <= since_next;
                end
              end
              if (complete) begin
                for (int trio = 0; trio < 3; trio++) begin
                  measured[trio] <= enabled[trio]
                                    ? since_next - (fresh[trio] ? since_next : arrival[trio]) : 7'd0;
                end
                state <= LOCKED;
              end
            end
          end
          default: begin
            if (align_error) begin
              state <= QUIET;
            end
          end
        endcase
      end
    end
  end

  // applied delays
  logic [2:0][6:0] programmed;
  logic [2:0][6:0] next_read_delay;

  always_comb begin
    for (int trio = 0; trio < 3; trio++) begin
      programmed[trio] = acq_config.deskew_delay[trio] > RANGE ? RANGE : acq_config.deskew_delay[trio];
      status_delay[trio] = acq_config.deskew_program ? programmed[trio] : measured[trio];
      if (acq_config.deskew_program) begin
        next_read_delay[trio] = programmed[trio];
      end else if (state == LOCKED) begin
        next_read_delay[trio] = measured[trio];
      end else begin
        next_read_delay[trio] = RANGE;
      end
    end
  end


  // The readers and the merge start afresh for three cycles after any change of delay, the
  // depth of the read pipeline, so that no row read with the old delay reaches the merge.
  logic [1:0] resync_count;

  // locked rises together with the new read delays, while resync still holds the merge
  always_ff @(posedge clk_qtr) begin
    if (rst_qtr) begin
      locked <= 1'b0;
      read_delay <= {3{RANGE}};
      resync_count <= 2'd3;
    end else begin
      locked <= acq_config.acq_enable && (acq_config.deskew_program || state == LOCKED);
      read_delay <= next_read_delay;
      if (hard_restart || next_read_delay != read_delay) begin
        resync_count <= 2'd3;
      end else if (resync_count != 2'd0) begin
        resync_count <= resync_count - 2'd1;
      end
    end
  end

  assign resync = resync_count != 2'd0;

endmodule
