# Power grid

source [file join [file dirname [info script]] stage.tcl]
open_stage 2_scan_swap

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Tier bounds above the core's lower edge
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_height [expr {([$core yMax] - [$core yMin]) / double($dbu)}]
set centre_height [expr {$core_height - $north_tier - $south_tier}]

# Rail grid
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_top_width -pitch $strap_top_pitch \
    -offset $strap_top_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Metal5 straps by tier
# Each strap lies centred on a rail of its own net, because the rail vias to TopMetal1 of the other
# net would short to it anywhere else. The straps form a grid of their own, as one grid with both the
# rails and Metal5 leaves the rails between the straps without vias.
set ground_rail 0.0
foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == [$core yMin] && [$row getOrient] ne "R0"} { set ground_rail $row_height }
}
define_pdn_grid -name spread -voltage_domains CORE
add_pdn_stripe -grid spread -layer TopMetal1 -width $strap_top_width -pitch $strap_top_pitch \
    -offset $strap_top_offset -extend_to_boundary
proc add_m5_band {bottom height pitch} {
    global strap_m5_width row_height ground_rail
    set pair [expr {2 * $row_height}]
    set first [expr {ceil(($bottom + $row_height) / $pair) * $pair + $ground_rail}]
    set room [expr {$bottom + $height - $first - 4 * $row_height}]
    set count [expr {int($room / $pitch) + 1}]
    add_pdn_stripe -grid spread -layer Metal5 -width $strap_m5_width -pitch $pitch \
        -spacing [expr {3 * $row_height - $strap_m5_width}] -offset $first -number_of_straps $count
}
add_m5_band 0 $south_tier $strap_m5_dense_pitch
add_m5_band $south_tier $centre_height $strap_m5_sparse_pitch
add_m5_band [expr {$south_tier + $centre_height}] $north_tier $strap_m5_dense_pitch
add_pdn_connect -grid spread -layers {Metal5 TopMetal1}

# SRAM grids
# Metal5 straps cross the Metal4 supply pins of every SRAM. The pitch puts a strap of each rail over
# the VDDARRAY! pins, which cover only the upper 19 um of a bank.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $macro_m5_width -pitch $macro_m5_pitch \
    -offset [expr {$macro_m5_pitch / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen -dont_add_pins

# Supply taps
# Each rail gets square TopMetal1 landing pads for the chip's TopMetal2 straps, three on the north edge
# and two on the south edge, each centred on the strap of its rail nearest the tap site. A pad that
# would come closer than the clearance to a pad of the other rail moves on to the next strap. Each pad
# is drawn as metal of its net as well as a pin, since the router's check wants every pin drawn.
set top_layer [[ord::get_db_tech] findLayer TopMetal1]
proc strap_centres {net layer} {
    set centres {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire getTechLayer] ne $layer || [$wire isVia]} continue
            if {[$wire getDY] > [$wire getDX]} {
                lappend centres [expr {([$wire xMin] + [$wire xMax]) / 2}]
            }
        }
    }
    lsort -integer -unique $centres
}
set die [$block getDieArea]
set pad_size [expr {round($tap_pad_size * $dbu)}]
set pad_gap [expr {round($tap_pad_clearance * $dbu)}]
set pads {}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set centres [strap_centres $net $top_layer]
    set terminal [odb::dbBTerm_create $net $name]
    $terminal setSigType [$net getSigType]
    $terminal setIoType INOUT
    set metal [odb::dbSWire_create $net ROUTED]
    set sites {}
    foreach fraction $taps_north { lappend sites $fraction north }
    foreach fraction $taps_south { lappend sites $fraction south }
    foreach {fraction edge} $sites {
        set target [expr {$fraction * [$die xMax]}]
        set best {}
        foreach centre $centres {
            set left [expr {$centre - $pad_size / 2}]
            set right [expr {$left + $pad_size}]
            if {$left < [$die xMin] || $right > [$die xMax]} continue
            set clear 1
            foreach pad $pads {
                lassign $pad other other_edge other_left other_right
                if {$other ne $name && $other_edge eq $edge
                    && $left < $other_right + $pad_gap && $other_left < $right + $pad_gap} { set clear 0 }
            }
            if {!$clear} continue
            set distance [expr {abs($centre - $target)}]
            if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $left $right] }
        }
        if {$best eq ""} { error "no TopMetal1 strap of $name takes a pad at the $edge edge" }
        lassign $best distance left right
        lappend pads [list $name $edge $left $right]
        if {$edge eq "north"} {
            set box [list $left [expr {[$die yMax] - $pad_size}] $right [$die yMax]]
        } else {
            set box [list $left [$die yMin] $right [expr {[$die yMin] + $pad_size}]]
        }
        set pin [odb::dbBPin_create $terminal]
        odb::dbBox_create $pin $top_layer {*}$box
        $pin setPlacementStatus FIRM
        odb::dbSBox_create $metal $top_layer {*}$box STRIPE
        puts [format "tap %s %s at x %.2f um" $name $edge [expr {($left + $right) / 2.0 / $dbu}]]
    }
}

# Check the grid
foreach name {VDD VSS} {
    check_power_grid -net $name -floorplanning
}

close_stage 3_pdn
