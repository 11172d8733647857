# Worst slack of every endpoint of a routed level in one mode and corner, timed as the flow times it
source [file join [file dirname [info script]] load.tcl]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

read_db $build/10_eco.odb
source $platform/setRC.tcl

# The flow's own extraction, or a SPEF file of another extractor in its place
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  extract_routed
}

set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
set_cmd_units -time ns -capacitance fF -resistance kohm

# setup at the slow corner, hold at the fast one
set check [dict get {slow max typical max fast min} $::env(VIEW_CORNER)]
set slacks [dict create]
set out [open $::env(OUT).tsv w]
foreach end [find_timing_paths -path_delay $check -group_path_count 100000000 -sort_by_slack] {
  set pin [$end pin]
  set name [get_full_name $pin]
  set slack [expr {[$end slack] * 1e9}]
  if {![dict exists $slacks $name]} {
    dict set slacks $name $slack
  }
  puts $out [join [list slack $check [$end check_role] [$pin is_top_level_port] [format %.6f $slack] $name \
    [get_full_name [get_property $end startpoint]]] \t]
}
close $out

# Full paths for the split into clocks, data and check: the flow's own worst
# endpoints, those named in ENDPOINTS, and from another timer's list (rows
# "slack CHECK ROLE PORT SLACK PIN ...") its worst endpoints and those where
# the flow reads most slack beyond it
set count [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 5}]
set ends {}
foreach end [find_timing_paths -path_delay $check -group_path_count $count -sort_by_slack] {
  lappend ends [get_full_name [$end pin]]
}
if {[info exists ::env(ENDPOINTS)]} {
  lappend ends {*}$::env(ENDPOINTS)
}
if {[info exists ::env(OTHER_TSV)]} {
  set other [dict create]
  set file [open $::env(OTHER_TSV)]
  while {[gets $file line] >= 0} {
    lassign [split $line \t] kind side role port slack name
    if {$kind eq "slack" && $side eq $check && (![dict exists $other $name] || $slack < [dict get $other $name])} {
      dict set other $name $slack
    }
  }
  close $file
  set worst [lsort -real -stride 2 -index 1 $other]
  set kindest {}
  dict for {name slack} $other {
    if {[dict exists $slacks $name]} {
      lappend kindest $name [expr {[dict get $slacks $name] - $slack}]
    }
  }
  set kindest [lsort -real -decreasing -stride 2 -index 1 $kindest]
  lappend ends {*}[dict keys [lrange $worst 0 [expr {2 * $count - 1}]]]
  lappend ends {*}[dict keys [lrange $kindest 0 [expr {2 * $count - 1}]]]
}
set report $::env(OUT).paths.rpt
file delete $report
foreach name [lsort -unique $ends] {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports $name]
  }
  report_checks -path_delay $check -to $pin -format full_clock_expanded -fields {slew cap fanout} \
    -digits 4 >> $report
}
