// Sync search and framing of one trio. The first stage keeps the last six symbols of the burst and checks the
// seven-symbol window ending at each new symbol against the sync word, which needs no framing state. The framing
// stage then carries only hunting or locked and the symbol count of the word in progress, and cuts each word out
// of the same window. The output register runs on the free clock so that a closed trio clock never repeats a group.
module ozona_framer (
  input  logic                  clk,
  input  logic                  clk_samp,
  input  logic                  rst,
  input  logic [3:0]            symbol_valid,
  input  logic [3:0][2:0]       symbol_value,
  input  logic [3:0]            symbol_error,
  input  logic [3:0][3:0]       symbol_phase,
  input  logic                  burst_end,
  input  logic                  restart,
  input  logic                  hold,
  input  logic                  trio_enable,
  output ozona_pkg::fe_group_t  fe_group
);

  import ozona_pkg::*;

  // history and windows
  logic [5:0][2:0] history_value;
  logic [5:0]      history_ok;
  logic [9:0][2:0] entry_value;
  logic [9:0]      entry_ok;
  logic [3:0]      window_match;
  logic [3:0]      match;

  always_comb begin
    for (int j = 0; j < 6; j++) begin
      entry_value[j] = history_value[j];
      entry_ok[j] = history_ok[j] && !restart;
    end
    for (int k = 0; k < 4; k++) begin
      entry_value[6 + k] = symbol_value[k];
      entry_ok[6 + k] = symbol_valid[k] && !symbol_error[k];
    end

    for (int i = 0; i < 4; i++) begin
      window_match[i] = symbol_valid[i];
      for (int j = 0; j < 7; j++) begin
        if (!entry_ok[i + j] || entry_value[i + j] != SYNC_WORD[20 - 3*j -: 3]) begin
          window_match[i] = 1'b0;
        end
      end
    end

    match[0] = window_match[0];
    match[1] = window_match[1] && !window_match[0];
    match[2] = window_match[2] && !(|window_match[1:0]);
    match[3] = window_match[3] && !(|window_match[2:0]);
  end

  // The valid symbols start at position 0, so the count of new symbols is read off the valid bits directly.
  logic [5:0][2:0] next_history_value;
  logic [5:0]      next_history_ok;

  always_comb begin
    for (int j = 0; j < 6; j++) begin
      if (symbol_valid[3]) begin
        next_history_value[j] = entry_value[j + 4];
        next_history_ok[j] = entry_ok[j + 4];
      end else if (symbol_valid[2]) begin
        next_history_value[j] = entry_value[j + 3];
        next_history_ok[j] = entry_ok[j + 3];
      end else if (symbol_valid[1]) begin
        next_history_value[j] = entry_value[j + 2];
        next_history_ok[j] = entry_ok[j + 2];
      end else if (symbol_valid[0]) begin
        next_history_value[j] = entry_value[j + 1];
        next_history_ok[j] = entry_ok[j + 1];
      end else begin
        next_history_value[j] = entry_value[j];
        next_history_ok[j] = entry_ok[j];
      end
    end
  end

  // The values are reset too, so the output's symbol field is never unknown while the line is idle.
  always_ff @(posedge clk) begin
    if (rst) begin
      history_value <= '0;
    end else begin
      history_value <= next_history_value;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || burst_end) begin
      history_ok <= '0;
    end else begin
      history_ok <= next_history_ok;
    end
  end

  // good symbols before the first error, from the start and after a match
  logic [3:0] good;
  logic [3:0] bad;
  logic [2:0] good_lead;
  logic       error_any;
  logic [1:0] good_after;
  logic       error_after;
  logic       run;

  always_comb begin
    good = symbol_valid & ~symbol_error;
    bad = symbol_valid & symbol_error;

    good_lead = '0;
    run = 1'b1;
    for (int k = 0; k < 4; k++) begin
      run = run && good[k];
      good_lead = good_lead + 3'(run);
    end
    error_any = |bad;

    good_after = '0;
    error_after = 1'b0;
    for (int m = 0; m < 4; m++) begin
      if (match[m]) begin
        run = 1'b1;
        for (int k = m + 1; k < 4; k++) begin
          run = run && good[k];
          good_after = good_after + 2'(run);
          error_after = error_after || bad[k];
        end
      end
    end
  end

  logic [9:0][2:0] s6_entry_value;
  logic [3:0][3:0] s6_phase;
  logic [2:0]      s6_good_lead;
  logic            s6_error_any;
  logic [3:0]      s6_match;
  logic [1:0]      s6_good_after;
  logic            s6_error_after;
  logic            s6_burst_end;
  logic            s6_restart;

  always_ff @(posedge clk) begin
    s6_entry_value <= entry_value;
    s6_phase <= symbol_phase;
    s6_good_lead <= good_lead;
    s6_error_any <= error_any;
    s6_match <= match;
    s6_good_after <= good_after;
    s6_error_after <= error_after;
    s6_burst_end <= burst_end;
    s6_restart <= restart;
  end

  // framing state
  logic       locked;
  logic [2:0] count;
  logic       force_idle;
  logic       active;
  logic [3:0] total;
  logic       word_end;
  logic [1:0] word_position;
  logic       sync_found;
  logic [1:0] sync_position;
  logic       lost;
  logic       next_locked;
  logic [2:0] next_count;
  logic [20:0] word_symbols;

  assign force_idle = hold || !trio_enable;

  always_comb begin
    active = locked && !s6_restart;
    total = 4'(count) + 4'(s6_good_lead);
    word_end = active && (total >= 4'd7);
    word_position = 2'(3'd6 - count);
    sync_found = !active && (|s6_match);
    sync_position = '0;
    for (int m = 0; m < 4; m++) begin
      if (s6_match[m]) begin
        sync_position = 2'(m);
      end
    end

    lost = locked && s6_restart;
    next_locked = 1'b0;
    next_count = '0;
    if (active) begin
      lost = s6_error_any || s6_burst_end;
      next_locked = !(s6_error_any || s6_burst_end);
      next_count = word_end ? 3'(total - 4'd7) : 3'(total);
    end else if (sync_found) begin
      lost = lost || s6_error_after || s6_burst_end;
      next_locked = !(s6_error_after || s6_burst_end);
      next_count = 3'(s6_good_after);
    end

    for (int j = 0; j < 7; j++) begin
      word_symbols[20 - 3*j -: 3] = s6_entry_value[int'(word_position) + j];
    end
  end

  logic        out_word;
  logic [20:0] out_symbols;
  logic [3:0]  out_word_phase;
  logic        out_sync;
  logic [3:0]  out_sync_phase;
  logic        out_lost;

  always_ff @(posedge clk) begin
    if (rst || force_idle) begin
      locked <= 1'b0;
      count <= '0;
      out_word <= 1'b0;
      out_sync <= 1'b0;
      out_lost <= 1'b0;
    end else begin
      locked <= next_locked;
      count <= next_count;
      out_word <= word_end;
      out_sync <= sync_found;
      out_lost <= lost;
    end
  end

  always_ff @(posedge clk) begin
    out_symbols <= word_symbols;
    out_word_phase <= s6_phase[word_position];
    out_sync_phase <= s6_phase[sync_position];
  end

  // Output register. The framing stage's result is taken only when the trio clock ran at the edge before, which
  // enable_seen records; a trio disabled while locked gives its loss event here because its clock stops.
  logic enable_seen;
  logic disable_loss;

  assign disable_loss = enable_seen && !trio_enable && locked;

  always_ff @(posedge clk_samp) begin
    if (rst) begin
      enable_seen <= 1'b0;
      fe_group.word <= 1'b0;
      fe_group.sync <= 1'b0;
      fe_group.lost <= 1'b0;
    end else begin
      enable_seen <= trio_enable;
      fe_group.word <= enable_seen && out_word;
      fe_group.sync <= enable_seen && out_sync;
      fe_group.lost <= (enable_seen && out_lost) || disable_loss;
    end
    fe_group.symbols <= out_symbols;
    fe_group.word_phase <= out_word_phase;
    fe_group.sync_phase <= out_sync_phase;
  end

  // valid symbols start at position 0
  assert property (@(posedge clk) disable iff (rst) symbol_valid inside {4'b0000, 4'b0001, 4'b0011, 4'b0111, 4'b1111});

  // a sync word and a word never end in one cycle
  assert property (@(posedge clk) disable iff (rst) !(word_end && sync_found));

endmodule
