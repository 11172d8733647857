# Depth codec for placement, tree and routing: functional clocks, scan ports free

set core_period 943.4
set axil_divide 2
set port_budget spec
source [file join [file dirname [info script]] clocks.sdc]

source [file join [file dirname [info script]] ports.sdc]
source [file join [file dirname [info script]] crossings.sdc]

# No sign-off mode times scan_en at the functional period: func, capture and
# bist hold it by case analysis, and shift runs at 10 ns. Two periods keep
# its tree short without buffering it across the die at speed.
set_multicycle_path -setup 2 -from [get_ports scan_en]
set_multicycle_path -hold 1 -from [get_ports scan_en]
