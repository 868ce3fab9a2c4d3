// Record bank control. Each bank goes empty, filling, queued, then streaming or held, and back to
// empty when its last record has left the stream or software releases it. The reader takes the
// queued banks in the order they filled, which alternates between the two.
module ozona_record_banks (
  input  logic            clk_qtr,
  input  logic            rst_qtr,
  // writer
  input  logic            target_valid,
  input  logic            target_bank,
  input  logic            write,
  input  logic            hand_over,
  // reader
  input  logic            take_stream,
  input  logic            take_hold,
  input  logic            issue_done,
  input  logic            drained,
  input  logic            drained_bank,
  input  logic [1:0]      release_bank,
  // state
  output logic            fill_bank,
  output logic            read_bank,
  output logic [1:0]      writable,
  output logic [1:0]      empty,
  output logic [1:0]      filling,
  output logic [1:0]      queued,
  output logic [1:0][8:0] count,
  output logic [1:0][1:0] status
);

  typedef enum logic [2:0] {
    EMPTY,
    FILLING,
    QUEUED,
    STREAMING,
    HELD
  } bank_t;

  bank_t [1:0] state;
  logic [1:0]  held;

  always_ff @(posedge clk_qtr) begin
    if (rst_qtr) begin
      state <= {EMPTY, EMPTY};
      count <= '0;
      fill_bank <= 1'b0;
      read_bank <= 1'b0;
    end else begin
      if (target_valid) begin
        fill_bank <= target_bank;
      end

      if (issue_done || (release_bank[read_bank] && held[read_bank])) begin
        read_bank <= ~read_bank;
      end

      for (int bank = 0; bank < 2; bank++) begin
        case (state[bank])
          EMPTY, FILLING: begin
            if (target_bank == 1'(bank)) begin
              if (write) begin
                count[bank] <= count[bank] + 9'd1;
                state[bank] <= FILLING;
              end
              if (hand_over) begin
                state[bank] <= QUEUED;
              end
            end
          end

          QUEUED: begin
            if (read_bank == 1'(bank) && take_stream) begin
              state[bank] <= STREAMING;
            end else if (read_bank == 1'(bank) && take_hold) begin
              state[bank] <= HELD;
            end
          end

          STREAMING: begin
            if (drained && drained_bank == 1'(bank)) begin
              state[bank] <= EMPTY;
              count[bank] <= 9'd0;
            end
          end

          HELD: begin
            if (release_bank[bank]) begin
              state[bank] <= EMPTY;
              count[bank] <= 9'd0;
            end
          end

          default: begin
            state[bank] <= EMPTY;
          end
        endcase
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      writable[bank] = (state[bank] == EMPTY) || (state[bank] == FILLING);
      empty[bank] = (state[bank] == EMPTY);
      filling[bank] = (state[bank] == FILLING);
      queued[bank] = (state[bank] == QUEUED);
      held[bank] = (state[bank] == HELD);
      case (state[bank])
        EMPTY: status[bank] = 2'd0;
        FILLING: status[bank] = 2'd1;
        HELD: status[bank] = 2'd3;
        default: status[bank] = 2'd2;
      endcase
    end
  end

endmodule
