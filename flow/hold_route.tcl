# ECO route of the changed nets, with every other net's wiring held as special wires
set_thread_count $::env(THREADS)
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF_IN)
set block [ord::get_db_block]
set min_layer $::env(MIN_LAYER)
set max_layer $::env(MAX_LAYER)

# changed nets: each must be there and carry no wire
set changed [dict create]
set list [open $::env(NETS)]
foreach name [split [read $list] \n] {
  set name [string trim $name]
  if {$name eq {} || [string index $name 0] eq "#"} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "hold route: changed net $name is not in $::env(DEF_IN)"
  }
  if {[$net getWire] ne "NULL" || [llength [$net getSWires]] > 0} {
    error "hold route: changed net $name still has wires"
  }
  if {[$net isSpecial]} {
    error "hold route: changed net $name is a special net"
  }
  dict set changed $name $net
}
close $list
if {[dict size $changed] == 0} {
  error "hold route: no nets listed in $::env(NETS)"
}

# metal rectangles of a via placed at x y, as {layer x1 y1 x2 y2}
proc via_rects {via x y} {
  set rects {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {[$layer getType] eq "ROUTING"} {
      lappend rects [list $layer [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
        [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
    }
  }
  return $rects
}

# held nets
# The router keeps regular wires only where they do not stand in its way, so
# every other net becomes special, its wire turned shape by shape into boxes
# of a special wire. Nets without a wire turn special too, so that the router
# never routes a net that the list leaves out.
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held [dict create]
set held_shapes 0
set held_open 0
set rule_bins [dict create]
set bin 2000
set guards [dict create]
set guard_boxes 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $changed $name] || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    $net setSpecial
    dict set held $name {}
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr held_open
    }
    continue
  }
  set rule [$net getNonDefaultRule]
  set swire [odb::dbSWire_create $net ROUTED]
  set signature {}
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $swire $via $x $y NONE
      set rects [via_rects $via $x $y]
      lappend signature [$via getName] $x $y
    } else {
      set box [$shape getBox]
      set layer [$shape getTechLayer]
      odb::dbSBox_create $swire $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      set rects [list [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      lappend signature [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }

    # The router keeps only the layer's own spacing to a special net, and
    # would put new wires on the next track beside a clock net of a wider
    # rule. Each shape of such a net gets a guard box of the same net, wider
    # by the difference, in a wire of its own that goes before the DEF is
    # written. M1 and M2 stay unguarded, because there a guard would cover
    # the neighbouring pins of the clock cells and registers.
    if {$rule eq "NULL"} {
      continue
    }
    foreach rect $rects {
      lassign $rect layer x1 y1 x2 y2
      set layer_rule [$rule getLayerRule $layer]
      if {$layer_rule eq "NULL"} {
        continue
      }
      set spacing [$layer_rule getSpacing]
      set margin [expr {$spacing - [$layer getSpacing]}]
      if {$margin > 0 && [$layer getRoutingLevel] > 2} {
        if {![dict exists $guards $name]} {
          dict set guards $name [odb::dbSWire_create $net ROUTED]
        }
        odb::dbSBox_create [dict get $guards $name] $layer [expr {$x1 - $margin}] [expr {$y1 - $margin}] \
          [expr {$x2 + $margin}] [expr {$y2 + $margin}] NONE
        incr guard_boxes
      }
      for {set bx [expr {($x1 - $spacing) / $bin}]} {$bx <= ($x2 + $spacing) / $bin} {incr bx} {
        for {set by [expr {($y1 - $spacing) / $bin}]} {$by <= ($y2 + $spacing) / $bin} {incr by} {
          dict lappend rule_bins [$layer getName],$bx,$by [list $x1 $y1 $x2 $y2 $spacing $name]
        }
      }
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  dict set held $name $signature
  incr held_shapes [llength [$swire getWires]]
}
puts [format "hold route: %d changed nets, %d nets held with %d shapes, %d of them unwired with two pins or more" \
  [dict size $changed] [dict size $held] $held_shapes $held_open]
puts [format "hold route: %d guard boxes around %d nets with a non-default rule" $guard_boxes [dict size $guards]]

# route the changed nets
# The router's own last check counts the guards' width and spacing against
# the grid and their neighbours, so the route is checked again without them.
set_routing_layers -signal $min_layer-$max_layer
global_route -critical_nets_percentage 0
detailed_route -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
  -output_drc $::env(DEF_OUT).route_drc.rpt
puts "hold route: [drt::detailed_route_num_drvs] violations at the end of the route, guards included"
dict for {name swire} $guards {
  odb::dbSWire_destroy $swire
}
file delete $::env(DEF_OUT).drc.rpt
drt::check_drc -output_file $::env(DEF_OUT).drc.rpt
if {![file exists $::env(DEF_OUT).drc.rpt]} {
  error "hold route: the design rule check wrote no report"
}
set report [open $::env(DEF_OUT).drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "hold route: $violations violations after detailed route"
if {$violations != 0} {
  error "hold route: $violations violations, see $::env(DEF_OUT).drc.rpt"
}

# held nets as they were, shape by shape, changed nets wired
set moved {}
dict for {name signature} $held {
  set net [$block findNet $name]
  set now {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        lappend now [$via getName] {*}[$sbox getViaXY]
      } else {
        lappend now [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
      }
    }
  }
  if {$now ne $signature || [$net getWire] ne "NULL" || ![$net isSpecial]} {
    lappend moved $name
  }
}
if {[llength $moved] > 0} {
  error "hold route: [llength $moved] held nets were routed anew: [lrange $moved 0 19]"
}
dict for {name net} $changed {
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    error "hold route: changed net $name was left without a wire"
  }
}

# changed nets nearer to a clock net than its rule's spacing
set near [dict create]
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set rects [via_rects $via {*}[$shape getViaXY]]
    } else {
      set box [$shape getBox]
      set rects [list [list [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
    foreach rect $rects {
      lassign $rect layer x1 y1 x2 y2
      set layer_name [$layer getName]
      for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
        for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
          if {![dict exists $rule_bins $layer_name,$bx,$by]} {
            continue
          }
          foreach other [dict get $rule_bins $layer_name,$bx,$by] {
            lassign $other a1 b1 a2 b2 spacing clock
            set dx [expr {max($a1 - $x2, $x1 - $a2, 0)}]
            set dy [expr {max($b1 - $y2, $y1 - $b2, 0)}]
            set gap [expr {$dx > 0 && $dy > 0 ? hypot($dx, $dy) : max($dx, $dy)}]
            if {$gap < $spacing} {
              dict set near [list $name $clock $layer_name $x1 $y1 $x2 $y2] \
                [format "%s to %s on %s: %.0f, rule %d" $name $clock $layer_name $gap $spacing]
            }
          }
        }
      }
    }
  }
}
set near_layers [dict create]
foreach key [dict keys $near] {
  dict incr near_layers [lindex $key 2]
}
if {[dict size $near_layers] == 0} {
  set near_layers none
}
puts "hold route: [dict size $near] changed shapes nearer to a clock net than its rule, by layer: $near_layers"
foreach line [lrange [dict values $near] 0 9] {
  puts "hold route: near $line"
}

write_def $::env(DEF_OUT)
