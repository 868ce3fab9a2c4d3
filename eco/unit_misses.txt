# Checks of the unit testbenches that fail on the RTL of releases 1.0 to 2.2 and pass on release
# 2.3's. eco/unit_benches.py requires exactly these to fail. Each group's reason is given above it.

# A div_sync sampled after the clk_qtr domain has left reset, with clk_half and clk_samp still
# in reset, loads the divider directly and cuts a clk_qtr cycle short.
control: clk_qtr rose without clk_half
control: clk_qtr period shortened
control: clk_half high phase not one clk_samp cycle

# A header chosen when the packet is cut inside trio 0's copy 2 goes into the record but is
# never matched, so its trigger is missing and bit 120 stays clear.
trigger: header: record 7: seen 00470000012c6b020000000000008155 expected 01470000012c6b020000000000008155
trigger: header: triggers: 1 seen, 2 expected
