# Global placement, timing driven, with the pins fixed
source [file join [file dirname [info script]] load.tcl]

open_stage 3_scan_swap
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
lead_clock_gates

global_placement -timing_driven -routability_driven -density $place_density

write_db $build/4_global_place.odb
