# Floorplan

source [file join [file dirname [info script]] stage.tcl]

# Read the netlist
read_lef $tech_lef
read_lef $cell_lef
foreach {role master} $sram_masters {
    read_lef [kit_view lef sg13g2_sram $master.lef]
}
read_timing
read_verilog $::env(FLOW_NETLIST)
link_design $top_design
read_constraints

# Make the outline and rows
set core_llx [expr {round($core_margin / $site_width) * $site_width}]
set core_lly [expr {round($core_margin / $row_height) * $row_height}]
set rows [expr {int(($die_height - 2 * $core_lly) / $row_height)}]
set sites [expr {int(($die_width - 2 * $core_llx) / $site_width)}]
set core_urx [expr {$core_llx + $sites * $site_width}]
set core_ury [expr {$core_lly + $rows * $row_height}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury] -site $site
puts [format "core %.2f x %.2f um, %d rows" [expr {$core_urx - $core_llx}] [expr {$core_ury - $core_lly}] $rows]

# Lay tracks on the cells' grid
foreach layer $track_layers {
    make_tracks $layer -x_pitch $track_pitch_x -y_pitch $track_pitch_y -x_offset 0 -y_offset 0
}

# Macro sizes
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc macro_size {master} {
    set found [[ord::get_db] findMaster $master]
    list [expr {[$found getWidth] / double($::dbu)}] [expr {[$found getHeight] / double($::dbu)}]
}
lassign [macro_size [dict get $sram_masters hs]] hs_width hs_height
lassign [macro_size [dict get $sram_masters bank]] bank_width bank_height
lassign [macro_size [dict get $sram_masters slt]] slt_width slt_height
set core_width [expr {$core_urx - $core_llx}]
set core_height [expr {$core_ury - $core_lly}]
set core_top $core_ury

# Place the header store
# Buffer 0 (u_hs0, u_hs1) sits in R0 at the north edge and buffer 1 (u_hs2, u_hs3) in MX below it, so
# both pin edges face the channel that holds the capture port and the read registers.
set hs_span [expr {2 * $hs_width + $hs_gap}]
set hs_left [expr {$core_llx + ($core_width - $hs_span) / 2}]
set hs_north_y [expr {$core_top - $hs_height}]
set hs_south_y [expr {$hs_north_y - $hs_channel - $hs_height}]
set placed {}
dict for {index inst} [find_macros [dict get $sram_masters hs] {u_hs([0-3])} 4] {
    set column [expr {$index % 2}]
    set x [expr {$hs_left + $column * ($hs_width + $hs_gap)}]
    if {$index < 2} {
        place_macro -macro_name [$inst getName] -location [list $x $hs_north_y] -orientation R0
    } else {
        place_macro -macro_name [$inst getName] -location [list $x $hs_south_y] -orientation MX
    }
    lappend placed $inst
}

# Place the candidate banks
# Slice s holds u_ca<s> in R0 over its channel and u_cb<s> in MX under it. Slices 0 and 1 form the upper
# row under the lane band, slices 2 and 3 the lower row on the south edge.
set slice_span [expr {2 * $bank_width + $slice_gap}]
set corridor [expr {($core_width - $slice_span) / 2}]
set south_top [expr {$core_lly + $south_tier}]
set upper_a_y [expr {$south_top - $bank_height}]
set upper_b_y [expr {$upper_a_y - $slice_channel - $bank_height}]
set lower_b_y $core_lly
set lower_a_y [expr {$lower_b_y + $bank_height + $slice_channel}]
set slice_x {}
for {set slice 0} {$slice < 4} {incr slice} {
    lappend slice_x [expr {$core_llx + $corridor + ($slice % 2) * ($bank_width + $slice_gap)}]
}
foreach {set orientation} {ca R0 cb MX} {
    dict for {slice inst} [find_macros [dict get $sram_masters bank] "u_${set}(\[0-3\])" 4] {
        set upper [expr {$slice < 2}]
        if {$set eq "ca"} {
            set y [expr {$upper ? $upper_a_y : $lower_a_y}]
        } else {
            set y [expr {$upper ? $upper_b_y : $lower_b_y}]
        }
        place_macro -macro_name [$inst getName] -location [list [lindex $slice_x $slice] $y] -orientation $orientation
        lappend placed $inst
    }
}

# Place the sidelobe tables
# Both face down into the pursuit hub between the slice rows.
set table_span [expr {2 * $slt_width + $table_gap}]
set table_left [expr {$core_llx + ($core_width - $table_span) / 2}]
set table_y [expr {$upper_b_y - $table_clearance - $slt_height}]
dict for {index inst} [find_macros [dict get $sram_masters slt] {u_slt([01])} 2] {
    set x [expr {$table_left + $index * ($slt_width + $table_gap)}]
    place_macro -macro_name [$inst getName] -location [list $x $table_y] -orientation R0
    lappend placed $inst
}

# Fix the macros
foreach inst $placed {
    $inst setPlacementStatus FIRM
}

# Keep cells off the macro edges
foreach inst $placed {
    set box [$inst getBBox]
    set llx [expr {max([$box xMin] / double($dbu) - $macro_halo, 0)}]
    set lly [expr {max([$box yMin] / double($dbu) - $macro_halo, 0)}]
    set urx [expr {min([$box xMax] / double($dbu) + $macro_halo, $die_width)}]
    set ury [expr {min([$box yMax] / double($dbu) + $macro_halo, $die_height)}]
    create_blockage -region [list $llx $lly $urx $ury] -inst [$inst getName]
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Keep the channel mouths open for routes
# The placer would pack the ends of each macro channel, where all of its nets leave.
set mouths {}
set hs_right [expr {$hs_left + $hs_span}]
set hs_channel_y [expr {$hs_south_y + $hs_height}]
lappend mouths [list $hs_left $hs_channel_y [expr {$hs_left + $mouth_depth}] $hs_north_y]
lappend mouths [list [expr {$hs_right - $mouth_depth}] $hs_channel_y $hs_right $hs_north_y]
foreach x $slice_x bottom [list $upper_b_y $upper_b_y $lower_b_y $lower_b_y] {
    set channel_y [expr {$bottom + $bank_height}]
    set channel_top [expr {$channel_y + $slice_channel}]
    lappend mouths [list $x $channel_y [expr {$x + $mouth_depth}] $channel_top]
    lappend mouths [list [expr {$x + $bank_width - $mouth_depth}] $channel_y [expr {$x + $bank_width}] $channel_top]
}
foreach region $mouths {
    create_blockage -region $region -soft
}

# Place the pins from the list
# The chip's floorplan holds the block's pins in place, and the placer's own pin placement follows the
# netlist, so every signal pin takes its listed place and layer. The full outline's list (flow/pins.txt)
# holds release 1.0's places, written by flow/pins.py from the release's final DEF, and the compact
# outline's is derived from it by flow/pins_compact.py.
set listed 0
set pin_file [open $pin_list]
while {[gets $pin_file line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} continue
    lassign $line name layer x y width height
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
    incr listed
}
close $pin_file
set signal_ports [llength [lmap port [get_ports *] { expr {[get_full_name $port] in {VDD VSS} ? [continue] : 1} }]]
if {$listed != $signal_ports} {
    error "floorplan: $listed pins listed for $signal_ports signal ports"
}
puts "floorplan: $listed pins placed from the list"

# Report the starting utilization
# Each flop counts with the area of the scan flop that replaces it.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $scan_flops [$master getName]]} {
        set master [[ord::get_db] findMaster [dict get $scan_flops [$master getName]]]
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "cells after scan %.0f um2, macros %.0f um2, core %.0f um2, utilization %.1f%%" $cell_area $macro_area \
    [expr {$core_width * $core_height}] [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

close_stage 1_floorplan
