# Global-route estimate of the placed layout and its congestion map

source [file join [file dirname [info script]] setup.tcl]

set_thread_count [env_or PNR_THREADS 8]
read_lefs
read_def $build_dir/placed.def

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $build_dir/congestion.rpt

# Macros and the notch read as full, so only the gcells near their capacity
# are coloured.
save_heat_map Routing "Routing Congestion" $build_dir/congestion.png {DisplayMin 90}
