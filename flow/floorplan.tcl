# Floorplan: die and core from the netlist's area, macros, rows, taps, pins
source [file join [file dirname [info script]] load.tcl]

read_lefs
read_verilog $netlist
link_design $design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cells that no later stage may change
if {[info exists keep_cells]} {
  foreach pattern $keep_cells {
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]]} {
        $inst setDoNotTouch 1
      }
    }
  }
}

# area the core must hold: macros, and cells as scanned and grown
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  foreach {plain scan} $scan_flop_map {
    if {[string match ${plain}_* [$master getName]]} {
      set twin [[ord::get_db] findMaster [string map [list $plain $scan] [$master getName]]]
      set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    }
  }
  set cell_area [expr {$cell_area + $area}]
}
set core_area [expr {($macro_area + $cell_area * $growth) / $utilization}]
puts [format "floorplan: macros %.0f um2, cells as scanned %.0f um2, core %.0f um2" \
  $macro_area $cell_area $core_area]
if {[info exists die_size]} {
  lassign $die_size die_width die_height
  set core_area [expr {($die_width - 2 * $core_margin) * ($die_height - 2 * $core_margin) }]
  set aspect [expr {($die_height - 2 * $core_margin) / ($die_width - 2 * $core_margin)}]
}

# core on the row and site grid, and tall enough for each side's macros
set site_width  0.054
set row_height 0.27
set core_width  [expr {sqrt($core_area / $aspect)}]
foreach side {west east} {
  set stack 0.0
  foreach place $macro_places {
    lassign $place master_name pattern orient macro_side anchor distance
    if {$macro_side eq $side} {
      set master [[ord::get_db] findMaster $master_name]
      set stack [expr {$stack + [$master getHeight] / double($dbu) + $distance + 2 * $macro_halo}]
    }
  }
  set core_width [expr {max($core_width, $stack / $aspect)}]
}
set core_width  [expr {ceil($core_width / $site_width / 4) * 4 * $site_width}]
set core_height [expr {ceil($core_width * $aspect / $row_height / 2) * 2 * $row_height}]
if {[info exists mirror_grid]} {
  lassign $mirror_grid pitch offset
  while {abs(fmod($core_height + 2 * $core_margin - $offset + $pitch / 2, $pitch) - $pitch / 2) > 1e-6} {
    set core_height [expr {$core_height + 2 * $row_height}]
  }
}
set die_width  [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# macros against the core edges, by query
set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_margin + $core_width}]
set core_uy [expr {$core_margin + $core_height}]
set pin_exclusions {}
foreach place $macro_places {
  lassign $place master_name pattern orient side anchor distance
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: $master_name $pattern matches [llength $found] instances"
  }
  set inst [lindex $found 0]
  set master [$inst getMaster]
  set width  [expr {[$master getWidth]  / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  if {$side eq "at"} {
    set x $anchor
    set y $distance
  } else {
    set x [expr {$side eq "west" ? $core_lx : $core_ux - $width}]
    set y [expr {$anchor eq "north" ? $core_uy - $distance - $height : $core_ly + $distance}]
    set y [expr {round($y / $row_height) * $row_height}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  if {$side eq "at"} {
    create_blockage -soft -region [list [expr {$x - $macro_pin_halo}] [expr {$y - $macro_halo}] \
      [expr {$x + $width + $macro_pin_halo}] [expr {$y + $height + $macro_halo}]]
    continue
  }
  set edge [expr {$side eq "west" ? "left" : "right"}]
  lappend pin_exclusions -exclude [format "%s:%.2f-%.2f" $edge \
    [expr {max(0, $y - $macro_halo)}] [expr {min($die_height, $y + $height + $macro_halo)}]]
  if {$anchor eq "south" && $distance == 0} {
    lappend pin_exclusions -exclude [format "bottom:%.2f-%.2f" \
      [expr {max(0, $x - $macro_halo)}] [expr {min($die_width, $x + $width + $macro_halo)}]]
  }

  # keep-out, hard for the placer too; the rows are cut to the same box below
  set left  [expr {$side eq "west" ? $macro_halo : $macro_pin_halo}]
  set right [expr {$side eq "west" ? $macro_pin_halo : $macro_halo}]
  create_blockage -region [list [expr {max($core_lx, $x - $left)}] \
    [expr {max($core_ly, $y - $macro_halo)}] \
    [expr {min($core_ux, $x + $width + $right)}] \
    [expr {min($core_uy, $y + $height + $macro_halo)}]]
}

# rows, taps and endcaps; each macro stands on a core edge, so the side
# halo only counts on its pin edge
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_pin_halo -halo_width_y $macro_halo

# pins by side; a pin that a later entry names leaves the earlier one
set pin_regions [dict create]
foreach {edge layers patterns} $pin_sides {
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      if {[get_full_name $port] ne $clock_port || ![info exists clock_pin_from_north]} {
        dict set pin_regions [get_full_name $port] $edge
      }
    }
  }
}
set region_pins [dict create]
dict for {name edge} $pin_regions {
  dict lappend region_pins $edge $name
}
dict for {edge names} $region_pins {
  set_io_pin_constraint -pin_names $names -region [expr {[string match *:* $edge] ? $edge : "$edge:*"}]
}
if {[info exists pin_groups]} {
  foreach patterns $pin_groups {
    set names {}
    foreach pattern $patterns {
      foreach port [get_ports $pattern] {
        lappend names [get_full_name $port]
      }
    }
    set_io_pin_constraint -group -pin_names $names
  }
}
if {[info exists clock_pin_from_north]} {
  lassign $clock_pin_from_north near far
  set_io_pin_constraint -pin_names $clock_port \
    -region [format "left:%.2f-%.2f" [expr {$die_height - $far}] [expr {$die_height - $near}]]
}
set hor_layers {}
set ver_layers {}
foreach {edge layers patterns} $pin_sides {
  foreach layer $layers {
    set direction [[[[ord::get_db] getTech] findLayer $layer] getDirection]
    if {$direction eq "HORIZONTAL"} {
      lappend hor_layers $layer
    } else {
      lappend ver_layers $layer
    }
  }
}
place_pins -hor_layers [lsort -unique $hor_layers] -ver_layers [lsort -unique $ver_layers] \
  {*}$pin_exclusions

write_db $build/1_floorplan.odb
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" \
  $die_width $die_height $core_width $core_height]
