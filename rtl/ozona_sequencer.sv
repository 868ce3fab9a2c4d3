// Turns matches into trigger events, in aligned cycles. Candidate 0 is the header match and
// candidates 1 to 9 the payload slots, in packet order. With a_then_b set, a set_a match arms
// and a set_b match 1 to timeout aligned cycles after the arming one is an event. We hold the
// arming point by its age in clk_qtr cycles and place each candidate by its lag, the distance
// from its row to the current cycle, so that no full cycle count is compared.
module ozona_sequencer #(
  parameter int MATCHERS = 8,
  parameter int CANDIDATES = 10
) (
  input  logic                                   clk_qtr,
  input  logic                                   rst_qtr,
  input  logic                                   flush,
  input  logic [6:0]                             qtr_low,
  input  ozona_pkg::trig_config_t                trig_config,
  input  logic [CANDIDATES-1:0][MATCHERS-1:0]    match,
  input  logic [CANDIDATES-1:0][6:0]             row,
  output logic [CANDIDATES-1:0]                  event_valid,
  output logic [CANDIDATES-1:0][3:0]             event_source,
  output logic [CANDIDATES-1:0][6:0]             event_lag
);

  localparam int AGE_BITS = 25;

  logic                  armed;
  logic [AGE_BITS-1:0]   latest;

  // sets of this build
  logic [MATCHERS-1:0] set_a;
  logic [MATCHERS-1:0] set_b;

  assign set_a = trig_config.set_a[MATCHERS-1:0];
  assign set_b = trig_config.set_b[MATCHERS-1:0];

  // lowest matcher of each set
  logic [CANDIDATES-1:0]       hit_a;
  logic [CANDIDATES-1:0]       hit_b;
  logic [CANDIDATES-1:0][3:0]  source_a;
  logic [CANDIDATES-1:0][3:0]  source_b;

  always_comb begin
    for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
      event_lag[candidate] = qtr_low - row[candidate];
      hit_a[candidate] = |(match[candidate] & set_a);
      hit_b[candidate] = |(match[candidate] & set_b);
      source_a[candidate] = 4'd0;
      source_b[candidate] = 4'd0;
      for (int matcher = MATCHERS - 1; matcher >= 0; matcher--) begin
        if (match[candidate][matcher] && set_a[matcher]) begin
          source_a[candidate] = 4'(matcher);
        end
        if (match[candidate][matcher] && set_b[matcher]) begin
          source_b[candidate] = 4'(matcher);
        end
      end
    end
  end

  // window of the stored arming point
  // The register latest holds the age of the arming point in this cycle minus one, so a
  // candidate of lag L is in the window when latest + 1 - timeout <= L <= latest.
  logic signed [AGE_BITS:0]    earliest;
  logic [CANDIDATES-1:0]       in_stored;

  assign earliest = {1'b0, latest} + 1 - {2'b00, trig_config.timeout};

  always_comb begin
    for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
      in_stored[candidate] = (latest[AGE_BITS-1:7] != '0 || event_lag[candidate] <= latest[6:0])
                             && (earliest < 0 || (earliest[AGE_BITS:7] == '0 && event_lag[candidate] >= earliest[6:0]));
    end
  end

  // walk in packet order
  // A set_b match is judged before a set_a match of the same word, and an arming point met
  // in this cycle is held as its lag.
  logic        walk_armed;
  logic        walk_local;
  logic [6:0]  walk_lag;
  logic [6:0]  gap;
  logic        in_window;

  always_comb begin
    walk_armed = armed;
    walk_local = 1'b0;
    walk_lag = 7'd0;
    gap = 7'd0;
    in_window = 1'b0;
    for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
      if (trig_config.a_then_b) begin
        gap = walk_lag - event_lag[candidate];
        if (walk_local) begin
          in_window = event_lag[candidate] < walk_lag && (trig_config.timeout[23:7] != '0 || gap <= trig_config.timeout[6:0]);
        end else begin
          in_window = in_stored[candidate];
        end
        event_valid[candidate] = hit_b[candidate] && walk_armed && in_window;
        event_source[candidate] = source_b[candidate];
        if (hit_b[candidate] && !in_window) begin
          walk_armed = 1'b0;
        end
        if (hit_a[candidate]) begin
          walk_armed = 1'b1;
          walk_local = 1'b1;
          walk_lag = event_lag[candidate];
        end
      end else begin
        event_valid[candidate] = hit_a[candidate];
        event_source[candidate] = source_a[candidate];
      end
    end
  end

  // arming state
  always_ff @(posedge clk_qtr) begin
    if (rst_qtr || flush || !trig_config.a_then_b) begin
      armed <= 1'b0;
      latest <= '1;
    end else begin
      armed <= walk_armed;
      if (walk_local) begin
        latest <= AGE_BITS'(walk_lag);
      end else if (latest != '1) begin
        latest <= latest + 1'b1;
      end
    end
  end

endmodule
