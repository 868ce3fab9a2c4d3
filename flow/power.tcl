# Power grid: M1 rails, M5 and M6 straps, M8 and M9 mesh with the supply pins on M9
source flow/stage.tcl
open_stage 4_taps

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The M1 rails are doubled by M2 rails, and the straps land on M2. A V1 that joined an M1
# rail straight to an M5 strap had no M2 end cap, and signal vias beside it broke the deck's
# corner spacing (V1.S.3, 59 markers on route-3).
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}$m5_strap
add_pdn_stripe -grid core -layer M6 {*}$m6_strap
add_pdn_stripe -grid core -layer M7 {*}$m7_strap
add_pdn_stripe -grid core -layer M8 {*}$m8_strap
add_pdn_stripe -grid core -layer M9 {*}$m9_strap
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# SRAM grids: M5 straps across each macro's M4 supply stripes, joined to the core M6
define_pdn_grid -name sram -macro -cells $macro_names -voltage_domains CORE \
    -halo $macro_grid_halo
add_pdn_stripe -grid sram -layer M5 {*}$macro_m5_strap
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

save_stage 5_power
