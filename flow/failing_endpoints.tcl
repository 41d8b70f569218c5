# Failing setup endpoints of a placed layout at the slow corner, ideal
# clocks, with placement parasitics: one line per endpoint below SLACK_MAX
# (default 0), and the worst
# path of each class that flow/endpoint_classes.py groups them into.
# Environment: PLACED_DEF, SDC, ENDPOINT_REPORT, PATH_REPORT
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set memories {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}

read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
foreach memory $memories {
    read_lef $kit/sky130_sram_macros/lef/$memory.lef
}
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach memory $memories {
    read_liberty $kit/sky130_sram_macros/lib/${memory}_TT_1p8V_25C.lib
}
read_def $::env(PLACED_DEF)
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met3
estimate_parasitics -placement

report_tns
report_worst_slack -max
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max [expr {[info exists ::env(SLACK_MAX)] ? $::env(SLACK_MAX) : 0}] -format end > $::env(ENDPOINT_REPORT)
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 3 > $::env(PATH_REPORT)
