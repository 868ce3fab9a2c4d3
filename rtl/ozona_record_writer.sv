// Record writer: picks the bank that takes the next record, or drops the record
module ozona_record_writer (
  input  logic         record_valid,
  input  logic         enable,
  input  logic         flush,
  input  logic         fill_bank,
  input  logic [1:0]   writable,
  input  logic [1:0]   empty,
  input  logic [1:0]   filling,
  input  logic [1:0][8:0] count,
  output logic         target_valid,
  output logic         target_bank,
  output logic         write,
  output logic [7:0]   write_address,
  output logic         hand_over,
  output logic         dropped
);

  // The writer stays on its bank while it can take records, and moves to the other bank only
  // when that one is empty.
  always_comb begin
    if (writable[fill_bank]) begin
      target_valid = 1'b1;
      target_bank = fill_bank;
    end else if (empty[~fill_bank]) begin
      target_valid = 1'b1;
      target_bank = ~fill_bank;
    end else begin
      target_valid = 1'b0;
      target_bank = fill_bank;
    end
  end

  assign write = record_valid && enable && target_valid;
  assign write_address = count[target_bank][7:0];
  assign dropped = record_valid && enable && !target_valid;

  // A bank is handed over at its 256th record, or at a flush while it holds records.
  assign hand_over = target_valid
                     && ((write && count[target_bank] == 9'd255)
                         || (flush && (write || filling[target_bank])));

endmodule
