# One mode's constraints as the timer reads them on the routed level, with every port budget's reference
# pin written out, so that the hand-off SDC needs none of the project's scripts
source [file join [file dirname [info script]] load.tcl]

read_db $build/10_eco.odb
source $platform/setRC.tcl
extract_routed

set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 4 $::env(OUT)
