# The ECO's routed top from its spliced DEF: database, netlist and the timing of the changed registers
source [file join [file dirname [info script]] .. flow load.tcl]

read_lefs
read_def $::env(DEF)
write_db $build/10_eco.odb
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $build/final.v
