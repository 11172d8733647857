# Depth codec, at-speed capture

set core_period 943.4
set axil_divide 2
set port_budget spec
set scan_outside 1
source [file join [file dirname [info script]] clocks.sdc]

# Capture cycles run with the scan muxes and the axil_clk gate on their functional inputs.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] ports.sdc]
source [file join [file dirname [info script]] crossings.sdc]
