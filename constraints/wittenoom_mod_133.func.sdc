# Functional mode of the 133 MHz grade: the core clock at 7.5 ns with 3%
# (0.225 ns) of setup uncertainty; every other constraint is the 100 MHz
# grade's, read from its file
set ::clk_core_period 7.5
set ::clk_core_setup_uncertainty 0.225
source [file join [file dirname [info script]] wittenoom_mod.func.sdc]
