# Layout picture of a saved DEF, drawn by openroad without a display
source [file join [file dirname [info script]] load.tcl]

read_lefs
read_def $::env(DEF)

set options {}
foreach control {Nets/Power Nets/Ground Nets/Signal Nets/Clock Instances/Physical/*} {
  lappend options -display_option [list $control false]
}
# cells smaller than a pixel are not drawn, so a coarse picture shows their density
if {[info exists ::env(DENSITY)] && $::env(DENSITY)} {
  lappend options -display_option [list "Heat Maps/Placement Density" true]
}
save_image -resolution $::env(RESOLUTION) {*}$options $::env(IMAGE)
