// Builds the 128-bit record of each packet. The packet's fields are collected while it runs,
// and the record moves to the output register one cycle after the packet ends, or at once
// when a new packet cuts it. record_valid is raised only when no trigger event of that packet
// waits for release, so that bit 120 is final. A packet that has ended waits while the output
// register still holds an earlier record. A packet that is cut by the next one cannot wait,
// and is dropped with an assertion if the register is still busy. That takes two packets
// ending within about four cycles, which bursts of a full header never do.
module ozona_record_builder (
  input  logic          clk_qtr,
  input  logic          rst_qtr,
  input  logic          start,
  input  logic          lost,
  input  logic [63:0]   sync_time,
  input  logic [1:0]    tag,
  input  logic          header_found,
  input  logic          header_short,
  input  logic [15:0]   h0,
  input  logic [15:0]   h1,
  input  logic          copies_differ,
  input  logic [2:0]    bad_copies,
  input  logic          header_complete,
  input  logic          header_code_error,
  input  logic          footer_here,
  input  logic [15:0]   footer,
  input  logic          payload_code_error,
  input  logic [15:0]   payload_crc,
  input  logic          fire,
  input  logic [1:0]    fire_tag,
  input  logic [3:0]    pending_tags,
  output logic          record_valid,
  output logic [127:0]  record_data
);

  // packet being collected
  logic         packet_valid;
  logic         packet_done;
  logic         packet_truncated;
  logic [1:0]   packet_tag;
  logic [63:0]  packet_time;
  logic         packet_found;
  logic         packet_short;
  logic [15:0]  packet_h0;
  logic [15:0]  packet_h1;
  logic         packet_differ;
  logic [2:0]   packet_bad;
  logic         packet_footer_seen;
  logic [15:0]  packet_footer;
  logic         packet_code_error;
  logic         packet_triggered;

  // end of the packet
  logic         normal_end;

  assign normal_end = header_found && (header_short ? header_complete : footer_here);

  // output register
  logic         held_valid;
  logic         held_sent;
  logic [1:0]   held_tag;
  logic         held_free;
  logic         send;

  assign held_free = !held_valid || held_sent;
  assign send = held_valid && !held_sent && !pending_tags[held_tag];

  // record of the closing packet
  logic         close;
  logic         overflow;
  logic         close_truncated;
  logic         close_crc_good;
  logic         close_triggered;
  logic [127:0] close_record;

  assign close = packet_valid && (packet_done || start) && held_free;
  assign overflow = packet_valid && start && !held_free;
  assign close_truncated = packet_truncated || !packet_done;
  assign close_crc_good = !close_truncated && (packet_short || payload_crc == packet_footer);
  assign close_triggered = packet_triggered || (fire && fire_tag == packet_tag);

  always_comb begin
    close_record = '0;
    close_record[63:0] = packet_time;
    close_record[79:64] = packet_found ? packet_h0 : 16'h0000;
    close_record[95:80] = packet_found ? packet_h1 : 16'h0000;
    close_record[111:96] = packet_footer_seen ? packet_footer : 16'h0000;
    close_record[112] = packet_found;
    close_record[113] = packet_differ;
    close_record[116:114] = packet_bad;
    close_record[117] = close_crc_good;
    close_record[118] = close_truncated;
    close_record[119] = packet_code_error;
    close_record[120] = close_triggered;
  end

  // collection
  logic collect;

  assign collect = start || (packet_valid && !packet_done);

  always_ff @(posedge clk_qtr) begin
    if (start) begin
      packet_tag <= tag;
      packet_time <= sync_time;
    end
    if (collect) begin
      packet_found <= header_found;
      packet_short <= header_short;
      packet_h0 <= h0;
      packet_h1 <= h1;
      packet_differ <= copies_differ;
      packet_bad <= bad_copies;
    end
    if (collect && footer_here && !header_short) begin
      packet_footer <= footer;
    end
  end

  always_ff @(posedge clk_qtr) begin
    if (rst_qtr) begin
      packet_valid <= 1'b0;
      packet_done <= 1'b0;
      packet_truncated <= 1'b0;
      packet_footer_seen <= 1'b0;
      packet_code_error <= 1'b0;
      packet_triggered <= 1'b0;
    end else if (start) begin
      packet_valid <= 1'b1;
      packet_done <= normal_end;
      packet_truncated <= 1'b0;
      packet_footer_seen <= normal_end && !header_short;
      packet_code_error <= header_code_error || payload_code_error;
      packet_triggered <= 1'b0;
    end else begin
      if (close) begin
        packet_valid <= 1'b0;
        packet_done <= 1'b0;
      end else if (collect) begin
        packet_done <= normal_end || lost;
        packet_truncated <= lost && !normal_end;
        packet_footer_seen <= normal_end && !header_short;
        packet_code_error <= packet_code_error || header_code_error || payload_code_error;
      end
      packet_triggered <= close_triggered;
    end
  end

  // held record
  always_ff @(posedge clk_qtr) begin
    if (close) begin
      record_data <= close_record;
      held_tag <= packet_tag;
    end else if (fire && fire_tag == held_tag && held_valid && !held_sent) begin
      record_data[120] <= 1'b1;
    end
  end

  always_ff @(posedge clk_qtr) begin
    if (rst_qtr) begin
      held_valid <= 1'b0;
      held_sent <= 1'b0;
      record_valid <= 1'b0;
    end else begin
      record_valid <= send;
      if (close) begin
        held_valid <= 1'b1;
        held_sent <= 1'b0;
      end else if (send) begin
        held_sent <= 1'b1;
      end else if (held_sent) begin
        held_valid <= 1'b0;
        held_sent <= 1'b0;
      end
    end
  end

  // checks
  record_lost: assert property (@(posedge clk_qtr) disable iff (rst_qtr) !overflow);

endmodule
