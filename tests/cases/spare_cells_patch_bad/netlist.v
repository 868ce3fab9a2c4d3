module spare_cells_patch_bad (clk_samp, scan_en, scan_in, scan_out);
  input clk_samp;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;

  wire spare_c0r0_tie_0;
  wire spare_c0r0_tie_1;
  wire spare_c0r0_tie_2;
  wire spare_c1r0_tie_0;
  wire spare_c1r0_tie_1;
  wire spare_c1r0_tie_2;
  wire _026086_;
  wire eco_d_inverted;
  wire eco_q_n;
  wire eco_d;

  TIELOx1_ASAP7_75t_R spare_c0r0_tielox1_0(
    .L(spare_c0r0_tie_0));
  TIELOx1_ASAP7_75t_R spare_c0r0_tielox1_1(
    .L(spare_c0r0_tie_1));
  INVx2_ASAP7_75t_R spare_c0r0_invx2_0(
    .A(_026086_),
    .Y(eco_d_inverted));
  INVx2_ASAP7_75t_R spare_c0r0_invx2_1(
    .A(spare_c0r0_tie_1),
    .Y());
  INVx2_ASAP7_75t_R spare_c0r0_invx2_2(
    .A(spare_c0r0_tie_0),
    .Y());
  INVx2_ASAP7_75t_R spare_c0r0_invx2_3(
    .A(spare_c0r0_tie_1),
    .Y());
  BUFx2_ASAP7_75t_R spare_c0r0_bufx2_0(
    .A(spare_c0r0_tie_0),
    .Y());
  BUFx2_ASAP7_75t_R spare_c0r0_bufx2_1(
    .A(spare_c0r0_tie_1),
    .Y());
  NAND2x1_ASAP7_75t_R spare_c0r0_nand2x1_0(
    .A(eco_q_n),
    .B(_026086_),
    .Y(eco_d));
  NAND2x1_ASAP7_75t_R spare_c0r0_nand2x1_1(
    .A(spare_c0r0_tie_0),
    .B(spare_c0r0_tie_1),
    .Y());
  NAND2x1_ASAP7_75t_R spare_c0r0_nand2x1_2(
    .A(spare_c0r0_tie_0),
    .B(spare_c0r0_tie_1),
    .Y());
  NAND2x1_ASAP7_75t_R spare_c0r0_nand2x1_3(
    .A(spare_c0r0_tie_0),
    .B(spare_c0r0_tie_1),
    .Y());
  NOR2x1_ASAP7_75t_R spare_c0r0_nor2x1_0(
    .A(spare_c0r0_tie_0),
    .B(spare_c0r0_tie_1),
    .Y());
  NOR2x1_ASAP7_75t_R spare_c0r0_nor2x1_1(
    .A(spare_c0r0_tie_0),
    .B(spare_c0r0_tie_1),
    .Y());
  NOR2x1_ASAP7_75t_R spare_c0r0_nor2x1_2(
    .A(spare_c0r0_tie_0),
    .B(spare_c0r0_tie_1),
    .Y());
  NOR2x1_ASAP7_75t_R spare_c0r0_nor2x1_3(
    .A(spare_c0r0_tie_0),
    .B(spare_c0r0_tie_1),
    .Y());
  AOI22x1_ASAP7_75t_R spare_c0r0_aoi22x1_0(
    .A1(spare_c0r0_tie_0),
    .A2(spare_c0r0_tie_1),
    .B1(spare_c0r0_tie_0),
    .B2(spare_c0r0_tie_1),
    .Y());
  AOI22x1_ASAP7_75t_R spare_c0r0_aoi22x1_1(
    .A1(spare_c0r0_tie_0),
    .A2(spare_c0r0_tie_1),
    .B1(spare_c0r0_tie_0),
    .B2(spare_c0r0_tie_1),
    .Y());
  OAI22x1_ASAP7_75t_R spare_c0r0_oai22x1_0(
    .A1(spare_c0r0_tie_0),
    .A2(spare_c0r0_tie_1),
    .B1(spare_c0r0_tie_0),
    .B2(spare_c0r0_tie_1),
    .Y());
  OAI22x1_ASAP7_75t_R spare_c0r0_oai22x1_1(
    .A1(spare_c0r0_tie_0),
    .A2(spare_c0r0_tie_1),
    .B1(spare_c0r0_tie_0),
    .B2(spare_c0r0_tie_1),
    .Y());
  XOR2x1_ASAP7_75t_R spare_c0r0_xor2x1_0(
    .A(spare_c0r0_tie_0),
    .B(spare_c0r0_tie_1),
    .Y());
  XOR2x1_ASAP7_75t_R spare_c0r0_xor2x1_1(
    .A(spare_c0r0_tie_0),
    .B(spare_c0r0_tie_1),
    .Y());
  AO22x1_ASAP7_75t_R spare_c0r0_ao22x1_0(
    .A1(spare_c0r0_tie_0),
    .A2(spare_c0r0_tie_1),
    .B1(spare_c0r0_tie_0),
    .B2(spare_c0r0_tie_1),
    .Y());
  AO22x1_ASAP7_75t_R spare_c0r0_ao22x1_1(
    .A1(spare_c0r0_tie_0),
    .A2(spare_c0r0_tie_1),
    .B1(spare_c0r0_tie_0),
    .B2(spare_c0r0_tie_1),
    .Y());
  TIELOx1_ASAP7_75t_R spare_c0r0_tielox1_2(
    .L(spare_c0r0_tie_2));
  SDFHx1_ASAP7_75t_R spare_c0r0_sdfhx1_0(
    .CLK(spare_c0r0_tie_2),
    .D(spare_c0r0_tie_2),
    .SE(spare_c0r0_tie_2),
    .SI(spare_c0r0_tie_2),
    .QN());
  SDFHx1_ASAP7_75t_R spare_c0r0_sdfhx1_1(
    .CLK(clk_samp),
    .D(eco_d_inverted),
    .SE(spare_c0r0_tie_2),
    .SI(spare_c0r0_tie_2),
    .QN(eco_q_n));
  SDFHx1_ASAP7_75t_R spare_c0r0_sdfhx1_2(
    .CLK(spare_c0r0_tie_2),
    .D(spare_c0r0_tie_2),
    .SE(spare_c0r0_tie_2),
    .SI(spare_c0r0_tie_2),
    .QN());
  SDFHx1_ASAP7_75t_R spare_c0r0_sdfhx1_3(
    .CLK(spare_c0r0_tie_2),
    .D(spare_c0r0_tie_2),
    .SE(spare_c0r0_tie_2),
    .SI(spare_c0r0_tie_2),
    .QN());
  TIELOx1_ASAP7_75t_R spare_c1r0_tielox1_0(
    .L(spare_c1r0_tie_0));
  TIELOx1_ASAP7_75t_R spare_c1r0_tielox1_1(
    .L(spare_c1r0_tie_1));
  INVx2_ASAP7_75t_R spare_c1r0_invx2_0(
    .A(spare_c1r0_tie_0),
    .Y());
  INVx2_ASAP7_75t_R spare_c1r0_invx2_1(
    .A(spare_c1r0_tie_1),
    .Y());
  INVx2_ASAP7_75t_R spare_c1r0_invx2_2(
    .A(spare_c1r0_tie_0),
    .Y());
  INVx2_ASAP7_75t_R spare_c1r0_invx2_3(
    .A(spare_c1r0_tie_1),
    .Y());
  BUFx2_ASAP7_75t_R spare_c1r0_bufx2_0(
    .A(spare_c1r0_tie_0),
    .Y());
  BUFx2_ASAP7_75t_R spare_c1r0_bufx2_1(
    .A(spare_c1r0_tie_1),
    .Y());
  NAND2x1_ASAP7_75t_R spare_c1r0_nand2x1_0(
    .A(spare_c1r0_tie_0),
    .B(spare_c1r0_tie_1),
    .Y());
  NAND2x1_ASAP7_75t_R spare_c1r0_nand2x1_1(
    .A(spare_c1r0_tie_0),
    .B(spare_c1r0_tie_1),
    .Y());
  NAND2x1_ASAP7_75t_R spare_c1r0_nand2x1_2(
    .A(spare_c1r0_tie_0),
    .B(spare_c1r0_tie_1),
    .Y());
  NAND2x1_ASAP7_75t_R spare_c1r0_nand2x1_3(
    .A(spare_c1r0_tie_0),
    .B(spare_c1r0_tie_1),
    .Y());
  NOR2x1_ASAP7_75t_R spare_c1r0_nor2x1_0(
    .A(spare_c1r0_tie_0),
    .B(spare_c1r0_tie_1),
    .Y());
  NOR2x1_ASAP7_75t_R spare_c1r0_nor2x1_1(
    .A(spare_c1r0_tie_0),
    .B(spare_c1r0_tie_1),
    .Y());
  NOR2x1_ASAP7_75t_R spare_c1r0_nor2x1_2(
    .A(spare_c1r0_tie_0),
    .B(spare_c1r0_tie_1),
    .Y());
  NOR2x1_ASAP7_75t_R spare_c1r0_nor2x1_3(
    .A(spare_c1r0_tie_0),
    .B(spare_c1r0_tie_1),
    .Y());
  AOI22x1_ASAP7_75t_R spare_c1r0_aoi22x1_0(
    .A1(spare_c1r0_tie_0),
    .A2(spare_c1r0_tie_1),
    .B1(spare_c1r0_tie_0),
    .B2(spare_c1r0_tie_1),
    .Y());
  AOI22x1_ASAP7_75t_R spare_c1r0_aoi22x1_1(
    .A1(spare_c1r0_tie_0),
    .A2(spare_c1r0_tie_1),
    .B1(spare_c1r0_tie_0),
    .B2(spare_c1r0_tie_1),
    .Y());
  OAI22x1_ASAP7_75t_R spare_c1r0_oai22x1_0(
    .A1(spare_c1r0_tie_0),
    .A2(spare_c1r0_tie_1),
    .B1(spare_c1r0_tie_0),
    .B2(spare_c1r0_tie_1),
    .Y());
  OAI22x1_ASAP7_75t_R spare_c1r0_oai22x1_1(
    .A1(spare_c1r0_tie_0),
    .A2(spare_c1r0_tie_1),
    .B1(spare_c1r0_tie_0),
    .B2(spare_c1r0_tie_1),
    .Y());
  XOR2x1_ASAP7_75t_R spare_c1r0_xor2x1_0(
    .A(spare_c1r0_tie_0),
    .B(spare_c1r0_tie_1),
    .Y());
  XOR2x1_ASAP7_75t_R spare_c1r0_xor2x1_1(
    .A(spare_c1r0_tie_0),
    .B(spare_c1r0_tie_1),
    .Y());
  AO22x1_ASAP7_75t_R spare_c1r0_ao22x1_0(
    .A1(spare_c1r0_tie_0),
    .A2(spare_c1r0_tie_1),
    .B1(spare_c1r0_tie_0),
    .B2(spare_c1r0_tie_1),
    .Y());
  AO22x1_ASAP7_75t_R spare_c1r0_ao22x1_1(
    .A1(spare_c1r0_tie_0),
    .A2(spare_c1r0_tie_1),
    .B1(spare_c1r0_tie_0),
    .B2(spare_c1r0_tie_1),
    .Y());
  TIELOx1_ASAP7_75t_R spare_c1r0_tielox1_2(
    .L(spare_c1r0_tie_2));
  SDFHx1_ASAP7_75t_R spare_c1r0_sdfhx1_0(
    .CLK(spare_c1r0_tie_2),
    .D(spare_c1r0_tie_2),
    .SE(spare_c1r0_tie_2),
    .SI(spare_c1r0_tie_2),
    .QN());
  SDFHx1_ASAP7_75t_R spare_c1r0_sdfhx1_1(
    .CLK(spare_c1r0_tie_2),
    .D(spare_c1r0_tie_2),
    .SE(spare_c1r0_tie_2),
    .SI(spare_c1r0_tie_2),
    .QN());
  SDFHx1_ASAP7_75t_R spare_c1r0_sdfhx1_2(
    .CLK(spare_c1r0_tie_2),
    .D(spare_c1r0_tie_2),
    .SE(spare_c1r0_tie_2),
    .SI(spare_c1r0_tie_2),
    .QN());
  SDFHx1_ASAP7_75t_R spare_c1r0_sdfhx1_3(
    .CLK(spare_c1r0_tie_2),
    .D(spare_c1r0_tie_2),
    .SE(spare_c1r0_tie_2),
    .SI(spare_c1r0_tie_2),
    .QN());
  SDFHx1_ASAP7_75t_R \u_front_end.g_trio[0].u_tracker.s2_map[64]$_DFF_P_ (
    .CLK(clk_samp),
    .D(eco_d),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(scan_out[0]));
  AO221x1_ASAP7_75t_R _069840_(
    .A1(),
    .A2(),
    .B1(),
    .B2(),
    .C(),
    .Y(_026086_));
endmodule
