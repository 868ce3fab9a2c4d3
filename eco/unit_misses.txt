# Checks of the unit testbenches that fail on release 1.0's RTL and on the patched copy alike.
# eco/unit_benches.py requires exactly these to fail. Each group's reason is given above it.

# control_tb addresses matchers 6 and 7, which a build with MATCHERS = 6 does not have: their
# register accesses answer ERROR and read zero.
control: write of 0x01c0 answered ERROR
control: write of 0x01c4 answered ERROR
control: write of 0x01c8 answered ERROR
control: write of 0x01cc answered ERROR
control: write of 0x01d0 answered ERROR
control: write of 0x01e0 answered ERROR
control: write of 0x01e4 answered ERROR
control: write of 0x01e8 answered ERROR
control: write of 0x01ec answered ERROR
control: write of 0x01f0 answered ERROR
control: read of 0x01c0 answered ERROR
control: read of 0x01c0 gave 0x00000000, expected 0x00000003
control: read of 0x01c4 answered ERROR
control: read of 0x01c4 gave 0x00000000, expected 0x10000006
control: read of 0x01c8 answered ERROR
control: read of 0x01c8 gave 0x00000000, expected 0x20000006
control: read of 0x01cc answered ERROR
control: read of 0x01cc gave 0x00000000, expected 0x30000006
control: read of 0x01d0 answered ERROR
control: read of 0x01d0 gave 0x00000000, expected 0x40000006
control: matcher value
control: matcher mask
control: read of 0x01e0 answered ERROR
control: read of 0x01e0 gave 0x00000000, expected 0x00000003
control: read of 0x01e4 answered ERROR
control: read of 0x01e4 gave 0x00000000, expected 0x10000007
control: read of 0x01e8 answered ERROR
control: read of 0x01e8 gave 0x00000000, expected 0x20000007
control: read of 0x01ec answered ERROR
control: read of 0x01ec gave 0x00000000, expected 0x30000007
control: read of 0x01f0 answered ERROR
control: read of 0x01f0 gave 0x00000000, expected 0x40000007
control: matcher value
control: matcher mask

# control_tb checks the divider phases after a div_sync during reset by a rule that the
# specification has since changed.
control: clk_qtr high phase not two clk_samp cycles
control: clk_half high phase not one clk_samp cycle
control: clk_qtr high phase not two clk_samp cycles
control: clk_half high phase not one clk_samp cycle
control: clk_qtr high phase not two clk_samp cycles
