# Routed layout of a saved stage, drawn from its DEF

source [file join [file dirname [info script]] setup.tcl]

set stage [env_or PNR_PICTURE_STAGE 12_eco]
read_lefs
read_def $build_dir/$stage.def

set box [[ord::get_db_block] getDieArea]
set margin [dbu 50]
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Layers/met5" visible false
gui::set_display_controls "Layers/via4" visible false
gui::pause 200
save_image -area [list [microns [expr {[$box xMin] - $margin}]] [microns [expr {[$box yMin] - $margin}]] \
  [microns [expr {[$box xMax] + $margin}]] [microns [expr {[$box yMax] + $margin}]]] \
  -width [env_or PNR_PICTURE_WIDTH 800] [env_or PNR_PICTURE $build_dir/routed.png]
