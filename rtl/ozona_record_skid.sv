// Record stream port. rec_ready is registered before use, so a record known to have moved at the
// last edge is taken off combinationally: the port shows the next entry in the cycle after a move,
// and the buffer shifts at the next edge. Three entries let the stream send a record every cycle,
// because a memory read issued now lands two edges later and the move at the next edge is unknown.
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

  localparam int DEPTH = 3;

  logic [DEPTH-1:0]        entry_valid;
  logic [DEPTH-1:0][127:0] entry_data;
  logic [DEPTH-1:0]        entry_bank;
  logic [DEPTH-1:0]        entry_last;
  logic                    ready_seen;
  logic                    valid_shown;
  logic                    moved;
  logic [DEPTH-1:0]        kept_valid;
  logic [DEPTH-1:0][127:0] kept_data;
  logic [DEPTH-1:0]        kept_bank;
  logic [DEPTH-1:0]        kept_last;
  logic [1:0]              kept_count;

  // The record shown in the last cycle moved at the last edge.
  assign moved = ready_seen && valid_shown;

  // entries left after the move
  always_comb begin
    kept_valid = entry_valid;
    kept_data = entry_data;
    kept_bank = entry_bank;
    kept_last = entry_last;
    if (moved) begin
      kept_valid = {1'b0, entry_valid[DEPTH-1:1]};
      kept_data = {128'd0, entry_data[DEPTH-1:1]};
      kept_bank = {1'b0, entry_bank[DEPTH-1:1]};
      kept_last = {1'b0, entry_last[DEPTH-1:1]};
    end
  end

  // The entries fill from 0 upward, so the count is the number of valid ones.
  always_comb begin
    kept_count = 2'd0;
    for (int index = 0; index < DEPTH; index++) begin
      kept_count = kept_count + 2'(kept_valid[index]);
    end
  end

  // The data reads 0 while no record is shown.
  assign rec_valid = kept_valid[0] && !rst_qtr;
  assign rec_data = kept_data[0] & {128{rec_valid}};
  assign drained = moved && entry_last[0];
  assign drained_bank = entry_bank[0];

  // A read issued now is pushed one cycle later, so it must fit beside what is kept and pushed.
  assign room = (3'(kept_count) + 3'(push)) < 3'(DEPTH);

  always_ff @(posedge clk_qtr) begin
    if (rst_qtr) begin
      ready_seen <= 1'b0;
      valid_shown <= 1'b0;
      entry_valid <= '0;
      entry_bank <= '0;
      entry_last <= '0;
    end else begin
      ready_seen <= rec_ready;
      valid_shown <= rec_valid;
      entry_valid <= kept_valid;
      entry_bank <= kept_bank;
      entry_last <= kept_last;
      if (push) begin
        entry_valid[kept_count] <= 1'b1;
        entry_bank[kept_count] <= push_bank;
        entry_last[kept_count] <= push_last;
      end
    end
  end

  // record data needs no reset
  always_ff @(posedge clk_qtr) begin
    entry_data <= kept_data;
    if (push) begin
      entry_data[kept_count] <= push_data;
    end
  end

endmodule
