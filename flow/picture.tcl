# Layout picture

source [file join [file dirname [info script]] settings.tcl]

# Read the layout
read_lef $tech_lef
read_lef $cell_lef
foreach {role master} $sram_masters {
    read_lef [kit_view lef sg13g2_sram $master.lef]
}
read_def $::env(FLOW_DEF)

# Draw cells, macros, blockages and pins without the wiring
set options {}
foreach {control shown} {
    Nets/Signal false Nets/Clock false Nets/Power false Nets/Ground false
    Layers/Metal1 false Layers/Metal2 false Layers/Metal3 false Layers/Metal4 false Layers/Metal5 false
} {
    lappend options -display_option [list $control $shown]
}
save_image -width 2400 {*}$options $::env(FLOW_PICTURE)
