# Codec slice for placement, tree and routing: every mode's paths at the functional period

create_clock -name core_clk -period 943.4 [get_ports core_clk]

set scan_shift 0
source [file join [file dirname [info script]] ports.sdc]
