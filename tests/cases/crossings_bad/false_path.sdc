# Bad input of checks/crossings, appended to the functional constraints: a false path on a
# synchronous crossing
set_false_path -from [get_clocks clk_samp] -to [get_clocks clk_half]
