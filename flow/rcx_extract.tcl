# Parasitics of a routed level for timing, extracted by OpenROAD from its DEF
set platform $::env(FLOW_HOME)/platforms/asap7
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Nets of unread ports reach no cell, and a netlist that the timer reads has
# no such nets, so their parasitics are left out.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# The technology LEF has no via resistance, so the cut layers take the kit's
# values of setRC.tcl, in ohms.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# The kit's rules hold one model, which serves every corner alike.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
