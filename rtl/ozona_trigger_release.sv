// Holds trigger events until their release cycle. An event of aligned cycle K drives
// trig_valid in cycle K + 13, so the output register loads it while the lag (current cycle
// minus K) is 12. Events that arrive earlier wait in a slot chosen by the low bits of their
// row, and the first event of an aligned cycle keeps its slot, which is the earliest word in
// packet order. An event that reaches us with lag 12 goes straight to the output register.
// Four slots hold events of four aligned cycles, so an event must reach us with a lag of 9
// or more. The merge delivers at K + 8 or K + 9, which gives a lag of 10 or 11 here.
module ozona_trigger_release #(
  parameter int CANDIDATES = 10,
  parameter int SLOT_BITS = 2
) (
  input  logic                               clk_qtr,
  input  logic                               rst_qtr,
  input  logic                               flush,
  input  logic [57:0]                        qtr_cycle,
  input  logic                               enable,
  input  logic                               rearm,
  input  logic [CANDIDATES-1:0]              event_valid,
  input  logic [CANDIDATES-1:0][3:0]         event_source,
  input  logic [CANDIDATES-1:0][6:0]         event_lag,
  input  logic [CANDIDATES-1:0][6:0]         event_row,
  input  logic [CANDIDATES-1:0][5:0]         event_fine,
  input  logic [CANDIDATES-1:0][1:0]         event_trio,
  input  logic [1:0]                         event_tag,
  output logic                               trig_valid,
  output logic [5:0]                         trig_pos,
  output logic [3:0]                         trig_src,
  output ozona_pkg::trig_event_t             trig_event,
  output logic                               trig_disarm,
  output logic                               fire,
  output logic [1:0]                         fire_tag,
  output logic [3:0]                         pending_tags
);

  localparam int SLOTS = 1 << SLOT_BITS;
  localparam logic [6:0] RELEASE_LAG = 7'(ozona_pkg::TRIG_LATENCY - 1);

  // waiting events
  logic [SLOTS-1:0]         slot_valid;
  logic [SLOTS-1:0][6:0]    slot_row;
  logic [SLOTS-1:0][5:0]    slot_fine;
  logic [SLOTS-1:0][3:0]    slot_source;
  logic [SLOTS-1:0][1:0]    slot_trio;
  logic [SLOTS-1:0][1:0]    slot_tag;

  // slot due in this cycle
  logic [6:0]               due_row;
  logic [SLOT_BITS-1:0]     due_slot;
  logic                     due_hit;

  assign due_row = qtr_cycle[6:0] - RELEASE_LAG;
  assign due_slot = due_row[SLOT_BITS-1:0];
  assign due_hit = slot_valid[due_slot] && slot_row[due_slot] == due_row;

  // event due now without a slot
  logic                     direct_hit;
  logic [3:0]               direct_source;
  logic [5:0]               direct_fine;
  logic [1:0]               direct_trio;

  always_comb begin
    direct_hit = 1'b0;
    direct_source = 4'd0;
    direct_fine = 6'd0;
    direct_trio = 2'd0;
    for (int candidate = CANDIDATES - 1; candidate >= 0; candidate--) begin
      if (event_valid[candidate] && event_lag[candidate] == RELEASE_LAG) begin
        direct_hit = 1'b1;
        direct_source = event_source[candidate];
        direct_fine = event_fine[candidate];
        direct_trio = event_trio[candidate];
      end
    end
  end

  // release
  logic                     disarmed;
  logic                     release_now;
  logic [3:0]               release_source;
  logic [5:0]               release_fine;
  logic [1:0]               release_trio;

  assign release_now = !flush && (due_hit || direct_hit);
  assign release_source = due_hit ? slot_source[due_slot] : direct_source;
  assign release_fine = due_hit ? slot_fine[due_slot] : direct_fine;
  assign release_trio = due_hit ? slot_trio[due_slot] : direct_trio;
  assign fire = release_now && enable && !disarmed;
  assign fire_tag = due_hit ? slot_tag[due_slot] : event_tag;

  // first early event per slot
  logic [SLOTS-1:0]         insert;
  logic [SLOTS-1:0][3:0]    insert_candidate;

  always_comb begin
    insert = '0;
    insert_candidate = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int candidate = CANDIDATES - 1; candidate >= 0; candidate--) begin
        if (event_valid[candidate] && event_lag[candidate] < RELEASE_LAG
            && event_row[candidate][SLOT_BITS-1:0] == SLOT_BITS'(slot)) begin
          insert[slot] = 1'b1;
          insert_candidate[slot] = 4'(candidate);
        end
      end
    end
  end

  // slot registers
  logic [SLOTS-1:0]         slot_free;
  logic [SLOTS-1:0]         slot_clash;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_free[slot] = !slot_valid[slot] || (due_hit && due_slot == SLOT_BITS'(slot));
      slot_clash[slot] = insert[slot] && !slot_free[slot]
                         && slot_row[slot] != event_row[insert_candidate[slot]];
    end
  end

  always_ff @(posedge clk_qtr) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (insert[slot] && slot_free[slot]) begin
        slot_row[slot] <= event_row[insert_candidate[slot]];
        slot_fine[slot] <= event_fine[insert_candidate[slot]];
        slot_source[slot] <= event_source[insert_candidate[slot]];
        slot_trio[slot] <= event_trio[insert_candidate[slot]];
        slot_tag[slot] <= event_tag;
      end
    end
  end

  always_ff @(posedge clk_qtr) begin
    if (rst_qtr || flush) begin
      slot_valid <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (insert[slot] && slot_free[slot]) begin
          slot_valid[slot] <= 1'b1;
        end else if (due_hit && due_slot == SLOT_BITS'(slot)) begin
          slot_valid[slot] <= 1'b0;
        end
      end
    end
  end

  // tags still waiting
  always_comb begin
    pending_tags = 4'd0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (slot_valid[slot]) begin
        pending_tags[slot_tag[slot]] = 1'b1;
      end
    end
  end

  // output registers
  always_ff @(posedge clk_qtr) begin
    if (rst_qtr) begin
      trig_valid <= 1'b0;
      trig_pos <= 6'd0;
      trig_src <= 4'd0;
      trig_event <= '0;
      trig_disarm <= 1'b0;
      disarmed <= 1'b0;
    end else begin
      trig_valid <= fire;
      trig_disarm <= fire && !rearm;
      trig_event.fire <= fire;
      if (fire) begin
        trig_pos <= release_fine;
        trig_src <= release_source;
        trig_event.trio <= release_trio;
        trig_event.source <= release_source;
        trig_event.fine <= release_fine;
        trig_event.cycle <= qtr_cycle - 58'(RELEASE_LAG);
      end
      if (!enable) begin
        disarmed <= 1'b0;
      end else if (fire && !rearm) begin
        disarmed <= 1'b1;
      end
    end
  end

  // checks
  logic [CANDIDATES-1:0] late;

  always_comb begin
    for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
      late[candidate] = event_valid[candidate] && !flush && event_lag[candidate] > RELEASE_LAG;
    end
  end

  event_too_late: assert property (@(posedge clk_qtr) disable iff (rst_qtr) late == '0);
  event_slot_clash: assert property (@(posedge clk_qtr) disable iff (rst_qtr || flush) slot_clash == '0);

endmodule
