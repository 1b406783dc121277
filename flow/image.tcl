source flow/platform.tcl
set level $::env(LEVEL)
source flow/$level/level.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $level_lefs] {
    read_lef $lef
}
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_place"}]
read_def build/$level/$stage.def

# Supply straps hide the cells, so they are left out.
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} build/$level/$stage.png
