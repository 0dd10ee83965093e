# Detailed placement

source [file join [file dirname [info script]] stage.tcl]
open_stage 5_scan_stitch
set_routing_layers -signal $signal_layers

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
estimate_parasitics -placement

# Buffer the ports
# Every port that switches gets a buffer of its own. buffer_ports leaves out the inputs that case
# analysis holds, so each of those gets one by hand, next to its pin.
buffer_ports
set case_roots {}
foreach name $case_ports {
    set bterm [$block findBTerm $name]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set buffer [insert_buffer -net [get_full_name [get_nets [[$bterm getNet] getName]]] -buffer_cell $port_buffer \
        -location [list $x $y] -buffer_name ${name}_port -net_name ${name}_port]
    lappend case_roots [[$block findInst [get_full_name $buffer]] findITerm X]
}

# Buffers and inverters on a net
proc is_repeater {inst} {
    set master [[$inst getMaster] getName]
    expr {![$inst isDoNotTouch] && ([string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master])}
}

# Loads of a net through buffers and inverters
# Returns the repeaters on the way and the pins beyond them, each with its polarity.
proc tree_loads {net} {
    set repeaters {}
    set sinks {}
    set visit [list [list $net 0]]
    while {[llength $visit]} {
        set visit [lassign $visit item]
        lassign $item current inverted
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set next [[cell_output $inst] getNet]
            if {![is_repeater $inst] || [llength [$next getBTerms]]} {
                lappend sinks [list $iterm $inverted]
                continue
            }
            lappend repeaters $inst
            set flip [string match sg13g2_inv_* [[$inst getMaster] getName]]
            lappend visit [list $next [expr {$inverted ^ $flip}]]
        }
    }
    list $repeaters $sinks
}

# Driver ahead of the repeaters that drive a net, or nothing for a tie cell or a port
proc source_driver {net} {
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} { return "" }
        if {![is_repeater [$driver getInst]]} { return $driver }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

# Take the repeaters off a net
# The loads go back onto the driver's net. Loads behind an odd number of inverters go onto a single
# inverter beside the driver. Returns the drivers that then need a tree.
proc strip_repeaters {driver name} {
    global block
    set net [$driver getNet]
    lassign [tree_loads $net] repeaters sinks
    foreach sink $sinks {
        [lindex $sink 0] disconnect
    }
    foreach inst $repeaters {
        set output [[cell_output $inst] getNet]
        odb::dbInst_destroy $inst
        if {![llength [$output getITerms]] && ![llength [$output getBTerms]]} { odb::dbNet_destroy $output }
    }
    set drivers [list $driver]
    set inverted [lmap sink $sinks { expr {[lindex $sink 1] ? [lindex $sink 0] : [continue]} }]
    if {[llength $inverted]} {
        set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_8] ${name}_inverter]
        lassign [[$driver getInst] getLocation] x y
        $inverter setLocation $x $y
        $inverter setPlacementStatus PLACED
        [$inverter findITerm A] connect $net
        set invert_net [odb::dbNet_create $block ${name}_inverted]
        [$inverter findITerm Y] connect $invert_net
        foreach iterm $inverted { $iterm connect $invert_net }
        lappend drivers [$inverter findITerm Y]
    }
    foreach sink $sinks {
        if {![lindex $sink 1]} { [lindex $sink 0] connect $net }
    }
    puts "trees: [$net getName] has [llength $sinks] loads, [llength $inverted] inverted,\
        [llength $repeaters] repeaters taken off"
    return $drivers
}

# Find the reset drivers
# A reset that more registers share than one buffer can drive gets a tree of its own. The tie cells of
# registers without a reset are left alone.
set reset_loads {}
foreach inst [$block getInsts] {
    set pin [$inst findITerm RESET_B]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    set driver [source_driver [$pin getNet]]
    if {$driver ne ""} { dict incr reset_loads $driver }
}
set tree_roots $case_roots
dict for {driver count} $reset_loads {
    if {$count > $tree_fanout} { lappend tree_roots $driver }
}

# Rebuild each reset and test control as a tree
# The placer's buffers and inverters on these nets come out first, because repair grows a net of
# thousands of loads as chains.
set tree_drivers {}
foreach driver $tree_roots {
    set name [string map {/ _ . _ \[ _ \] _ \\ {}} [[$driver getNet] getName]]
    foreach root [strip_repeaters $driver $name] {
        set levels [build_tree $root ${name}_tree $tree_fanout]
        puts "trees: [[$root getNet] getName] buffered in $levels levels"
        lappend tree_drivers $root
    }
}

# Keep the trees as built
# Repair would string buffers onto their long nets, so the cells are sized by span and left alone.
foreach driver $tree_drivers {
    lassign [tree_loads [$driver getNet]] repeaters sinks
    [$driver getNet] setDoNotTouch 1
    if {[string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} { [$driver getInst] setDoNotTouch 1 }
    foreach inst $repeaters {
        $inst setDoNotTouch 1
        [[cell_output $inst] getNet] setDoNotTouch 1
    }
}

# Repair slew, load and fanout
estimate_parasitics -placement
repair_design

# Legalize
detailed_placement -max_displacement $max_displacement
optimize_mirroring
check_placement
global_connect

# Report timing at the slow corner
estimate_parasitics -placement
report_setup $stage_dir/6_detail_place_setup.rpt
report_design_area

# Report density by tier
set core [$block getCoreArea]
set core_top [expr {[$core yMax] / double($dbu)}]
set south_top [expr {[$core yMin] / double($dbu) + $south_tier}]
set tiers [list \
    north [expr {$core_top - $north_tier}] $core_top \
    centre $south_top [expr {$core_top - $north_tier}] \
    south [expr {[$core yMin] / double($dbu)}] $south_top]
set density [open $stage_dir/6_detail_place_density.rpt w]
foreach {tier bottom top} $tiers {
    set free 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set low [expr {max([$box yMin] / double($dbu), $bottom)}]
        set high [expr {min([$box yMax] / double($dbu), $top)}]
        if {$high > $low} { set free [expr {$free + ([$box xMax] - [$box xMin]) / double($dbu) * ($high - $low)}] }
    }
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set box [$inst getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        if {$y >= $bottom && $y < $top} {
            set used [expr {$used + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
        }
    }
    set line [format "%-7s cells %9.0f um2  rows %9.0f um2  density %5.1f%%" $tier $used $free [expr {100 * $used / $free}]]
    puts $density $line
    puts "density: $line"
}
close $density

write_verilog $stage_dir/6_detail_place.v
close_stage 6_detail_place
