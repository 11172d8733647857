# Designed core clock of the top: a trunk from the corner port to the centre of
# the strip, an H-tree to the eight slice clock pins, and delayed branches to
# the top's own registers, under which the tree builder builds the leaves.
# Sourced by clock_tree.tcl on a placed design, ahead of timing repair.

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm $clock_port] getNet]

proc um {value} {
  return [expr {round($value * $::micron)}]
}

# sinks by query: the slice clock pins, the clock gates and the registers
set block_pins {}
set gate_pins {}
set register_pins {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master getName] eq $block_master} {
    lappend block_pins $iterm
  } elseif {[string match ICG* [$master getName]]} {
    lappend gate_pins $iterm
  } else {
    lappend register_pins $iterm
  }
}
if {[llength $block_pins] != 8 || [llength $register_pins] == 0} {
  error "clock distribution: [llength $block_pins] slice clock pins and [llength $register_pins] registers"
}
foreach iterm [concat $block_pins $gate_pins $register_pins] {
  $iterm disconnect
}

# columns of slice pins, west to east, and the strip's centre line between the rows
set columns {}
foreach iterm $block_pins {
  lassign [$iterm getAvgXY] found x y
  dict lappend columns $x [list $iterm $y]
}
set column_xs [lsort -integer [dict keys $columns]]
if {[llength $column_xs] != 4} {
  error "clock distribution: slice pins in [llength $column_xs] columns"
}
set ys [lmap item [concat {*}[dict values $columns]] {lindex $item 1}]
set strip_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
set centre_x [expr {([lindex $column_xs 0] + [lindex $column_xs end]) / 2}]

# cells of the distribution, placed on the row nearest the point
set distribution_cells {}
proc clock_buffer {name master x y input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set best {}
  foreach row [$block getRows] {
    set distance [expr {abs([lindex [$row getOrigin] 1] - $y)}]
    if {$best eq {} || $distance < [lindex $best 1]} {
      set best [list $row $distance]
    }
  }
  $inst setOrient [[lindex $best 0] getOrient]
  $inst setLocation [expr {round($x)}] [lindex [[lindex $best 0] getOrigin] 1]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  lappend ::distribution_cells $inst
  return $net
}

# a row of delay cells from a net, eastward from a point; returns its last net
proc delay_chain {name cells input_net x y} {
  set net $input_net
  set stage 0
  foreach cell $cells {
    set net [clock_buffer ${name}_$stage $cell [expr {$x + $stage * [um 2.16]}] $y $net]
    incr stage
  }
  return $net
}

# Trunk: the port's buffer in the corner row, up the west channel to the
# strip, then east along it with repeaters no further apart than the step.
lassign [[lindex [$clock_net getBTerms] 0] getFirstPinLocation] found port_x port_y
set net [clock_buffer clock_trunk_0 $trunk_buffer $port_x [um 3.0] $clock_net]
set trunk_nets [list $net]
set segments [expr {max(1, int(ceil(double($centre_x - [um 2.0]) / [um $trunk_step])))}]
for {set segment 0} {$segment < $segments} {incr segment} {
  set x [expr {[um 2.0] + ($centre_x - [um 2.0]) * $segment / $segments}]
  set net [clock_buffer clock_trunk_[expr {$segment + 1}] $trunk_buffer $x $strip_y $net]
  lappend trunk_nets $net
}
set trunk_end $net

# H-tree: a buffer at the centre for each half and one at each half's middle
# for each column, so that every net of the tree runs from one driver to one
# place. With one buffer driving both halves, and one driving both columns of
# a half, the router's branches of the same net came out up to 7 um apart in
# length and the east slice pins 4 to 6 ps late.
set tree_nets {}
foreach half {0 1} {
  set side [expr {$half ? 1 : -1}]
  set centre_net [clock_buffer clock_htree_0_$half $htree_buffer [expr {$centre_x + $side * [um 1.08]}] $strip_y \
    $trunk_end]
  lappend tree_nets $centre_net
  set west [lindex $column_xs [expr {2 * $half}]]
  set east [lindex $column_xs [expr {2 * $half + 1}]]
  set middle [expr {($west + $east) / 2}]
  foreach column [list $west $east] offset {-1 1} {
    set index [lsearch $column_xs $column]
    set half_net [clock_buffer clock_htree_1_${half}_$index $htree_buffer [expr {$middle + $offset * [um 1.08]}] \
      $strip_y $centre_net]
    lappend tree_nets $half_net
    set column_net [clock_buffer clock_column_$index $column_buffer $column $strip_y $half_net]
    foreach item [dict get $columns $column] {
      [lindex $item 0] connect $column_net
    }
    lappend tree_nets $column_net
  }
}

# Register branch: from the trunk's end, delayed, to a root at the middle of
# the die, since the slices' registers lie their own insertion behind the pins.
set die [$block getDieArea]
set root_x [expr {([$die xMin] + [$die xMax]) / 2}]
set chain_y [expr {$strip_y - [um 1.08]}]
set net [delay_chain clock_register_delay $register_delay_cells $trunk_end $centre_x $chain_y]
set register_net [clock_buffer clock_register_root $htree_buffer $root_x $strip_y $net]
foreach iterm $register_pins {
  $iterm connect $register_net
}

# Each clock gate hangs on the column buffer nearest to it, through a delay
# chain, so that its registers meet the others. A gate on a leaf of the
# register tree would put its own tree behind them, and one fed from the
# trunk through a long chain of small cells met them at SS but came 38 ps
# early at FF.
foreach iterm $gate_pins {
  lassign [[$iterm getInst] getLocation] gate_x gate_y
  set nearest 0
  for {set index 1} {$index < [llength $column_xs]} {incr index} {
    if {abs([lindex $column_xs $index] - $gate_x) < abs([lindex $column_xs $nearest] - $gate_x)} {
      set nearest $index
    }
  }
  set name clock_gate_delay_[lsearch $gate_pins $iterm]
  set feed [clock_buffer ${name}_feed $column_buffer [lindex $column_xs $nearest] [expr {$strip_y + [um 1.08]}] \
    [[[$block findInst clock_column_$nearest] findITerm Y] getNet]]
  $iterm connect [delay_chain $name $gate_delay_cells $feed [expr {$gate_x + [um 2.16]}] $gate_y]
}

# leaves under the register root, the clock gates' outputs and the TAP clock
set leaf_nets [list [$register_net getName]]
foreach iterm $gate_pins {
  lappend leaf_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
}
foreach port $other_clock_ports {
  lappend leaf_nets [[[$block findBTerm $port] getNet] getName]
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -no_inverters \
  -apply_ndr $register_tree_ndr -max_skew $clock_max_skew -clk_nets $leaf_nets

# The cells keep their places once legal, and repairs leave them alone.
detailed_placement
foreach inst $distribution_cells {
  $inst setPlacementStatus FIRM
  set_dont_touch [get_cells [$inst getName]]
}
create_ndr -name clock_trunk -width $trunk_rule_width -spacing $trunk_rule_spacing
foreach inst $distribution_cells {
  assign_ndr -ndr clock_trunk -net [[[$inst findITerm Y] getNet] getName]
}
puts [format "clock distribution: trunk of %d, H-tree to %d slice pins, %d registers behind %d delay cells, %d gates behind %d" \
  [llength $trunk_nets] [llength $block_pins] [llength $register_pins] [llength $register_delay_cells] \
  [llength $gate_pins] [llength $gate_delay_cells]]
