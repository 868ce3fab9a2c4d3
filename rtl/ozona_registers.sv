// Configuration and status registers on clk_qtr. One access at a time comes from the bridge and is
// answered one cycle later, or after the record memory read for a table access. Reads of RC
// registers clear what they report at the edge that answers, and an event at that edge counts
// after the clear.
module ozona_registers #(
  parameter int MATCHERS = 8
) (
  input  logic                                 clk_qtr,
  input  logic                                 rst_qtr,
  // access from the bridge
  input  logic                                 access,
  input  logic                                 access_write,
  input  logic [15:0]                          access_address,
  input  logic [31:0]                          access_data,
  output logic                                 access_done,
  output logic                                 access_error,
  output logic [31:0]                          access_read_data,
  // settings
  output ozona_pkg::acq_config_t               acq_config,
  output logic [2:0]                           trio_enable,
  output ozona_pkg::trig_config_t              trig_config,
  output ozona_pkg::matcher_config_t [MATCHERS-1:0] matcher_config,
  output ozona_pkg::rec_config_t               rec_config,
  output logic                                 loss_clear,
  // status
  input  ozona_pkg::deskew_status_t            deskew_status,
  input  ozona_pkg::trig_event_t               trig_event,
  input  logic                                 trig_disarm,
  input  logic [2:0][7:0]                      loss_count,
  input  logic [3:0]                           realign_events,
  input  logic [1:0][1:0]                      bank_state,
  input  logic                                 fill_bank,
  input  logic [1:0][8:0]                      bank_count,
  input  logic                                 record_dropped,
  input  logic                                 record_written,
  // record table
  output logic                                 table_read,
  output logic                                 table_bank,
  output logic [7:0]                           table_record,
  output logic [1:0]                           table_word,
  input  logic                                 table_done,
  input  logic [31:0]                          table_data
);

  import ozona_pkg::*;

  localparam logic [31:0] BLOCK_ID = 32'h4F5A_0100;
  localparam logic [1:0] BANK_HELD = 2'd3;

  // register addresses (word index below 0x80)
  localparam logic [4:0] INDEX_ID = 5'h00;
  localparam logic [4:0] INDEX_CTRL = 5'h01;
  localparam logic [4:0] INDEX_DESKEW_SET = 5'h02;
  localparam logic [4:0] INDEX_DESKEW_STATUS = 5'h03;
  localparam logic [4:0] INDEX_ACQ_QUIET = 5'h04;
  localparam logic [4:0] INDEX_TRIG_CTRL = 5'h05;
  localparam logic [4:0] INDEX_TRIG_SETS = 5'h06;
  localparam logic [4:0] INDEX_TRIG_TIMEOUT = 5'h07;
  localparam logic [4:0] INDEX_TRIG_INFO = 5'h08;
  localparam logic [4:0] INDEX_TRIG_TIME = 5'h09;
  localparam logic [4:0] INDEX_REC_STATUS = 5'h0A;
  localparam logic [4:0] INDEX_REC_COUNT = 5'h0B;
  localparam logic [4:0] INDEX_REC_RELEASE = 5'h0C;
  localparam logic [4:0] INDEX_OVERFLOW = 5'h0D;
  localparam logic [4:0] INDEX_SYNC_LOSS = 5'h0E;
  localparam logic [4:0] INDEX_PACKETS = 5'h0F;
  localparam logic [4:0] INDEX_REALIGN = 5'h10;

  // address decode
  logic       is_base;
  logic [4:0] base_index;
  logic       is_matcher;
  logic [6:0] matcher_slot;
  logic [3:0] matcher_index;
  logic [2:0] matcher_field;
  logic       is_table;
  logic       held_bank;
  logic       mapped;
  logic       bad_access;

  // word alignment is checked on the hclk side
  logic unused_address;

  assign unused_address = ^access_address[1:0];
  assign base_index = access_address[6:2];
  assign is_base = (access_address[15:7] == 9'd0) && (base_index <= INDEX_REALIGN);

  assign matcher_slot = access_address[11:5];
  assign matcher_index = 4'(matcher_slot - 7'd8);
  assign matcher_field = access_address[4:2];
  assign is_matcher = (access_address[15:12] == 4'd0) && (matcher_slot >= 7'd8)
                      && (matcher_slot < 7'(8 + MATCHERS)) && (matcher_field <= 3'd4);

  assign is_table = (access_address[15:13] == 3'b100);
  assign held_bank = (bank_state[access_address[12]] == BANK_HELD);

  assign mapped = is_base || is_matcher || is_table;
  assign bad_access = !mapped || (is_table && (access_write || !held_bank));

  logic register_write;
  logic register_read;
  logic base_write;
  logic base_read;

  assign register_write = access && access_write && !bad_access;
  assign register_read = access && !access_write && !bad_access;
  assign base_write = register_write && is_base;
  assign base_read = register_read && is_base;

  // settings registers
  logic        acq_enable;
  logic        deskew_program;
  logic        rec_enable;
  logic        rec_hold;
  logic [1:0]  lanes;
  logic [2:0][6:0] deskew_set;
  logic [7:0]  acq_quiet;
  logic        trig_enable;
  logic        trig_rearm;
  logic        trig_sequence;
  logic [11:0] set_a;
  logic [11:0] set_b;
  logic [23:0] trig_timeout;
  logic        deskew_restart;
  logic        flush;
  logic [1:0]  release_bank;

  always_ff @(posedge clk_qtr) begin
    if (rst_qtr) begin
      acq_enable <= 1'b1;
      deskew_program <= 1'b1;
      rec_enable <= 1'b1;
      rec_hold <= 1'b0;
      lanes <= 2'd3;
      deskew_set <= '0;
      acq_quiet <= 8'd72;
      trig_enable <= 1'b0;
      trig_rearm <= 1'b0;
      trig_sequence <= 1'b0;
      set_a <= 12'd0;
      set_b <= 12'd0;
      trig_timeout <= 24'd0;
      deskew_restart <= 1'b0;
      flush <= 1'b0;
      release_bank <= 2'd0;
    end else begin
      deskew_restart <= 1'b0;
      flush <= 1'b0;
      release_bank <= 2'd0;

      // A disarm from a trigger gives way to a write of TRIG_CTRL in the same cycle.
      if (trig_disarm) begin
        trig_enable <= 1'b0;
      end

      if (base_write) begin
        case (base_index)
          INDEX_CTRL: begin
            acq_enable <= access_data[0];
            deskew_program <= access_data[1];
            deskew_restart <= access_data[2];
            rec_enable <= access_data[3];
            rec_hold <= access_data[4];
            flush <= access_data[5];
            lanes <= access_data[9:8];
          end
          INDEX_DESKEW_SET: begin
            deskew_set[0] <= access_data[6:0];
            deskew_set[1] <= access_data[14:8];
            deskew_set[2] <= access_data[22:16];
          end
          INDEX_ACQ_QUIET: begin
            acq_quiet <= access_data[7:0];
          end
          INDEX_TRIG_CTRL: begin
            trig_enable <= access_data[0];
            trig_rearm <= access_data[1];
            trig_sequence <= access_data[2];
          end
          INDEX_TRIG_SETS: begin
            set_a <= access_data[11:0];
            set_b <= access_data[27:16];
          end
          INDEX_TRIG_TIMEOUT: begin
            trig_timeout <= access_data[23:0];
          end
          INDEX_REC_RELEASE: begin
            release_bank <= access_data[1:0];
          end
          default: begin
          end
        endcase
      end
    end
  end

  // matcher settings
  logic [MATCHERS-1:0][1:0]  match_mode;
  logic [MATCHERS-1:0][63:0] match_value;
  logic [MATCHERS-1:0][63:0] match_mask;

  always_ff @(posedge clk_qtr) begin
    if (rst_qtr) begin
      match_mode <= '0;
      match_value <= '0;
      match_mask <= '0;
    end else if (register_write && is_matcher) begin
      case (matcher_field)
        3'd0: match_mode[matcher_index] <= access_data[1:0];
        3'd1: match_value[matcher_index][31:0] <= access_data;
        3'd2: match_value[matcher_index][63:32] <= access_data;
        3'd3: match_mask[matcher_index][31:0] <= access_data;
        default: match_mask[matcher_index][63:32] <= access_data;
      endcase
    end
  end

  // settings out
  logic [1:0] lanes_used;

  assign lanes_used = (lanes == 2'd0) ? 2'd3 : lanes;

  always_ff @(posedge clk_qtr) begin
    if (rst_qtr) begin
      trio_enable <= 3'b111;
    end else begin
      trio_enable[0] <= acq_enable;
      trio_enable[1] <= acq_enable && (lanes_used >= 2'd2);
      trio_enable[2] <= acq_enable && (lanes_used == 2'd3);
    end
  end

  assign acq_config.acq_enable = acq_enable;
  assign acq_config.lanes = lanes;
  assign acq_config.deskew_program = deskew_program;
  assign acq_config.deskew_delay = deskew_set;
  assign acq_config.deskew_restart = deskew_restart;
  assign acq_config.acq_quiet = acq_quiet;

  // fields in declaration order: enable, rearm, sequence, set_a, set_b, timeout
  assign trig_config = {trig_enable, trig_rearm, trig_sequence, set_a, set_b, trig_timeout};

  always_comb begin
    for (int m = 0; m < MATCHERS; m++) begin
      matcher_config[m].mode = match_mode[m];
      matcher_config[m].value = match_value[m];
      matcher_config[m].mask = match_mask[m];
    end
  end

  assign rec_config.enable = rec_enable;
  assign rec_config.hold = rec_hold;
  assign rec_config.flush = flush;
  assign rec_config.release_bank = release_bank;

  // status registers
  logic        read_trig_info;
  logic        read_overflow;
  logic        read_sync_loss;
  logic        read_realign;

  assign read_trig_info = base_read && (base_index == INDEX_TRIG_INFO);
  assign read_overflow = base_read && (base_index == INDEX_OVERFLOW);
  assign read_sync_loss = base_read && (base_index == INDEX_SYNC_LOSS);
  assign read_realign = base_read && (base_index == INDEX_REALIGN);

  logic        out_of_range;
  logic        align_error;
  logic        info_valid;
  logic        info_overrun;
  logic [1:0]  info_trio;
  logic [3:0]  info_source;
  logic [5:0]  info_fine;
  logic [6:0]  info_delay;
  logic [31:0] info_time;
  logic        info_free;
  logic [15:0] overflow_count;
  logic [31:0] packet_count;
  logic [7:0]  realign_count;
  logic [8:0]  realign_sum;
  logic [2:0][7:0] loss_seen;

  logic [6:0]  trio_delay;

  assign info_free = !info_valid || read_trig_info;

  always_comb begin
    case (trig_event.trio)
      2'd0: trio_delay = deskew_status.delay[0];
      2'd1: trio_delay = deskew_status.delay[1];
      2'd2: trio_delay = deskew_status.delay[2];
      default: trio_delay = 7'd0;
    endcase
  end
  assign realign_sum = (read_realign ? 9'd0 : {1'b0, realign_count}) + {5'd0, realign_events};

  always_ff @(posedge clk_qtr) begin
    if (rst_qtr) begin
      out_of_range <= 1'b0;
      align_error <= 1'b0;
      info_valid <= 1'b0;
      info_overrun <= 1'b0;
      info_trio <= 2'd0;
      info_source <= 4'd0;
      info_fine <= 6'd0;
      info_delay <= 7'd0;
      info_time <= 32'd0;
      overflow_count <= 16'd0;
      packet_count <= 32'd0;
      realign_count <= 8'd0;
      loss_seen <= '0;
      loss_clear <= 1'b0;
    end else begin
      if (deskew_status.out_of_range) begin
        out_of_range <= 1'b1;
      end
      if (deskew_status.align_error) begin
        align_error <= 1'b1;
      end

      if (read_trig_info) begin
        info_valid <= 1'b0;
        info_overrun <= 1'b0;
      end
      if (trig_event.fire) begin
        if (info_free) begin
          info_valid <= 1'b1;
          info_overrun <= 1'b0;
          info_trio <= trig_event.trio;
          info_source <= trig_event.source;
          info_fine <= trig_event.fine;
          info_delay <= trio_delay;
          info_time <= trig_event.cycle[31:0];
        end else begin
          info_overrun <= 1'b1;
        end
      end

      if (read_overflow) begin
        overflow_count <= {15'd0, record_dropped};
      end else if (record_dropped && overflow_count != 16'hFFFF) begin
        overflow_count <= overflow_count + 16'd1;
      end

      if (record_written) begin
        packet_count <= packet_count + 32'd1;
      end

      realign_count <= realign_sum[8] ? 8'hFF : realign_sum[7:0];

      loss_seen <= loss_count;
      loss_clear <= read_sync_loss;
    end
  end

  // read data
  logic [31:0] base_data;

  always_comb begin
    base_data = 32'd0;
    case (base_index)
      INDEX_ID: base_data = BLOCK_ID;
      INDEX_CTRL: begin
        base_data[0] = acq_enable;
        base_data[1] = deskew_program;
        base_data[3] = rec_enable;
        base_data[4] = rec_hold;
        base_data[9:8] = lanes;
      end
      INDEX_DESKEW_SET: begin
        base_data[6:0] = deskew_set[0];
        base_data[14:8] = deskew_set[1];
        base_data[22:16] = deskew_set[2];
      end
      INDEX_DESKEW_STATUS: begin
        base_data[6:0] = deskew_status.delay[0];
        base_data[14:8] = deskew_status.delay[1];
        base_data[22:16] = deskew_status.delay[2];
        base_data[24] = deskew_status.locked;
        base_data[25] = out_of_range;
        base_data[26] = align_error;
      end
      INDEX_ACQ_QUIET: base_data[7:0] = acq_quiet;
      INDEX_TRIG_CTRL: base_data[2:0] = {trig_sequence, trig_rearm, trig_enable};
      INDEX_TRIG_SETS: begin
        base_data[11:0] = set_a;
        base_data[27:16] = set_b;
      end
      INDEX_TRIG_TIMEOUT: base_data[23:0] = trig_timeout;
      INDEX_TRIG_INFO: begin
        base_data[0] = info_valid;
        base_data[1] = info_overrun;
        base_data[3:2] = info_trio;
        base_data[7:4] = info_source;
        base_data[13:8] = info_fine;
        base_data[22:16] = info_delay;
      end
      INDEX_TRIG_TIME: base_data = info_time;
      INDEX_REC_STATUS: base_data[4:0] = {fill_bank, bank_state[1], bank_state[0]};
      INDEX_REC_COUNT: begin
        base_data[8:0] = bank_count[0];
        base_data[24:16] = bank_count[1];
      end
      INDEX_OVERFLOW: base_data[15:0] = overflow_count;
      INDEX_SYNC_LOSS: base_data[23:0] = {loss_seen[2], loss_seen[1], loss_seen[0]};
      INDEX_PACKETS: base_data = packet_count;
      INDEX_REALIGN: base_data[7:0] = realign_count;
      default: base_data = 32'd0;
    endcase
  end

  logic [31:0] matcher_data;

  always_comb begin
    case (matcher_field)
      3'd0: matcher_data = {30'd0, match_mode[matcher_index]};
      3'd1: matcher_data = match_value[matcher_index][31:0];
      3'd2: matcher_data = match_value[matcher_index][63:32];
      3'd3: matcher_data = match_mask[matcher_index][31:0];
      default: matcher_data = match_mask[matcher_index][63:32];
    endcase
  end

  // answer
  logic table_wait;

  always_ff @(posedge clk_qtr) begin
    if (rst_qtr) begin
      access_done <= 1'b0;
      access_error <= 1'b0;
      access_read_data <= 32'd0;
      table_read <= 1'b0;
      table_wait <= 1'b0;
      table_bank <= 1'b0;
      table_record <= 8'd0;
      table_word <= 2'd0;
    end else begin
      access_done <= 1'b0;
      table_read <= 1'b0;
      if (access) begin
        if (register_read && is_table) begin
          table_read <= 1'b1;
          table_wait <= 1'b1;
          table_bank <= access_address[12];
          table_record <= access_address[11:4];
          table_word <= access_address[3:2];
        end else begin
          access_done <= 1'b1;
          access_error <= bad_access;
          if (register_read && is_base) begin
            access_read_data <= base_data;
          end else if (register_read && is_matcher) begin
            access_read_data <= matcher_data;
          end else begin
            access_read_data <= 32'd0;
          end
        end
      end else if (table_wait && table_done) begin
        table_wait <= 1'b0;
        access_done <= 1'b1;
        access_error <= 1'b0;
        access_read_data <= table_data;
      end
    end
  end

endmodule
