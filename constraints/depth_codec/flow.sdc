# Depth codec for placement, tree and routing: functional clocks, scan ports free

set core_period 943.4
set axil_divide 2
set port_budget spec
source [file join [file dirname [info script]] clocks.sdc]

source [file join [file dirname [info script]] ports.sdc]
source [file join [file dirname [info script]] crossings.sdc]
