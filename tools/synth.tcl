# gatesyn script: gatesyn tools/synth.tcl TOP FILE_LIST LANES OUT_DIR SDC THREADS [DEFINES]
lassign $argv top file_list lanes out_dir sdc threads defines

set kit $::env(PDK_ROOT)/sky130A/libs.ref
set memories {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}

# Libraries, slow corner first for the time unit, then the macros
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach memory $memories {
    read_liberty $kit/sky130_sram_macros/lib/${memory}_TT_1p8V_25C.lib
}

read_lef -tech $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
foreach memory $memories {
    read_lef $kit/sky130_sram_macros/lef/$memory.lef
}

# and2_0 breaks npc.2 beside most cells (see the layout's dont-use list)
set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__and2_0}
set_thread_count $threads

# Registers keep their names and stored polarity for the RTL comparison
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Sources
set sources {}
set list [open $file_list]
foreach line [split [read $list] "\n"] {
    set line [string trim [regsub {//.*$} $line ""]]
    if {$line ne ""} {
        lappend sources {*}$line
    }
}
close $list

# LANES is "-" where the defines set it
if {$lanes eq "-"} {
    foreach define $defines {
        read_rtl -define $define
    }
    read_rtl -top $top {*}$sources
} else {
    read_rtl -top $top -parameter LANES=$lanes {*}$sources
}
read_sdc -read_dir /opt/signoff $sdc

# Clock gates stay even where their enable is constant
set gates [get_cells -hierarchical -filter {ref_name == sky130_fd_sc_hd__sdlclkp_4} *]
if {[llength $gates]} {
    set_dont_touch $gates
}
puts "clock gates kept: [llength $gates]"

file mkdir $out_dir
synthesize -stages $out_dir/stages

# Reports
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_design_area > $out_dir/area.txt
report_estimate > $out_dir/estimate.txt
report_self_check > $out_dir/self_check.txt
report_checks -path_count 1 > $out_dir/worst_path.txt
set slacks [open $out_dir/clock_slack.txt w]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set ends [all_registers -clock $name -data_pins]
    set worst none
    if {[llength $ends]} {
        set worst 1e30
        foreach pin $ends {
            set slack [get_property $pin slack_max]
            if {$slack < $worst} {
                set worst $slack
            }
        }
    }
    if {$worst ne "none"} {
        set worst [format %.3f $worst]
    }
    puts $slacks "$name $worst"
}
close $slacks

write_netlist $out_dir/$top.v
write_register_record $out_dir/registers.tsv
