// Phase tracker of one trio: finds the UI boundaries among the 16 samples of a cycle and picks up to four UI states.
// Each sample steps a four-value state (samples since the last boundary, 3 meaning three or more), so a cycle is a
// chain of 16 small maps on that state. We compose the maps as a prefix in two feed-forward stages on delayed data,
// and the only loop is the carried state picking its image from the composed map of the whole cycle. The same
// registered maps then give every phase's state, and the state samples are compacted into four ordered slots.
module ozona_phase_tracker (
  input  logic            clk,
  input  logic            rst,
  input  logic [47:0]     data,
  input  logic            data_valid,
  input  logic            restart,
  output logic [3:0]      slot_valid,
  output logic [3:0][2:0] slot_state,
  output logic [3:0][3:0] slot_phase,
  output logic            burst_end,
  output logic            restart_out
);

  // state after a sample: 0 boundary here, 1, 2 UI state sample, 3 free
  typedef logic [3:0][1:0] step_map_t;

  localparam logic [1:0] AT_BOUNDARY = 2'd0;
  localparam logic [1:0] AT_STATE = 2'd2;
  localparam logic [1:0] FREE = 2'd3;

  function automatic step_map_t sample_map(input logic change);
    step_map_t result;
    result[0] = 2'd1;
    result[1] = 2'd2;
    result[2] = 2'd3;
    result[3] = change ? AT_BOUNDARY : FREE;
    return result;
  endfunction

  // later applied after earlier
  function automatic step_map_t compose(input step_map_t earlier, input step_map_t later);
    step_map_t result;
    for (int a = 0; a < 4; a++) begin
      result[a] = later[earlier[a]];
    end
    return result;
  endfunction

  // prefix maps of one block of four samples
  function automatic logic [3:0][7:0] block_prefix(input logic [3:0] change);
    logic [3:0][7:0] result;
    step_map_t running;
    running = sample_map(change[0]);
    result[0] = running;
    for (int j = 1; j < 4; j++) begin
      running = compose(running, sample_map(change[j]));
      result[j] = running;
    end
    return result;
  endfunction

  // changes and block maps
  logic [15:0][2:0] sample;
  logic [2:0]       last_sample;
  logic             last_valid;
  logic [15:0]      change;
  logic [3:0][3:0][7:0] block_maps;
  logic [3:0][7:0]  block_total;

  assign sample = data;

  always_comb begin
    change[0] = last_valid && (sample[0] != last_sample);
    for (int p = 1; p < 16; p++) begin
      change[p] = sample[p] != sample[p-1];
    end
    for (int b = 0; b < 4; b++) begin
      block_maps[b] = block_prefix(change[4*b +: 4]);
      block_total[b] = block_maps[b][3];
    end
  end

  logic [15:0]     s1_change;
  logic [3:0][7:0] s1_block;
  logic [47:0]     s1_data;
  logic            s1_valid;
  logic            s1_restart;

  always_ff @(posedge clk) begin
    last_sample <= sample[15];
    last_valid <= data_valid;
    s1_change <= change;
    s1_block <= block_total;
    s1_data <= data;
    s1_valid <= data_valid;
    s1_restart <= restart;
  end

  // Prefix over the blocks. The maps of phases 0 to 2 hold constants, so their changes are registered instead and
  // the maps are rebuilt after the register.
  logic [3:1][3:0][7:0] in_block;
  step_map_t            prefix_1;
  logic [15:3][7:0]     phase_map;

  always_comb begin
    for (int b = 1; b < 4; b++) begin
      in_block[b] = block_prefix(s1_change[4*b +: 4]);
      in_block[b][3] = s1_block[b];
    end
    prefix_1 = compose(s1_block[0], s1_block[1]);
    phase_map[3] = s1_block[0];
    for (int j = 0; j < 4; j++) begin
      phase_map[4 + j] = compose(s1_block[0], in_block[1][j]);
      phase_map[8 + j] = compose(prefix_1, in_block[2][j]);
      phase_map[12 + j] = compose(prefix_1, compose(s1_block[2], in_block[3][j]));
    end
  end

  logic [15:3][7:0] s2_map;
  logic [2:0]       s2_head_change;
  logic [47:0]      s2_data;
  logic             s2_valid;
  logic             s2_restart;

  always_ff @(posedge clk) begin
    s2_map <= phase_map;
    s2_head_change <= s1_change[2:0];
    s2_data <= s1_data;
    s2_valid <= s1_valid;
    s2_restart <= s1_restart;
  end

  logic [2:0][7:0]  head_map;
  logic [15:0][7:0] map_at;

  always_comb begin
    head_map[0] = sample_map(s2_head_change[0]);
    head_map[1] = compose(head_map[0], sample_map(s2_head_change[1]));
    head_map[2] = compose(head_map[1], sample_map(s2_head_change[2]));
  end

  assign map_at = {s2_map, head_map};

  // Carried state. An invalid cycle leaves no boundary pending, so the next cycle starts free.
  logic [1:0]  carry;
  step_map_t   cycle_map;
  logic [15:0] is_state;
  logic [15:0] is_boundary;

  assign cycle_map = map_at[15];

  always_ff @(posedge clk) begin
    if (rst || !s2_valid) begin
      carry <= FREE;
    end else begin
      carry <= cycle_map[carry];
    end
  end

  logic [15:0][1:0] phase_state;

  always_comb begin
    for (int p = 0; p < 16; p++) begin
      phase_state[p] = map_at[p][2*carry +: 2];
      is_state[p] = s2_valid && (phase_state[p] == AT_STATE);
      is_boundary[p] = s2_valid && (phase_state[p] == AT_BOUNDARY);
    end
  end

  logic [15:0] s3_state_mark;
  logic        s3_boundary;
  logic [47:0] s3_data;
  logic        s3_restart;

  always_ff @(posedge clk) begin
    s3_state_mark <= is_state;
    s3_boundary <= |is_boundary;
    s3_data <= s2_data;
    s3_restart <= s2_restart;
  end

  // Slot compaction. Boundaries are at least four samples apart, so every block of four phases holds at most one
  // UI state sample and we pick one per block first.
  logic [15:0][2:0]  s3_sample;
  logic [3:0]        block_has;
  logic [3:0][2:0]   block_state;
  logic [3:0][3:0]   block_phase;
  logic [3:0][2:0]   blocks_before;
  logic [3:0][3:0]   take;
  logic [3:0]        next_valid;
  logic [3:0][2:0]   next_state;
  logic [3:0][3:0]   next_phase;

  assign s3_sample = s3_data;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      block_has[b] = |s3_state_mark[4*b +: 4];
      block_state[b] = '0;
      block_phase[b] = '0;
      for (int j = 0; j < 4; j++) begin
        if (s3_state_mark[4*b + j]) begin
          block_state[b] = block_state[b] | s3_sample[4*b + j];
          block_phase[b] = block_phase[b] | 4'(4*b + j);
        end
      end
    end

    // block b goes to slot k when k blocks before it hold a state
    blocks_before[0] = 3'd0;
    blocks_before[1] = 3'(block_has[0]);
    blocks_before[2] = 3'(block_has[0]) + 3'(block_has[1]);
    blocks_before[3] = 3'(block_has[0]) + 3'(block_has[1]) + 3'(block_has[2]);
    for (int k = 0; k < 4; k++) begin
      for (int b = 0; b < 4; b++) begin
        take[k][b] = block_has[b] && (blocks_before[b] == 3'(k));
      end
    end

    for (int k = 0; k < 4; k++) begin
      next_valid[k] = |take[k];
      next_state[k] = '0;
      next_phase[k] = '0;
      for (int b = 0; b < 4; b++) begin
        if (take[k][b]) begin
          next_state[k] = next_state[k] | block_state[b];
          next_phase[k] = next_phase[k] | block_phase[b];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    slot_valid <= next_valid;
    slot_state <= next_state;
    slot_phase <= next_phase;
    burst_end <= !s3_boundary;
    restart_out <= s3_restart;
  end

  // state samples are never closer than four phases
  logic marks_spaced;

  always_comb begin
    marks_spaced = 1'b1;
    for (int p = 0; p < 15; p++) begin
      for (int q = p + 1; q < 16 && q < p + 4; q++) begin
        if (s3_state_mark[p] && s3_state_mark[q]) begin
          marks_spaced = 1'b0;
        end
      end
    end
  end

  assert property (@(posedge clk) disable iff (rst) marks_spaced);

endmodule
