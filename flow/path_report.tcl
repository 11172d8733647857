# Worst paths of one mode at one corner on the routed level, with each pin's wire shown apart
source [file join [file dirname [info script]] load.tcl]

read_db $build/10_eco.odb
source $platform/setRC.tcl
extract_routed

set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
report_checks -path_delay $::env(PATH_DELAY) -group_path_count 5 -sort_by_slack \
  -fields {slew cap fanout input_pins} -digits 1 > $::env(OUT)
