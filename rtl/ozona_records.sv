// Record table: two banks of 256 records, each bank two 256 x 64 memories (low and high half).
// The writer fills one bank while the reader streams or holds the other, so each memory pair
// serves exactly one of writer, stream and table at any time.
module ozona_records (
  input  logic                   clk_qtr,
  input  logic                   rst_qtr,
  input  logic                   record_valid,
  input  logic [127:0]           record_data,
  input  ozona_pkg::rec_config_t rec_config,
  // stream
  input  logic                   rec_ready,
  output logic                   rec_valid,
  output logic [127:0]           rec_data,
  // table reads
  input  logic                   table_read,
  input  logic                   table_bank,
  input  logic [7:0]             table_record,
  input  logic [1:0]             table_word,
  output logic                   table_done,
  output logic [31:0]            table_data,
  // status
  output logic [1:0][1:0]        bank_state,
  output logic                   fill_bank,
  output logic [1:0][8:0]        bank_count,
  output logic                   record_dropped,
  output logic                   record_written
);

  logic            target_valid;
  logic            target_bank;
  logic            write;
  logic [7:0]      write_address;
  logic            hand_over;
  logic            read_bank;
  logic [1:0]      writable;
  logic [1:0]      empty;
  logic [1:0]      filling;
  logic [1:0]      queued;
  logic            take_stream;
  logic            take_hold;
  logic            issue_done;
  logic            stream_read;
  logic            stream_bank;
  logic [7:0]      stream_address;
  logic            arriving;
  logic            arriving_bank;
  logic            arriving_last;
  logic            room;
  logic            drained;
  logic            drained_bank;
  logic [1:0][127:0] read_data;

  ozona_record_writer u_writer (
    .record_valid  (record_valid),
    .enable        (rec_config.enable),
    .flush         (rec_config.flush),
    .fill_bank     (fill_bank),
    .writable      (writable),
    .empty         (empty),
    .filling       (filling),
    .count         (bank_count),
    .target_valid  (target_valid),
    .target_bank   (target_bank),
    .write         (write),
    .write_address (write_address),
    .hand_over     (hand_over),
    .dropped       (record_dropped)
  );

  assign record_written = write;

  ozona_record_banks u_banks (
    .clk_qtr      (clk_qtr),
    .rst_qtr      (rst_qtr),
    .target_valid (target_valid),
    .target_bank  (target_bank),
    .write        (write),
    .hand_over    (hand_over),
    .take_stream  (take_stream),
    .take_hold    (take_hold),
    .issue_done   (issue_done),
    .drained      (drained),
    .drained_bank (drained_bank),
    .release_bank (rec_config.release_bank),
    .fill_bank    (fill_bank),
    .read_bank    (read_bank),
    .writable     (writable),
    .empty        (empty),
    .filling      (filling),
    .queued       (queued),
    .count        (bank_count),
    .status       (bank_state)
  );

  ozona_record_reader u_reader (
    .clk_qtr        (clk_qtr),
    .rst_qtr        (rst_qtr),
    .hold           (rec_config.hold),
    .read_bank      (read_bank),
    .queued         (queued),
    .count          (bank_count),
    .room           (room),
    .take_stream    (take_stream),
    .take_hold      (take_hold),
    .issue_done     (issue_done),
    .stream_read    (stream_read),
    .stream_bank    (stream_bank),
    .stream_address (stream_address),
    .arriving       (arriving),
    .arriving_bank  (arriving_bank),
    .arriving_last  (arriving_last),
    .table_read     (table_read),
    .table_bank     (table_bank),
    .table_word     (table_word),
    .read_data      (read_data),
    .table_done     (table_done),
    .table_data     (table_data)
  );

  ozona_record_skid u_skid (
    .clk_qtr      (clk_qtr),
    .rst_qtr      (rst_qtr),
    .push         (arriving),
    .push_data    (read_data[arriving_bank]),
    .push_bank    (arriving_bank),
    .push_last    (arriving_last),
    .room         (room),
    .drained      (drained),
    .drained_bank (drained_bank),
    .rec_ready    (rec_ready),
    .rec_valid    (rec_valid),
    .rec_data     (rec_data)
  );

  // memory ports
  logic [1:0]      ram_enable;
  logic [1:0]      ram_write;
  logic [1:0][7:0] ram_address;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      ram_write[bank] = write && target_bank == 1'(bank);
      ram_enable[bank] = ram_write[bank]
                         || (stream_read && stream_bank == 1'(bank))
                         || (table_read && table_bank == 1'(bank));
      if (ram_write[bank]) begin
        ram_address[bank] = write_address;
      end else if (stream_read && stream_bank == 1'(bank)) begin
        ram_address[bank] = stream_address;
      end else begin
        ram_address[bank] = table_record;
      end
    end
  end

  ozona_record_ram u_bank0_low (
    .clk        (clk_qtr),
    .enable     (ram_enable[0]),
    .write      (ram_write[0]),
    .address    (ram_address[0]),
    .write_data (record_data[63:0]),
    .read_data  (read_data[0][63:0])
  );

  ozona_record_ram u_bank0_high (
    .clk        (clk_qtr),
    .enable     (ram_enable[0]),
    .write      (ram_write[0]),
    .address    (ram_address[0]),
    .write_data (record_data[127:64]),
    .read_data  (read_data[0][127:64])
  );

  ozona_record_ram u_bank1_low (
    .clk        (clk_qtr),
    .enable     (ram_enable[1]),
    .write      (ram_write[1]),
    .address    (ram_address[1]),
    .write_data (record_data[63:0]),
    .read_data  (read_data[1][63:0])
  );

  ozona_record_ram u_bank1_high (
    .clk        (clk_qtr),
    .enable     (ram_enable[1]),
    .write      (ram_write[1]),
    .address    (ram_address[1]),
    .write_data (record_data[127:64]),
    .read_data  (read_data[1][127:64])
  );

endmodule
