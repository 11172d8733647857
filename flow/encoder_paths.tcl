# Worst setup paths of a placed slice at the slow corner, and those of the encoder's row recurrence
source [file join [file dirname [info script]] load.tcl]

set stage $::env(STAGE)
open_stage $stage
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
estimate_parasitics -placement
set out $::env(OUT)
file mkdir [file dirname $out]
set summary [open $out.txt w]

# one line a path: slack, ends, stages, and how many of the stages lie in the cone
proc path_lines {channel paths {cone {}}} {
  foreach path $paths {
    set cells {}
    foreach point [lrange [get_property $path points] 1 end] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output"} {
        lappend cells [get_full_name [$pin instance]]
      }
    }
    set line [format "%7.1f  %s -> %s  stages %d" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
      [llength $cells]]
    if {[dict size $cone]} {
      set inside 0
      foreach cell $cells {
        incr inside [dict exists $cone $cell]
      }
      append line [format ", %d of them in the fit check and break" $inside]
    }
    puts $channel $line
  }
}

proc setup_paths {args} {
  return [find_timing_paths -path_delay max -corner slow -sort_by_slack {*}$args]
}

# whole slice
puts $summary [format "worst setup slack %.1f, total %.1f" [worst_slack -max] [total_negative_slack -max]]
puts $summary "five worst ends:"
path_lines $summary [setup_paths -group_path_count 5]
report_checks -path_delay max -corner slow -group_path_count 5 -sort_by_slack \
  -fields {slew cap fanout input_pins} -digits 1 > $out.worst.rpt

# Row recurrence: plane value registers back to themselves. The fit check and the break feed the
# two-plane fit register and nothing of the adders, so a path's stages in that register's fan-in
# tell the break's route from the adders'.
set values [get_cells u_encoder.u_planes.value_*]
set fit_register [get_cells u_encoder.u_planes.fit*]
set cone [dict create]
foreach pin [get_pins -of_objects $fit_register] {
  if {[get_property $pin lib_pin_name] eq "D"} {
    foreach cell [get_fanin -to $pin -only_cells] {
      dict set cone [get_full_name $cell] $cell
    }
  }
}
puts $summary "row recurrence, ten worst value register ends:"
path_lines $summary [setup_paths -from $values -to $values -group_path_count 10] $cone
report_checks -path_delay max -corner slow -from $values -to $values -group_path_count 10 -sort_by_slack \
  -fields {slew cap fanout input_pins} -digits 1 > $out.recurrence.rpt

# The lane multiplexers near the registers feed the adders as well, so the break's own cells are those of
# the cone beyond the first three levels.
set near {}
foreach cell [get_fanout -from [get_pins -of_objects $values -filter "direction == output"] -levels 3 -only_cells] {
  dict set near [get_full_name $cell] 1
}
set break_cells {}
dict for {name cell} $cone {
  if {![dict exists $near $name]} {
    lappend break_cells $cell
  }
}
puts $summary "row recurrence through the fit check and break, ten worst value register ends:"
path_lines $summary [setup_paths -from $values -through $break_cells -to $values -group_path_count 10] $cone
report_checks -path_delay max -corner slow -from $values -through $break_cells -to $values \
  -group_path_count 10 -sort_by_slack -fields {slew cap fanout input_pins} -digits 1 > $out.break.rpt

# the break alone, up to the fit register
puts $summary "fit check and break, worst to the fit register:"
path_lines $summary [setup_paths -from $values -to $fit_register -group_path_count 1] $cone

# whole encoder
set encoder [get_cells u_encoder.*]
puts $summary "encoder, worst path ending in it and worst path starting in it:"
path_lines $summary [setup_paths -to $encoder -group_path_count 1] $cone
path_lines $summary [setup_paths -from $encoder -group_path_count 1] $cone
report_checks -path_delay max -corner slow -to $encoder -group_path_count 1 \
  -fields {slew cap fanout input_pins} -digits 1 > $out.encoder.rpt

# The derates of the SDC are taken off last, to show that the figures above carry them.
unset_timing_derate
puts $summary [format "worst setup slack without the derates %.1f" [worst_slack -max]]
close $summary
