// Record reader. A queued bank is either streamed in write order, one memory read whenever the
// stream buffer has room, or held for table reads when rec_hold is set as it is taken.
module ozona_record_reader (
  input  logic            clk_qtr,
  input  logic            rst_qtr,
  input  logic            hold,
  input  logic            read_bank,
  input  logic [1:0]      queued,
  input  logic [1:0][8:0] count,
  input  logic            room,
  // bank control
  output logic            take_stream,
  output logic            take_hold,
  output logic            issue_done,
  // stream reads
  output logic            stream_read,
  output logic            stream_bank,
  output logic [7:0]      stream_address,
  output logic            arriving,
  output logic            arriving_bank,
  output logic            arriving_last,
  // table reads
  input  logic            table_read,
  input  logic            table_bank,
  input  logic [1:0]      table_word,
  input  logic [1:0][127:0] read_data,
  output logic            table_done,
  output logic [31:0]     table_data
);

  logic       streaming;
  logic [7:0] last_address;
  logic       last_read;

  assign take_stream = !streaming && queued[read_bank] && !hold;
  assign take_hold = !streaming && queued[read_bank] && hold;
  assign stream_read = streaming && room;
  assign last_read = stream_address == last_address;
  assign issue_done = stream_read && last_read;

  always_ff @(posedge clk_qtr) begin
    if (rst_qtr) begin
      streaming <= 1'b0;
      stream_bank <= 1'b0;
      stream_address <= 8'd0;
      last_address <= 8'd0;
      arriving <= 1'b0;
      arriving_bank <= 1'b0;
      arriving_last <= 1'b0;
    end else begin
      arriving <= stream_read;
      arriving_bank <= stream_bank;
      arriving_last <= issue_done;
      if (take_stream) begin
        streaming <= 1'b1;
        stream_bank <= read_bank;
        stream_address <= 8'd0;
        last_address <= 8'(count[read_bank] - 9'd1);
      end else if (stream_read) begin
        stream_address <= stream_address + 8'd1;
        if (last_read) begin
          streaming <= 1'b0;
        end
      end
    end
  end

  // table reads: the memory answers one cycle after the address
  logic       table_pending;
  logic       table_pending_bank;
  logic [1:0] table_pending_word;

  always_ff @(posedge clk_qtr) begin
    if (rst_qtr) begin
      table_pending <= 1'b0;
      table_pending_bank <= 1'b0;
      table_pending_word <= 2'd0;
      table_done <= 1'b0;
      table_data <= 32'd0;
    end else begin
      table_pending <= table_read;
      table_pending_bank <= table_bank;
      table_pending_word <= table_word;
      table_done <= table_pending;
      if (table_pending) begin
        table_data <= read_data[table_pending_bank][32 * table_pending_word +: 32];
      end
    end
  end

endmodule
