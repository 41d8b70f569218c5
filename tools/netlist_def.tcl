# Netlist as an unplaced DEF, for the logic checks before a layout exists
# laypnr -exit tools/netlist_def.tcl, with NETLIST, TOP and DEF in the environment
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

read_verilog $::env(NETLIST)
link_design $::env(TOP)
initialize_floorplan -die_area {0 0 3000 3000} -core_area {10 10 2990 2990} -site unithd
write_def $::env(DEF)
