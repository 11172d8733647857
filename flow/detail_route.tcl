# Detailed route, repair on extracted wires, fill and the routed database's checks
source [file join [file dirname [info script]] load.tcl]

open_stage 8_global_route
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer

set route_layers [list -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer]
detailed_route -output_drc $build/9_detail_route.drc.rpt {*}$route_layers

# Extracted clock wires are faster than their estimate, so hold moves once
# routed. Each round repairs, routes again and extracts.
repair_routed_timing -hold_margin $hold_margin -route_args $route_layers \
  -extract_args [list -ext_model_file $platform/rcx_patterns.rules]

filler_placement $fill_cells
global_connect
check_placement

write_db $build/9_detail_route.odb
write_def $build/9_detail_route.def
