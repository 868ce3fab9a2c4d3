VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_cells_patch_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 131760 164160 ) ;
ROW ROW_14 asap7sc7p5t 2160 5940 N DO 2360 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 2160 6210 FS DO 2360 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 2160 6480 N DO 2360 BY 1 STEP 54 0 ;
COMPONENTS 60 ;
    - spare_c0r0_tielox1_0 TIELOx1_ASAP7_75t_R + FIXED ( 7506 6210 ) FS ;
    - spare_c0r0_tielox1_1 TIELOx1_ASAP7_75t_R + FIXED ( 7668 6210 ) FS ;
    - spare_c0r0_invx2_0 INVx2_ASAP7_75t_R + FIXED ( 7830 6210 ) FS ;
    - spare_c0r0_invx2_1 INVx2_ASAP7_75t_R + FIXED ( 8046 6210 ) FS ;
    - spare_c0r0_invx2_2 INVx2_ASAP7_75t_R + FIXED ( 8262 6210 ) FS ;
    - spare_c0r0_invx2_3 INVx2_ASAP7_75t_R + FIXED ( 8478 6210 ) FS ;
    - spare_c0r0_bufx2_0 BUFx2_ASAP7_75t_R + FIXED ( 8694 6210 ) FS ;
    - spare_c0r0_bufx2_1 BUFx2_ASAP7_75t_R + FIXED ( 8964 6210 ) FS ;
    - spare_c0r0_nand2x1_0 NAND2x1_ASAP7_75t_R + FIXED ( 9234 6210 ) FS ;
    - spare_c0r0_nand2x1_1 NAND2x1_ASAP7_75t_R + FIXED ( 9558 6210 ) FS ;
    - spare_c0r0_nand2x1_2 NAND2x1_ASAP7_75t_R + FIXED ( 9882 6210 ) FS ;
    - spare_c0r0_nand2x1_3 NAND2x1_ASAP7_75t_R + FIXED ( 10206 6210 ) FS ;
    - spare_c0r0_nor2x1_0 NOR2x1_ASAP7_75t_R + FIXED ( 10530 6210 ) FS ;
    - spare_c0r0_nor2x1_1 NOR2x1_ASAP7_75t_R + FIXED ( 10854 6210 ) FS ;
    - spare_c0r0_nor2x1_2 NOR2x1_ASAP7_75t_R + FIXED ( 11178 6210 ) FS ;
    - spare_c0r0_nor2x1_3 NOR2x1_ASAP7_75t_R + FIXED ( 11502 6210 ) FS ;
    - spare_c0r0_aoi22x1_0 AOI22x1_ASAP7_75t_R + FIXED ( 11826 6210 ) FS ;
    - spare_c0r0_aoi22x1_1 AOI22x1_ASAP7_75t_R + FIXED ( 12366 6210 ) FS ;
    - spare_c0r0_oai22x1_0 OAI22x1_ASAP7_75t_R + FIXED ( 12906 6210 ) FS ;
    - spare_c0r0_oai22x1_1 OAI22x1_ASAP7_75t_R + FIXED ( 13446 6210 ) FS ;
    - spare_c0r0_xor2x1_0 XOR2x1_ASAP7_75t_R + FIXED ( 13986 6210 ) FS ;
    - spare_c0r0_xor2x1_1 XOR2x1_ASAP7_75t_R + FIXED ( 14634 6210 ) FS ;
    - spare_c0r0_ao22x1_0 AO22x1_ASAP7_75t_R + FIXED ( 15282 6210 ) FS ;
    - spare_c0r0_ao22x1_1 AO22x1_ASAP7_75t_R + FIXED ( 15768 6210 ) FS ;
    - spare_c0r0_tielox1_2 TIELOx1_ASAP7_75t_R + FIXED ( 9072 6480 ) N ;
    - spare_c0r0_sdfhx1_0 SDFHx1_ASAP7_75t_R + FIXED ( 9234 6480 ) N ;
    - spare_c0r0_sdfhx1_1 SDFHx1_ASAP7_75t_R + FIXED ( 10584 6480 ) N ;
    - spare_c0r0_sdfhx1_2 SDFHx1_ASAP7_75t_R + FIXED ( 11934 6480 ) N ;
    - spare_c0r0_sdfhx1_3 SDFHx1_ASAP7_75t_R + FIXED ( 13284 6480 ) N ;
    - spare_c1r0_tielox1_0 TIELOx1_ASAP7_75t_R + FIXED ( 29106 6210 ) FS ;
    - spare_c1r0_tielox1_1 TIELOx1_ASAP7_75t_R + FIXED ( 29268 6210 ) FS ;
    - spare_c1r0_invx2_0 INVx2_ASAP7_75t_R + FIXED ( 29430 6210 ) FS ;
    - spare_c1r0_invx2_1 INVx2_ASAP7_75t_R + FIXED ( 29646 6210 ) FS ;
    - spare_c1r0_invx2_2 INVx2_ASAP7_75t_R + FIXED ( 29862 6210 ) FS ;
    - spare_c1r0_invx2_3 INVx2_ASAP7_75t_R + FIXED ( 30078 6210 ) FS ;
    - spare_c1r0_bufx2_0 BUFx2_ASAP7_75t_R + FIXED ( 30294 6210 ) FS ;
    - spare_c1r0_bufx2_1 BUFx2_ASAP7_75t_R + FIXED ( 30564 6210 ) FS ;
    - spare_c1r0_nand2x1_0 NAND2x1_ASAP7_75t_R + FIXED ( 30834 6210 ) FS ;
    - spare_c1r0_nand2x1_1 NAND2x1_ASAP7_75t_R + FIXED ( 31158 6210 ) FS ;
    - spare_c1r0_nand2x1_2 NAND2x1_ASAP7_75t_R + FIXED ( 31482 6210 ) FS ;
    - spare_c1r0_nand2x1_3 NAND2x1_ASAP7_75t_R + FIXED ( 31806 6210 ) FS ;
    - spare_c1r0_nor2x1_0 NOR2x1_ASAP7_75t_R + FIXED ( 32130 6210 ) FS ;
    - spare_c1r0_nor2x1_1 NOR2x1_ASAP7_75t_R + FIXED ( 32454 6210 ) FS ;
    - spare_c1r0_nor2x1_2 NOR2x1_ASAP7_75t_R + FIXED ( 32778 6210 ) FS ;
    - spare_c1r0_nor2x1_3 NOR2x1_ASAP7_75t_R + FIXED ( 33102 6210 ) FS ;
    - spare_c1r0_aoi22x1_0 AOI22x1_ASAP7_75t_R + FIXED ( 33426 6210 ) FS ;
    - spare_c1r0_aoi22x1_1 AOI22x1_ASAP7_75t_R + FIXED ( 33966 6210 ) FS ;
    - spare_c1r0_oai22x1_0 OAI22x1_ASAP7_75t_R + FIXED ( 34506 6210 ) FS ;
    - spare_c1r0_oai22x1_1 OAI22x1_ASAP7_75t_R + FIXED ( 35046 6210 ) FS ;
    - spare_c1r0_xor2x1_0 XOR2x1_ASAP7_75t_R + FIXED ( 35586 6210 ) FS ;
    - spare_c1r0_xor2x1_1 XOR2x1_ASAP7_75t_R + FIXED ( 36234 6210 ) FS ;
    - spare_c1r0_ao22x1_0 AO22x1_ASAP7_75t_R + FIXED ( 36882 6210 ) FS ;
    - spare_c1r0_ao22x1_1 AO22x1_ASAP7_75t_R + FIXED ( 37368 6210 ) FS ;
    - spare_c1r0_tielox1_2 TIELOx1_ASAP7_75t_R + FIXED ( 30672 6480 ) N ;
    - spare_c1r0_sdfhx1_0 SDFHx1_ASAP7_75t_R + FIXED ( 30834 6480 ) N ;
    - spare_c1r0_sdfhx1_1 SDFHx1_ASAP7_75t_R + FIXED ( 32184 6480 ) N ;
    - spare_c1r0_sdfhx1_2 SDFHx1_ASAP7_75t_R + FIXED ( 33534 6480 ) N ;
    - spare_c1r0_sdfhx1_3 SDFHx1_ASAP7_75t_R + FIXED ( 34884 6480 ) N ;
    - u_front_end.g_trio\[0\].u_tracker.s2_map\[64\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 12366 5940 ) N ;
    - _069840_ AO221x1_ASAP7_75t_R + PLACED ( 11718 5940 ) N ;
END COMPONENTS
PINS 4 ;
    - clk_samp + NET clk_samp + DIRECTION INPUT + USE CLOCK ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 14 ;
    - spare_c0r0_tie_0 ( spare_c0r0_ao22x1_0 A1 ) ( spare_c0r0_ao22x1_0 B1 ) ( spare_c0r0_ao22x1_1 A1 ) ( spare_c0r0_ao22x1_1 B1 ) ( spare_c0r0_aoi22x1_0 A1 ) ( spare_c0r0_aoi22x1_0 B1 ) ( spare_c0r0_aoi22x1_1 A1 ) ( spare_c0r0_aoi22x1_1 B1 ) ( spare_c0r0_bufx2_0 A ) ( spare_c0r0_invx2_2 A ) ( spare_c0r0_nand2x1_1 A ) ( spare_c0r0_nand2x1_2 A ) ( spare_c0r0_nand2x1_3 A ) ( spare_c0r0_nor2x1_0 A ) ( spare_c0r0_nor2x1_1 A ) ( spare_c0r0_nor2x1_2 A ) ( spare_c0r0_nor2x1_3 A ) ( spare_c0r0_oai22x1_0 A1 ) ( spare_c0r0_oai22x1_0 B1 ) ( spare_c0r0_oai22x1_1 A1 ) ( spare_c0r0_oai22x1_1 B1 ) ( spare_c0r0_tielox1_0 L ) ( spare_c0r0_xor2x1_0 A ) ( spare_c0r0_xor2x1_1 A ) + USE SIGNAL ;
    - spare_c0r0_tie_1 ( spare_c0r0_ao22x1_0 A2 ) ( spare_c0r0_ao22x1_0 B2 ) ( spare_c0r0_ao22x1_1 A2 ) ( spare_c0r0_ao22x1_1 B2 ) ( spare_c0r0_aoi22x1_0 A2 ) ( spare_c0r0_aoi22x1_0 B2 ) ( spare_c0r0_aoi22x1_1 A2 ) ( spare_c0r0_aoi22x1_1 B2 ) ( spare_c0r0_bufx2_1 A ) ( spare_c0r0_invx2_1 A ) ( spare_c0r0_invx2_3 A ) ( spare_c0r0_nand2x1_1 B ) ( spare_c0r0_nand2x1_2 B ) ( spare_c0r0_nand2x1_3 B ) ( spare_c0r0_nor2x1_0 B ) ( spare_c0r0_nor2x1_1 B ) ( spare_c0r0_nor2x1_2 B ) ( spare_c0r0_nor2x1_3 B ) ( spare_c0r0_oai22x1_0 A2 ) ( spare_c0r0_oai22x1_0 B2 ) ( spare_c0r0_oai22x1_1 A2 ) ( spare_c0r0_oai22x1_1 B2 ) ( spare_c0r0_tielox1_1 L ) ( spare_c0r0_xor2x1_0 B ) ( spare_c0r0_xor2x1_1 B ) + USE SIGNAL ;
    - spare_c0r0_tie_2 ( spare_c0r0_sdfhx1_0 CLK ) ( spare_c0r0_sdfhx1_0 D ) ( spare_c0r0_sdfhx1_0 SE ) ( spare_c0r0_sdfhx1_0 SI ) ( spare_c0r0_sdfhx1_1 SE ) ( spare_c0r0_sdfhx1_1 SI ) ( spare_c0r0_sdfhx1_2 CLK ) ( spare_c0r0_sdfhx1_2 D ) ( spare_c0r0_sdfhx1_2 SE ) ( spare_c0r0_sdfhx1_2 SI ) ( spare_c0r0_sdfhx1_3 CLK ) ( spare_c0r0_sdfhx1_3 D ) ( spare_c0r0_sdfhx1_3 SE ) ( spare_c0r0_sdfhx1_3 SI ) ( spare_c0r0_tielox1_2 L ) + USE SIGNAL ;
    - spare_c1r0_tie_0 ( spare_c1r0_ao22x1_0 A1 ) ( spare_c1r0_ao22x1_0 B1 ) ( spare_c1r0_ao22x1_1 A1 ) ( spare_c1r0_ao22x1_1 B1 ) ( spare_c1r0_aoi22x1_0 A1 ) ( spare_c1r0_aoi22x1_0 B1 ) ( spare_c1r0_aoi22x1_1 A1 ) ( spare_c1r0_aoi22x1_1 B1 ) ( spare_c1r0_bufx2_0 A ) ( spare_c1r0_invx2_0 A ) ( spare_c1r0_invx2_2 A ) ( spare_c1r0_nand2x1_0 A ) ( spare_c1r0_nand2x1_1 A ) ( spare_c1r0_nand2x1_2 A ) ( spare_c1r0_nand2x1_3 A ) ( spare_c1r0_nor2x1_0 A ) ( spare_c1r0_nor2x1_1 A ) ( spare_c1r0_nor2x1_2 A ) ( spare_c1r0_nor2x1_3 A ) ( spare_c1r0_oai22x1_0 A1 ) ( spare_c1r0_oai22x1_0 B1 ) ( spare_c1r0_oai22x1_1 A1 ) ( spare_c1r0_oai22x1_1 B1 ) ( spare_c1r0_tielox1_0 L ) ( spare_c1r0_xor2x1_0 A ) ( spare_c1r0_xor2x1_1 A ) + USE SIGNAL ;
    - spare_c1r0_tie_1 ( spare_c1r0_ao22x1_0 A2 ) ( spare_c1r0_ao22x1_0 B2 ) ( spare_c1r0_ao22x1_1 A2 ) ( spare_c1r0_ao22x1_1 B2 ) ( spare_c1r0_aoi22x1_0 A2 ) ( spare_c1r0_aoi22x1_0 B2 ) ( spare_c1r0_aoi22x1_1 A2 ) ( spare_c1r0_aoi22x1_1 B2 ) ( spare_c1r0_bufx2_1 A ) ( spare_c1r0_invx2_1 A ) ( spare_c1r0_invx2_3 A ) ( spare_c1r0_nand2x1_0 B ) ( spare_c1r0_nand2x1_1 B ) ( spare_c1r0_nand2x1_2 B ) ( spare_c1r0_nand2x1_3 B ) ( spare_c1r0_nor2x1_0 B ) ( spare_c1r0_nor2x1_1 B ) ( spare_c1r0_nor2x1_2 B ) ( spare_c1r0_nor2x1_3 B ) ( spare_c1r0_oai22x1_0 A2 ) ( spare_c1r0_oai22x1_0 B2 ) ( spare_c1r0_oai22x1_1 A2 ) ( spare_c1r0_oai22x1_1 B2 ) ( spare_c1r0_tielox1_1 L ) ( spare_c1r0_xor2x1_0 B ) ( spare_c1r0_xor2x1_1 B ) + USE SIGNAL ;
    - spare_c1r0_tie_2 ( spare_c1r0_sdfhx1_0 CLK ) ( spare_c1r0_sdfhx1_0 D ) ( spare_c1r0_sdfhx1_0 SE ) ( spare_c1r0_sdfhx1_0 SI ) ( spare_c1r0_sdfhx1_1 CLK ) ( spare_c1r0_sdfhx1_1 D ) ( spare_c1r0_sdfhx1_1 SE ) ( spare_c1r0_sdfhx1_1 SI ) ( spare_c1r0_sdfhx1_2 CLK ) ( spare_c1r0_sdfhx1_2 D ) ( spare_c1r0_sdfhx1_2 SE ) ( spare_c1r0_sdfhx1_2 SI ) ( spare_c1r0_sdfhx1_3 CLK ) ( spare_c1r0_sdfhx1_3 D ) ( spare_c1r0_sdfhx1_3 SE ) ( spare_c1r0_sdfhx1_3 SI ) ( spare_c1r0_tielox1_2 L ) + USE SIGNAL ;
    - _026086_ ( _069840_ Y ) ( spare_c0r0_invx2_0 A ) ( spare_c0r0_nand2x1_0 B ) + USE SIGNAL ;
    - eco_d_inverted ( spare_c0r0_invx2_0 Y ) ( spare_c0r0_sdfhx1_1 D ) + USE SIGNAL ;
    - eco_q_n ( spare_c0r0_sdfhx1_1 QN ) ( spare_c0r0_nand2x1_0 A ) + USE SIGNAL ;
    - eco_d ( spare_c0r0_nand2x1_0 Y ) ( u_front_end.g_trio\[0\].u_tracker.s2_map\[64\]$_DFF_P_ D ) + USE SIGNAL ;
    - clk_samp ( PIN clk_samp ) ( u_front_end.g_trio\[0\].u_tracker.s2_map\[64\]$_DFF_P_ CLK ) ( spare_c0r0_sdfhx1_1 CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( u_front_end.g_trio\[0\].u_tracker.s2_map\[64\]$_DFF_P_ SE ) + USE SIGNAL ;
    - scan_in\[0\] ( PIN scan_in[0] ) ( u_front_end.g_trio\[0\].u_tracker.s2_map\[64\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out\[0\] ( u_front_end.g_trio\[0\].u_tracker.s2_map\[64\]$_DFF_P_ QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
