# Scan ports in normal operation
#
# While scan_en is 0 the chains carry nothing, but each scan port still
# meets the first or last register of a chain, and every chain lies in one
# clock domain. Each port is timed against the clock of its own chain with
# a 1 ns budget outside, so that no port is left untimed. Before the chains
# are stitched no register is found and nothing is set.
set chain_edges [dict create]
foreach clock {clk_core clk_dac clk_cfg} {
    dict set chain_edges $clock [at_mean_arrival $clock]
}

foreach port [get_ports {scan_out[*]}] {
    foreach start [get_fanin -to $port -flat -startpoints_only] {
        foreach clock [get_property $start clocks] {
            set_output_delay {*}[dict get $chain_edges [get_name $clock]] -max 1.0 $port
            set_output_delay {*}[dict get $chain_edges [get_name $clock]] -min 0.0 $port
        }
    }
}

foreach port [get_ports {scan_in[*]}] {
    set clocks {}
    foreach end [get_fanout -from $port -flat -endpoints_only] {
        foreach clock_pin [get_pins -of_objects [get_cells -of_objects $end] -filter "is_clock"] {
            foreach clock [get_property $clock_pin clocks] {
                if {[get_name $clock] ni $clocks} {
                    lappend clocks [get_name $clock]
                }
            }
        }
    }
    foreach clock $clocks {
        set_input_delay {*}[dict get $chain_edges $clock] -max 1.0 $port
        set_input_delay {*}[dict get $chain_edges $clock] -min 0.0 $port
    }
}
