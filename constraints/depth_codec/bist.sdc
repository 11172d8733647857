# Depth codec, memory BIST at speed

set core_period 943.4
set axil_divide 2
set port_budget spec
set scan_outside 1
source [file join [file dirname [info script]] clocks.sdc]

# Scan shift is off during BIST.
set_case_analysis 0 [get_ports scan_en]

# The reset synchronizers serve only while test_mode is clear, so the TAP's test_mode flop is held clear
# for the crossing check to follow them. The flop keeps test_mode and drives its complement on QN.
set_case_analysis 1 [get_pins u_jtag_tap.test_mode*/QN]

source [file join [file dirname [info script]] ports.sdc]
source [file join [file dirname [info script]] crossings.sdc]
