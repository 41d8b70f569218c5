# Layout flow of the 133 MHz grade: its functional mode with scan_en left free
set ::scan_enable_free 1
source [file join [file dirname [info script]] wittenoom_mod_133.func.sdc]
