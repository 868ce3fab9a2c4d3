# Settings of the 256x128 derivative, read after the release's and the grade's

# Macros
# One 256x128 SRAM per bank of the decode table. The lists that the release's settings
# build from the macro names are built again for it.
set record_macro fakeram_256x128
set record_count 2
set macro_names [list fakeregfile_128x64 $record_macro]
set macro_lefs [lmap name $macro_names { string cat $platform_dir/lef/$name.lef }]
set macro_libs [lmap name $macro_names { string cat $platform_dir/lib/NLDM/$name.lib }]
set sram_clock_pins [list fakeregfile_128x64 {wclk rclk} $record_macro clk]

# Spare cells
# A group at each point of a 21.6 um lattice over the core, the pitch of the M8 and M9
# straps. The gates and their tie cells are fixed before global placement, the scan
# flops after stitching, in slots held for them until then. LVT, which the limits leave
# free, gives a metal change the faster gate on a clk_samp path.
set spare_group {
    INVx2_ASAP7_75t_L 4 BUFx2_ASAP7_75t_L 2 NAND2x1_ASAP7_75t_L 4 NOR2x1_ASAP7_75t_L 4
    AOI22x1_ASAP7_75t_L 2 OAI22x1_ASAP7_75t_L 2 XOR2x1_ASAP7_75t_L 2 AO22x1_ASAP7_75t_L 2
    SDFHx1_ASAP7_75t_L 4
}
set spare_tie TIELOx1_ASAP7_75t_L
set spare_pitch 21.6
