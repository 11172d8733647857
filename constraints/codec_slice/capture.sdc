# Codec slice, at-speed capture

create_clock -name core_clk -period 943.4 [get_ports core_clk]

# Capture cycles run with the scan muxes on their functional inputs.
set_case_analysis 0 [get_ports scan_en]

set scan_shift 0
source [file join [file dirname [info script]] ports.sdc]
