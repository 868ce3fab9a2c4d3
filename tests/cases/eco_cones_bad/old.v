// Release netlist of the check's small case
module eco_case (clk, a, b, c, y);
  input clk;
  input a;
  input b;
  input c;
  output y;
  wire _01_, _02_, _03_, _04_;
  NAND2xp5_ASAP7_75t_R _10_ (.Y(_01_), .A(a), .B(b));
  INVx1_ASAP7_75t_R _11_ (.Y(_02_), .A(_03_));
  DFFHQNx1_ASAP7_75t_R \u_case.first$_DFF_P_  (.CLK(clk), .D(_01_), .QN(_03_));
  DFFHQNx1_ASAP7_75t_R \u_case.second$_DFF_P_  (.CLK(clk), .D(_02_), .QN(_04_));
  INVx1_ASAP7_75t_R _12_ (.Y(y), .A(_04_));
endmodule
