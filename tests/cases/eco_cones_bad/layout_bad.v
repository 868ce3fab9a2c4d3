// Broken patch: the copied gate on second's D is an OR, not the AND of the changed netlist
module eco_case (clk, a, b, c, y, scan_en);
  input clk;
  input a;
  input b;
  input c;
  input scan_en;
  output y;
  wire _01_, _02_, _03_, _04_, net1, eco_2, eco_4, eco_5, eco_6;
  NAND2xp5_ASAP7_75t_R _10_ (.Y(_01_), .A(a), .B(b));
  INVx2_ASAP7_75t_R _11_ (.Y(_02_), .A(_03_));
  SDFHx1_ASAP7_75t_R \u_case.first$_DFF_P_  (.CLK(clk), .D(_01_), .QN(_03_), .SE(scan_en), .SI(_04_));
  SDFHx1_ASAP7_75t_R \u_case.second$_DFF_P_  (.CLK(clk), .D(eco_2), .QN(_04_), .SE(scan_en), .SI(a));
  OR2x2_ASAP7_75t_R eco_1 (.Y(eco_2), .A(_02_), .B(c));
  INVx1_ASAP7_75t_R eco_3 (.Y(eco_4), .A(eco_6));
  OR2x2_ASAP7_75t_R eco_7 (.Y(eco_5), .A(eco_4), .B(c));
  DFFHQNx1_ASAP7_75t_R \u_case.sticky$_DFF_P_  (.CLK(clk), .D(eco_5), .QN(eco_6));
  INVx1_ASAP7_75t_R _12_ (.Y(net1), .A(_04_));
  BUFx2_ASAP7_75t_R output1 (.Y(y), .A(net1));
endmodule
