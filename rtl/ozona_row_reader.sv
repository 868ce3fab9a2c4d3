// Row reader of one trio, on clk_qtr. It reads the trio's own row delay cycles behind the
// aligned row, takes the event entries of the same own cycle, and hands the lane merge the
// row's words, each tagged with the burst (sync word) it follows. The row goes to the merge
// in the cycle the register file returns it; the merge's word store is the next register.
// An entry whose cycle the reader has already passed is dropped, which happens only after
// a delay change.
module ozona_row_reader (
  input  logic                           clk_qtr,
  input  logic                           rst_qtr,
  input  logic                           resync,
  input  logic [7:0]                     qtr_cycle_low,
  input  logic [6:0]                     delay,
  output logic [6:0]                     ram_raddr,
  input  logic [63:0]                    ram_rdata,
  input  logic [1:0]                     head_valid,
  input  ozona_pkg::deskew_event_t [1:0] head_event,
  output logic [1:0]                     pop_count,
  output ozona_pkg::deskew_row_t         row
);

  import ozona_pkg::*;

  localparam int PHASE_LSB = 48;
  localparam int MAP_LSB = 60;

  // Row addresses. The address register is loaded at the start of clk_qtr cycle K + 5 with
  // own row K - delay, so the register file returns it during K + 6.
  logic [7:0] read_cycle;
  logic [7:0] data_cycle;

  always_ff @(posedge clk_qtr) begin
    read_cycle <= qtr_cycle_low - 8'd4 - {1'b0, delay};
    data_cycle <= read_cycle;
  end

  assign ram_raddr = read_cycle[6:0];

  // word slots of the row
  logic [3:0]      end_map;
  logic [2:0]      slot_used;
  logic [2:0][1:0] slot_subcycle;

  assign end_map = ram_rdata[MAP_LSB +: 4];

  always_comb begin
    int count;
    count = 0;
    slot_used = '0;
    slot_subcycle = '0;
    for (int subcycle = 0; subcycle < 4; subcycle++) begin
      if (end_map[subcycle]) begin
        if (count < 3) begin
          slot_used[count] = 1'b1;
          slot_subcycle[count] = 2'(subcycle);
        end
        count = count + 1;
      end
    end
  end

  // event flags of this row by sub-cycle
  logic [1:0] take;
  logic [3:0] sync_at;
  logic [3:0] loss_at;
  logic [3:0] error_at;
  logic [1:0][3:0] phase_at;

  always_comb begin
    logic [7:0] distance;
    logic       now;
    logic       blocked;
    blocked = 1'b0;
    sync_at = '0;
    loss_at = '0;
    error_at = '0;
    phase_at = '0;
    for (int index = 0; index < 2; index++) begin
      distance = head_event[index].cycle - data_cycle;
      now = distance == 8'd0;
      take[index] = head_valid[index] && !blocked && (now || distance[7]);
      blocked = blocked || !take[index];
      if (take[index] && now) begin
        if (head_event[index].high) begin
          sync_at[3:2] = sync_at[3:2] | head_event[index].sync;
          loss_at[3:2] = loss_at[3:2] | head_event[index].loss;
          error_at[3:2] = error_at[3:2] | head_event[index].code_error;
          phase_at[1] = head_event[index].sync_phase;
        end else begin
          sync_at[1:0] = sync_at[1:0] | head_event[index].sync;
          loss_at[1:0] = loss_at[1:0] | head_event[index].loss;
          error_at[1:0] = error_at[1:0] | head_event[index].code_error;
          phase_at[0] = head_event[index].sync_phase;
        end
      end
    end
  end

  assign pop_count = 2'(take[0]) + 2'(take[1]);

  // Burst state through the row. Within a sub-cycle a word comes first, then a sync word,
  // then a loss; a sync word never shares a sub-cycle with a word.
  logic [2:0]      burst;
  logic            in_burst;
  logic [4:0][2:0] burst_before;
  logic [4:0]      inside_before;
  logic            next_sync;
  logic [2:0]      next_sync_burst;
  logic [5:0]      next_sync_fine;

  always_comb begin
    logic [2:0] running_burst;
    logic       running_inside;
    running_burst = burst;
    running_inside = in_burst;
    burst_before[0] = running_burst;
    inside_before[0] = running_inside;
    next_sync = 1'b0;
    next_sync_burst = burst;
    next_sync_fine = '0;
    for (int subcycle = 0; subcycle < 4; subcycle++) begin
      running_burst = running_burst + 3'(sync_at[subcycle]);
      running_inside = (running_inside || sync_at[subcycle]) && !loss_at[subcycle];
      burst_before[subcycle + 1] = running_burst;
      inside_before[subcycle + 1] = running_inside;
      if (sync_at[subcycle]) begin
        next_sync = 1'b1;
        next_sync_burst = running_burst;
        next_sync_fine = {2'(subcycle), phase_at[subcycle / 2]};
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < 3; slot++) begin
      row.word[slot].valid = slot_used[slot] && inside_before[3'(slot_subcycle[slot])] && !resync;
      row.word[slot].burst = burst_before[3'(slot_subcycle[slot])];
      row.word[slot].code_error = error_at[slot_subcycle[slot]];
      row.word[slot].fine = {slot_subcycle[slot], ram_rdata[PHASE_LSB + 4 * slot +: 4]};
      row.word[slot].data = ram_rdata[16 * slot +: 16];
    end
    row.sync = next_sync && !resync;
    row.sync_burst = next_sync_burst;
    row.sync_fine = next_sync_fine;
    row.burst = burst;
    row.in_burst = in_burst;
  end

  always_ff @(posedge clk_qtr) begin
    if (rst_qtr || resync) begin
      burst <= 3'd0;
      in_burst <= 1'b0;
    end else begin
      burst <= burst_before[4];
      in_burst <= inside_before[4];
    end
  end

endmodule
