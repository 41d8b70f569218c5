# Worst slack of a placed layout at the slow corner, ideal clocks
# laypnr -exit tools/placed_slack.tcl, with PLACED_DEF, SDC, MODE and SLACK_REPORT in the environment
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

# Wires as the layout flow estimates them
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met3
estimate_parasitics -placement

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set report [open $::env(SLACK_REPORT) a]
puts $report [format "%s setup %.3f" $::env(MODE) $setup]
puts $report [format "%s hold %.3f" $::env(MODE) $hold]
close $report
report_tns
report_worst_slack -max
report_worst_slack -min
