# Spare cells: groups of small gates on tie cells, placed where the logic lies
source [file join [file dirname [info script]] load.tcl]

read_db $build/4_global_place.odb
set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# The gates and ties are kept from the start, so that repair and fill leave
# them alone. A spare flip-flop is kept only once the tree is built
# (clock_tree.tcl), because the tree builder stops on a kept sink.
proc spare_cell {name master x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "spare cells: no cell $master"
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# logic cells and core-clock registers by fine bin, other logic by coarse bin
set pitch [expr {round($spare_pitch * $micron)}]
set coarse_pitch [expr {round($spare_coarse_pitch * $micron)}]
set fine_cells [dict create]
set fine_registers [dict create]
set coarse_cells [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - [$core xMin]}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 - [$core yMin]}]
  set name [$master getName]
  regexp {_ASAP7_75t_([A-Z]+)$} $name -> flavour
  set entry [list $x $y $flavour]
  set fine [list [expr {$x / $pitch}] [expr {$y / $pitch}]]
  dict lappend fine_cells $fine $entry
  dict lappend coarse_cells [list [expr {$x / $coarse_pitch}] [expr {$y / $coarse_pitch}]] $entry
  if {[$master isSequential] && ![string match ICG* $name] && [clock_group $inst] in $spare_flop_clocks} {
    dict lappend fine_registers $fine $entry
  }
}

# centre and most common flavour of a list of cells
proc centre {entries} {
  set sum_x 0
  set sum_y 0
  set counts [dict create]
  foreach entry $entries {
    lassign $entry x y flavour
    incr sum_x $x
    incr sum_y $y
    dict incr counts $flavour
  }
  set flavour [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
  set count [llength $entries]
  return [list [expr {$sum_x / $count + [$::core xMin]}] [expr {$sum_y / $count + [$::core yMin]}] $flavour]
}

# Every fine bin with core-clock registers gets a group with a flip-flop at
# the centre of its cells. A coarse bin with logic but no such register,
# such as the port and hold buffers of the top's edge rows, gets one group
# without a flip-flop, since a flop there would hang far from the tree.
set places {}
foreach fine [lsort -dictionary [dict keys $fine_registers]] {
  lassign [centre [dict get $fine_cells $fine]] x y flavour
  lassign [centre [dict get $fine_registers $fine]] - - flop_flavour
  lappend places [list $x $y $flavour $flop_flavour]
}
set ratio [expr {$coarse_pitch / $pitch}]
foreach coarse [lsort -dictionary [dict keys $coarse_cells]] {
  set entries [dict get $coarse_cells $coarse]
  set covered 0
  foreach fine [dict keys $fine_registers] {
    lassign $fine fine_x fine_y
    if {$fine_x * $pitch / $coarse_pitch == [lindex $coarse 0] && $fine_y * $pitch / $coarse_pitch == [lindex $coarse 1]} {
      set covered 1
    }
  }
  if {!$covered && [llength $entries] >= $spare_coarse_cells} {
    lappend places [list {*}[centre $entries] {}]
  }
}

# the gates side by side on the row nearest the centre, the ties at the ends
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set group 0
set cell_count 0
set area 0
foreach place $places {
  lassign $place x y flavour flop_flavour
  set row {}
  foreach candidate [$block getRows] {
    set distance [expr {abs([lindex [$candidate getOrigin] 1] - $y)}]
    if {$row eq {} || $distance < $row_distance} {
      set row $candidate
      set row_distance $distance
    }
  }
  set masters [list TIELOx1 {*}$spare_gates TIEHIx1]
  set names [list tie_low {*}$spare_gate_names tie_high]
  if {$flop_flavour ne {}} {
    lappend masters $spare_flop
    lappend names flop
  }
  set width 0
  foreach master $masters {
    incr width [[$db findMaster ${master}_ASAP7_75t_$flavour] getWidth]
  }
  set cell_x [expr {($x - $width / 2) / $site_width * $site_width}]

  set low_net [odb::dbNet_create $block spare_${group}_low]
  foreach master $masters name $names {
    set cell_flavour [expr {$name eq "flop" ? $flop_flavour : $flavour}]
    set inst [spare_cell spare_${group}_$name ${master}_ASAP7_75t_$cell_flavour $cell_x [lindex [$row getOrigin] 1]]
    $inst setOrient [$row getOrient]
    incr cell_x [[$inst getMaster] getWidth]
    incr cell_count
    set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect [[$block findBTerm $clock_port] getNet]
        } else {
          $iterm connect $low_net
        }
      }
    }
    if {$name eq "tie_low"} {
      [$inst findITerm L] connect $low_net
    }
    if {$name ne "flop"} {
      $inst setDoNotTouch 1
    }
  }
  $low_net setDoNotTouch 1
  incr group
}
# A tie pair stands together, so that a change of metal that moves a bit to
# the other cell of its pair takes a short wire. The unloaded cell of each
# pair goes beside the one that drives a load.
if {[info exists tie_pairs]} {
  lassign $tie_pairs loaded_pattern unloaded_name loaded_name
  set pairs 0
  foreach inst [$block getInsts] {
    if {![string match $loaded_pattern [$inst getName]]} {
      continue
    }
    set partner [$block findInst [string map [list $loaded_name $unloaded_name] [$inst getName]]]
    if {$partner eq "NULL"} {
      error "spare cells: [$inst getName] has no pair"
    }
    lassign [$inst getLocation] x y
    $partner setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
    incr pairs
  }
  puts "spare cells: $pairs tie pairs placed together"
}

global_connect
puts [format "spare cells: %d groups, %d with a flip-flop, %d cells, %.1f um2, pitch %.1f um (other logic %.1f um)" \
  $group [llength [dict keys $fine_registers]] $cell_count [expr {double($area) / $micron / $micron}] \
  $spare_pitch $spare_coarse_pitch]

write_db $build/4_spare_cells.odb
