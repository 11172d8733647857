# Writes a stage's database as DEF and as a gate netlist, for sign-off's early run and for equivalence
read_db $::env(ODB)
write_def $::env(DEF)
write_verilog $::env(NETLIST)
