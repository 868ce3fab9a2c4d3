// Value change dump of the design under the top testbench, for the power estimate
module activity_dump;

  string path;

  initial begin
    if (!$value$plusargs("vcd=%s", path))
      path = "activity.vcd";
    $dumpfile(path);
    $dumpvars(1, ozona_tb.dut);
  end

endmodule

bind ozona_tb activity_dump u_activity_dump ();
