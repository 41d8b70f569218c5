# Functional mode of the eight-lane derivative: the 100 MHz grade's clocks,
# budgets and exceptions, read from its file
source [file join [file dirname [info script]] wittenoom_mod.func.sdc]
