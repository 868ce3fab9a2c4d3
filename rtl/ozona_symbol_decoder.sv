// Symbol decoder of one trio: each UI state against the one before it gives a {flip, rotation, polarity} symbol.
// The last state of a cycle is carried to pair with the first state of the next. A burst end drops it, so the
// first state after the end gives no symbol, and the symbols behind it move down one place. The valid symbols
// of a cycle therefore always start at position 0.
module ozona_symbol_decoder (
  input  logic            clk,
  input  logic            rst,
  input  logic [3:0]      slot_valid,
  input  logic [3:0][2:0] slot_state,
  input  logic [3:0][3:0] slot_phase,
  input  logic            burst_end,
  input  logic            restart,
  output logic [3:0]      symbol_valid,
  output logic [3:0][2:0] symbol_value,
  output logic [3:0]      symbol_error,
  output logic [3:0][3:0] symbol_phase,
  output logic            burst_end_out,
  output logic            restart_out
);

  import ozona_pkg::*;

  function automatic logic code_valid(input logic [2:0] state);
    return (state != 3'b000) && (state != 3'b111);
  endfunction

  // one bit set for +x, +y, +z
  function automatic logic code_plus(input logic [2:0] state);
    return !((state[0] && state[1]) || (state[1] && state[2]) || (state[0] && state[2]));
  endfunction

  // {error, value}
  function automatic logic [3:0] decode(input logic [2:0] from, input logic [2:0] to);
    logic       error;
    logic [2:0] from_axis;
    logic [2:0] to_axis;
    logic       rotation;
    logic       polarity;
    error = !code_valid(from) || !code_valid(to) || (from == to);
    from_axis = code_plus(from) ? from : ~from;
    to_axis = code_plus(to) ? to : ~to;
    rotation = to_axis == {from_axis[1:0], from_axis[2]};
    polarity = code_plus(from) != code_plus(to);
    if (error) begin
      return 4'b1000;
    end else if (to == ~from) begin
      return {1'b0, SYMBOL_FLIP};
    end else begin
      return {2'b00, rotation, polarity};
    end
  endfunction

  logic [2:0] last_state;
  logic       last_ok;
  logic [3:0][2:0] previous;
  logic [3:0][3:0] decoded;
  logic [3:0] next_valid;
  logic [3:0][3:0] next_symbol;
  logic [3:0][3:0] next_phase;

  always_comb begin
    previous[0] = last_state;
    for (int k = 1; k < 4; k++) begin
      previous[k] = slot_state[k-1];
    end
    for (int k = 0; k < 4; k++) begin
      decoded[k] = decode(previous[k], slot_state[k]);
    end

    if (last_ok) begin
      next_valid = slot_valid;
      next_symbol = decoded;
      next_phase = slot_phase;
    end else begin
      next_valid = {1'b0, slot_valid[3:1]};
      next_symbol = {decoded[3], decoded[3:1]};
      next_phase = {slot_phase[3], slot_phase[3:1]};
    end
  end

  // carried state
  always_ff @(posedge clk) begin
    if (slot_valid[3]) begin
      last_state <= slot_state[3];
    end else if (slot_valid[2]) begin
      last_state <= slot_state[2];
    end else if (slot_valid[1]) begin
      last_state <= slot_state[1];
    end else if (slot_valid[0]) begin
      last_state <= slot_state[0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || burst_end) begin
      last_ok <= 1'b0;
    end else if (slot_valid[0]) begin
      last_ok <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    symbol_valid <= next_valid;
    for (int k = 0; k < 4; k++) begin
      symbol_value[k] <= next_symbol[k][2:0];
      symbol_error[k] <= next_symbol[k][3];
    end
    symbol_phase <= next_phase;
    burst_end_out <= burst_end;
    restart_out <= restart;
  end

endmodule
