# Clock tree, then setup and hold repair against the built tree
source [file join [file dirname [info script]] load.tcl]

open_stage 6_detail_place
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set block [ord::get_db_block]

# The tree builder would give the SRAMs a tree of their own, clocked well
# ahead of the registers, and hold repair then pays for the gap. Their clock
# pins leave the clock net here and join a leaf of the register tree below.
set clock_net [[$block findBTerm $clock_port] getNet]
set macro_clocks {}
foreach iterm [$clock_net getITerms] {
  foreach pattern $leaf_macros {
    if {[string match $pattern [[[$iterm getInst] getMaster] getName]]} {
      $iterm disconnect
      lappend macro_clocks $iterm
    }
  }
}

if {[info exists clock_distribution]} {
  source [file join $flow_dir $clock_distribution]
} else {
  clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -no_inverters \
    -apply_ndr root_only -max_skew $clock_max_skew
}

# leaf nets of the ungated tree, by the place of their driver
set leaves {}
foreach net [$block getNets] {
  if {$net eq $clock_net} {
    continue
  }
  set registers 0
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$registers == 0 || $driver eq {} || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }

  # up through buffers only, to the clock port
  set up [[$driver findITerm A] getNet]
  for {set depth 0} {$up ne "NULL" && $up ne $clock_net && $depth < 32} {incr depth} {
    set above {}
    foreach iterm [$up getITerms] {
      if {[$iterm isOutputSignal]} {
        set above [$iterm getInst]
      }
    }
    if {$above eq {} || ![string match BUF* [[$above getMaster] getName]]} {
      set up NULL
      break
    }
    set up [[$above findITerm A] getNet]
  }
  if {$up eq $clock_net} {
    lappend leaves [list $net {*}[$driver getLocation]]
  }
}

# Each SRAM gets a buffer of its own beside the nearest leaf buffer, fed
# from that buffer's input. Its 25 fF clock pin on a shared leaf took the
# leaf's slew to 62 ps at the typical corner.
set macro_count 0
foreach iterm $macro_clocks {
  lassign [$iterm getAvgXY] found x y
  set best {}
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq {} || $distance < [lindex $best 1]} {
      set best [list $net $distance]
    }
  }
  set leaf_net [lindex $best 0]
  foreach leaf_iterm [$leaf_net getITerms] {
    if {[$leaf_iterm isOutputSignal]} {
      set leaf_driver [$leaf_iterm getInst]
    }
  }

  set buffer [odb::dbInst_create $block [$leaf_driver getMaster] "clkbuf_macro_$macro_count"]
  set net [odb::dbNet_create $block "clknet_macro_$macro_count"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf_driver findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr macro_count
  puts [format "clock tree: %s/%s on %s, a %s beside %s" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$net getName] [[$leaf_driver getMaster] getName] [$leaf_driver getName]]
}

# delay buffers ahead of chosen clock gates
if {[info exists clock_gate_delays]} {
  foreach {gate cell} $clock_gate_delays {
    insert_buffer -buffer_cell $cell -load_pins [get_pins $gate/CLK] -buffer_name clkbuf_gate_delay \
      -net_name clknet_gate_delay
  }
}
detailed_placement

# Spare flip-flops are kept once the tree has reached them.
foreach inst [$block getInsts] {
  if {[string match spare_*_flop [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# The port budgets count from the tree's mean arrival once it is built, so
# the constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_constraints_on_wires
if {[info exists tree_hold_repair] && !$tree_hold_repair} {
  repair_timing -setup -max_buffer_percent 0
} else {
  repair_timing -setup -hold -hold_margin $hold_margin
}
buffer_bare_inputs
detailed_placement
check_placement

report_clock_skew -digits 1 > $build/7_clock_tree.skew.rpt
report_clock_latency -digits 1 > $build/7_clock_tree.latency.rpt
write_db $build/7_clock_tree.odb
