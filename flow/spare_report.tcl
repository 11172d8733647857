# Spare cells, unread port buffers and revision ties of a saved layout, as a table
read_db $::env(ODB)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set patterns {spare_* unread_port_buffer_* *u_revision*u_tie_*}

set out [open $::env(OUT) w]
puts $out [join {kind name master x y dont_touch pins} \t]

# a line for each cell, with a field for each signal pin: name, direction and net
set cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set listed 0
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      set listed 1
    }
  }
  if {!$listed} {
    continue
  }
  lassign [$inst getLocation] x y
  set fields [list cell $name [[$inst getMaster] getName] [format %.3f [expr {$x / $micron}]] \
    [format %.3f [expr {$y / $micron}]] [$inst isDoNotTouch]]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    lappend fields "[$mterm getName] [$mterm getIoType] [expr {$net eq "NULL" ? "none" : [$net getName]}]"
  }
  puts $out [join $fields \t]
  incr cells
}

# the groups' tie-low nets
set nets 0
foreach net [$block getNets] {
  if {[string match spare_*_low [$net getName]]} {
    puts $out [join [list net [$net getName] - - - [$net isDoNotTouch]] \t]
    incr nets
  }
}
close $out
puts "spare report: $cells cells and $nets tie-low nets in $::env(OUT)"
