# Layout flow: the functional mode with scan_en left free
set ::scan_enable_free 1
source [file join [file dirname [info script]] wittenoom_mod.func.sdc]
