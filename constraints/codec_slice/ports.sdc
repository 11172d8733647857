# Codec slice: drivers, loads, margins and port budgets, after the clock and case analysis of each mode

source /opt/signoff/sdc.tcl

# Uncertainty and on-chip variation
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical view, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x*]

# Drivers and loads
# Timing views are written without drivers, which would otherwise be counted into every arc of the view.
if {![info exists views_without_drivers]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Ports against the top's registers, which take 75% of the period on both sides
set core_period [get_property [get_clocks core_clk] period]
set outside [at_mean_arrival core_clk]
set outside_budget [expr {0.75 * $core_period}]
set scan_ports [get_ports {scan_en scan_in* scan_out*}]
set data_inputs [delete_from_list [all_inputs -no_clocks] $scan_ports]
set data_outputs [delete_from_list [all_outputs] $scan_ports]

set_input_delay {*}$outside -max $outside_budget $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max $outside_budget $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs

# Scan ports: chain data moves only in shift, which gives the scan inputs the same share as every other
# port. At the functional period nothing outside drives or samples them, so the top keeps only 10% for
# its wires. The chains end in lockup latches that open half a period late, so the scan outputs keep
# 10% in every mode.
set scan_budget [expr {($scan_shift ? 0.75 : 0.10) * $core_period}]
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max [expr {0.10 * $core_period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
