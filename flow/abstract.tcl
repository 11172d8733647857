# Abstract of a level: its LEF and, for the slice, a timing view of each corner
source [file join [file dirname [info script]] load.tcl]

set stage $::env(STAGE)
read_db $build/$stage.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
write_abstract_lef -bloat_occupied_layers $build/$design.lef

# The top hands over its abstract alone.
if {![info exists ::env(VIEW_CORNER)]} {
  exit
}

# Views are written from constraints without input drivers, which would
# otherwise be counted into every arc, and one corner a session, because
# with both loaded the fast view takes the slow clock-to-output.
set ::clock_tree_built [expr {[scan $stage %d] >= 7}]
read_sdc $view_sdc_file
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
if {[scan $stage %d] >= 9} {
  extract_routed
} elseif {[scan $stage %d] >= 8} {
  global_route
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set corner $::env(VIEW_CORNER)
write_timing_model -corner $corner -library_name ${design}_$corner $build/${design}_$corner.lib
