# Settings of release 2.4, read after release 2.2's

# Clock trees
# The nearest leaf to trio 0's register file read clock drove only clock gates, so its copy
# put rclk at 289.4 ps against 386.6 ps at the reader's registers, 97.2 ps apart at SS
# against the 80 ps cap.
set sram_leaf_skips_gates 1
