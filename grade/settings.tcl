
# Settings of the 1.25 GHz grade, read after the release's own

# Clock trees
# The grade's divided trees end later, and the fourth delay buffer at the clk_samp root
# took its tree to 347.3 ps against the 350 ps cap (grade-1). Three leave about 20 ps
# under the cap and the crossings about 50 ps apart, inside their 80 ps.
set clock_delay_steps 3
