module nbu_spares (clk,
    scan_en,
    scan_in,
    a,
    b,
    c,
    y,
    irq,
    scan_out);
  input clk;
  input scan_en;
  input scan_in;
  input a;
  input b;
  input c;
  output y;
  output irq;
  output scan_out;

  wire n1;
  wire n2;
  wire clk_leaf;
  wire spare_0_tie_low;
  wire spare_1_tie_low;
  wire spare_2_tie_low;
  wire spare_0_sdfhx1_1_scan_q;
  wire spare_0_sdfhx1_2_scan_q;
  wire spare_1_sdfhx1_2_scan_q;
  wire spare_2_sdfhx1_1_scan_q;
  wire eco_amax_1;
  wire eco_amax_2;
  wire eco_amax_3;
  wire eco_nonfinite_1;
  wire eco_nonfinite_2;
  wire eco_nonfinite_3;
  wire eco_nonfinite_4;

  // base logic, with the flop's D and the interrupt's B input moved to the changes
  BUFx2_ASAP7_75t_R u_clock_leaf (.A(clk), .Y(clk_leaf));
  AND2x2_ASAP7_75t_R u_and (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_R u_inv (.A(n1), .Y(n2));
  SDFHx1_ASAP7_75t_R u_flop (.CLK(clk_leaf), .D(eco_amax_3), .SE(scan_en), .SI(scan_in), .QN(y));
  OR2x2_ASAP7_75t_R u_irq (.A(b), .B(eco_nonfinite_4), .Y(irq));

  // spare cluster 0
  TIELOx1_ASAP7_75t_R spare_0_tie (.L(spare_0_tie_low));
  INVx1_ASAP7_75t_R spare_0_invx1_1 (.A(eco_amax_1), .Y(eco_amax_2));
  INVx1_ASAP7_75t_R spare_0_invx1_2 (.A(spare_0_tie_low), .Y());
  BUFx2_ASAP7_75t_R spare_0_bufx2_1 (.A(spare_0_tie_low));
  NAND2x1_ASAP7_75t_R spare_0_nand2x1_1 (.A(spare_0_tie_low), .B(spare_0_tie_low));
  NAND2x1_ASAP7_75t_R spare_0_nand2x1_2 (.A(spare_0_tie_low), .B(spare_0_tie_low));
  NOR2x1_ASAP7_75t_R spare_0_nor2x1_1 (.A(n2), .B(c), .Y(eco_amax_1));
  NOR2x1_ASAP7_75t_R spare_0_nor2x1_2 (.A(spare_0_tie_low), .B(spare_0_tie_low));
  AND2x2_ASAP7_75t_R spare_0_and2x2_1 (.A(spare_0_tie_low), .B(spare_0_tie_low));
  OR2x2_ASAP7_75t_R spare_0_or2x2_1 (.A(spare_0_tie_low), .B(spare_0_tie_low));
  XOR2x1_ASAP7_75t_R spare_0_xor2x1_1 (.A(spare_0_tie_low), .B(spare_0_tie_low));
  AOI21x1_ASAP7_75t_R spare_0_aoi21x1_1 (.A1(spare_0_tie_low), .A2(spare_0_tie_low), .B(spare_0_tie_low));
  OAI21x1_ASAP7_75t_R spare_0_oai21x1_1 (.A1(spare_0_tie_low), .A2(spare_0_tie_low), .B(spare_0_tie_low));
  AOI22x1_ASAP7_75t_R spare_0_aoi22x1_1 (.A1(spare_0_tie_low), .A2(spare_0_tie_low), .B1(spare_0_tie_low), .B2(spare_0_tie_low));
  NAND3x1_ASAP7_75t_R spare_0_nand3x1_1 (.A(spare_0_tie_low), .B(spare_0_tie_low), .C(spare_0_tie_low));
  NOR3x1_ASAP7_75t_R spare_0_nor3x1_1 (.A(spare_0_tie_low), .B(spare_0_tie_low), .C(spare_0_tie_low));
  SDFHx1_ASAP7_75t_R spare_0_sdfhx1_1 (.CLK(clk_leaf), .D(spare_0_tie_low), .SE(scan_en), .SI(y), .QN(spare_0_sdfhx1_1_scan_q));
  SDFHx1_ASAP7_75t_R spare_0_sdfhx1_2 (.CLK(clk_leaf), .D(spare_0_tie_low), .SE(scan_en), .SI(spare_0_sdfhx1_1_scan_q), .QN(spare_0_sdfhx1_2_scan_q));

  // spare cluster 1
  TIELOx1_ASAP7_75t_R spare_1_tie (.L(spare_1_tie_low));
  INVx1_ASAP7_75t_R spare_1_invx1_1 (.A(c), .Y(eco_nonfinite_1));
  INVx1_ASAP7_75t_R spare_1_invx1_2 (.A(spare_1_tie_low));
  BUFx2_ASAP7_75t_R spare_1_bufx2_1 (.A(spare_1_tie_low));
  NAND2x1_ASAP7_75t_R spare_1_nand2x1_1 (.A(eco_amax_2), .B(a), .Y(eco_amax_3));
  NAND2x1_ASAP7_75t_R spare_1_nand2x1_2 (.A(eco_nonfinite_1), .B(eco_nonfinite_3), .Y(eco_nonfinite_2));
  NOR2x1_ASAP7_75t_R spare_1_nor2x1_1 (.A(spare_1_tie_low), .B(spare_1_tie_low));
  NOR2x1_ASAP7_75t_R spare_1_nor2x1_2 (.A(spare_1_tie_low), .B(spare_1_tie_low));
  AND2x2_ASAP7_75t_R spare_1_and2x2_1 (.A(spare_1_tie_low), .B(spare_1_tie_low));
  OR2x2_ASAP7_75t_R spare_1_or2x2_1 (.A(spare_1_tie_low), .B(spare_1_tie_low));
  XOR2x1_ASAP7_75t_R spare_1_xor2x1_1 (.A(spare_1_tie_low), .B(spare_1_tie_low));
  AOI21x1_ASAP7_75t_R spare_1_aoi21x1_1 (.A1(spare_1_tie_low), .A2(spare_1_tie_low), .B(spare_1_tie_low));
  OAI21x1_ASAP7_75t_R spare_1_oai21x1_1 (.A1(spare_1_tie_low), .A2(spare_1_tie_low), .B(spare_1_tie_low));
  AOI22x1_ASAP7_75t_R spare_1_aoi22x1_1 (.A1(spare_1_tie_low), .A2(spare_1_tie_low), .B1(spare_1_tie_low), .B2(spare_1_tie_low));
  NAND3x1_ASAP7_75t_R spare_1_nand3x1_1 (.A(spare_1_tie_low), .B(spare_1_tie_low), .C(spare_1_tie_low));
  NOR3x1_ASAP7_75t_R spare_1_nor3x1_1 (.A(spare_1_tie_low), .B(spare_1_tie_low), .C(spare_1_tie_low));
  SDFHx1_ASAP7_75t_R spare_1_sdfhx1_1 (.CLK(clk_leaf), .D(eco_nonfinite_2), .SE(scan_en), .SI(spare_0_sdfhx1_2_scan_q), .QN(eco_nonfinite_3));
  SDFHx1_ASAP7_75t_R spare_1_sdfhx1_2 (.CLK(clk_leaf), .D(spare_1_tie_low), .SE(scan_en), .SI(eco_nonfinite_3), .QN(spare_1_sdfhx1_2_scan_q));

  // spare cluster 2
  TIELOx1_ASAP7_75t_R spare_2_tie (.L(spare_2_tie_low));
  INVx1_ASAP7_75t_R spare_2_invx1_1 (.A(eco_nonfinite_3), .Y(eco_nonfinite_4));
  INVx1_ASAP7_75t_R spare_2_invx1_2 (.A(spare_2_tie_low));
  BUFx2_ASAP7_75t_R spare_2_bufx2_1 (.A(spare_2_tie_low));
  NAND2x1_ASAP7_75t_R spare_2_nand2x1_1 (.A(spare_2_tie_low), .B(spare_2_tie_low));
  NAND2x1_ASAP7_75t_R spare_2_nand2x1_2 (.A(spare_2_tie_low), .B(spare_2_tie_low));
  NOR2x1_ASAP7_75t_R spare_2_nor2x1_1 (.A(spare_2_tie_low), .B(spare_2_tie_low));
  NOR2x1_ASAP7_75t_R spare_2_nor2x1_2 (.A(spare_2_tie_low), .B(spare_2_tie_low));
  AND2x2_ASAP7_75t_R spare_2_and2x2_1 (.A(spare_2_tie_low), .B(spare_2_tie_low));
  OR2x2_ASAP7_75t_R spare_2_or2x2_1 (.A(spare_2_tie_low), .B(spare_2_tie_low));
  XOR2x1_ASAP7_75t_R spare_2_xor2x1_1 (.A(spare_2_tie_low), .B(spare_2_tie_low));
  AOI21x1_ASAP7_75t_R spare_2_aoi21x1_1 (.A1(spare_2_tie_low), .A2(spare_2_tie_low), .B(spare_2_tie_low));
  OAI21x1_ASAP7_75t_R spare_2_oai21x1_1 (.A1(spare_2_tie_low), .A2(spare_2_tie_low), .B(spare_2_tie_low));
  AOI22x1_ASAP7_75t_R spare_2_aoi22x1_1 (.A1(spare_2_tie_low), .A2(spare_2_tie_low), .B1(spare_2_tie_low), .B2(spare_2_tie_low));
  NAND3x1_ASAP7_75t_R spare_2_nand3x1_1 (.A(spare_2_tie_low), .B(spare_2_tie_low), .C(spare_2_tie_low));
  NOR3x1_ASAP7_75t_R spare_2_nor3x1_1 (.A(spare_2_tie_low), .B(spare_2_tie_low), .C(spare_2_tie_low));
  SDFHx1_ASAP7_75t_R spare_2_sdfhx1_1 (.CLK(clk_leaf), .D(spare_2_tie_low), .SE(scan_en), .SI(spare_1_sdfhx1_2_scan_q), .QN(spare_2_sdfhx1_1_scan_q));
  SDFHx1_ASAP7_75t_R spare_2_sdfhx1_2 (.CLK(clk_leaf), .D(spare_2_tie_low), .SE(scan_en), .SI(spare_2_sdfhx1_1_scan_q), .QN(scan_out));
endmodule
