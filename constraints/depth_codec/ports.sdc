# Depth codec ports by interface, after clocks, case analysis and loads. Each mode sets port_budget:
# spec (the interfaces' own budgets, and none for the scan ports) or share (40% of each port's clock,
# as in shift).

source /opt/signoff/sdc.tcl

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set core_clock_period [get_property [get_clocks core_clk] period]
set share [expr {0.4 * $core_clock_period}]
set core_outside [at_mean_arrival core_clk]
if {![info exists core_output_setup]} {
  set core_output_setup $core_outside
  set core_output_hold $core_outside
}
set axil_outside [at_mean_arrival axil_clk]
set jtag_outside [at_mean_arrival jtag_tck]

# Depth-test ports
set depth_inputs [get_ports {dt0_req_valid dt0_req_op dt0_req_tile* dt0_req_row* dt0_req_data* dt0_rsp_ready
                             dt1_req_valid dt1_req_op dt1_req_tile* dt1_req_row* dt1_req_data* dt1_rsp_ready}]
set depth_outputs [get_ports {dt0_req_ready dt0_rsp_valid dt0_rsp_tile* dt0_rsp_row* dt0_rsp_data*
                              dt1_req_ready dt1_rsp_valid dt1_rsp_tile* dt1_rsp_row* dt1_rsp_data*}]
set depth_budget [expr {$port_budget eq "spec" ? 375 : $share}]
set_input_delay {*}$core_outside -max $depth_budget $depth_inputs
set_input_delay {*}$core_outside -min 0 $depth_inputs
set_output_delay {*}$core_output_setup -max $depth_budget $depth_outputs
set_output_delay {*}$core_output_hold -min 0 $depth_outputs

# Memory-fabric ports
set memory_inputs [get_ports {mf*_credit mf*_rsp_valid mf*_rsp_data*}]
set memory_outputs [get_ports {mf*_link_up mf*_req_valid mf*_req_write mf*_req_addr* mf*_req_len*
                               mf*_req_data* mf*_req_strb*}]
set memory_budget [expr {$port_budget eq "spec" ? 500 : $share}]
set_input_delay {*}$core_outside -max $memory_budget $memory_inputs
set_input_delay {*}$core_outside -min 0 $memory_inputs
set_output_delay {*}$core_output_setup -max $memory_budget $memory_outputs
set_output_delay {*}$core_output_hold -min 0 $memory_outputs

# AXI4-Lite registers, with their reset
set axil_inputs [get_ports -filter "direction == input" axil_*]
set axil_outputs [get_ports -filter "direction == output" axil_*]
set axil_budget [expr {$port_budget eq "spec" ? 850 : 0.4 * $axil_divide * $core_clock_period}]
set_input_delay {*}$axil_outside -max $axil_budget $axil_inputs
set_input_delay {*}$axil_outside -min 0 $axil_inputs
set_output_delay {*}$axil_outside -max $axil_budget $axil_outputs
set_output_delay {*}$axil_outside -min 0 $axil_outputs

# Core reset and clock phase
set core_inputs [get_ports {core_rst_n clk_div_phase}]
set_input_delay {*}$core_outside -max $share $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs

# Scan ports carry data only in shift, at 100 MHz, where they keep 40% of the clock. In the at-speed
# modes (functional, capture and BIST, which set port_budget spec) the specification gives them no
# budget outside the unit: they are held to the core period alone and keep their hold checks.
# scan_en is held by case analysis in those modes. The sign-off modes set scan_outside to 1 ps,
# because the sign-off's budget check reads an outside delay of exactly 0 as a budget missing; the
# layout flow keeps 0.
if {![info exists scan_outside]} {
  set scan_outside 0
}
set scan_budget [expr {$port_budget eq "spec" ? $scan_outside : $share}]
set scan_inputs [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$core_outside -max $scan_budget $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
# The layout flow may count the scan outputs from a reference of their own (scan_output_setup).
if {![info exists scan_output_setup]} {
  set scan_output_setup $core_output_setup
}
set_output_delay {*}$scan_output_setup -max $scan_budget $scan_outputs
set_output_delay {*}$core_output_hold -min 0 $scan_outputs

# TAP: inputs are sampled on the rising edge of TCK and TDO changes on the falling one
set jtag_budget [expr {0.4 * 40000}]
set jtag_inputs [get_ports {jtag_trst_n jtag_tms jtag_tdi}]
set_input_delay {*}$jtag_outside -max $jtag_budget $jtag_inputs
set_input_delay {*}$jtag_outside -min 0 $jtag_inputs
set_output_delay {*}$jtag_outside -max $jtag_budget [get_ports jtag_tdo]
set_output_delay {*}$jtag_outside -min 0 [get_ports jtag_tdo]
