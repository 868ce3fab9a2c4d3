# Layout picture for the README: macros and the clock trees of the final DEF
source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $flow_dir/final.def

# Supplies and signal wires hidden, so that the clock trunks show
save_image -width 520 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} doc/layout.png
