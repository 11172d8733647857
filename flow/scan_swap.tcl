# Scan swap: every plain flop becomes its scan twin, with its enable on the scan enable port
source [file join [file dirname [info script]] load.tcl]

read_db $build/2_power_grid.odb
set db [ord::get_db]
set block [ord::get_db_block]

set enable_net [[$block findBTerm $scan_enable] getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $scan_enable]
  [$block findBTerm $scan_enable] connect $enable_net
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  set twin_name {}
  foreach {plain scan} $scan_flop_map {
    if {[string match ${plain}_* $name]} {
      set twin_name [string map [list $plain $scan] $name]
    }
  }
  if {$twin_name eq {}} {
    continue
  }
  set excluded [expr {[clock_group $inst] ni $scan_clocks}]
  foreach pattern $scan_exclude {
    if {[string match $pattern [$inst getName]]} {
      set excluded 1
    }
  }
  if {$excluded} {
    incr kept
    continue
  }

  # the twin has more pins, so the flop is made anew under its own name
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster $twin_name] $name]
  foreach {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $enable_net
  incr swapped
}
puts "scan swap: $swapped flops swapped, $kept kept plain"

global_connect
write_db $build/3_scan_swap.odb
