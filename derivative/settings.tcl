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
