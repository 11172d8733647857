# Power grid: rails on M1 and M2, straps up to the supply pins, macro connections
source [file join [file dirname [info script]] load.tcl]

read_db $build/1_floorplan.odb

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pins
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach {layer width pitch offset} $grid_straps {
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset \
    -spacing [expr {$pitch / 2 - $width}]
}
add_pdn_connect -grid core -layers {M1 M2}
set lower M2
foreach {layer width pitch offset} $grid_straps {
  set cut_pitch {}
  foreach {bottom top pitch_xy} $grid_cut_pitch {
    if {$bottom eq $lower && $top eq $layer} {
      set cut_pitch [list -cut_pitch $pitch_xy]
    }
  }
  add_pdn_connect -grid core -layers [list $lower $layer] {*}$cut_pitch
  set lower $layer
}

# macros: their rails meet the straps that cross them
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
if {[llength $macro_masters] > 0} {
  define_pdn_grid -name macros -macro -cells [lsort -unique $macro_masters] \
    -voltage_domains CORE -halo [lrepeat 4 $macro_halo]
  add_pdn_connect -grid macros -layers $macro_grid_layers
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/2_power_grid.odb
