# Detailed route of the repaired global routes; timing repair follows in the ECO stage
source [file join [file dirname [info script]] load.tcl]

open_stage 8_global_route
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer

detailed_route -output_drc $build/9_detail_route.drc.rpt \
  -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer
check_placement

write_db $build/9_detail_route.odb
