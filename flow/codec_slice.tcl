# Codec slice settings, by stage

set threads 8
set netlist  $::env(NETLIST)
set sdc_file $::env(SDC_FILE)
set view_sdc_file [file join [file dirname $sdc_file] views.sdc]
set vt_flavours {L R SL}
set macro_lefs [list $platform/lef/fakeram_256x128.lef $platform/lef/fakeram_256x64.lef]
# The SRAMs have a typical view only, which serves every corner.
set sram_libs [list $lib_dir/fakeram_256x128.lib $lib_dir/fakeram_256x64.lib]
set macro_libs [dict create slow $sram_libs typical $sram_libs fast $sram_libs]
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* SDFL* ICGx*DC*}
set clock_wire_layer M5

# floorplan
# The core is sized for the routed design: the floorplan counts every flop
# as its scan twin, and the tree, hold and repair buffers add about 12 % to
# that (11 % on the routed slice).
set utilization 0.54
set aspect 1.5
set growth 1.12
set core_margin 1.08
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set macro_halo 2.16
set macro_pin_halo 4.32

# macros: master, instance pattern, orientation, edge it stands on, then the
# distance of its top from the north core edge or of its base from the south
set macro_places {
  {fakeram_256x128 *west* MY west north 16.2}
  {fakeram_256x128 *east* R0 east north 16.2}
  {fakeram_256x64  *mode* R0 east south 0}
}

# pins: edge, layers, port patterns; the clock sits at the north end of the west edge
set pin_sides {
  top    {M3 M5} {xb_*}
  bottom {M3 M5} {mf_*}
  left   {M4}    {core_clk core_rst_n cfg_* stat_* bist_* test_mode scan_*}
}
set clock_port core_clk

# The die height puts the M4 pins of a copy mirrored at the top on its tracks.
set mirror_grid {0.048 0.024}
set clock_pin_from_north {4 10}

# power grid; the M7 straps are the block's supply pins
# The top's drop analysis feeds the slice through these straps. At 5.4 um
# apart they held most of the top's drop, and M7 is no wider than 0.544 um,
# so they stand four times as close.
set supply_pins M7
set grid_straps {
  M5 0.12  2.7  0.30
  M6 0.288 5.4  0.513
  M7 0.544 1.35 0.4
}
set grid_cut_pitch {M6 M7 {0.34 0.08}}
set macro_grid_layers {M4 M5}

# scan
set chains 16
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_exclude {}
set scan_clocks {core_clk}
set clock_groups {}
set lockup_cell DLLx1_ASAP7_75t_L
set scan_enable scan_en
set chain_base 0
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
set spare_flop_clocks {core_clk}

# placement; ports keep a buffer each, clock inputs aside
set port_buffer BUFx3_ASAP7_75t_SL
set clock_ports {core_clk}
set place_density 0.62
set placed_setup_margin 0
# The queue's head gate sits 110 ps above its 277 registers in the tree, and
# its enable comes from the xb_rsp_ready pin.
set clock_gate_lead 110
set max_signal_layer M6
set min_signal_layer M2
set min_clock_layer M4

# clock tree
# Strong SLVT buffers keep the insertion near 200 ps across the core.
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_buffers {BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_max_skew 25
set leaf_macros {fakeram_*}
set hold_margin 10
# Port budgets count from the registers' mean arrival, which the reference
# pin of the constraints gives right only on the stage's own wires.
set constraints_on_wires 1

# post-route ECO
set eco_rounds 3
set eco_setup_margin 5

# route
set fill_cells {}
foreach flavour $vt_flavours {
  foreach cell {FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
