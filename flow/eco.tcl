# Post-route ECO: setup, hold and limits repaired on the extracted wires of the routed database
source [file join [file dirname [info script]] load.tcl]

open_stage 9_detail_route
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set block [ord::get_db_block]
set route_layers [list -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer]
set eco_rounds [expr {[info exists eco_rounds] ? $eco_rounds : 3}]
set eco_setup_margin [expr {[info exists eco_setup_margin] ? $eco_setup_margin : 0}]

# figures of the extracted layout: setup at the slow corner, hold at the fast
# one, and the limits, each scan port group apart from the registers
proc eco_figures {} {
  extract_routed
  read_constraints_on_wires
  set figures [dict create]
  foreach {name check corner} {setup max slow hold min fast} {
    set worst {}
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_delay $check -corner $corner -sort_by_slack -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0] {
      set slack [get_property $path slack]
      set total [expr {$total + $slack}]
      incr failing
      if {$worst eq {} || $slack < $worst} {
        set worst $slack
      }
    }
    set paths [find_timing_paths -path_delay $check -corner $corner -sort_by_slack -group_path_count 1]
    dict set figures ${name}_worst [get_property [lindex $paths 0] slack]
    dict set figures ${name}_total $total
    dict set figures ${name}_failing $failing
  }
  dict set figures slew [sta::max_slew_violation_count]
  dict set figures capacitance [sta::max_capacitance_violation_count]
  dict set figures fanout [sta::max_fanout_violation_count]
  set area 0.0
  set cells 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
      continue
    }
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  set dbu [$::block getDbUnitsPerMicron]
  dict set figures cells $cells
  dict set figures area [expr {$area / double($dbu * $dbu)}]
  return $figures
}

# every cell by name: master, place and orientation
proc cell_states {} {
  set states [dict create]
  foreach inst [$::block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

# A long net that repair leaves over the slew limit, such as one that runs
# from a slice's pin up the channel between two slices, gets a buffer halfway
# along, where the legalizer finds it the nearest free site.
proc split_slow_nets {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set nets [dict create]
  foreach line [split $report \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $pin]]]
      dict set nets [$net getName] $net
    }
  }
  set dbu [$::block getDbUnitsPerMicron]
  foreach net [dict values $nets] {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      lappend xs $x
      lappend ys $y
    }
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 / $dbu}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 / $dbu}]
    insert_buffer -buffer_cell $::slew_buffer -net [$net getName] -location [list $x $y] -buffer_name slew_split
    puts [format "slew split: %s at %.1f %.1f um" [$net getName] $x $y]
  }
}

# Earlier stages pad the ports' hold on estimated wires, and on the routed
# wires some input paths keep more hold slack than their margin while setup
# falls short. Such a path gives up one single-load hold buffer whose delay at
# the fast corner fits in that room with 2 ps to spare. Returns the nets to
# route again.
proc trim_hold_buffers {} {
  set nets {}
  set trimmed 0
  foreach path [find_timing_paths -path_delay max -corner slow -sort_by_slack -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $::eco_setup_margin] {
    set endpoint [get_property $path endpoint]
    set hold_path [lindex [find_timing_paths -path_delay min -corner fast -to $endpoint] 0]
    if {$hold_path eq {}} {
      continue
    }
    set room [expr {[get_property $hold_path slack] - $::hold_margin - 2.0}]
    set best {}
    set best_delay 0
    set previous {}
    foreach point [get_property $hold_path points] {
      set pin [get_property $point pin]
      if {$previous ne {} && [get_property $pin direction] eq "output"} {
        set name [get_full_name [get_cells -of_objects $pin]]
        set delay [expr {[get_property $point arrival] - [get_property $previous arrival]}]
        set inst [$::block findInst $name]
        if {[string match hold* $name] && [llength [[[$inst findITerm Y] getNet] getITerms]] == 2
            && $delay <= $room && $delay > $best_delay} {
          set best $name
          set best_delay $delay
        }
      }
      set previous $point
    }
    if {$best ne {}} {
      foreach iterm [[$::block findInst $best] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
          lappend nets [$net getName]
        }
      }
      remove_buffers $best
      incr trimmed
    }
  }
  puts "hold trim: $trimmed buffers taken out"
  return $nets
}

set figures_before [eco_figures]
set states_before [cell_states]
set figures $figures_before
set rounds_run 0
for {set round 1} {$round <= $eco_rounds} {incr round} {
  if {$round > 1} {
    set figures [eco_figures]
  }
  if {[dict get $figures setup_worst] >= $eco_setup_margin && [dict get $figures hold_worst] >= $hold_margin
      && [dict get $figures slew] == 0 && [dict get $figures capacitance] == 0 && [dict get $figures fanout] == 0} {
    break
  }
  set states [cell_states]
  incr rounds_run

  # Repairs see the extracted wires; the new and resized cells get global
  # routes, and the placer moves only them. Hold repair also pads endpoints
  # that meet their margin narrowly, and each round's padding costs setup,
  # so it runs only while hold misses.
  global_route -start_incremental
  repair_design
  set trimmed_nets {}
  if {[dict get $figures setup_worst] < $eco_setup_margin} {
    set trimmed_nets [trim_hold_buffers]
  }
  if {[info exists slew_buffer] && [sta::max_slew_violation_count] > 0} {
    split_slow_nets
  }
  repair_timing -setup -setup_margin $eco_setup_margin
  if {[dict get $figures hold_worst] < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin
  }
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $states $name] && [dict get $states $name] eq $state} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    } else {
      lappend changed $inst
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }

  # The router keeps every wire but those of nets on a changed cell.
  set nets {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach name $trimmed_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set nets $name $net
    }
  }
  foreach net [dict values $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $build/10_eco.drc.rpt {*}$route_layers
  puts [format "eco round %d: %d cells changed, %d nets routed again" $round [llength $changed] [dict size $nets]]
}
set figures_after [eco_figures]

# fill once the cells stand
filler_placement $fill_cells
global_connect
check_placement

# changed cells and the table of figures
set states_after [cell_states]
set added 0
set removed 0
set resized 0
set moved 0
set changes [open $build/10_eco.changes.txt w]
puts $changes "# cells that the post-route ECO added, removed, resized or moved (flow/eco.tcl)"
dict for {name state} $states_after {
  if {[string match FILLER* [lindex $state 0]] || [string match DECAP* [lindex $state 0]]} {
    continue
  }
  if {![dict exists $states_before $name]} {
    puts $changes "added $name [lindex $state 0]"
    incr added
  } elseif {[lindex [dict get $states_before $name] 0] ne [lindex $state 0]} {
    puts $changes "resized $name [lindex [dict get $states_before $name] 0] [lindex $state 0]"
    incr resized
  } elseif {[dict get $states_before $name] ne $state} {
    puts $changes "moved $name [lindex $state 0]"
    incr moved
  }
}
dict for {name state} $states_before {
  if {![dict exists $states_after $name]} {
    puts $changes "removed $name [lindex $state 0]"
    incr removed
  }
}
close $changes

set summary [open $build/10_eco.summary w]
puts $summary [format "eco rounds %d of %d; cells added %d, removed %d, resized %d, moved %d" \
  $rounds_run $eco_rounds $added $removed $resized $moved]
puts $summary [format "%-28s %14s %14s" figure before after]
foreach {key label scale} {setup_worst "setup worst, slow (ps)" 1 setup_total "setup total, slow (ps)" 1
    setup_failing "setup ends failing" 1 hold_worst "hold worst, fast (ps)" 1 hold_total "hold total, fast (ps)" 1
    hold_failing "hold ends failing" 1 slew "slew violations" 1 capacitance "capacitance violations" 1
    fanout "fanout violations" 1 cells "cells" 1 area "cell area (um2)" 1} {
  puts $summary [format "%-28s %14.1f %14.1f" $label [dict get $figures_before $key] [dict get $figures_after $key]]
}
close $summary
puts [read [open $build/10_eco.summary]]

write_db $build/10_eco.odb
write_def $build/10_eco.def
