// Deskew row writer of one trio, on clk_half. Each clk_half cycle brings the groups of two
// clk_samp cycles, demaps them, and writes their words into the row of their clk_qtr cycle
// through the write mask, after the words that the first half of that cycle wrote. Every
// write also sets the end-map bits of its two sub-cycles, so a row never keeps a stale map.
// The sync, loss and code-error flags of the pair go to the event queue as one entry.
module ozona_deskew_writer #(
  parameter bit KEEP_PHASE = 1'b1
) (
  input  logic                           clk_half,
  input  logic                           rst_half,
  input  ozona_pkg::fe_group_t           group_even,
  input  ozona_pkg::fe_group_t           group_odd,
  input  logic                           pair_high,
  input  logic [7:0]                     pair_cycle,
  output logic                           ram_wen,
  output logic [6:0]                     ram_waddr,
  output logic [63:0]                    ram_wdata,
  output logic [63:0]                    ram_wmask,
  output logic                           push_valid,
  output ozona_pkg::deskew_event_t       push_event,
  output logic                           row_sync
);

  import ozona_pkg::*;

  // row layout
  localparam int PHASE_LSB = 48;
  localparam int MAP_LSB = 60;

  // demappers
  logic [15:0] value_even;
  logic [15:0] value_odd;
  logic        error_even;
  logic        error_odd;

  ozona_demapper u_demap_even (
    .clk        (clk_half),
    .symbols    (group_even.symbols),
    .word       (value_even),
    .code_error (error_even)
  );

  ozona_demapper u_demap_odd (
    .clk        (clk_half),
    .symbols    (group_odd.symbols),
    .word       (value_odd),
    .code_error (error_odd)
  );

  // flags and positions beside the demappers
  logic       stage1_valid;
  logic       stage1_high;
  logic [1:0] stage1_word;
  logic [1:0] stage1_sync;
  logic [1:0] stage1_lost;
  logic [7:0] stage1_cycle;
  logic [1:0][3:0] stage1_word_phase;
  logic [3:0]      stage1_sync_phase;

  logic       stage2_valid;
  logic       stage2_high;
  logic [1:0] stage2_word;
  logic [1:0] stage2_sync;
  logic [1:0] stage2_lost;
  logic [7:0] stage2_cycle;
  logic [1:0][3:0] stage2_word_phase;
  logic [3:0]      stage2_sync_phase;

  always_ff @(posedge clk_half) begin
    if (rst_half) begin
      stage1_valid <= 1'b0;
      stage1_word <= '0;
      stage1_sync <= '0;
      stage1_lost <= '0;
      stage2_valid <= 1'b0;
      stage2_word <= '0;
      stage2_sync <= '0;
      stage2_lost <= '0;
    end else begin
      stage1_valid <= 1'b1;
      stage1_word <= {group_odd.word, group_even.word};
      stage1_sync <= {group_odd.sync, group_even.sync};
      stage1_lost <= {group_odd.lost, group_even.lost};
      stage2_valid <= stage1_valid;
      stage2_word <= stage1_word;
      stage2_sync <= stage1_sync;
      stage2_lost <= stage1_lost;
    end
  end

  always_ff @(posedge clk_half) begin
    stage1_high <= pair_high;
    stage1_cycle <= pair_cycle;
    stage1_word_phase <= {group_odd.word_phase, group_even.word_phase};
    stage1_sync_phase <= group_odd.sync ? group_odd.sync_phase : group_even.sync_phase;
    stage2_high <= stage1_high;
    stage2_cycle <= stage1_cycle;
    stage2_word_phase <= stage1_word_phase;
    stage2_sync_phase <= stage1_sync_phase;
  end

  // word slots in the row
  logic [1:0]       low_count;
  logic [1:0]       base_slot;
  logic [1:0][1:0]  slot;
  logic [1:0]       fits;
  logic [1:0][15:0] value;
  logic [1:0]       code_error;

  assign value = {value_odd, value_even};
  assign code_error = {error_odd, error_even};
  assign base_slot = stage2_high ? low_count : 2'd0;
  assign slot[0] = base_slot;
  assign slot[1] = base_slot + 2'(stage2_word[0]);

  // At most three words end in one clk_qtr cycle, so a fourth cannot come from a front end
  // that keeps the specification. It would be dropped here.
  always_comb begin
    for (int group = 0; group < 2; group++) begin
      fits[group] = stage2_word[group] && slot[group] != 2'd3;
    end
  end

  // write data and mask
  logic [63:0] next_data;
  logic [63:0] next_mask;

  always_comb begin
    next_data = '0;
    next_mask = '0;
    for (int group = 0; group < 2; group++) begin
      next_mask[MAP_LSB + 2 * int'(stage2_high) + group] = 1'b1;
      next_data[MAP_LSB + 2 * int'(stage2_high) + group] = fits[group];
      for (int index = 0; index < 3; index++) begin
        if (fits[group] && slot[group] == 2'(index)) begin
          next_data[16 * index +: 16] = value[group];
          next_data[PHASE_LSB + 4 * index +: 4] = stage2_word_phase[group];
          next_mask[16 * index +: 16] = '1;
          next_mask[PHASE_LSB + 4 * index +: 4] = '1;
        end
      end
    end
  end

  always_ff @(posedge clk_half) begin
    ram_waddr <= stage2_cycle[6:0];
    ram_wdata <= next_data;
    ram_wmask <= next_mask;
  end

  always_ff @(posedge clk_half) begin
    if (rst_half) begin
      ram_wen <= 1'b0;
      low_count <= 2'd0;
    end else begin
      ram_wen <= stage2_valid;
      if (!stage2_high) begin
        low_count <= 2'(fits[0]) + 2'(fits[1]);
      end
    end
  end

  // event flags of the pair, one queue entry when any is set
  deskew_event_t next_event;

  always_comb begin
    next_event.cycle = stage2_cycle;
    next_event.high = stage2_high;
    next_event.code_error = fits & code_error;
    next_event.sync = stage2_sync;
    next_event.loss = stage2_lost;
    next_event.sync_phase = stage2_sync_phase;
  end

  logic [$bits(deskew_event_t)-5:0] push_flags;
  logic [3:0]                       push_phase;

  always_ff @(posedge clk_half) begin
    push_flags <= next_event[$bits(deskew_event_t)-1:4];
  end

  // Only trio 0's sync phase is used, for the packet's fine position.
  if (KEEP_PHASE) begin : g_phase
    always_ff @(posedge clk_half) begin
      push_phase <= next_event.sync_phase;
    end
  end else begin : g_no_phase
    assign push_phase = 4'd0;
  end

  assign push_event = {push_flags, push_phase};

  // Sync flags per row for acquisition. row_sync is loaded by the second half of each
  // clk_qtr cycle, at a clk_qtr edge, and holds until the next clk_qtr edge samples it.
  logic low_sync;

  always_ff @(posedge clk_half) begin
    if (rst_half) begin
      push_valid <= '0;
      low_sync <= 1'b0;
      row_sync <= 1'b0;
    end else begin
      push_valid <= stage2_valid && (next_event.code_error != 2'b00 || stage2_sync != 2'b00
                                     || stage2_lost != 2'b00);
      if (!stage2_high) begin
        low_sync <= stage2_valid && stage2_sync != 2'b00;
      end else begin
        row_sync <= low_sync || (stage2_valid && stage2_sync != 2'b00);
      end
    end
  end

endmodule
