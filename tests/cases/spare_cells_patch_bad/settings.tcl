# Settings of the spare check's patch table case: the derivative's group, tie cell and limits
set spare_prefix spare_
set spare_group {
    INVx2_ASAP7_75t_R 4 BUFx2_ASAP7_75t_R 2 NAND2x1_ASAP7_75t_R 4 NOR2x1_ASAP7_75t_R 4
    AOI22x1_ASAP7_75t_R 2 OAI22x1_ASAP7_75t_R 2 XOR2x1_ASAP7_75t_R 2 AO22x1_ASAP7_75t_R 2
    SDFHx1_ASAP7_75t_R 4
}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_pitch 21.6
set max_fanout 32
set record_macro fakeram_256x128
