// Slot registers that carry the front-end groups of all trios from clk_samp to clk_half.
// The group of each clk_samp cycle waits in the even or the odd slot, and a pair register
// takes both slots at the clk_samp edge between two clk_half edges: sub-cycles 0 and 1 of a
// clk_qtr cycle after sub-cycle 2, sub-cycles 2 and 3 after the next sub-cycle 0. The pair
// register therefore never changes at a clk_half edge, which reads it one clk_samp cycle
// later. No register that changes at a clk_half edge is read there: with divided clocks made
// by flops, a zero-delay simulation would see its new value and the layout its old one.
module ozona_half_slots (
  input  logic                       clk_samp,
  input  logic                       clk_half,
  input  logic                       rst_samp,
  input  logic                       rst_half,
  input  logic                       restart_samp,
  input  logic [1:0]                 samp_phase,
  input  logic [7:0]                 qtr_cycle_low,
  input  ozona_pkg::fe_group_t [2:0] fe_group,
  output ozona_pkg::fe_group_t [2:0] group_even,
  output ozona_pkg::fe_group_t [2:0] group_odd,
  output logic                       pair_high,
  output logic [7:0]                 pair_cycle
);

  import ozona_pkg::*;

  // A group apart from its flags
  typedef struct packed {
    logic [20:0] symbols;
    logic [3:0]  word_phase;
    logic [3:0]  sync_phase;
  } group_data_t;

  // word, sync and lost
  typedef logic [2:0] group_flags_t;

  function automatic group_data_t data_of(input fe_group_t group);
    return '{symbols: group.symbols, word_phase: group.word_phase, sync_phase: group.sync_phase};
  endfunction

  function automatic group_flags_t flags_of(input fe_group_t group);
    return {group.word, group.sync, group.lost};
  endfunction

  function automatic fe_group_t group_of(input group_data_t data, input group_flags_t flags);
    return '{word: flags[2], symbols: data.symbols, word_phase: data.word_phase, sync: flags[1],
             sync_phase: data.sync_phase, lost: flags[0]};
  endfunction

  // even and odd slots, clk_samp
  group_data_t  [2:0] even_data;
  group_data_t  [2:0] odd_data;
  group_flags_t [2:0] even_flags;
  group_flags_t [2:0] odd_flags;

  always_ff @(posedge clk_samp) begin
    for (int trio = 0; trio < 3; trio++) begin
      if (!samp_phase[0]) begin
        even_data[trio] <= data_of(fe_group[trio]);
      end else begin
        odd_data[trio] <= data_of(fe_group[trio]);
      end
    end
  end

  // A restart drops the groups in flight, because the clk_half edges that would take them
  // may be stretched away.
  always_ff @(posedge clk_samp) begin
    for (int trio = 0; trio < 3; trio++) begin
      if (rst_samp || restart_samp) begin
        even_flags[trio] <= '0;
        odd_flags[trio] <= '0;
      end else if (!samp_phase[0]) begin
        even_flags[trio] <= flags_of(fe_group[trio]);
      end else begin
        odd_flags[trio] <= flags_of(fe_group[trio]);
      end
    end
  end

  // pair register, loaded after sub-cycles 0 and 2
  group_data_t  [2:0] pair_even_data;
  group_data_t  [2:0] pair_odd_data;
  group_flags_t [2:0] pair_even_flags;
  group_flags_t [2:0] pair_odd_flags;
  logic               pair_late;

  always_ff @(posedge clk_samp) begin
    if (!samp_phase[0]) begin
      pair_even_data <= even_data;
      pair_odd_data <= odd_data;
      pair_late <= !samp_phase[1];
    end
  end

  always_ff @(posedge clk_samp) begin
    if (rst_samp || restart_samp) begin
      pair_even_flags <= '0;
      pair_odd_flags <= '0;
    end else if (!samp_phase[0]) begin
      pair_even_flags <= even_flags;
      pair_odd_flags <= odd_flags;
    end
  end

  // Pair capture, clk_half. The low pair is taken at the clk_qtr edge, where qtr_cycle still
  // shows the cycle two after the pair's own; the high pair half a clk_qtr cycle later, where
  // it shows the cycle three after.
  group_data_t  [2:0] half_even_data;
  group_data_t  [2:0] half_odd_data;
  group_flags_t [2:0] half_even_flags;
  group_flags_t [2:0] half_odd_flags;

  always_ff @(posedge clk_half) begin
    half_even_data <= pair_even_data;
    half_odd_data <= pair_odd_data;
    pair_high <= pair_late;
    pair_cycle <= qtr_cycle_low - (pair_late ? 8'd3 : 8'd2);
  end

  always_ff @(posedge clk_half) begin
    if (rst_half) begin
      half_even_flags <= '0;
      half_odd_flags <= '0;
    end else begin
      half_even_flags <= pair_even_flags;
      half_odd_flags <= pair_odd_flags;
    end
  end

  always_comb begin
    for (int trio = 0; trio < 3; trio++) begin
      group_even[trio] = group_of(half_even_data[trio], half_even_flags[trio]);
      group_odd[trio] = group_of(half_odd_data[trio], half_odd_flags[trio]);
    end
  end

endmodule
