// Changed netlist: second loads first AND c, and a sticky flag of c is new
module eco_case (clk, a, b, c, y);
  input clk;
  input a;
  input b;
  input c;
  output y;
  wire _21_, _22_, _23_, _24_, _25_, _26_, _27_, _28_;
  NAND2xp5_ASAP7_75t_R _40_ (.Y(_21_), .A(b), .B(a));
  INVx1_ASAP7_75t_R _41_ (.Y(_22_), .A(_23_));
  AND2x2_ASAP7_75t_R _42_ (.Y(_25_), .A(_22_), .B(c));
  DFFHQNx1_ASAP7_75t_R \u_case.first$_DFF_P_  (.CLK(clk), .D(_21_), .QN(_23_));
  DFFHQNx1_ASAP7_75t_R \u_case.second$_DFF_P_  (.CLK(clk), .D(_25_), .QN(_24_));
  INVx1_ASAP7_75t_R _43_ (.Y(_26_), .A(_27_));
  OR2x2_ASAP7_75t_R _44_ (.Y(_28_), .A(_26_), .B(c));
  DFFHQNx1_ASAP7_75t_R \u_case.sticky$_DFF_P_  (.CLK(clk), .D(_28_), .QN(_27_));
  INVx1_ASAP7_75t_R _45_ (.Y(y), .A(_24_));
endmodule
