// AHB-Lite slave for single word accesses, one at a time. A valid access waits in its data phase
// until the register bridge answers; a bad size or alignment, or a bridge that is not ready, gets
// the two-cycle ERROR response at once. The slave keeps answering during its own reset, with
// ERROR for any access, so that an access in the synchronizer's release window is not lost.
module ozona_ahb_slave (
  input  logic        hclk,
  input  logic        reset,
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  // bridge
  input  logic        bridge_ready,
  input  logic        bridge_idle,
  input  logic        bridge_done,
  input  logic        bridge_error,
  input  logic [31:0] bridge_read_data,
  output logic        bridge_start,
  output logic        bridge_write,
  output logic [15:0] bridge_address,
  output logic [31:0] bridge_write_data
);

  typedef enum logic [2:0] {
    IDLE,
    REQUEST,
    WAIT,
    OKAY,
    ERROR_FIRST,
    ERROR_LAST
  } state_t;

  state_t state;
  logic unused_trans;
  logic take;
  logic access_ok;

  // SEQ and NONSEQ are taken alike
  assign unused_trans = htrans[0];

  assign take = hsel && hready && htrans[1] && (state == IDLE || state == OKAY || state == ERROR_LAST);
  assign access_ok = (hsize == 3'd2) && (haddr[1:0] == 2'b00) && bridge_ready;

  assign bridge_start = (state == REQUEST) && bridge_ready && bridge_idle && !reset;
  assign bridge_write_data = hwdata;

  always_ff @(posedge hclk) begin
    if (reset) begin
      hrdata <= 32'd0;
      bridge_write <= 1'b0;
      bridge_address <= 16'd0;
      if (take || state == REQUEST || state == WAIT) begin
        state <= ERROR_FIRST;
        hreadyout <= 1'b0;
        hresp <= 1'b1;
      end else if (state == ERROR_FIRST) begin
        state <= ERROR_LAST;
        hreadyout <= 1'b1;
        hresp <= 1'b1;
      end else begin
        state <= IDLE;
        hreadyout <= 1'b1;
        hresp <= 1'b0;
      end
    end else begin
      hrdata <= 32'd0;
      case (state)
        REQUEST: begin
          if (!bridge_ready) begin
            state <= ERROR_FIRST;
            hresp <= 1'b1;
          end else if (bridge_idle) begin
            state <= WAIT;
          end
        end

        WAIT: begin
          if (!bridge_ready || (bridge_done && bridge_error)) begin
            state <= ERROR_FIRST;
            hresp <= 1'b1;
          end else if (bridge_done) begin
            state <= OKAY;
            hreadyout <= 1'b1;
            if (!bridge_write) begin
              hrdata <= bridge_read_data;
            end
          end
        end

        ERROR_FIRST: begin
          state <= ERROR_LAST;
          hreadyout <= 1'b1;
        end

        default: begin
          if (take) begin
            bridge_write <= hwrite;
            bridge_address <= haddr;
            hreadyout <= 1'b0;
            if (access_ok) begin
              state <= REQUEST;
              hresp <= 1'b0;
            end else begin
              state <= ERROR_FIRST;
              hresp <= 1'b1;
            end
          end else begin
            state <= IDLE;
            hreadyout <= 1'b1;
            hresp <= 1'b0;
          end
        end
      endcase
    end
  end

endmodule
