# Layout picture

source [file join [file dirname [info script]] settings.tcl]

# Read the layout
read_lef $tech_lef
read_lef $cell_lef
foreach {role master} $sram_masters {
    read_lef [kit_view lef sg13g2_sram $master.lef]
}
read_def $::env(FLOW_DEF)

# Draw cells, macros, blockages and pins, and the wiring where asked
# The routed picture shows the signal and clock wiring without the grid, at a width small enough to
# commit.
set wires [expr {[info exists ::env(FLOW_PICTURE_WIRES)] && $::env(FLOW_PICTURE_WIRES)}]
set width [expr {[info exists ::env(FLOW_PICTURE_WIDTH)] ? $::env(FLOW_PICTURE_WIDTH) : 2400}]
set shown [expr {$wires ? "true" : "false"}]
set options {}
foreach control {Nets/Signal Nets/Clock Layers/Metal1 Layers/Metal2 Layers/Metal3 Layers/Metal4 Layers/Metal5} {
    lappend options -display_option [list $control $shown]
}
foreach control {Nets/Power Nets/Ground} {
    lappend options -display_option [list $control false]
}
save_image -width $width {*}$options $::env(FLOW_PICTURE)
