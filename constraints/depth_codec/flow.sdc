# Depth codec for placement, tree and routing: functional clocks, scan ports free

set core_period 943.4
set axil_divide 2
set port_budget spec
source [file join [file dirname [info script]] clocks.sdc]

# Outputs count from virtual copies of the core clock at the mean arrival of
# the top's registers, late for setup and early for hold, which is how
# sign-off takes its reference pin. The layout's timer takes the reference
# as a capture clock, the other way round and with credit for the common
# path, and read the memory requests up to 27 ps short of sign-off's hold,
# which it padded. One clock serves each check, because the timer takes the
# earlier of a clock's two latencies for setup and the later for hold.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  source /opt/signoff/sdc.tcl
  create_clock -name core_clk_setup -period $core_period
  create_clock -name core_clk_hold -period $core_period
  set_clock_latency [expr {$ocv_late * [mean_clock_arrival core_clk slow]}] [get_clocks core_clk_setup]
  set_clock_latency [expr {$ocv_early * [mean_clock_arrival core_clk fast]}] [get_clocks core_clk_hold]
  set_clock_uncertainty -setup 28 [get_clocks {core_clk_setup core_clk_hold}]
  set_clock_uncertainty -hold 8 [get_clocks {core_clk_setup core_clk_hold}]
  set core_output_setup {-clock core_clk_setup}
  set core_output_hold {-clock core_clk_hold -add_delay}
  # The scan outputs have no budget outside the unit, and the unit's flat timing takes their reference
  # at the mean arrival of all its registers, most of them in the slices, with the early derate of a
  # capture clock. That falls a few ps before the top's own mean arrival with the early derate, so the
  # scan outputs count from that copy less scan_reference_lead, which leaves flat timing about 10 ps
  # (the run record of layouts r40 to r43 gives the measurements).
  set scan_reference_lead 15
  create_clock -name core_clk_scan -period $core_period
  set_clock_latency [expr {$ocv_early * [mean_clock_arrival core_clk slow] - $scan_reference_lead}] \
    [get_clocks core_clk_scan]
  set_clock_uncertainty -setup 28 [get_clocks core_clk_scan]
  set_clock_uncertainty -hold 8 [get_clocks core_clk_scan]
  set scan_output_setup {-clock core_clk_scan}
}
source [file join [file dirname [info script]] ports.sdc]
source [file join [file dirname [info script]] crossings.sdc]

# No sign-off mode times scan_en at the functional period: func, capture and
# bist hold it by case analysis, and shift runs at 10 ns. The tester keeps
# two core periods from scan_en falling to the capture burst's first edge,
# which the capture simulation asserts, so the layout may take that long.
# An AXI4-Lite register's own period is two core periods already, and its
# hold is checked on the edge at or before the launch.
set_multicycle_path -setup 2 -from [get_ports scan_en] -to [get_clocks core_clk]
set_multicycle_path -hold 1 -from [get_ports scan_en] -to [get_clocks core_clk]
