# Detailed placement: electrical repair, setup repair on placement wires, legal rows
source [file join [file dirname [info script]] load.tcl]

open_stage 5_scan_stitch
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
lead_clock_gates

# Every port meets a buffer of its own, so that its load and drive do not
# depend on the logic behind it.
estimate_parasitics -placement
buffer_ports -inputs -outputs
buffer_unread_inputs
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $placed_setup_margin
buffer_bare_inputs

# Setup repair takes out buffers that the first electrical repair put in,
# which leaves slew misses on long nets, so limits are mended once more.
repair_design
detailed_placement
optimize_mirroring
check_placement

write_db $build/6_detail_place.odb
write_def $build/6_detail_place.def
