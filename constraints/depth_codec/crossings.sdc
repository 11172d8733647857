# Depth codec crossings between TCK and the core clock, each bounded so that it stays timed

set core_clock_period [get_property [get_clocks core_clk] period]

# test_mode and bist_enable change only while the core is idle and are static to it. Their wires
# reach every slice, so they get two core periods rather than no bound at all.
set tap_controls [get_cells {u_jtag_tap.test_mode* u_jtag_tap.bist_enable*}]
# The layout's own constraints add virtual copies of the core clock for the outputs.
set core_clocks [get_clocks -quiet {core_clk axil_clk core_clk_setup core_clk_hold core_clk_scan}]
set_max_delay [expr {2 * $core_clock_period}] -ignore_clock_latency -from $tap_controls -to $core_clocks
# Hold across the crossing is meaningless for static controls.
set_false_path -hold -from $tap_controls -to $core_clocks

# The BIST start toggle enters the core through a two-flop synchronizer; one core period bounds its skew.
set start_toggle [get_cells u_jtag_tap.bist_start_toggle*]
set_max_delay $core_clock_period -ignore_clock_latency -from $start_toggle -to [get_clocks core_clk]
# The synchronizer resolves the toggle whatever its arrival, so there is no hold check across it.
set_false_path -hold -from $start_toggle -to [get_clocks core_clk]

# The done and fail flags return to TCK through two-flop synchronizers; one core period bounds their skew.
set status_first_stage [get_cells u_bist_sync.u_status_sync.stage1*]
set_max_delay $core_clock_period -ignore_clock_latency -from [get_clocks core_clk] -to $status_first_stage
# The synchronizers resolve the flags whatever their arrival, so there is no hold check across them.
set_false_path -hold -from [get_clocks core_clk] -to $status_first_stage
