// Record stream port. rec_ready is registered before use, so a record known to have moved at the
// last edge is taken off combinationally: the port shows the second entry in the cycle after a
// move, and the two-entry buffer shifts at the next edge.
module ozona_record_skid (
  input  logic         clk_qtr,
  input  logic         rst_qtr,
  input  logic         push,
  input  logic [127:0] push_data,
  input  logic         push_bank,
  input  logic         push_last,
  output logic         room,
  output logic         drained,
  output logic         drained_bank,
  input  logic         rec_ready,
  output logic         rec_valid,
  output logic [127:0] rec_data
);

  logic [1:0]        entry_valid;
  logic [1:0][127:0] entry_data;
  logic [1:0]        entry_bank;
  logic [1:0]        entry_last;
  logic              ready_seen;
  logic              valid_shown;
  logic              moved;
  logic [1:0]        kept;

  // The record shown in the last cycle moved at the last edge.
  assign moved = ready_seen && valid_shown;

  // The data reads 0 while no record is shown.
  assign rec_valid = (moved ? entry_valid[1] : entry_valid[0]) && !rst_qtr;
  assign rec_data = (moved ? entry_data[1] : entry_data[0]) & {128{rec_valid}};
  assign drained = moved && entry_last[0];
  assign drained_bank = entry_bank[0];

  always_comb begin
    kept = entry_valid;
    if (moved) begin
      kept = {1'b0, entry_valid[1]};
    end
  end

  // A read issued now is pushed one cycle later, so it must fit beside what is kept and pushed.
  assign room = (kept == 2'b00) || (kept == 2'b01 && !push);

  always_ff @(posedge clk_qtr) begin
    if (rst_qtr) begin
      ready_seen <= 1'b0;
      valid_shown <= 1'b0;
      entry_valid <= 2'b00;
      entry_bank <= 2'b00;
      entry_last <= 2'b00;
    end else begin
      ready_seen <= rec_ready;
      valid_shown <= rec_valid;
      entry_valid <= kept;
      entry_bank <= moved ? {1'b0, entry_bank[1]} : entry_bank;
      entry_last <= moved ? {1'b0, entry_last[1]} : entry_last;
      if (push) begin
        if (kept[0]) begin
          entry_valid[1] <= 1'b1;
          entry_bank[1] <= push_bank;
          entry_last[1] <= push_last;
        end else begin
          entry_valid[0] <= 1'b1;
          entry_bank[0] <= push_bank;
          entry_last[0] <= push_last;
        end
      end
    end
  end

  // record data needs no reset
  always_ff @(posedge clk_qtr) begin
    if (moved) begin
      entry_data[0] <= entry_data[1];
    end
    if (push) begin
      if (kept[0]) begin
        entry_data[1] <= push_data;
      end else begin
        entry_data[0] <= push_data;
      end
    end
  end

endmodule
