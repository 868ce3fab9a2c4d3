// Lane merge, on clk_qtr. It takes the aligned rows of the enabled trios and gives up to nine
// words a cycle in packet order: trio word w of trio t is position w * lanes + t of the
// packet, so the trios are taken in turn. A packet starts with trio 0's sync word and binds
// one burst of each trio, named by the row readers' burst numbers. Words wait in a small
// store per trio until the words before them have come, and the packet ends at the first
// word in packet order that its trio can no longer deliver, because its burst has ended.
// The sync words of a packet must all lie in two consecutive aligned rows (the window);
// otherwise the packet is cut and an alignment error is raised. Rows come straight from the
// row readers, so the store is the first register: the words of aligned row K are stored
// at the end of cycle K + 6 and can be on merge_word during K + 8.
module ozona_lane_merge #(
  parameter int STORE_DEPTH = 8
) (
  input  logic                          clk_qtr,
  input  logic                          rst_qtr,
  input  logic                          resync,
  input  logic                          locked,
  input  logic [1:0]                    lanes,
  input  logic [57:0]                   qtr_cycle,
  input  logic [6:0]                    delay_trio0,
  input  ozona_pkg::deskew_row_t [2:0]  row,
  output ozona_pkg::merge_word_t [8:0]  merge_word,
  output ozona_pkg::merge_start_t       merge_start,
  output logic                          merge_lost,
  output logic                          align_error
);

  import ozona_pkg::*;

  localparam int INDEX_BITS = $clog2(STORE_DEPTH);

  typedef struct packed {
    logic [2:0]  burst;
    logic        code_error;
    logic [5:0]  fine;
    logic [6:0]  row;
    logic [15:0] data;
  } stored_word_t;

  // Lanes, taken one cycle late to keep the setting off the merge's long paths. A change of
  // lanes resynchronizes the read side anyway.
  logic [1:0] lane_count;
  logic [2:0] enabled;

  always_ff @(posedge clk_qtr) begin
    lane_count <= lanes == 2'd0 ? 2'd3 : lanes;
  end

  always_comb begin
    case (lane_count)
      2'd1: enabled = 3'b001;
      2'd2: enabled = 3'b011;
      default: enabled = 3'b111;
    endcase
  end

  // The rows on the input were read for aligned cycle qtr_cycle - 6.
  logic [57:0] aligned_cycle;
  logic [57:0] own_cycle_trio0;

  assign aligned_cycle = qtr_cycle - 58'd6;
  assign own_cycle_trio0 = aligned_cycle - 58'(delay_trio0);

  // window of sync words
  logic              window_valid;
  logic              window_open;
  logic              window_failed;
  logic              window_bound;
  logic [2:0]        window_got;
  logic [2:0][2:0]   window_burst;
  logic [57:0]       window_cycle;
  logic [5:0]        window_fine;

  logic [2:0]        sync_in;
  logic              opening;
  logic              next_window_valid;
  logic              next_window_open;
  logic              next_window_failed;
  logic [2:0]        next_window_got;
  logic [2:0][2:0]   next_window_burst;
  logic [57:0]       next_window_cycle;
  logic [5:0]        next_window_fine;
  logic              window_fails;

  always_comb begin
    for (int trio = 0; trio < 3; trio++) begin
      sync_in[trio] = row[trio].sync && enabled[trio] && !resync;
    end
  end

  assign opening = !window_valid && locked && sync_in != 3'b000;

  // A window opens at its first sync word and closes after the next row. A second sync word
  // of a trio inside the window is left out, so its burst's words find no packet.
  always_comb begin
    logic [2:0] taking;
    next_window_valid = window_valid || opening;
    next_window_open = window_open || opening;
    next_window_failed = opening ? 1'b0 : window_failed;
    next_window_got = opening ? 3'b000 : window_got;
    next_window_burst = window_burst;
    next_window_cycle = window_cycle;
    next_window_fine = window_fine;
    window_fails = 1'b0;
    taking = next_window_open ? sync_in & ~next_window_got : 3'b000;
    for (int trio = 0; trio < 3; trio++) begin
      if (taking[trio]) begin
        next_window_burst[trio] = row[trio].sync_burst;
      end
    end
    if (taking[0]) begin
      next_window_cycle = own_cycle_trio0;
      next_window_fine = row[0].sync_fine;
    end
    next_window_got = next_window_got | taking;
    if (next_window_open) begin
      if ((next_window_got & enabled) == enabled) begin
        next_window_open = 1'b0;
      end else if (!opening) begin
        next_window_open = 1'b0;
        next_window_failed = 1'b1;
        window_fails = 1'b1;
      end
    end
  end

  // current packet
  logic              packet_run;
  logic              packet_doomed;
  logic [2:0]        packet_got;
  logic [2:0][2:0]   packet_burst;
  logic [1:0]        turn;
  logic [2:0]        word_index;

  logic              start_now;
  logic              run_now;
  logic              doomed_now;
  logic [2:0]        got_now;
  logic [2:0][2:0]   burst_now;
  logic [1:0]        turn_now;
  logic [2:0]        word_index_now;

  assign start_now = !packet_run && next_window_valid && next_window_got[0] && !resync;
  assign run_now = packet_run || start_now;
  assign doomed_now = (packet_run && (packet_doomed || (window_bound && window_fails)))
                      || (start_now && next_window_failed);
  assign got_now = (start_now || window_bound) ? next_window_got : packet_got;
  assign burst_now = (start_now || window_bound) ? next_window_burst : packet_burst;
  assign turn_now = start_now ? 2'd0 : turn;
  assign word_index_now = start_now ? 3'd0 : word_index;

  // a burst is live when a packet or the window holds it
  function automatic logic live(input int trio, input logic [2:0] burst);
    logic in_packet;
    logic in_window;
    in_packet = run_now && !doomed_now && got_now[trio] && burst_now[trio] == burst;
    in_window = next_window_valid && !next_window_failed && next_window_got[trio]
                && next_window_burst[trio] == burst;
    return in_packet || in_window;
  endfunction

  // word stores, one per trio, in packet order
  stored_word_t [2:0][STORE_DEPTH-1:0] store;
  logic [2:0][INDEX_BITS:0]            store_write;
  logic [2:0][INDEX_BITS:0]            store_read;

  logic [2:0][INDEX_BITS:0]            held;
  logic [2:0][1:0]                     incoming_count;
  stored_word_t [2:0][2:0]             incoming;
  logic [2:0][2:0]                     candidate_ok;
  stored_word_t [2:0][2:0]             candidate;
  logic [2:0][2:0]                     candidate_ours;
  logic [2:0][2:0]                     candidate_packet;
  logic [2:0][1:0]                     drop_count;

  // words of this row that a packet or the window holds
  always_comb begin
    for (int trio = 0; trio < 3; trio++) begin
      int count;
      count = 0;
      incoming[trio] = '0;
      for (int slot = 0; slot < 3; slot++) begin
        if (row[trio].word[slot].valid && enabled[trio] && live(trio, row[trio].word[slot].burst)) begin
          incoming[trio][count].burst = row[trio].word[slot].burst;
          incoming[trio][count].code_error = row[trio].word[slot].code_error;
          incoming[trio][count].fine = row[trio].word[slot].fine;
          incoming[trio][count].row = aligned_cycle[6:0];
          incoming[trio][count].data = row[trio].word[slot].data;
          count = count + 1;
        end
      end
      incoming_count[trio] = 2'(count);
    end
  end

  // the three oldest stored words of each trio; stale ones in front are dropped
  always_comb begin
    for (int trio = 0; trio < 3; trio++) begin
      logic dead_run;
      held[trio] = store_write[trio] - store_read[trio];
      dead_run = 1'b1;
      drop_count[trio] = 2'd0;
      for (int depth = 0; depth < 3; depth++) begin
        candidate[trio][depth] = store[trio][INDEX_BITS'(store_read[trio] + (INDEX_BITS + 1)'(depth))];
        candidate_ok[trio][depth] = (INDEX_BITS + 1)'(depth) < held[trio];
        dead_run = dead_run && candidate_ok[trio][depth] && !live(trio, candidate[trio][depth].burst);
        if (dead_run) begin
          drop_count[trio] = drop_count[trio] + 2'd1;
        end
        candidate_packet[trio][depth] = candidate_ok[trio][depth] && got_now[trio]
                                        && candidate[trio][depth].burst == burst_now[trio];
        candidate_ours[trio][depth] = candidate_packet[trio][depth] && run_now && !doomed_now
                                      && enabled[trio];
      end
    end
  end

  // positions of the cycle
  function automatic logic [1:0] lane_of(input logic [3:0] position, input logic [1:0] count);
    case (count)
      2'd1: return 2'd0;
      2'd2: return {1'b0, position[0]};
      default: return 2'(position % 4'd3);
    endcase
  endfunction

  function automatic logic [3:0] round_of(input logic [3:0] position, input logic [1:0] count);
    case (count)
      2'd1: return position;
      2'd2: return {1'b0, position[3:1]};
      default: return position / 4'd3;
    endcase
  endfunction

  logic [8:0]        emit;
  logic [3:0]        emit_count;
  logic [8:0][1:0]   emit_trio;
  logic [8:0][1:0]   emit_depth;
  logic [8:0][2:0]   emit_index;
  logic [8:0]        emit_header;
  logic [2:0][1:0]   emit_per_trio;

  always_comb begin
    logic       going;
    logic [3:0] round;
    logic [3:0] index;
    going = 1'b1;
    emit_count = 4'd0;
    emit_per_trio = '0;
    for (int position = 0; position < 9; position++) begin
      emit_trio[position] = lane_of(4'(turn_now) + 4'(position), lane_count);
      emit_depth[position] = 2'(round_of(4'(position), lane_count));
      round = round_of(4'(turn_now) + 4'(position), lane_count);
      index = 4'(word_index_now) + round;
      emit_header[position] = index < 4'd6;
      emit_index[position] = emit_header[position] ? index[2:0] : 3'd0;
      going = going && position < 3 * int'(lane_count)
              && candidate_ours[emit_trio[position]][emit_depth[position]];
      emit[position] = going;
      if (going) begin
        emit_count = emit_count + 4'd1;
        emit_per_trio[emit_trio[position]] = emit_per_trio[emit_trio[position]] + 2'd1;
      end
    end
  end

  // end of the packet
  logic [2:0] ended;
  logic       cut_now;

  always_comb begin
    for (int trio = 0; trio < 3; trio++) begin
      ended[trio] = !(row[trio].in_burst && row[trio].burst == burst_now[trio]);
    end
  end

  // The cut waits for a cycle with no word of the packet, so that merge_lost always comes
  // in a later cycle than the packet's last word.
  assign cut_now = packet_run && !resync
                   && (doomed_now
                       || (emit_count == 4'd0 && got_now[turn_now] && ended[turn_now]
                           && drop_count[turn_now] == 2'd0));

  // Trio word numbers only matter below 6, so the count stops at 7.
  logic [3:0] next_word_index;

  assign next_word_index = 4'(word_index_now) + round_of(4'(turn_now) + emit_count, lane_count);

  // The words of a cut packet that the other trios still hold are taken out in the cut's
  // cycle, three a trio, so that the next packet can start in the next cycle.
  logic [2:0][1:0] pop_count;

  always_comb begin
    for (int trio = 0; trio < 3; trio++) begin
      logic [1:0] leftover;
      logic       leading;
      leftover = 2'd0;
      leading = cut_now;
      for (int depth = 0; depth < 3; depth++) begin
        leading = leading && candidate_packet[trio][depth];
        if (leading) begin
          leftover = leftover + 2'd1;
        end
      end
      pop_count[trio] = emit_per_trio[trio] + drop_count[trio] + leftover;
    end
  end

  // store updates
  logic [2:0] overfull;

  always_comb begin
    for (int trio = 0; trio < 3; trio++) begin
      overfull[trio] = int'(held[trio]) + int'(incoming_count[trio]) - int'(pop_count[trio]) > STORE_DEPTH;
    end
  end

  always_ff @(posedge clk_qtr) begin
    for (int trio = 0; trio < 3; trio++) begin
      for (int slot = 0; slot < 3; slot++) begin
        if (2'(slot) < incoming_count[trio]) begin
          store[trio][INDEX_BITS'(store_write[trio] + (INDEX_BITS + 1)'(slot))] <= incoming[trio][slot];
        end
      end
    end
  end

  always_ff @(posedge clk_qtr) begin
    if (rst_qtr || resync) begin
      store_write <= '0;
      store_read <= '0;
    end else begin
      for (int trio = 0; trio < 3; trio++) begin
        if (overfull[trio]) begin
          store_read[trio] <= store_write[trio];
        end else begin
          store_write[trio] <= store_write[trio] + (INDEX_BITS + 1)'(incoming_count[trio]);
          store_read[trio] <= store_read[trio] + (INDEX_BITS + 1)'(pop_count[trio]);
        end
      end
    end
  end

  // packet and window state
  always_ff @(posedge clk_qtr) begin
    if (rst_qtr || resync) begin
      packet_run <= 1'b0;
      packet_doomed <= 1'b0;
      packet_got <= '0;
      packet_burst <= '0;
      turn <= 2'd0;
      word_index <= 3'd0;
      window_valid <= 1'b0;
      window_open <= 1'b0;
      window_failed <= 1'b0;
      window_bound <= 1'b0;
      window_got <= '0;
      window_burst <= '0;
    end else begin
      if (cut_now) begin
        packet_run <= 1'b0;
        packet_doomed <= 1'b0;
      end else begin
        packet_run <= run_now;
        packet_doomed <= doomed_now || overfull != 3'b000;
        packet_got <= got_now;
        packet_burst <= burst_now;
        turn <= lane_of(4'(turn_now) + emit_count, lane_count);
        word_index <= next_word_index[3] ? 3'd7 : next_word_index[2:0];
      end
      window_got <= next_window_got;
      window_burst <= next_window_burst;
      window_open <= next_window_open;
      window_failed <= next_window_failed;
      if (start_now) begin
        window_valid <= next_window_open;
        window_bound <= next_window_open;
      end else if (window_bound && !next_window_open) begin
        window_valid <= 1'b0;
        window_bound <= 1'b0;
      end else if (window_fails && !next_window_got[0]) begin
        window_valid <= 1'b0;
      end else begin
        window_valid <= next_window_valid;
      end
    end
  end

  always_ff @(posedge clk_qtr) begin
    window_cycle <= next_window_cycle;
    window_fine <= next_window_fine;
  end

  // outputs; an empty position is all zeros
  merge_word_t [8:0] emitted;

  always_comb begin
    for (int position = 0; position < 9; position++) begin
      emitted[position] = '0;
      if (emit[position]) begin
        emitted[position].valid = 1'b1;
        emitted[position].header = emit_header[position];
        emitted[position].index = emit_index[position];
        emitted[position].trio = emit_trio[position];
        emitted[position].data = candidate[emit_trio[position]][emit_depth[position]].data;
        emitted[position].code_error = candidate[emit_trio[position]][emit_depth[position]].code_error;
        emitted[position].fine = candidate[emit_trio[position]][emit_depth[position]].fine;
        emitted[position].row = candidate[emit_trio[position]][emit_depth[position]].row;
      end
    end
  end

  always_ff @(posedge clk_qtr) begin
    if (rst_qtr) begin
      merge_start <= '0;
      merge_lost <= 1'b0;
      align_error <= 1'b0;
      for (int position = 0; position < 9; position++) begin
        merge_word[position] <= '0;
      end
    end else begin
      merge_start.start <= start_now;
      merge_start.sync_cycle <= next_window_cycle;
      merge_start.sync_fine <= next_window_fine;
      merge_lost <= cut_now || (resync && packet_run);
      align_error <= window_fails;
      for (int position = 0; position < 9; position++) begin
        merge_word[position] <= emitted[position];
      end
    end
  end

endmodule
