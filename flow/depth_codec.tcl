# Depth codec top settings, by stage

set threads 8
set netlist  $::env(NETLIST)
set sdc_file $::env(SDC_FILE)
set vt_flavours {L R SL}
set slice_build $::env(SLICE_BUILD)
set macro_lefs [list $slice_build/codec_slice.lef]
set macro_libs [dict create \
  slow [list $slice_build/codec_slice_slow.lib] \
  fast [list $slice_build/codec_slice_fast.lib]]
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* SDFL* ICGx*DC*}
set clock_wire_layer M5

# floorplan: two rows of four slices around the crossbar strip, the north
# row mirrored so that both rows face the strip with their crossbar side
set core_margin 1.08
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set channel 11.0
set strip 55.08
set edge_room 4.32
regexp {SIZE ([0-9.]+) BY ([0-9.]+)} [read [open $slice_build/codec_slice.lef]] -> slice_width slice_height

# A column as wide as a channel east of the last slice brings the depth-test
# ports' wires to the strip.
set die_size [list \
  [expr {2 * $core_margin + 4 * ($slice_width + $channel) + $channel}] \
  [expr {2 * ($core_margin + $edge_room + $slice_height) + $strip}]]

# the slices fill about three quarters of the die
set utilization 0.76
set growth 1.0
set aspect 1.0
set macro_halo 1.08
# rows in the channels are cut away by the side halo of the slices
set macro_pin_halo [expr {$channel + 0.5}]
set macro_places {}
set pin_sides {}
for {set slice 0} {$slice < 8} {incr slice} {
  set column [expr {$slice % 4}]
  set north [expr {$slice < 4}]
  # on the grid of the M3 and M5 pins across x, and of the M4 pins up y
  set x [expr {$core_margin + $channel + $column * ($slice_width + $channel)}]
  set x [expr {round($x / 0.144) * 0.144}]
  set y [expr {$north ? $core_margin + $edge_room + $slice_height + $strip : $core_margin + $edge_room}]
  set y [expr {round($y / 0.048) * 0.048}]
  lappend macro_places [list codec_slice "*g_slice*${slice}*u_slice" [expr {$north ? "MX" : "R0"}] at $x $y]

  # memory port beside the slice, scan ports at the mouth of the channel west of it
  set edge [expr {$north ? "top" : "bottom"}]
  lappend pin_sides [format "%s:%.2f-%.2f" $edge $x [expr {$x + $slice_width}]] {M3 M5} [list mf${slice}_*]
  set scan_ports {}
  for {set bit [expr {16 * $slice}]} {$bit < 16 * $slice + 16} {incr bit} {
    lappend scan_ports "scan_in\[$bit\]" "scan_out\[$bit\]"
  }
  lappend pin_sides [format "%s:%.2f-%.2f" $edge [expr {$x - $channel}] $x] {M3 M5} $scan_ports
}
set top_scan_ports {}
for {set bit 128} {$bit < 136} {incr bit} {
  lappend top_scan_ports "scan_in\[$bit\]" "scan_out\[$bit\]"
}
lappend pin_sides right {M4 M6} {dt0_* dt1_*}
lappend pin_sides left {M4 M6} [concat {jtag_* clk_div_phase core_rst_n scan_en} $top_scan_ports]
# The AXI4-Lite pins face the register file at the west end of the strip,
# side by side. Unread pins would otherwise go to the ends of the region.
set strip_south [expr {$core_margin + $edge_room + $slice_height}]
lappend pin_sides [format "left:%.2f-%.2f" $strip_south [expr {$strip_south + $strip}]] {M4 M6} {axil_*}
set pin_groups {{axil_*}}
lappend pin_sides left:0-10 {M4 M6} {core_clk}
set clock_port core_clk
set channels 1

# the metal revision's tie pairs, kept from the floorplan on: the tie-low
# cells that drive the read logic, and the name of their unloaded partners
set keep_cells {*u_revision*u_tie_*}
set tie_pairs {*u_revision*u_tie_low u_tie_high u_tie_low}

# power grid: the mesh on M8 and M9 feeds the slices' M7 straps
# M9 is 0.4 ohm a square at sign-off, and straps of 1.6 um every 25 um
# dropped 14% between the bumps. M8 and M9 now carry straps of about 2 um
# with the 1 um spacing of wide metal (M8 allows no more than 2 um), so each
# net covers a third of both layers. M9 repeats eight times a bump pitch,
# which puts two or three straps of a pad's own net under every 16 um pad.
set supply_pins M9
set grid_straps {
  M5 0.12  5.4  0.30
  M6 0.288 5.4  0.513
  M7 0.544 10.8 2.0
  M8 2.0   6.0  1.0
  M9 2.124 6.25 6.732
}
set grid_cut_pitch {M6 M7 {0.34 0.08} M8 M9 {0.25 0.25}}
set macro_grid_layers {M7 M8}

# scan: the TAP, the reset synchronizers and the clock phase register stay
# plain; the TCK side of the BIST status synchronizers counts as the TAP's
set chains 8
set chain_base 128
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_exclude {*u_jtag_tap.* *u_bist_sync.u_status_sync.* *u_clock_reset.u_core_sync.*
  *u_clock_reset.u_axil_sync.* *u_clock_reset.phase*}
set scan_clocks {core_clk axil_clk}
set clock_groups {axil_clk *u_axil_gate*}
set lockup_cell DLLx1_ASAP7_75t_L
set scan_enable scan_en
set max_chain_spread 0.03

# spare cells
# Fine bins of 18.9 um put every core-clock register within about 14 um of a
# group, and coarse bins of four times that cover the rest of the logic.
set spare_pitch 18.9
set spare_coarse_pitch 75.6
set spare_coarse_cells 20
set spare_gates {NAND2x1 NOR2x1 AND2x2 OR2x2 INVx1 INVx1 AOI22x1 OAI22x1 XOR2x1 BUFx2}
set spare_gate_names {nand2 nor2 and2 or2 inv_0 inv_1 aoi22 oai22 xor2 buf}
set spare_flop DFFHQNx1
set spare_flop_clocks {core_clk axil_clk}

# placement; ports keep a buffer each, clock inputs aside
set port_buffer BUFx3_ASAP7_75t_SL
set clock_ports {core_clk jtag_tck}
set place_density 0.6
set placed_setup_margin 0
set max_signal_layer M7
set min_signal_layer M2
# Clock nets above the registers keep to M6 and M7. Free to use M4 and M5,
# the router took the H-tree's east half down through them, 11 ps late.
set min_clock_layer M6

# clock tree
# The tree crosses half the die from the corner port, and the LVT buffers
# of 4 to 12 drives put the slice pins at 380 ps, so the slices' registers
# came out at up to 612 ps. Strong SLVT buffers, as in the slice, take the
# pins to about 270 ps.
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_buffers {BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_max_skew 25
set other_clock_ports {jtag_tck}
# The strip's east half is crowded, and without a rule the register tree's
# routed wires put the east registers 22 ps after the west ones (9 with it).
set register_tree_ndr full

# The core clock is distributed by design (clock_distribution.tcl): a trunk
# of repeaters no more than a step apart, an H-tree to the slice pins, and a
# delayed branch to the top's registers.
set clock_distribution clock_distribution.tcl
set trunk_buffer BUFx24_ASAP7_75t_SL
set trunk_step 110
set htree_buffer BUFx16f_ASAP7_75t_SL
set column_buffer BUFx12f_ASAP7_75t_SL
# The layers' width tables allow nothing between the least width and five
# times it, and 0.16 um wires on M6 were led round the crowded east of the
# strip, 40 ps late. The designed nets keep the least width at twice the
# spacing.
set trunk_rule_width *1
set trunk_rule_spacing *2
# The delay cells put the top's registers in the middle of the slices' own
# (the pins plus 180 to 211 ps at SS), read on the routed layout.
set register_delay_cells [concat [lrepeat 3 BUFx4_ASAP7_75t_SL] BUFx6f_ASAP7_75t_SL BUFx3_ASAP7_75t_SL]
set gate_delay_cells [lrepeat 3 BUFx4_ASAP7_75t_SL]
set leaf_macros {}
set block_master codec_slice
set block_summary $slice_build/reports/10_eco.summary
set unit_clocks {core_clk axil_clk}
set hold_margin 10
# The placement's estimate puts the top's registers 25 ps nearer the slice
# pins than the routed wires do, and hold repair on it padded the memory
# inputs that the routed top met. Hold waits for the extracted wires.
set tree_hold_repair 0
# Outputs count from the registers' mean arrival as a figure (flow.sdc),
# which stands only once the wires are in place.
set constraints_on_wires 1

# route
set route_hold_repair 0

# post-route ECO
set eco_setup_margin 5
# a strong buffer for long nets that repair leaves over the slew limit
set slew_buffer BUFx12f_ASAP7_75t_SL
set fill_cells {}
foreach flavour $vt_flavours {
  foreach cell {FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
