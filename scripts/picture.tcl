source flow/config.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $build/6_final.def

# VIEW
# Of the wiring only the clock nets are drawn, so that the tree shows over the cells. Supply
# straps and signal wires would cover everything, and fillers would hide the gaps.
set hidden {"Nets/Signal" "Nets/Power" "Nets/Ground" "Instances/Physical/*" "Misc/Instances/Names"}
set options [concat {*}[lmap control $hidden { list -display_option [list $control false] }]]

# Drawn at 0.25 um a pixel, where the viewer still draws single cells; scripts/shrink_png.py then
# halves it for the README.
save_image -resolution 0.25 {*}$options $build/placed_full.png
