# Codec slice, scan shift at 100 MHz

# scan_en stays free, so that its own tree is timed at the shift clock.
create_clock -name core_clk -period 10000 [get_ports core_clk]

set scan_shift 1
source [file join [file dirname [info script]] ports.sdc]
