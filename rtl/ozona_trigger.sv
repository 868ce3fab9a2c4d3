// Trigger and record side of the decoder, on clk_qtr. Four register stages lie between
// merge_word and the trig_* outputs: the header parser and the payload window, the matchers,
// the release slots, and the output registers. Each packet also gives one record when it ends.
module ozona_trigger #(
  parameter int MATCHERS = 8
) (
  input  logic                                            clk_qtr,
  input  logic                                            rst_qtr,
  input  logic [57:0]                                     qtr_cycle,
  input  ozona_pkg::merge_word_t [8:0]                    merge_word,
  input  ozona_pkg::merge_start_t                         merge_start,
  input  logic                                            merge_lost,
  input  logic [1:0]                                      lanes,
  input  logic [2:0][6:0]                                 deskew_delay,
  input  ozona_pkg::trig_config_t                         trig_config,
  input  ozona_pkg::matcher_config_t [MATCHERS-1:0]       matcher_config,
  output logic                                            trig_valid,
  output logic [5:0]                                      trig_pos,
  output logic [3:0]                                      trig_src,
  output ozona_pkg::trig_event_t                          trig_event,
  output logic                                            trig_disarm,
  output logic                                            record_valid,
  output logic [127:0]                                    record_data
);

  localparam int POSITIONS = ozona_pkg::POSITIONS;
  localparam int COPIES = (MATCHERS + 3) / 4;
  localparam int CANDIDATES = POSITIONS + 1;

  // trios in use, by trio number 0 to 3
  logic [3:0] trio_used;

  always_comb begin
    case (lanes)
      2'd1: trio_used = 4'b0001;
      2'd2: trio_used = 4'b0011;
      default: trio_used = 4'b0111;
    endcase
  end

  // packet framing
  logic                  packet_open;
  logic [1:0]            packet_tag;
  logic                  packet_start;
  logic [1:0]            tag_now;
  logic [POSITIONS-1:0]  taken;
  logic [POSITIONS-1:0]  payload_taken;

  assign packet_start = merge_start.start;
  assign tag_now = packet_start ? packet_tag + 2'd1 : packet_tag;

  always_comb begin
    for (int position = 0; position < POSITIONS; position++) begin
      taken[position] = merge_word[position].valid && (packet_open || packet_start)
                        && trio_used[merge_word[position].trio];
      payload_taken[position] = taken[position] && !merge_word[position].header;
    end
  end

  always_ff @(posedge clk_qtr) begin
    if (rst_qtr) begin
      packet_open <= 1'b0;
      packet_tag <= 2'd0;
    end else begin
      packet_open <= packet_start || (packet_open && !merge_lost);
      packet_tag <= tag_now;
    end
  end

  // time base restart
  // A jump of qtr_cycle means the time base restarted under the words in flight, whose rows
  // then no longer give their aligned cycle. We drop their events for the three cycles they
  // take to pass the sequencer.
  logic [6:0]  qtr_previous;
  logic [1:0]  flush_count;
  logic        restart;
  logic        flush;

  assign restart = qtr_cycle[6:0] != qtr_previous + 7'd1;
  assign flush = restart || flush_count != 2'd0;

  always_ff @(posedge clk_qtr) begin
    qtr_previous <= qtr_cycle[6:0];
  end

  always_ff @(posedge clk_qtr) begin
    if (rst_qtr || restart) begin
      flush_count <= 2'd3;
    end else if (flush_count != 2'd0) begin
      flush_count <= flush_count - 2'd1;
    end
  end

  // stage 1 framing registers
  logic         start_r1;
  logic         lost_r1;
  logic [1:0]   tag_r1;
  logic [63:0]  sync_time_r1;

  always_ff @(posedge clk_qtr) begin
    if (packet_start) begin
      sync_time_r1 <= {merge_start.sync_cycle, merge_start.sync_fine};
    end
  end

  always_ff @(posedge clk_qtr) begin
    if (rst_qtr) begin
      start_r1 <= 1'b0;
      lost_r1 <= 1'b0;
      tag_r1 <= 2'd0;
    end else begin
      start_r1 <= packet_start;
      lost_r1 <= merge_lost;
      tag_r1 <= tag_now;
    end
  end

  // header parser
  logic         header_found;
  logic         header_chosen;
  logic         header_fresh;
  logic [15:0]  header_h0;
  logic [15:0]  header_h1;
  logic [15:0]  header_words;
  logic [1:0]   header_trio;
  logic [5:0]   header_fine;
  logic [6:0]   header_row;
  logic         copies_differ;
  logic [2:0]   bad_copies;
  logic         header_complete;
  logic         header_code_error;

  ozona_header_parser u_header_parser (
    .clk_qtr       (clk_qtr),
    .rst_qtr       (rst_qtr),
    .start         (packet_start),
    .finish        (merge_lost && packet_open && !packet_start),
    .taken         (taken),
    .merge_word    (merge_word),
    .trio_used     (trio_used[2:0]),
    .found         (header_found),
    .chosen        (header_chosen),
    .fresh         (header_fresh),
    .h0            (header_h0),
    .h1            (header_h1),
    .word_total    (header_words),
    .h2_trio       (header_trio),
    .h2_fine       (header_fine),
    .h2_row        (header_row),
    .copies_differ (copies_differ),
    .bad_copies    (bad_copies),
    .complete      (header_complete),
    .code_error    (header_code_error)
  );

  // payload window
  logic [COPIES-1:0][11:0][15:0]  window;
  logic [POSITIONS-1:0]           slot_payload;
  logic [3:0]                     payload_count;
  logic [3:0]                     payload_start;
  logic [16:0]                    first_index;
  logic [POSITIONS-1:0][5:0]      slot_fine;
  logic [POSITIONS-1:0][6:0]      slot_row;
  logic [POSITIONS-1:0][1:0]      slot_trio;
  logic [POSITIONS-1:0]           slot_code_error;

  ozona_payload_window #(.COPIES(COPIES)) u_payload_window (
    .clk_qtr         (clk_qtr),
    .rst_qtr         (rst_qtr),
    .start           (packet_start),
    .accept          (payload_taken),
    .merge_word      (merge_word),
    .window          (window),
    .slot_payload    (slot_payload),
    .slot_payload_count (payload_count),
    .payload_start   (payload_start),
    .first_index     (first_index),
    .slot_fine       (slot_fine),
    .slot_row        (slot_row),
    .slot_trio       (slot_trio),
    .slot_code_error (slot_code_error)
  );

  // payload word classes
  // The payload words of a packet are counted down from the header, which is always found
  // before its first payload word. footer_left is the number of payload words still to come
  // before the footer, and full_left the number before the odd byte or the footer, both at
  // the first payload position of this cycle. The word at position p is offset
  // p - payload_start from there, and each class is a small compare with that offset.
  logic                     long_packet;
  logic                     short_packet;
  logic signed [17:0]       footer_left;
  logic signed [17:0]       full_left;
  logic signed [17:0]       footer_left_next;
  logic signed [17:0]       full_left_next;
  logic signed [17:0]       footer_count;
  logic signed [17:0]       full_count;
  logic [POSITIONS-1:0]     window_valid;
  logic [POSITIONS-1:0]     in_packet;
  logic [POSITIONS-1:0]     crc_full_word;
  logic [POSITIONS-1:0]     crc_odd_byte;
  logic                     footer_here;
  logic [15:0]              footer_word;
  logic                     payload_code_error;

  assign long_packet = header_found && header_h0[13:8] >= 6'h10;
  assign short_packet = header_h0[13:8] < 6'h10;
  assign footer_left = header_chosen ? {2'b00, header_words} : footer_count;
  assign full_left = header_chosen ? {3'b000, header_h1[15:1]} : full_count;
  assign footer_left_next = footer_left - {14'd0, payload_count};
  assign full_left_next = full_left - {14'd0, payload_count};

  always_ff @(posedge clk_qtr) begin
    footer_count <= (footer_left_next < -18'sd16) ? -18'sd16 : footer_left_next;
    full_count <= (full_left_next < -18'sd16) ? -18'sd16 : full_left_next;
  end

  always_comb begin
    logic signed [17:0] offset;
    footer_here = 1'b0;
    footer_word = window[0][3];
    payload_code_error = 1'b0;
    for (int position = 0; position < POSITIONS; position++) begin
      offset = 18'(position) - {14'd0, payload_start};
      window_valid[position] = long_packet && slot_payload[position] && footer_left > offset
                               && (first_index >= 17'd3 || 18'(first_index[1:0]) + offset >= 18'sd3);
      in_packet[position] = slot_payload[position] && (!header_found || (long_packet && footer_left >= offset));
      crc_full_word[position] = long_packet && slot_payload[position] && full_left > offset;
      crc_odd_byte[position] = long_packet && header_h1[0] && slot_payload[position] && full_left == offset;
      if (long_packet && slot_payload[position] && footer_left == offset) begin
        footer_here = 1'b1;
        footer_word = window[0][3 + position];
      end
      if (in_packet[position] && slot_code_error[position]) begin
        payload_code_error = 1'b1;
      end
    end
  end

  // payload CRC
  logic [15:0] payload_crc;

  ozona_crc16_payload u_payload_crc (
    .clk_qtr    (clk_qtr),
    .rst_qtr    (rst_qtr),
    .start      (start_r1),
    .words      (window[0][11:3]),
    .full_word  (crc_full_word),
    .odd_byte   (crc_odd_byte),
    .crc        (payload_crc)
  );

  // matchers
  logic [MATCHERS-1:0]                   header_match;
  logic [MATCHERS-1:0][POSITIONS-1:0]    slot_match;

  for (genvar matcher = 0; matcher < MATCHERS; matcher++) begin : g_matcher
    ozona_matcher u_matcher (
      .clk_qtr      (clk_qtr),
      .rst_qtr      (rst_qtr),
      .settings     (matcher_config[matcher]),
      .window       (window[matcher / 4]),
      .window_valid (window_valid),
      .header_fresh (header_fresh),
      .header_key   ({header_h1, header_h0}),
      .header_match (header_match[matcher]),
      .slot_match   (slot_match[matcher])
    );
  end

  // stage 2 word registers
  logic [CANDIDATES-1:0][6:0]  candidate_row;
  logic [CANDIDATES-1:0][5:0]  candidate_fine;
  logic [CANDIDATES-1:0][1:0]  candidate_trio;
  logic [1:0]                  tag_r2;

  always_ff @(posedge clk_qtr) begin
    candidate_row[0] <= header_row;
    candidate_fine[0] <= header_fine;
    candidate_trio[0] <= header_trio;
    for (int slot = 0; slot < POSITIONS; slot++) begin
      candidate_row[slot + 1] <= slot_row[slot];
      candidate_fine[slot + 1] <= slot_fine[slot];
      candidate_trio[slot + 1] <= slot_trio[slot];
    end
  end

  always_ff @(posedge clk_qtr) begin
    if (rst_qtr) begin
      tag_r2 <= 2'd0;
    end else begin
      tag_r2 <= tag_r1;
    end
  end

  // candidates in packet order
  logic [CANDIDATES-1:0][MATCHERS-1:0] candidate_match;

  always_comb begin
    for (int matcher = 0; matcher < MATCHERS; matcher++) begin
      candidate_match[0][matcher] = header_match[matcher];
      for (int slot = 0; slot < POSITIONS; slot++) begin
        candidate_match[slot + 1][matcher] = slot_match[matcher][slot];
      end
    end
  end

  // sequencer
  logic [CANDIDATES-1:0]       event_valid;
  logic [CANDIDATES-1:0][3:0]  event_source;
  logic [CANDIDATES-1:0][6:0]  event_lag;

  ozona_sequencer #(
    .MATCHERS   (MATCHERS),
    .CANDIDATES (CANDIDATES)
  ) u_sequencer (
    .clk_qtr      (clk_qtr),
    .rst_qtr      (rst_qtr),
    .flush        (flush),
    .qtr_low      (qtr_cycle[6:0]),
    .trig_config  (trig_config),
    .match        (candidate_match),
    .row          (candidate_row),
    .event_valid  (event_valid),
    .event_source (event_source),
    .event_lag    (event_lag)
  );

  // release
  logic        fire;
  logic [1:0]  fire_tag;
  logic [3:0]  pending_tags;

  ozona_trigger_release #(.CANDIDATES(CANDIDATES)) u_release (
    .clk_qtr      (clk_qtr),
    .rst_qtr      (rst_qtr),
    .flush        (flush),
    .qtr_cycle    (qtr_cycle),
    .enable       (trig_config.enable),
    .rearm        (trig_config.rearm),
    .event_valid  (event_valid),
    .event_source (event_source),
    .event_lag    (event_lag),
    .event_row    (candidate_row),
    .event_fine   (candidate_fine),
    .event_trio   (candidate_trio),
    .event_tag    (tag_r2),
    .trig_valid   (trig_valid),
    .trig_pos     (trig_pos),
    .trig_src     (trig_src),
    .trig_event   (trig_event),
    .trig_disarm  (trig_disarm),
    .fire         (fire),
    .fire_tag     (fire_tag),
    .pending_tags (pending_tags)
  );

  // records
  ozona_record_builder u_record_builder (
    .clk_qtr            (clk_qtr),
    .rst_qtr            (rst_qtr),
    .start              (start_r1),
    .lost               (lost_r1),
    .sync_time          (sync_time_r1),
    .tag                (tag_r1),
    .header_found       (header_found),
    .header_short       (short_packet),
    .h0                 (header_h0),
    .h1                 (header_h1),
    .copies_differ      (copies_differ),
    .bad_copies         (bad_copies),
    .header_complete    (header_complete),
    .header_code_error  (header_code_error),
    .footer_here        (footer_here),
    .footer             (footer_word),
    .payload_code_error (payload_code_error),
    .payload_crc        (payload_crc),
    .fire               (fire),
    .fire_tag           (fire_tag),
    .pending_tags       (pending_tags),
    .record_valid       (record_valid),
    .record_data        (record_data)
  );

endmodule
