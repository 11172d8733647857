# Metal-only ECO of the routed top: the AXI4-Lite register file honours the
# write strobes, and the ID register reads metal revision 0x01. Only spare
# and tie cells are reconnected; no cell is added, removed, moved or resized.
# The script writes the edited design with the changed nets unrouted, the
# list of those nets and a record of the spares used.
source [file join [file dirname [info script]] .. flow load.tcl]

read_db $::env(BASE_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set changed_nets [dict create]
set record {}

proc changed {net} {
  dict set ::changed_nets [$net getName] $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

# the net above a chain of buffers that repair put in
proc root_of {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq {} || ![string match BUF* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  error "metal eco: buffer chain above [$net getName] has no end"
}

proc input_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc inverter_input {net} {
  set driver [driver_of $net]
  if {$driver ne {} && [string match INV* [[$driver getMaster] getName]]} {
    return [root_of [[$driver findITerm A] getNet]]
  }
  return {}
}

# by the name as written in the RTL, without the escapes of the database
proc find_insts {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  return $found
}

# Spares: the free gates by kind, each with its place. A gate is free while
# its inputs are on its group's tie-low net.
set free_spares [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_(nand2|nor2|and2|or2|inv_\d|aoi22|oai22|xor2|buf)$} [$inst getName] -> group kind]} {
    continue
  }
  regsub {_\d$} $kind {} kind
  lassign [$inst getLocation] x y
  dict lappend free_spares $kind [list $inst $x $y]
}

# the nearest free spare of a kind to a point, taken out of the free list
proc take_spare {kind x y} {
  set best {}
  set index 0
  foreach entry [dict get $::free_spares $kind] {
    lassign $entry inst spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq {} || $distance < [lindex $best 1]} {
      set best [list $index $distance $inst]
    }
    incr index
  }
  if {$best eq {}} {
    error "metal eco: no free spare $kind left"
  }
  lassign $best index distance inst
  dict set ::free_spares $kind [lreplace [dict get $::free_spares $kind] $index $index]
  return $inst
}

# centre of a list of pins
proc centre_of {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# A spare gate of a kind takes the input nets and drives a new net, placed
# as near the loads as a free spare lies. Returns the new net.
proc spare_gate {kind inputs name near} {
  lassign [centre_of $near] x y
  set inst [take_spare $kind $x $y]
  $inst setDoNotTouch 0
  set low [[lindex [input_pins $inst] 0] getNet]
  $low setDoNotTouch 0
  changed $low
  foreach iterm [input_pins $inst] net $inputs {
    $iterm disconnect
    $iterm connect $net
    changed $net
  }
  set output [odb::dbNet_create $::block $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  $inst setDoNotTouch 1
  $low setDoNotTouch 1
  changed $output
  lassign [$inst getLocation] spare_x spare_y
  lappend ::record [list $name [$inst getName] [[$inst getMaster] getName] \
    [format %.2f [expr {double($spare_x) / $::micron}]] [format %.2f [expr {double($spare_y) / $::micron}]] \
    [join [lmap net $inputs {$net getName}] ,] [llength $near]]
  return $output
}

# strobes from the kept buffers of the strobe ports
set strobes {}
for {set lane 0} {$lane < 4} {incr lane} {
  set port_net [[$block findBTerm "axil_wstrb\[$lane\]"] getNet]
  set buffer [[lindex [$port_net getITerms] 0] getInst]
  if {[llength [$port_net getITerms]] != 1 || ![string match BUF* [[$buffer getMaster] getName]]} {
    error "metal eco: axil_wstrb\[$lane\] is not on one kept buffer"
  }
  $buffer setDoNotTouch 0
  set net [odb::dbNet_create $block eco_wstrb_$lane]
  [$buffer findITerm Y] connect $net
  $buffer setDoNotTouch 1
  changed $net
  lappend strobes $net
}

# The core reset in the strip is part of the select of the registers that it
# clears, so their lanes' terms are the strobe or the reset.
set reset_net [[[lindex [find_insts {u_strip_pipe.rst_west_n$*}] 0] findITerm QN] getNet]

# Registers: name, whether its select holds the core reset, and its fields
# in the register file. A field bit's lane is its place in the word over 8,
# and the fields of COUNTER_SELECT and COMMAND lie in lane 0.
set registers {
  CONTROL        1 {enable}
  DEPTH_BASE     1 {depth_base}
  MODE_BASE      1 {mode_base}
  COUNTER_SELECT 0 {counter_slice counter_index}
  COMMAND        0 {command_request command_bits}
}
set field_flops [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_axil_regs\.(\w+)(?:\[(\d+)\])?\$} $name -> field bit]} {
    dict lappend field_flops $field [list $inst [expr {$bit eq "" ? 0 : $bit}]]
  }
}
set lane_terms [dict create]
foreach {register reset_in_select fields} $registers {
  # the flops of each lane and the driver of each D pin
  set lanes [dict create]
  foreach field $fields {
    if {![dict exists $field_flops $field]} {
      error "metal eco: no register of $register.$field"
    }
    foreach entry [dict get $field_flops $field] {
      lassign $entry flop bit
      dict lappend lanes [expr {$field in {depth_base mode_base} ? $bit / 8 : 0}] $flop
    }
  }
  set drivers [dict create]
  set all_roots {}
  set common {}
  set first 1
  foreach lane [lsort -integer [dict keys $lanes]] {
    foreach flop [dict get $lanes $lane] {
      set driver [driver_of [root_of [[$flop findITerm D] getNet]]]
      dict lappend drivers $lane $driver
      set roots [lsort -unique [lmap iterm [input_pins $driver] {root_of [$iterm getNet]}]]
      lappend all_roots {*}$roots
      if {$first} {
        set common $roots
        set first 0
      } else {
        set kept {}
        foreach net $common {
          if {$net in $roots} {
            lappend kept $net
          }
        }
        set common $kept
      }
    }
  }

  # The select is the net that every D driver reads and whose inverse some
  # of them read too. Each lane gets the select and its inverse anew.
  set select {}
  set inverse {}
  foreach net $common {
    foreach other [lsort -unique $all_roots] {
      if {[inverter_input $other] eq $net} {
        if {$select ne {}} {
          error "metal eco: $register has two selects"
        }
        set select $net
        set inverse $other
      }
    }
  }
  if {$select eq {}} {
    error "metal eco: $register has no select with its inverse"
  }
  puts "metal eco: $register select [$select getName] from [[driver_of $select] getName], inverse [$inverse getName]"

  # A select that spreads over several lanes reaches their gates through a
  # spare buffer beside its driver. The driver is sized for the bits around
  # it, and on its own it took the gates of four lanes to 364 ps of slew.
  set lane_input $select
  if {[dict size $lanes] > 1} {
    set driver_pin {}
    foreach iterm [[driver_of $select] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver_pin $iterm
      }
    }
    set lane_input [spare_gate buf [list $select] eco_[string tolower $register]_select [list $driver_pin]]
  }

  foreach lane [lsort -integer [dict keys $lanes]] {
    set strobe [lindex $strobes $lane]
    set select_pins {}
    set inverse_pins {}
    foreach driver [dict get $drivers $lane] {
      foreach iterm [input_pins $driver] {
        set root [root_of [$iterm getNet]]
        if {$root eq $select} {
          lappend select_pins $iterm
        } elseif {$root eq $inverse} {
          lappend inverse_pins $iterm
        }
      }
    }
    set term $strobe
    if {$reset_in_select} {
      if {![dict exists $lane_terms $lane]} {
        dict set lane_terms $lane [spare_gate or2 [list $strobe $reset_net] eco_lane_${lane}_term \
          [concat $select_pins $inverse_pins]]
      }
      set term [dict get $lane_terms $lane]
    }
    set name eco_[string tolower $register]_$lane
    set lane_select [spare_gate and2 [list $lane_input $term] ${name}_select $select_pins]
    foreach iterm $select_pins {
      changed [$iterm getNet]
      $iterm disconnect
      $iterm connect $lane_select
    }
    if {[llength $inverse_pins]} {
      set lane_inverse [spare_gate nand2 [list $lane_input $term] ${name}_inverse $inverse_pins]
      foreach iterm $inverse_pins {
        changed [$iterm getNet]
        $iterm disconnect
        $iterm connect $lane_inverse
      }
    }
    puts [format "metal eco: %s lane %d, %d flops, %d select and %d inverse pins moved" $register $lane \
      [llength [dict get $drivers $lane]] [llength $select_pins] [llength $inverse_pins]]
  }
}

# Metal revision 0x01: bit 0 moves from its tie-low cell to its tie-high cell.
set tie_low [lindex [find_insts {u_axil_regs.u_revision.g_bit\[0\].u_tie_low}] 0]
set tie_high [lindex [find_insts {u_axil_regs.u_revision.g_bit\[0\].u_tie_high}] 0]
set low_net [[$tie_low findITerm L] getNet]
set high_net [[$tie_high findITerm H] getNet]
if {$high_net eq "NULL"} {
  set high_net [odb::dbNet_create $block eco_revision_0_high]
  $tie_high setDoNotTouch 0
  [$tie_high findITerm H] connect $high_net
  $tie_high setDoNotTouch 1
}
foreach iterm [$low_net getITerms] {
  if {[$iterm getInst] ne $tie_low} {
    $iterm disconnect
    $iterm connect $high_net
  }
}
changed $low_net
changed $high_net
lappend record [list revision_bit_0 [$tie_high getName] [[$tie_high getMaster] getName] - - - 1]

# the changed nets lose their wires, to be routed again alone
set list [open $build/eco_nets.txt w]
foreach name [lsort [dict keys $changed_nets]] {
  set net [dict get $changed_nets $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $list $name
}
close $list

set out [open $build/eco_spares.tsv w]
puts $out "net\tspare\tcell\tx_um\ty_um\tinputs\tnear_pins"
foreach line $record {
  puts $out [join $line \t]
}
close $out
puts "metal eco: [llength $record] cells reconnected, [dict size $changed_nets] nets to route"

write_def $build/eco_edit.def
write_db $build/eco_edit.odb
