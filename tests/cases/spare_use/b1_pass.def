VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nbu_spares ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 20000 ) ;
COMPONENTS 59 ;
    - u_clock_leaf BUFx2_ASAP7_75t_R + PLACED ( 20000 10800 ) N ;
    - u_and AND2x2_ASAP7_75t_R + PLACED ( 30000 10800 ) N ;
    - u_inv INVx1_ASAP7_75t_R + PLACED ( 31000 10800 ) N ;
    - u_flop SDFHx1_ASAP7_75t_R + PLACED ( 32000 10800 ) N ;
    - u_irq OR2x2_ASAP7_75t_R + PLACED ( 34000 10800 ) N ;
    - spare_0_tie TIELOx1_ASAP7_75t_R + FIXED ( 10000 5400 ) N ;
    - spare_0_invx1_1 INVx1_ASAP7_75t_R + FIXED ( 11000 5400 ) N ;
    - spare_0_invx1_2 INVx1_ASAP7_75t_R + FIXED ( 12000 5400 ) N ;
    - spare_0_bufx2_1 BUFx2_ASAP7_75t_R + FIXED ( 13000 5400 ) N ;
    - spare_0_nand2x1_1 NAND2x1_ASAP7_75t_R + FIXED ( 14000 5400 ) N ;
    - spare_0_nand2x1_2 NAND2x1_ASAP7_75t_R + FIXED ( 15000 5400 ) N ;
    - spare_0_nor2x1_1 NOR2x1_ASAP7_75t_R + FIXED ( 16000 5400 ) N ;
    - spare_0_nor2x1_2 NOR2x1_ASAP7_75t_R + FIXED ( 17000 5400 ) N ;
    - spare_0_and2x2_1 AND2x2_ASAP7_75t_R + FIXED ( 18000 5400 ) N ;
    - spare_0_or2x2_1 OR2x2_ASAP7_75t_R + FIXED ( 19000 5400 ) N ;
    - spare_0_xor2x1_1 XOR2x1_ASAP7_75t_R + FIXED ( 20000 5400 ) N ;
    - spare_0_aoi21x1_1 AOI21x1_ASAP7_75t_R + FIXED ( 21000 5400 ) N ;
    - spare_0_oai21x1_1 OAI21x1_ASAP7_75t_R + FIXED ( 22000 5400 ) N ;
    - spare_0_aoi22x1_1 AOI22x1_ASAP7_75t_R + FIXED ( 23000 5400 ) N ;
    - spare_0_nand3x1_1 NAND3x1_ASAP7_75t_R + FIXED ( 24000 5400 ) N ;
    - spare_0_nor3x1_1 NOR3x1_ASAP7_75t_R + FIXED ( 25000 5400 ) N ;
    - spare_0_sdfhx1_1 SDFHx1_ASAP7_75t_R + FIXED ( 26000 5400 ) N ;
    - spare_0_sdfhx1_2 SDFHx1_ASAP7_75t_R + FIXED ( 26000 5670 ) FS ;
    - spare_1_tie TIELOx1_ASAP7_75t_R + FIXED ( 40000 5400 ) N ;
    - spare_1_invx1_1 INVx1_ASAP7_75t_R + FIXED ( 41000 5400 ) N ;
    - spare_1_invx1_2 INVx1_ASAP7_75t_R + FIXED ( 42000 5400 ) N ;
    - spare_1_bufx2_1 BUFx2_ASAP7_75t_R + FIXED ( 43000 5400 ) N ;
    - spare_1_nand2x1_1 NAND2x1_ASAP7_75t_R + FIXED ( 44000 5400 ) N ;
    - spare_1_nand2x1_2 NAND2x1_ASAP7_75t_R + FIXED ( 45000 5400 ) N ;
    - spare_1_nor2x1_1 NOR2x1_ASAP7_75t_R + FIXED ( 46000 5400 ) N ;
    - spare_1_nor2x1_2 NOR2x1_ASAP7_75t_R + FIXED ( 47000 5400 ) N ;
    - spare_1_and2x2_1 AND2x2_ASAP7_75t_R + FIXED ( 48000 5400 ) N ;
    - spare_1_or2x2_1 OR2x2_ASAP7_75t_R + FIXED ( 49000 5400 ) N ;
    - spare_1_xor2x1_1 XOR2x1_ASAP7_75t_R + FIXED ( 50000 5400 ) N ;
    - spare_1_aoi21x1_1 AOI21x1_ASAP7_75t_R + FIXED ( 51000 5400 ) N ;
    - spare_1_oai21x1_1 OAI21x1_ASAP7_75t_R + FIXED ( 52000 5400 ) N ;
    - spare_1_aoi22x1_1 AOI22x1_ASAP7_75t_R + FIXED ( 53000 5400 ) N ;
    - spare_1_nand3x1_1 NAND3x1_ASAP7_75t_R + FIXED ( 54000 5400 ) N ;
    - spare_1_nor3x1_1 NOR3x1_ASAP7_75t_R + FIXED ( 55000 5400 ) N ;
    - spare_1_sdfhx1_1 SDFHx1_ASAP7_75t_R + FIXED ( 56000 5400 ) N ;
    - spare_1_sdfhx1_2 SDFHx1_ASAP7_75t_R + FIXED ( 56000 5670 ) FS ;
    - spare_2_tie TIELOx1_ASAP7_75t_R + FIXED ( 70000 5400 ) N ;
    - spare_2_invx1_1 INVx1_ASAP7_75t_R + FIXED ( 71000 5400 ) N ;
    - spare_2_invx1_2 INVx1_ASAP7_75t_R + FIXED ( 72000 5400 ) N ;
    - spare_2_bufx2_1 BUFx2_ASAP7_75t_R + FIXED ( 73000 5400 ) N ;
    - spare_2_nand2x1_1 NAND2x1_ASAP7_75t_R + FIXED ( 74000 5400 ) N ;
    - spare_2_nand2x1_2 NAND2x1_ASAP7_75t_R + FIXED ( 75000 5400 ) N ;
    - spare_2_nor2x1_1 NOR2x1_ASAP7_75t_R + FIXED ( 76000 5400 ) N ;
    - spare_2_nor2x1_2 NOR2x1_ASAP7_75t_R + FIXED ( 77000 5400 ) N ;
    - spare_2_and2x2_1 AND2x2_ASAP7_75t_R + FIXED ( 78000 5400 ) N ;
    - spare_2_or2x2_1 OR2x2_ASAP7_75t_R + FIXED ( 79000 5400 ) N ;
    - spare_2_xor2x1_1 XOR2x1_ASAP7_75t_R + FIXED ( 80000 5400 ) N ;
    - spare_2_aoi21x1_1 AOI21x1_ASAP7_75t_R + FIXED ( 81000 5400 ) N ;
    - spare_2_oai21x1_1 OAI21x1_ASAP7_75t_R + FIXED ( 82000 5400 ) N ;
    - spare_2_aoi22x1_1 AOI22x1_ASAP7_75t_R + FIXED ( 83000 5400 ) N ;
    - spare_2_nand3x1_1 NAND3x1_ASAP7_75t_R + FIXED ( 84000 5400 ) N ;
    - spare_2_nor3x1_1 NOR3x1_ASAP7_75t_R + FIXED ( 85000 5400 ) N ;
    - spare_2_sdfhx1_1 SDFHx1_ASAP7_75t_R + FIXED ( 86000 5400 ) N ;
    - spare_2_sdfhx1_2 SDFHx1_ASAP7_75t_R + FIXED ( 86000 5670 ) FS ;
END COMPONENTS
NETS 26 ;
    - clk ( PIN clk ) ( u_clock_leaf A ) + USE CLOCK ;
    - scan_in ( PIN scan_in ) ( u_flop SI ) + USE SIGNAL ;
    - a ( PIN a ) ( u_and A ) ( spare_1_nand2x1_1 B ) + USE SIGNAL ;
    - b ( PIN b ) ( u_and B ) ( u_irq A ) + USE SIGNAL ;
    - c ( PIN c ) ( spare_0_nor2x1_1 B ) ( spare_1_invx1_1 A ) + USE SIGNAL ;
    - irq ( PIN irq ) ( u_irq Y ) + USE SIGNAL ;
    - n1 ( u_and Y ) ( u_inv A ) + USE SIGNAL ;
    - n2 ( u_inv Y ) ( spare_0_nor2x1_1 A ) + USE SIGNAL ;
    - eco_nonfinite_1 ( spare_1_invx1_1 Y ) ( spare_1_nand2x1_2 A ) + USE SIGNAL ;
    - eco_nonfinite_2 ( spare_1_nand2x1_2 Y ) ( spare_1_sdfhx1_1 D ) + USE SIGNAL ;
    - eco_nonfinite_4 ( spare_2_invx1_1 Y ) ( u_irq B ) + USE SIGNAL ;
    - clk_leaf ( u_clock_leaf Y ) ( u_flop CLK ) ( spare_0_sdfhx1_1 CLK ) ( spare_0_sdfhx1_2 CLK )
      ( spare_1_sdfhx1_1 CLK ) ( spare_1_sdfhx1_2 CLK ) ( spare_2_sdfhx1_1 CLK ) ( spare_2_sdfhx1_2 CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( u_flop SE ) ( spare_0_sdfhx1_1 SE ) ( spare_0_sdfhx1_2 SE ) ( spare_1_sdfhx1_1 SE )
      ( spare_1_sdfhx1_2 SE ) ( spare_2_sdfhx1_1 SE ) ( spare_2_sdfhx1_2 SE ) + USE SIGNAL ;
    - y ( PIN y ) ( u_flop QN ) ( spare_0_sdfhx1_1 SI ) + USE SIGNAL ;
    - spare_0_sdfhx1_1_scan_q ( spare_0_sdfhx1_1 QN ) ( spare_0_sdfhx1_2 SI ) + USE SIGNAL ;
    - spare_0_sdfhx1_2_scan_q ( spare_0_sdfhx1_2 QN ) ( spare_1_sdfhx1_1 SI ) + USE SIGNAL ;
    - eco_nonfinite_3 ( spare_1_sdfhx1_1 QN ) ( spare_1_sdfhx1_2 SI ) ( spare_1_nand2x1_2 B ) ( spare_2_invx1_1 A ) + USE SIGNAL ;
    - spare_1_sdfhx1_2_scan_q ( spare_1_sdfhx1_2 QN ) ( spare_2_sdfhx1_1 SI ) + USE SIGNAL ;
    - spare_2_sdfhx1_1_scan_q ( spare_2_sdfhx1_1 QN ) ( spare_2_sdfhx1_2 SI ) + USE SIGNAL ;
    - scan_out ( PIN scan_out ) ( spare_2_sdfhx1_2 QN ) + USE SIGNAL ;
    - eco_amax_1 ( spare_0_nor2x1_1 Y ) ( spare_0_invx1_1 A ) + USE SIGNAL ;
    - eco_amax_2 ( spare_0_invx1_1 Y ) ( spare_1_nand2x1_1 A ) + USE SIGNAL ;
    - eco_amax_3 ( spare_1_nand2x1_1 Y ) ( u_flop D ) + USE SIGNAL ;
    - spare_0_tie_low ( spare_0_tie L ) ( spare_0_invx1_2 A ) ( spare_0_bufx2_1 A ) ( spare_0_nand2x1_1 A )
      ( spare_0_nand2x1_1 B ) ( spare_0_nand2x1_2 A ) ( spare_0_nand2x1_2 B ) ( spare_0_nor2x1_2 A ) ( spare_0_nor2x1_2 B )
      ( spare_0_and2x2_1 A ) ( spare_0_and2x2_1 B ) ( spare_0_or2x2_1 A ) ( spare_0_or2x2_1 B ) ( spare_0_xor2x1_1 A )
      ( spare_0_xor2x1_1 B ) ( spare_0_aoi21x1_1 A1 ) ( spare_0_aoi21x1_1 A2 ) ( spare_0_aoi21x1_1 B )
      ( spare_0_oai21x1_1 A1 ) ( spare_0_oai21x1_1 A2 ) ( spare_0_oai21x1_1 B ) ( spare_0_aoi22x1_1 A1 )
      ( spare_0_aoi22x1_1 A2 ) ( spare_0_aoi22x1_1 B1 ) ( spare_0_aoi22x1_1 B2 ) ( spare_0_nand3x1_1 A )
      ( spare_0_nand3x1_1 B ) ( spare_0_nand3x1_1 C ) ( spare_0_nor3x1_1 A ) ( spare_0_nor3x1_1 B ) ( spare_0_nor3x1_1 C )
      ( spare_0_sdfhx1_1 D ) ( spare_0_sdfhx1_2 D ) + USE SIGNAL ;
    - spare_1_tie_low ( spare_1_tie L ) ( spare_1_invx1_2 A ) ( spare_1_bufx2_1 A ) ( spare_1_nor2x1_1 A )
      ( spare_1_nor2x1_1 B ) ( spare_1_nor2x1_2 A ) ( spare_1_nor2x1_2 B ) ( spare_1_and2x2_1 A ) ( spare_1_and2x2_1 B )
      ( spare_1_or2x2_1 A ) ( spare_1_or2x2_1 B ) ( spare_1_xor2x1_1 A ) ( spare_1_xor2x1_1 B ) ( spare_1_aoi21x1_1 A1 )
      ( spare_1_aoi21x1_1 A2 ) ( spare_1_aoi21x1_1 B ) ( spare_1_oai21x1_1 A1 ) ( spare_1_oai21x1_1 A2 )
      ( spare_1_oai21x1_1 B ) ( spare_1_aoi22x1_1 A1 ) ( spare_1_aoi22x1_1 A2 ) ( spare_1_aoi22x1_1 B1 )
      ( spare_1_aoi22x1_1 B2 ) ( spare_1_nand3x1_1 A ) ( spare_1_nand3x1_1 B ) ( spare_1_nand3x1_1 C )
      ( spare_1_nor3x1_1 A ) ( spare_1_nor3x1_1 B ) ( spare_1_nor3x1_1 C ) ( spare_1_sdfhx1_2 D ) + USE SIGNAL ;
    - spare_2_tie_low ( spare_2_tie L ) ( spare_2_invx1_2 A ) ( spare_2_bufx2_1 A ) ( spare_2_nand2x1_1 A )
      ( spare_2_nand2x1_1 B ) ( spare_2_nand2x1_2 A ) ( spare_2_nand2x1_2 B ) ( spare_2_nor2x1_1 A ) ( spare_2_nor2x1_1 B )
      ( spare_2_nor2x1_2 A ) ( spare_2_nor2x1_2 B ) ( spare_2_and2x2_1 A ) ( spare_2_and2x2_1 B ) ( spare_2_or2x2_1 A )
      ( spare_2_or2x2_1 B ) ( spare_2_xor2x1_1 A ) ( spare_2_xor2x1_1 B ) ( spare_2_aoi21x1_1 A1 ) ( spare_2_aoi21x1_1 A2 )
      ( spare_2_aoi21x1_1 B ) ( spare_2_oai21x1_1 A1 ) ( spare_2_oai21x1_1 A2 ) ( spare_2_oai21x1_1 B )
      ( spare_2_aoi22x1_1 A1 ) ( spare_2_aoi22x1_1 A2 ) ( spare_2_aoi22x1_1 B1 ) ( spare_2_aoi22x1_1 B2 )
      ( spare_2_nand3x1_1 A ) ( spare_2_nand3x1_1 B ) ( spare_2_nand3x1_1 C ) ( spare_2_nor3x1_1 A ) ( spare_2_nor3x1_1 B )
      ( spare_2_nor3x1_1 C ) ( spare_2_sdfhx1_1 D ) ( spare_2_sdfhx1_2 D ) + USE SIGNAL ;
END NETS
END DESIGN
