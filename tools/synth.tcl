# Synthesis of ozona_trg for the slow corner, all three thresholds
# Words: OUTPUT_FOLDER SDC RTL_FILES..
lassign $argv out_dir sdc
set rtl_files [lrange $argv 2 end]
file mkdir $out_dir

set_thread_count 8

# Libraries: standard cells first, since the first file sets the time unit
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    read_liberty [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_SS_nldm_*.lib.gz]
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/$env(RECORD_MACRO).lib

set lef_dir $env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef [glob $lef_dir/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef]
read_lef $lef_dir/fakeregfile_128x64.lef
read_lef $lef_dir/$env(RECORD_MACRO).lef

# Cells left out
# Every flop must have a scan twin of the same pinout, so DFFHQx4 (Q only) goes,
# and so does the falling-edge family. Scan cells and clock gates come only by instance.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQN* SDF* ICG*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Registers as written
# Every register of the RTL keeps its own flop and its own polarity, so that the
# rtl and equivalence checks pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top ozona_trg {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out_dir/stages

report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_estimate > $out_dir/estimate.txt
write_netlist $out_dir/ozona_trg.v
