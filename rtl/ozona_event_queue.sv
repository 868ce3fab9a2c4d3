// Register queue of one trio's deskew events, written on clk_half and read on clk_qtr. One
// entry enters a clk_half cycle and up to two leave a clk_qtr cycle, the two halves of one
// row. The write pointer is a clk_half register and the read pointer a clk_qtr register;
// each side reads the other's pointer as a single-cycle path, since the clocks rise
// together. An entry is read only after the write pointer that covers it, which was loaded
// at the same edge as the entry, and its slot is written again only after the read pointer
// has passed it.
module ozona_event_queue #(
  parameter int DEPTH = 64,
  parameter int WIDTH = 19
) (
  input  logic                  clk_half,
  input  logic                  rst_half,
  input  logic                  push,
  input  logic [WIDTH-1:0]      push_entry,
  input  logic                  clk_qtr,
  input  logic                  rst_qtr,
  input  logic                  flush,
  input  logic [1:0]            pop_count,
  output logic [1:0]            head_valid,
  output logic [1:0][WIDTH-1:0] head_entry
);

  localparam int INDEX_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0]    entry [DEPTH];
  logic [INDEX_BITS:0] write_pointer;
  logic [INDEX_BITS:0] read_pointer;
  logic                full;

  // write side
  assign full = write_pointer - read_pointer == (INDEX_BITS + 1)'(DEPTH);

  always_ff @(posedge clk_half) begin
    if (push && !full) begin
      entry[write_pointer[INDEX_BITS-1:0]] <= push_entry;
    end
  end

  always_ff @(posedge clk_half) begin
    if (rst_half) begin
      write_pointer <= '0;
    end else if (push && !full) begin
      write_pointer <= write_pointer + 1'b1;
    end
  end

  // A full queue drops the newest entry, and the packets it belongs to are then lost. The
  // shortest packets back to back put about 57 entries in flight at the largest delay of 100
  // rows, and 32 entries lost packets from 60 rows on.
  queue_not_full: assert property (@(posedge clk_half) disable iff (rst_half) !(push && full))
    else $error("deskew event queue full, an entry was dropped");

  // Read side. The two heads are clk_qtr registers, loaded for the cycle's read pointer
  // after this cycle's pops. An entry of own cycle k is in the queue from the clk_half edge
  // in the middle of clk_qtr cycle k + 4, so the heads show it by cycle k + 5, ahead of its
  // read in cycle k + 6 or later. Entries alternate between two banks, so each head comes
  // from one bank.
  logic [INDEX_BITS:0]   next_read;
  logic [INDEX_BITS-1:0] even_index;
  logic [INDEX_BITS-1:0] odd_index;
  logic [WIDTH-1:0]      even_entry;
  logic [WIDTH-1:0]      odd_entry;

  assign next_read = flush ? write_pointer : read_pointer + (INDEX_BITS + 1)'(pop_count);
  assign even_index = INDEX_BITS'(next_read + 1'b1) & ~INDEX_BITS'(1);
  assign odd_index = INDEX_BITS'(next_read) | INDEX_BITS'(1);
  assign even_entry = entry[even_index];
  assign odd_entry = entry[odd_index];

  always_ff @(posedge clk_qtr) begin
    if (next_read[0]) begin
      head_entry[0] <= odd_entry;
      head_entry[1] <= even_entry;
    end else begin
      head_entry[0] <= even_entry;
      head_entry[1] <= odd_entry;
    end
  end

  always_ff @(posedge clk_qtr) begin
    if (rst_qtr) begin
      read_pointer <= '0;
      head_valid <= '0;
    end else begin
      read_pointer <= next_read;
      head_valid[0] <= write_pointer != next_read;
      head_valid[1] <= write_pointer - next_read > (INDEX_BITS + 1)'(1);
    end
  end

endmodule
