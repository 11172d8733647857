# Setup at SS and hold at FF of the registers that the ECO changes, and the slew and load limits, on
# extracted wires, for the record
source [file join [file dirname [info script]] .. flow load.tcl]

read_db $::env(ODB)
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
extract_routed
read_constraints_on_wires

set out [open $::env(OUT) w]
puts $out "group\tendpoints\tsetup_ss_ps\thold_ff_ps\tworst_setup_path"
foreach {group pattern} {
  CONTROL        {u_axil_regs.enable$*}
  DEPTH_BASE     {u_axil_regs.depth_base*}
  MODE_BASE      {u_axil_regs.mode_base*}
  COUNTER_SELECT {u_axil_regs.counter_*}
  COMMAND        {u_axil_regs.command_*}
} {
  set pins [get_pins -of_objects [get_cells $pattern -filter "is_sequential == 1"] -filter "name == D"]
  set setup [find_timing_paths -to $pins -path_delay max -corner slow -sort_by_slack -group_path_count 1]
  set hold [find_timing_paths -to $pins -path_delay min -corner fast -sort_by_slack -group_path_count 1]
  set start [get_full_name [get_property [lindex $setup 0] startpoint]]
  puts $out [format "%s\t%d\t%.1f\t%.1f\t%s" $group [llength $pins] \
    [expr {[get_property [lindex $setup 0] slack] * 1.0}] [expr {[get_property [lindex $hold 0] slack] * 1.0}] $start]
}
close $out
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(OUT).electrical.rpt
if {![llength [get_nets -quiet eco_wstrb_*]]} {
  exit
}
report_checks -through [get_nets -quiet eco_wstrb_*] -path_delay max -corner slow -group_path_count 4 -digits 1 -fields {slew cap fanout} \
  > $::env(OUT).strobe_setup.rpt
report_checks -through [get_nets -quiet eco_wstrb_*] -path_delay min -corner fast -group_path_count 4 -digits 1 \
  > $::env(OUT).strobe_hold.rpt
