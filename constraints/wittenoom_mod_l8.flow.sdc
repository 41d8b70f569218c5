# Layout flow of the eight-lane derivative: its functional mode with scan_en
# left free
set ::scan_enable_free 1
source [file join [file dirname [info script]] wittenoom_mod_l8.func.sdc]
