# Depth codec, scan shift at 100 MHz

# scan_en opens the axil_clk gate on every core edge, so axil_clk is the core clock itself.
set core_period 10000
set axil_divide 1
set port_budget share
source [file join [file dirname [info script]] clocks.sdc]

source [file join [file dirname [info script]] ports.sdc]
source [file join [file dirname [info script]] crossings.sdc]
