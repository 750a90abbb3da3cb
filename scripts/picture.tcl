source flow/config.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $build/3_place.def

# VIEW
# Supply straps on M8 and M9 would cover the cells, so nets and layers are left out and only
# cells, macros, blockages and pins are drawn.
set hidden {"Nets/Power" "Nets/Ground" "Instances/Physical/*" "Misc/Instances/Names"}
set options [concat {*}[lmap control $hidden { list -display_option [list $control false] }]]

file mkdir doc/images
save_image -resolution 0.25 {*}$options doc/images/placed.png
