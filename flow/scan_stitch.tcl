# Scan stitch: chains by location, each ending in a lockup latch before its scan output
source [file join [file dirname [info script]] load.tcl]

read_db $build/4_spare_cells.odb
set db [ord::get_db]
set block [ord::get_db_block]

# scan flops with their places and clock groups, group by group
set flops {}
foreach group $scan_clocks {
  set members {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL" && [clock_group $inst] eq $group} {
      lassign [$inst getLocation] x y
      lappend members [list $inst $x $y $group]
    }
  }
  lappend flops {*}[lsort -integer -index 2 $members]
}
set count [llength $flops]
if {$count < $chains} {
  error "scan stitch: $count scan flops for $chains chains"
}

# chain ports, lowest scan input first
set ports {}
for {set i 0} {$i < $chains} {incr i} {
  set port [$block findBTerm "scan_in\[[expr {$chain_base + $i}]\]"]
  lassign [$port getFirstPinLocation] status x y
  lappend ports [list $i $y]
}
set ports [lsort -real -index 1 $ports]

# bands of equal length from south to north, each run east along its lower
# half and back west along its upper half, so that it starts and ends at the
# west edge where the chain's ports are; a chain that passes from one clock
# group to the next gets a lockup latch there
set start 0
set lengths {}
set crossings 0
foreach port $ports {
  lassign $port chain
  set length [expr {$count / $chains + ($chain < $count % $chains ? 1 : 0)}]
  set band [lrange $flops $start [expr {$start + $length - 1}]]
  incr start $length
  set runs {}
  foreach group $scan_clocks {
    set members [lsearch -all -inline -index 3 $band $group]
    if {[llength $members] == 0} {
      continue
    }
    set half [expr {[llength $members] / 2}]
    set outward [lsort -integer -index 1 [lrange $members 0 [expr {$half - 1}]]]
    set inward [lsort -integer -decreasing -index 1 [lrange $members $half end]]
    lappend runs [concat $outward $inward]
  }

  set net [[$block findBTerm "scan_in\[[expr {$chain_base + $chain}]\]"] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_chain_${chain}_in"]
    [$block findBTerm "scan_in\[[expr {$chain_base + $chain}]\]"] connect $net
  }
  set last {}
  foreach run $runs {
    if {$last ne {}} {
      set lockup [odb::dbInst_create $block [$db findMaster $lockup_cell] "scan_lockup_${chain}_$crossings"]
      [$lockup findITerm D] connect $net
      [$lockup findITerm CLK] connect [[$last findITerm CLK] getNet]
      lassign [$last getLocation] x y
      $lockup setLocation $x $y
      $lockup setPlacementStatus PLACED
      set net [odb::dbNet_create $block "scan_chain_${chain}_cross_$crossings"]
      [$lockup findITerm Q] connect $net
      incr crossings
    }
    foreach entry $run {
      set flop [lindex $entry 0]
      [$flop findITerm SI] connect $net
      set net [[$flop findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_chain_${chain}_[$flop getName]"]
        [$flop findITerm QN] connect $net
      }
      set last $flop
    }
  }

  # lockup latch on the last flop's clock, open while the clock is low
  set lockup [odb::dbInst_create $block [$db findMaster $lockup_cell] "scan_lockup_$chain"]
  [$lockup findITerm D] connect $net
  [$lockup findITerm CLK] connect [[$last findITerm CLK] getNet]
  lassign [$last getLocation] x y
  $lockup setLocation $x $y
  $lockup setPlacementStatus PLACED

  # the scan output was tied low in the netlist
  set out_port [$block findBTerm "scan_out\[[expr {$chain_base + $chain}]\]"]
  set old_net [$out_port getNet]
  if {$old_net ne "NULL"} {
    $out_port disconnect
    if {[llength [$old_net getBTerms]] == 0} {
      foreach iterm [$old_net getITerms] {
        set tie [$iterm getInst]
        $iterm disconnect
        if {[string match TIE* [[$tie getMaster] getName]]} {
          odb::dbInst_destroy $tie
        }
      }
      odb::dbNet_destroy $old_net
    }
  }
  set out_net [odb::dbNet_create $block "scan_chain_${chain}_out"]
  $out_port connect $out_net
  [$lockup findITerm Q] connect $out_net
  lappend lengths $length
}
puts "scan stitch: $count flops in $chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], $crossings lockups between clock groups"

global_connect
write_db $build/5_scan_stitch.odb
