// Load shares of the register groups and record memories that release 2.2 gates, bound into the RTL

module load_share_counter #(
  parameter string GROUP = "",
  parameter int SLOTS = 1
) (
  input logic       clock,
  input logic       reset,
  input logic [7:0] loads
);

  longint cycles = 0;
  longint active = 0;
  longint load_cycles = 0;
  longint slot_loads = 0;

  // An X or Z load condition is counted as a load, so that it shows.
  always @(posedge clock) begin
    cycles++;
    if (reset === 1'b0) begin
      active++;
      if (loads !== 8'd0) begin
        load_cycles++;
        slot_loads += $isunknown(loads) ? SLOTS : longint'(loads);
      end
    end
  end

  // The simulator takes no left-justify flag, so the name is padded by hand.
  final begin
    string name;
    name = GROUP;
    while (name.len() < 28) name = {name, " "};
    $display("LOAD SHARE | %s | %5d | %9d | %12d | %11d | %8.5f | %12.5f | %m",
             name, SLOTS, cycles, active, load_cycles,
             active == 0 ? 0.0 : real'(load_cycles) / real'(active),
             active == 0 ? 0.0 : real'(slot_loads) / (real'(active) * SLOTS));
  end

endmodule

// deskew event queues, one entry of 64 a push
bind ozona_event_queue load_share_counter #(
  .GROUP ("event queue entries"),
  .SLOTS (64)
) u_share_entries (
  .clock (clk_half),
  .reset (rst_half),
  .loads (8'(push && !full))
);

// lane merge stores, up to three of eight slots a cycle
bind ozona_lane_merge load_share_counter #(
  .GROUP ("merge store, trio 0"),
  .SLOTS (8)
) u_share_store0 (
  .clock (clk_qtr),
  .reset (rst_qtr),
  .loads (8'(incoming_count[0]))
);

bind ozona_lane_merge load_share_counter #(
  .GROUP ("merge store, trio 1"),
  .SLOTS (8)
) u_share_store1 (
  .clock (clk_qtr),
  .reset (rst_qtr),
  .loads (8'(incoming_count[1]))
);

bind ozona_lane_merge load_share_counter #(
  .GROUP ("merge store, trio 2"),
  .SLOTS (8)
) u_share_store2 (
  .clock (clk_qtr),
  .reset (rst_qtr),
  .loads (8'(incoming_count[2]))
);

// configuration registers
bind ozona_registers load_share_counter #(
  .GROUP ("settings writes")
) u_share_settings (
  .clock (clk_qtr),
  .reset (rst_qtr),
  .loads (8'(base_write))
);

bind ozona_registers load_share_counter #(
  .GROUP ("matcher settings writes")
) u_share_matchers (
  .clock (clk_qtr),
  .reset (rst_qtr),
  .loads (8'(register_write && is_matcher))
);

// Skid entries shift together on a move, and a push alone fills one entry.
bind ozona_record_skid load_share_counter #(
  .GROUP ("skid entries"),
  .SLOTS (3)
) u_share_entries (
  .clock (clk_qtr),
  .reset (rst_qtr),
  .loads (moved ? 8'd3 : 8'(push))
);

// header copies, 6 copies of 3 words
bind ozona_header_parser load_share_counter #(
  .GROUP ("header copy words"),
  .SLOTS (18)
) u_share_copies (
  .clock (clk_qtr),
  .reset (rst_qtr),
  .loads (8'($countones(arrive)))
);

// record builder
bind ozona_record_builder load_share_counter #(
  .GROUP ("record register")
) u_share_record (
  .clock (clk_qtr),
  .reset (rst_qtr),
  .loads (8'(close))
);

bind ozona_record_builder load_share_counter #(
  .GROUP ("packet time and tag")
) u_share_start (
  .clock (clk_qtr),
  .reset (rst_qtr),
  .loads (8'(start))
);

bind ozona_record_builder load_share_counter #(
  .GROUP ("packet header fields")
) u_share_collect (
  .clock (clk_qtr),
  .reset (rst_qtr),
  .loads (8'(collect))
);

// record memory chip enables
bind ozona_records load_share_counter #(
  .GROUP ("record memory bank 0")
) u_share_bank0 (
  .clock (clk_qtr),
  .reset (rst_qtr),
  .loads (8'(ram_enable[0]))
);

bind ozona_records load_share_counter #(
  .GROUP ("record memory bank 1")
) u_share_bank1 (
  .clock (clk_qtr),
  .reset (rst_qtr),
  .loads (8'(ram_enable[1]))
);
