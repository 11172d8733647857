# Settings, threads and timing libraries, read by every stage

set design $::env(DESIGN)
set build  $::env(BUILD_DIR)
set flow_dir [file dirname [file normalize [info script]]]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

source $flow_dir/$design.tcl
set_thread_count $threads

# libraries, slow corner for setup and fast for hold; a timing view's
# session loads its own corner alone
set corners {slow fast}
if {[info exists ::env(VIEW_CORNER)]} {
  set corners $::env(VIEW_CORNER)
}
define_corners {*}$corners
foreach corner $corners {
  set tag [dict get {slow SS typical TT fast FF} $corner]
  foreach flavour $vt_flavours {
    set vt [dict get {R RVT L LVT SL SLVT} $flavour]
    foreach pattern {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                     OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                     SEQ_%s_%s_nldm_220123.lib} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_[format $pattern $vt $tag]
    }
  }
  foreach view [dict get $macro_libs $corner] {
    read_liberty -corner $corner $view
  }
}

# technology, cells and macros, for a session that starts from a netlist or a DEF
proc read_lefs {} {
  read_lef $::platform/lef/asap7_tech_1x_201209.lef
  foreach flavour $::vt_flavours {
    read_lef $::platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach lef $::macro_lefs {
    read_lef $lef
  }
}

# Wires of the routed design as it stands, for timing: OpenROAD extracts them
# from a DEF of it (rcx_extract.tcl) and the timer reads its SPEF. Our own
# extraction spreads the coupling of a wire along it, where OpenRCX, and with
# it sign-off, puts all the coupling of a straight run at its far end. On the
# long runs between the strip and the slices the flow read up to 51 ps more
# setup slack than sign-off.
proc extract_routed {} {
  set lefs [list $::platform/lef/asap7_tech_1x_201209.lef]
  foreach flavour $::vt_flavours {
    lappend lefs $::platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  lappend lefs {*}$::macro_lefs
  # files of this session alone, since reports of one level run side by side
  set name $::build/extract_routed_[pid]
  write_def $name.def
  exec env LEFS=$lefs DEF=$name.def SPEF=$name.spef $::env(OPENROAD) -no_splash -threads 1 \
    -exit $::flow_dir/rcx_extract.tcl > $name.log 2>@1
  read_spef $name.spef
  file delete $name.def $name.spef $name.log
}

# Port budgets count from the tree's arrival as the constraints find it when
# they are read. A level that asks for it reads them again once the wires
# of the stage are in place.
proc read_constraints_on_wires {} {
  if {[info exists ::constraints_on_wires] && $::constraints_on_wires} {
    read_sdc $::sdc_file
    set_propagated_clock [all_clocks]
  }
}

# Before the tree the clock is ideal, and a clock gate's enable gets the
# whole period. The tree then clocks each gate ahead of its registers by the
# depth of the subtree under it, so placement and its repair see the gates
# that far ahead.
proc lead_clock_gates {} {
  if {![info exists ::clock_gate_lead]} {
    return
  }
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend pins [get_pins [$inst getName]/CLK]
    }
  }
  if {$pins ne {}} {
    set_clock_latency [expr {-$::clock_gate_lead}] $pins
  }
}

# opens a stage's database with its constraints and wire values
proc open_stage {name} {
  read_db $::build/$name.odb
  read_sdc $::sdc_file
  source $::platform/setRC.tcl
  set_wire_rc -clock -layer $::clock_wire_layer
  set_dont_use $::dont_use
}

# clock group of a register: the gate of a group it sits behind, or the
# clock port its clock pin traces back to through buffers and other gates
proc clock_group {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} {
      return unclocked
    }
    foreach {group pattern} $::clock_groups {
      if {[string match $pattern [$driver getName]]} {
        return $group
      }
    }
    set input [expr {[$driver findITerm CLK] ne "NULL" ? "CLK" : "A"}]
    if {[$driver findITerm $input] eq "NULL"} {
      return unclocked
    }
    set net [[$driver findITerm $input] getNet]
  }
  return unclocked
}

# An input that the logic does not read still gets a port buffer, kept and
# with its output free, so that a later change can use the port.
proc buffer_unread_inputs {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::port_buffer]
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $::clock_ports} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$bterm getName]]
      $bterm connect $net
    }
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 0} {
      continue
    }
    set buffer [odb::dbInst_create $block $master unread_port_buffer_$count]
    [$buffer findITerm A] connect $net
    lassign [$bterm getFirstPinLocation] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    puts "port buffers: [$bterm getName] is unread, kept buffer [$buffer getName]"
    incr count
  }
}

# Setup repair may take out a port's buffer or put an inverter in its place.
# Each input port whose net meets anything but one buffer gets a new buffer.
proc buffer_bare_inputs {} {
  set block [ord::get_db_block]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
        || [$bterm getName] in $::clock_ports} {
      continue
    }
    set loads [$net getITerms]
    if {[llength $loads] == 0} {
      continue
    }
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      continue
    }
    insert_buffer -net [$net getName] -buffer_cell $::port_buffer -buffer_name port_buffer
    incr count
  }
  puts "port buffers: $count input ports buffered again"
}
