# Settings of release 2.2, read after release 2.0's

# Clock trees
# The register clock gates make the divided trees later. With two clk_samp delay buffers
# the mean of clk_samp stood 43 ps ahead of the divided clocks on the routed layout, and
# the clk_samp to clk_qtr pairs of the time base spread by 84.9 ps against the 80 ps cap,
# so the stage takes a third buffer, as release 2.0 does (clk_samp was at most 324.8 ps
# at SS there, against the 350 ps cap).
set clock_delay_steps 3
# Clock buffer between an SRAM clock gate and the macro's 25 fF clock pin. BUFx4f gave
# 63 ps of slew there at SS; this one gives 26 ps and 16 ps less delay.
set sram_gate_buffer BUFx12f_ASAP7_75t_L
# Whether an ungated SRAM clock pin's leaf may be a buffer that drives only clock gates
set sram_leaf_skips_gates 0

# Power recovery behind the repair
# Share of the paths with setup slack on which repair sizes cells down or moves them to
# a higher threshold. At 100, against the release stage on the same tree, it left 399
# fewer LVT and 254 fewer SLVT cells, worst setup 28.1 ps (25.2 before) and hold 10.0 ps.
# Combinational leakage at TT fell from 13.1 to 9.6 uW, but leakage is 3% of the power
# at TT, so the estimate fell by only 0.03 mW, to 22.27 mW.
set power_recovery 100

# Power estimate before routing, at TT
set typical_libs {}
foreach vt {RVT LVT SLVT} {
    lappend typical_libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_TT_nldm_*.lib.gz]
    lappend typical_libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
