# Codec slice, memory BIST at speed

create_clock -name core_clk -period 943.4 [get_ports core_clk]

# Scan shift is off during BIST.
set_case_analysis 0 [get_ports scan_en]

set scan_shift 0
source [file join [file dirname [info script]] ports.sdc]
