# Bad input of the floorplan check: the flow's settings with a core 2.16 um wider than the
# frozen outline
source flow/settings.tcl
set core_width 129.60
