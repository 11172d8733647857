# gatesyn script for one level: gatesyn tools/synth.tcl KEY=VALUE ..
#   top=NAME sdc=FILE files=LIST out=DIR [param=NAME=VALUE ..] [define=NAME=VALUE ..] [blackbox=MODULE ..]
#   [macro_lib=FILE ..] [dont_use=PATTERN ..] [keep_net=NAME ..] [threads=N] [effort=LEVEL] [hierarchy=across]
#   [gate_lead=PS]

set settings [dict create param {} define {} blackbox {} macro_lib {} dont_use {} keep_net {} threads 4 \
    effort medium hierarchy {} gate_lead 0]
foreach word $argv {
    set split [string first = $word]
    if {$split < 1} { error "expected KEY=VALUE, got '$word'" }
    set key [string range $word 0 $split-1]
    set value [string range $word $split+1 end]
    if {$key in {param define blackbox macro_lib dont_use keep_net}} {
        dict lappend settings $key $value
    } else {
        dict set settings $key $value
    }
}
foreach key {top sdc files out} {
    if {![dict exists $settings $key]} { error "missing $key=" }
}
set top [dict get $settings top]
set out [dict get $settings out]
file mkdir $out

# Slow corner libraries: LVT first, so flops and clock buffers are LVT
set kit_libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set kit_macros {fakeram_256x128 fakeram_256x64}
foreach vt {LVT RVT SLVT} {
    read_liberty $kit_libs/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach group {INVBUF_220122 SIMPLE_211120 AO_211120 OA_211120} {
        lassign [split $group _] name date
        read_liberty $kit_libs/asap7sc7p5t_${name}_${vt}_SS_nldm_${date}.lib.gz
    }
}
foreach macro $kit_macros {
    read_liberty $kit_libs/$macro.lib
}
foreach lib [dict get $settings macro_lib] {
    read_liberty $lib
}

# Cells left out: the weak ones, scan flops and clock gates (placed by the flow or the RTL), flops without
# a scan twin (DFFHQx4, DFFLQx4), and flops of the other Vts, so that every flop is LVT
set_dont_use [list *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL \
    {*}[dict get $settings dont_use]]

# Sources
set files {}
set list [open [dict get $settings files]]
foreach line [split [read $list] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} { lappend files $line }
}
close $list
set read_options [list -top $top -ignore_assertions]
foreach parameter [dict get $settings param] { lappend read_options -parameter $parameter }
foreach definition [dict get $settings define] { lappend read_options -define $definition }
foreach module [dict get $settings blackbox] { lappend read_options -blackbox $module }
read_rtl {*}$read_options $files

# Cells grouped into the modules of the text, for counts by module. Logic is still optimised across the
# borders, so the cells should be those of the flat netlist; compare cells.txt of both runs.
if {[dict get $settings hierarchy] eq "across"} {
    set_keep_hierarchy -all -across
}

# Registers as written, for the register-by-register proofs
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count [dict get $settings threads]

# Constraints of the functional mode
read_sdc -read_dir /opt/signoff [dict get $settings sdc]

# Port budgets count from the registers' mean clock arrival, not from the clock port, so the ports must
# not pay for the depth of the tree: clocks are taken as ideal.
set_clock_latency 0 [all_clocks]

# Instantiated clock gates stay, also where an enable is constant (u_icg inside each clock_gate)
set gates [get_cells -hierarchical -quiet *u_icg]
if {[llength $gates]} { set_dont_touch $gates }

# The tree clocks each gate ahead of its registers, by the lead that the layout's settings give, and the
# enables are built for that earlier edge.
if {[dict get $settings gate_lead] > 0} {
    foreach gate $gates {
        set_clock_latency -[dict get $settings gate_lead] [get_pins [get_full_name $gate]/CLK]
    }
}

# The metal revision's tie cells stay in pairs, the one that drives nothing too
set ties [get_cells -hierarchical -quiet *u_revision*u_tie_*]
if {[llength $ties]} { set_dont_touch $ties }

# Nets whose driver must stay a gate of its own, such as a test bypass that case analysis has to cut
foreach net [dict get $settings keep_net] {
    set_dont_touch [get_nets $net]
}

synthesize -effort [dict get $settings effort] -stages $out/stages

# Results
write_netlist $out/$top.v
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
if {[dict get $settings hierarchy] eq "across"} {
    report_cell_usage > $out/modules.txt
}
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -format end > $out/endpoints.txt
report_checks > $out/worst_path.txt
report_check_types > $out/electrical.txt
write_register_record $out/registers.tsv
