# Placement density of a saved stage, drawn from its DEF

source [file join [file dirname [info script]] setup.tcl]

set stage [env_or PNR_PICTURE_STAGE placed]
read_lefs
read_def $build_dir/$stage.def
save_heat_map Placement "Placement Density" [env_or PNR_PICTURE $build_dir/$stage.png]
