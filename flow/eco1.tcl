# Functional ECO 1 on the routed block

source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] timing_setup.tcl]
set flow_dir [file dirname [file normalize [info script]]]
set start_dir $::env(FLOW_START_DIR)
set patch_file $stage_dir/eco1_patch.txt
set block_name $top_design

# ECO settings
# Every net keeps to the kit's fanout limit of 8, clock leaves too. The reset and scan enable trees
# are full at their leaves, so the new flops get buffers of their own, hung where those trees have room.
set eco_fanout 8
set eco_tree_buffer sg13g2_buf_4
set eco_prefix eco1_

# Time with the cell views that sign-off reads
# The release 1.0 stages read the kit's cell Liberty, whose pin capacitance ranges cost 0.2 ns of
# setup at slow against sign-off. The ECO repairs against the views of sign-off instead.
proc corner_libraries {corner} {
    signoff_libraries $corner
}

# Open the release 1.0 database
read_corners
read_db $start_dir/10_final.odb
set ::clock_tree_built 1
read_wire_values
estimate_parasitics -placement
read_constraints
add_sram_hold_margin
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Record each cell and the pins of each net
proc cell_places {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}
proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
    }
    return $pins
}
set places_before [cell_places]
set pins_before [net_pins]
set old_insts [lmap inst [$block getInsts] { $inst getName }]

# Free the sites of the fillers
remove_fillers
global_route -start_incremental

# Look up a database object or stop
proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "eco1: no instance $name in the database" }
    return $inst
}
proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco1: [$inst getName] has no pin $pin" }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "${::eco_prefix}[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Net behind a port, after its input buffer where it has one
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "eco1: no port $name" }
    set net [$bterm getNet]
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set net [[cell_output [[lindex $loads 0] getInst]] getNet]
    }
    return $net
}

# Net of a patch reference
set tie_count 0
proc patch_net {kind args} {
    global block db eco_prefix tie_count new_cells
    switch $kind {
        new {
            set net [$block findNet [lindex $args 0]]
            if {$net eq "NULL"} { set net [odb::dbNet_create $block [lindex $args 0]] }
            dict set ::new_nets [$net getName] 1
            return $net
        }
        pin { return [pin_net [find_inst [lindex $args 0]] [lindex $args 1]] }
        port { return [port_net [lindex $args 0]] }
        const {
            set master [expr {[lindex $args 0] ? "sg13g2_tiehi" : "sg13g2_tielo"}]
            set tie [odb::dbInst_create $block [$db findMaster $master] ${eco_prefix}tie_[incr tie_count]]
            lappend ::new_cells $tie
            set net [odb::dbNet_create $block ${eco_prefix}tie_[incr tie_count]_net]
            [$tie findITerm [expr {[lindex $args 0] ? "L_HI" : "L_LO"}]] connect $net
            return $net
        }
    }
    error "eco1: unknown reference $kind"
}

# Connect a pin, also to a net held by dont_touch
# The case ports' nets are held so that repair leaves them unbuffered; a new load joins them all the same.
proc join_net {iterm net} {
    set held [$net isDoNotTouch]
    if {$held} { $net setDoNotTouch 0 }
    $iterm connect $net
    if {$held} { $net setDoNotTouch 1 }
}

proc leave_net {term} {
    set net [$term getNet]
    set held [expr {$net ne "NULL" && [$net isDoNotTouch]}]
    if {$held} { $net setDoNotTouch 0 }
    $term disconnect
    if {$held} { $net setDoNotTouch 1 }
}

# Name an instance as the database names those read from the netlist, with escaped brackets
proc escaped {name} {
    string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]
}

# Take in the patch
# The patch file holds the cones of the new and changed registers from the patched netlist, with
# their boundaries named by register pin or port of the frozen design.
set new_registers {}
set new_cells {}
set new_nets {}
set shared {}
set released {}
set patch [open $patch_file]
while {[gets $patch line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    set words [string trim $line]
    switch [lindex $words 0] {
        register {
            lassign $words - name master
            set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_flops $master]] [escaped $name]]
            lappend new_registers $inst
            lappend new_cells $inst
        }
        cell {
            lassign $words - name master
            lappend new_cells [odb::dbInst_create $block [$db findMaster $master] $name]
        }
        connect {
            lassign $words - name pin kind
            join_net [[find_inst $name] findITerm $pin] [patch_net $kind {*}[lrange $words 4 end]]
        }
        share {
            lassign $words - name pin
            dict set shared [escaped $name] $pin [lrange $words 3 end]
        }
        rewire {
            lassign $words - name pin kind
            set iterm [[find_inst $name] findITerm $pin]
            lappend released [$iterm getNet]
            leave_net $iterm
            join_net $iterm [patch_net $kind {*}[lrange $words 4 end]]
        }
    }
}
close $patch
puts "eco1: [llength $new_registers] registers and [expr {[llength $new_cells] - [llength $new_registers]}] gates added, [llength $released] data pins rewired"

# Remove the gates left dead
# Work back from the nets that the rewired pins left, and take out every gate whose output drives
# nothing but antenna diodes, with those diodes.
proc live_loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} { incr count }
    }
    return $count
}
set removed {}
set nets [lmap net $released { $net getName }]
while {[llength $nets]} {
    set nets [lassign $nets name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [live_loads $net]} continue
    set driver [net_driver $net]
    if {$driver eq ""} continue
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst findITerm CLK] ne "NULL" || [$inst isDoNotTouch]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [[$iterm getNet] getName] }
    }
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
            lappend removed [[$iterm getInst] getName]
            odb::dbInst_destroy [$iterm getInst]
        }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
}
set removed [lsort -unique $removed]
puts "eco1: [llength $removed] dead gates removed"

# Place each new cell at the centre of what it connects to
# On a new net that is every other pin, and on a net of the frozen design only its driver, so that a
# register output read all over the block does not pull the cone away. A few rounds settle the cells
# that reach only other new cells.
proc pin_place {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {$found} { return [list $x $y] }
    lassign [[$iterm getInst] getLocation] x y
    list $x $y
}
set anchors {}
foreach name [dict keys $shared] {
    foreach peer [dict get $shared $name CLK] { lappend anchors [find_inst $peer] }
}
set xs [lmap inst $anchors { lindex [$inst getLocation] 0 }]
set ys [lmap inst $anchors { lindex [$inst getLocation] 1 }]
set centre [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
foreach inst $new_cells { $inst setLocation {*}$centre }
proc settle {cells} {
    global new_nets
    for {set round 0} {$round < 20} {incr round} {
        foreach inst $cells {
            set sum_x 0
            set sum_y 0
            set count 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                if {[dict exists $new_nets [$net getName]]} {
                    set others [$net getITerms]
                } else {
                    set others [net_driver $net]
                }
                foreach other $others {
                    if {[$other getInst] eq $inst} continue
                    lassign [[$other getInst] getLocation] x y
                    set sum_x [expr {$sum_x + $x}]
                    set sum_y [expr {$sum_y + $y}]
                    incr count
                }
            }
            if {$count} { $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}] }
        }
    }
}
settle $new_cells

# Nearest net among those of some pins, below a fanout
proc nearest_net {inst iterms limit} {
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 1e18
    foreach iterm $iterms {
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [lmap load [$net getITerms] { expr {[$load isInputSignal] ? 1 : [continue]} }]] >= $limit} continue
        lassign [pin_place $iterm] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

# Clock the new flops from the nearest leaf with room
# Each flop joins the nearest clock leaf that its peers in the patched netlist use, so the tree keeps
# its cells and gets only new sinks. The flop then moves among that leaf's registers, because a leaf
# stretched to a flop 100 um away broke the clock slew limit at typical, and the gates settle again.
foreach inst $new_registers {
    set name [$inst getName]
    set peers [lmap peer [dict get $shared $name CLK] { [find_inst $peer] findITerm CLK }]
    set net [nearest_net $inst $peers $eco_fanout]
    if {$net eq ""} { error "eco1: no clock leaf of the peers of $name has room" }
    set sinks [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }]
    join_net [$inst findITerm CLK] $net
    set xs [lmap sink $sinks { lindex [$sink getLocation] 0 }]
    set ys [lmap sink $sinks { lindex [$sink getLocation] 1 }]
    $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}
settle [lmap inst $new_cells { expr {$inst in $new_registers ? [continue] : $inst} }]

# Keep the new cells out of the short channels between macros (a trial setting, off)
# Cells settled at the centre of their nets land partly in the narrow passage between two SRAMs that
# stand side by side, through which the block's long wires cross, and the neighbours that the router
# moves crowd that passage (runs/eco1_layout.png). With eco_keep_out_of_channels = 1, a new cell
# inside the gap of at most eco_channel_gap um between two macros that face each other over at most
# eco_channel_length um moves just past the gap's nearer end before legalization. In trial eco1-8 that
# moved 30 cells and setup gained 0.04 ns, but the router moved more neighbours (731 against 695),
# since the new nets still cross the passage (runs/eco1.rst); the stage leaves it off.
if {![info exists eco_channel_gap]} { set eco_channel_gap 150.0 }
if {![info exists eco_channel_length]} { set eco_channel_length 200.0 }
if {![info exists eco_keep_out_of_channels]} { set eco_keep_out_of_channels 0 }
proc macro_channels {gap_limit length_limit} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set channels {}
    foreach a $boxes {
        foreach b $boxes {
            lassign $a ax0 ay0 ax1 ay1
            lassign $b bx0 by0 bx1 by1
            # b to the right of a, facing it over a common span of y
            set gap [expr {$bx0 - $ax1}]
            set low [expr {max($ay0, $by0)}]
            set high [expr {min($ay1, $by1)}]
            if {$gap > 0 && $gap <= $gap_limit * $dbu && $high > $low && $high - $low <= $length_limit * $dbu} {
                lappend channels [list $ax1 $low $bx0 $high y]
            }
            # b above a, facing it over a common span of x
            set gap [expr {$by0 - $ay1}]
            set low [expr {max($ax0, $bx0)}]
            set high [expr {min($ax1, $bx1)}]
            if {$gap > 0 && $gap <= $gap_limit * $dbu && $high > $low && $high - $low <= $length_limit * $dbu} {
                lappend channels [list $low $ay1 $high $by0 x]
            }
        }
    }
    return $channels
}
if {$eco_keep_out_of_channels} {
    set clearance [expr {round(5.0 * $dbu)}]
    set channels [macro_channels $eco_channel_gap $eco_channel_length]
    set pushed 0
    foreach inst $new_cells {
        lassign [$inst getLocation] x y
        set width [[$inst getMaster] getWidth]
        set height [[$inst getMaster] getHeight]
        foreach channel $channels {
            lassign $channel x0 y0 x1 y1 axis
            if {$x + $width <= $x0 || $x >= $x1 || $y + $height <= $y0 || $y >= $y1} continue
            if {$axis eq "y"} {
                set y [expr {$y - $y0 < $y1 - $y ? $y0 - $height - $clearance : $y1 + $clearance}]
            } else {
                set x [expr {$x - $x0 < $x1 - $x ? $x0 - $width - $clearance : $x1 + $clearance}]
            }
            $inst setLocation $x $y
            incr pushed
            break
        }
    }
    puts "eco1: [llength $channels] channels between macros, $pushed new cells moved out of them"
}

foreach inst $new_cells { $inst setPlacementStatus PLACED }

# Legalize the new cells with every unchanged cell locked
proc lock_cells {names status} {
    set block [ord::get_db_block]
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [$inst getPlacementStatus] ne "FIRM" && ![[$inst getMaster] isBlock]} {
            $inst setPlacementStatus $status
        }
    }
}
set unchanged [lmap name $old_insts { expr {[$block findInst $name] ne "NULL" ? $name : [continue]} }]
set statuses {}
foreach name $unchanged { dict set statuses $name [[$block findInst $name] getPlacementStatus] }
proc legalize_new {} {
    global unchanged statuses block max_displacement places_before
    lock_cells $unchanged LOCKED
    global_connect
    detailed_placement -max_displacement $max_displacement
    dict for {name status} $statuses { [$block findInst $name] setPlacementStatus $status }
    check_placement
    foreach name $unchanged {
        set inst [$block findInst $name]
        if {[list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] ne [dict get $places_before $name]} {
            puts "eco1: moved [$inst getName] [dict get $statuses $name] [dict get $places_before $name] to [$inst getLocation]"
        }
    }
}
legalize_new

# Nets of a buffer tree above some pins, through buffers
proc tree_nets {iterms} {
    set nets {}
    foreach iterm $iterms {
        set net [$iterm getNet]
        while {$net ne "NULL" && ![dict exists $nets [$net getName]]} {
            dict set nets [$net getName] $net
            set driver [net_driver $net]
            if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
            set net [[[$driver getInst] findITerm A] getNet]
        }
    }
    dict values $nets
}

# Feed one pin of the new flops from a tree through buffers of their own
# The flops are grouped by place, eight at most, and each group's buffer takes its input from the
# nearest net of the tree that still has room.
set tree_count 0
proc feed_from_tree {flops pin sources} {
    global block db eco_fanout eco_tree_buffer eco_prefix tree_count new_cells
    set items [lmap inst $flops { list [$inst findITerm $pin] {*}[$inst getLocation] }]
    set nets [tree_nets $sources]
    foreach group [split_groups $items $eco_fanout] {
        set xs [lmap item $group { lindex $item 1 }]
        set ys [lmap item $group { lindex $item 2 }]
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        set best ""
        set best_distance 1e18
        foreach net $nets {
            set loads [llength [lmap load [$net getITerms] { expr {[$load isInputSignal] ? 1 : [continue]} }]]
            if {$loads >= $eco_fanout} continue
            set driver [net_driver $net]
            if {$driver eq ""} continue
            lassign [pin_place $driver] px py
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        if {$best eq ""} { error "eco1: no net of the $pin tree has room" }
        set name ${eco_prefix}${pin}_[incr tree_count]
        set buffer [odb::dbInst_create $block [$db findMaster $eco_tree_buffer] $name]
        $buffer setLocation [expr {int($x)}] [expr {int($y)}]
        $buffer setPlacementStatus PLACED
        lappend new_cells $buffer
        join_net [$buffer findITerm A] $best
        set net [odb::dbNet_create $block ${name}_net]
        [$buffer findITerm X] connect $net
        foreach item $group { [lindex $item 0] connect $net }
        puts [format "eco1: %s of %d new flops from %s, %.0f um away" $pin [llength $group] [$best getName] [expr {$best_distance / 1000.0}]]
    }
}

# Reset the new flops from their peers' tree
set peers [lmap peer [dict get $shared [[lindex $new_registers 0] getName] RESET_B] { [find_inst $peer] findITerm RESET_B }]
feed_from_tree $new_registers RESET_B $peers

# Scan the new flops
# The new flops join the clk chain of the nearest scan flop, right behind it, in a string ordered
# from there by distance. Their scan enable comes from the scan enable tree of that chain's flops.
set chains {}
set chain_of {}
set chain_file [open $start_dir/scan_chains.txt]
while {[gets $chain_file line] >= 0} {
    lassign $line chain name
    dict lappend chains $chain $name
    dict set chain_of $name $chain
}
close $chain_file
set clk_flops {}
dict for {chain names} $chains {
    if {$chain < $scan_chains - 1} { lappend clk_flops {*}$names }
}
lassign [[lindex $new_registers 0] getLocation] x0 y0
set nearest ""
set nearest_distance 1e18
foreach name $clk_flops {
    lassign [[find_inst $name] getLocation] x y
    set distance [expr {abs($x - $x0) + abs($y - $y0)}]
    if {$distance < $nearest_distance} {
        set nearest $name
        set nearest_distance $distance
    }
}
set order {}
set left $new_registers
set last [find_inst $nearest]
while {[llength $left]} {
    lassign [$last getLocation] lx ly
    set best ""
    set best_distance 1e18
    foreach inst $left {
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $lx) + abs($y - $ly)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    lappend order $best
    set left [lsearch -all -inline -not -exact $left $best]
    set last $best
}
set chain [dict get $chain_of $nearest]
set names [dict get $chains $chain]
set position [lsearch -exact $names $nearest]

# Break the link behind the nearest flop and splice the string in
set follower [expr {$position + 1 < [llength $names] ? [find_inst [lindex $names [expr {$position + 1}]]] : ""}]
if {$follower ne ""} {
    set link [[$follower findITerm SCD] getNet]
    leave_net [$follower findITerm SCD]
} else {
    set output [$block findBTerm "scan_out\[$chain\]"]
    set link [$output getNet]
    leave_net $output
}
foreach inst $order {
    join_net [$inst findITerm SCD] $link
    set link [pin_net $inst Q]
}
if {$follower ne ""} { join_net [$follower findITerm SCD] $link } else { join_net $output $link }
feed_from_tree $new_registers SCE [lmap name [lrange $names 0 63] { [find_inst $name] findITerm SCE }]
set names [linsert $names [expr {$position + 1}] {*}[lmap inst $order { $inst getName }]]
dict set chains $chain $names
set chain_file [open $stage_dir/scan_chains.txt w]
dict for {index members} $chains {
    foreach name $members { puts $chain_file "$index $name" }
}
close $chain_file
puts "eco1: [llength $order] flops join chain $chain behind $nearest, which now holds [llength $names] flops"

# Legalize the new tree buffers
legalize_new

# Take the wires off every net whose pins changed or moved
proc release_wires {places_before pins_before} {
    set block [ord::get_db_block]
    set changed {}
    dict for {name place} [cell_places] {
        if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} { dict set changed $name 1 }
    }
    set touched {}
    dict for {name pins} [net_pins] {
        set net [$block findNet $name]
        set moved [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins}]
        if {!$moved} {
            foreach iterm [$net getITerms] {
                if {[dict exists $changed [[$iterm getInst] getName]]} { set moved 1; break }
            }
        }
        if {$moved} {
            lappend touched $name
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
    }
    return $touched
}

# Route the changed nets
# The detailed router of the layout tool moves wires that are in its way, so routing the changed nets
# in this database also reroutes neighbouring nets; the stage gives those their 1.0 wires back where
# they still fit, once repair is done (restore_neighbours below).
#
# A second way, chosen by eco_held_route = 1, routes the changed nets in a scratch session
# (flow/eco1_route.tcl) that holds every other net as special metal, and reads their new wires back
# here. Where the router can't finish without moving a held net, the held nets that its violations
# name or that lie next to them are released and routed too, in up to four tries. It moves no
# neighbour that it does not name, but the changed nets take long detours around the held metal
# (runs/eco1.rst, trial eco1-6), so the stage does not use it; a settings file given as FLOW_SETTINGS
# may set it for a trial.
if {![info exists eco_held_route]} { set eco_held_route 0 }

proc held_route_nets {file} {
    set names {}
    set in [open $file]
    foreach name [split [read $in] "\n"] {
        if {$name ne ""} { lappend names $name }
    }
    close $in
    return $names
}

# Read the wires of routed nets from a DEF into the database
# The layout tool's read_def -incremental takes no wires, so the NETS entries are read here and each
# path is laid down with the wire encoder, as the DEF reader does: layer, points with their optional
# extension, vias by name and RECT patches; TAPER returns to the default width where a net has a
# non-default rule. Any other word stops the stage.
proc read_net_wires {file {only {}}} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set in [open $file]
    set text [read $in]
    close $in
    set start [string first "\nNETS " $text]
    set stop [string first "\nEND NETS" $text]
    if {$start < 0 || $stop < 0} { error "read_net_wires: no NETS section in $file" }
    set count 0
    foreach entry [split [string range $text [string first "\n" $text [expr {$start + 1}]] $stop] ";"] {
        set words [regexp -all -inline {\S+} $entry]
        if {![llength $words]} continue
        if {[lindex $words 0] ne "-"} { error "read_net_wires: unparsed entry in $file: [string range $entry 0 80]" }
        set name [lindex $words 1]
        if {[llength $only] && ![dict exists $only $name]} continue
        set net [$block findNet $name]
        if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
        if {$net eq "NULL"} { error "read_net_wires: no net $name in the database" }
        set at [lsearch -exact $words ROUTED]
        if {$at < 0} continue
        if {[$net getWire] ne "NULL"} { error "read_net_wires: net $name has wires already" }
        set ndr [$net getNonDefaultRule]
        set wire [odb::dbWire_create $net]
        set encoder [odb::dbWireEncoder]
        $encoder begin $wire
        set i [expr {$at + 1}]
        set n [llength $words]
        set new_path 1
        set x ""
        set y ""
        while {$i < $n} {
            set word [lindex $words $i]
            if {$new_path} {
                set layer [$tech findLayer $word]
                if {$layer eq "NULL"} { error "read_net_wires: no layer $word on net $name" }
                incr i
                set taper 0
                if {[lindex $words $i] eq "TAPER"} { set taper 1; incr i }
                if {$ndr ne "NULL" && !$taper} {
                    $encoder newPath $layer ROUTED [$ndr getLayerRule $layer]
                } else {
                    $encoder newPath $layer ROUTED
                }
                set new_path 0
                continue
            }
            switch -- $word {
                NEW { set new_path 1; incr i }
                ( {
                    set close [lsearch -exact -start $i $words )]
                    set values [lrange $words [expr {$i + 1}] [expr {$close - 1}]]
                    lassign $values px py ext
                    if {$px ne "*"} { set x $px }
                    if {$py ne "*"} { set y $py }
                    if {[llength $values] == 3} {
                        $encoder addPoint $x $y $ext
                    } elseif {[llength $values] == 2} {
                        $encoder addPoint $x $y
                    } else {
                        error "read_net_wires: unparsed point on net $name: $values"
                    }
                    set i [expr {$close + 1}]
                }
                RECT {
                    if {[lindex $words [expr {$i + 1}]] ne "(" || [lindex $words [expr {$i + 6}]] ne ")"} {
                        error "read_net_wires: unparsed RECT on net $name"
                    }
                    $encoder addRect {*}[lrange $words [expr {$i + 2}] [expr {$i + 5}]]
                    incr i 7
                }
                + {
                    break
                }
                default {
                    set via [$tech findVia $word]
                    if {$via ne "NULL"} {
                        $encoder addTechVia $via
                    } else {
                        set via [$block findVia $word]
                        if {$via eq "NULL"} { error "read_net_wires: unknown word $word on net $name" }
                        $encoder addVia $via
                    }
                    incr i
                }
            }
        }
        $encoder end
        incr count
    }
    return $count
}

proc route_held {touched label} {
    global stage_dir
    set block [ord::get_db_block]
    set tag [string map {" " _} $label]
    set nets_file $stage_dir/eco1_${tag}_nets.txt
    for {set try 1} {1} {incr try} {
        set out [open $nets_file w]
        puts $out [join $touched "\n"]
        close $out
        write_def $stage_dir/eco1_${tag}_in.def
        set ::env(ECO_ROUTE_DEF) $stage_dir/eco1_${tag}_in.def
        set ::env(ECO_ROUTE_NETS) $nets_file
        set ::env(ECO_ROUTE_OUT) $stage_dir/eco1_${tag}_routed.def
        set ::env(ECO_ROUTE_REPORT) $stage_dir/eco1_${tag}_drc.rpt
        set ::env(ECO_ROUTE_NEAR) $stage_dir/eco1_${tag}_near.txt
        set ::env(ECO_ROUTE_REACH) [expr {$try == 1 ? 0.0 : 1.0}]
        file delete -force $::env(ECO_ROUTE_REPORT)
        if {[catch {exec {*}$::env(FLOW_PNR) $::flow_dir/eco1_route.tcl \
                > $stage_dir/eco1_${tag}_route.log 2>@1} message]} {
            error "eco1: the scratch route of $label failed, see $stage_dir/eco1_${tag}_route.log: $message"
        }
        set log [open $stage_dir/eco1_${tag}_route.log]
        set text [read $log]
        close $log
        if {![regexp {eco1_route: (\d+) router violations} $text -> violations]} {
            error "eco1: no violation count in $stage_dir/eco1_${tag}_route.log"
        }
        regexp {eco1_route: ([^\n]*held[^\n]*)} $text -> held_line
        puts "eco1: $label, try $try: $held_line; $violations router violations"
        if {$violations == 0} break
        set released {}
        foreach name [held_route_nets $::env(ECO_ROUTE_NEAR)] {
            set net [$block findNet $name]
            if {$net eq "NULL" || [$net isSpecial]} continue
            set name [$net getName]
            if {$name in $touched || $name in $released} continue
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
            lappend released $name
        }
        if {$try == 4 || ![llength $released]} {
            error "eco1: $label leaves $violations router violations with every other net held, see $::env(ECO_ROUTE_REPORT)"
        }
        puts "eco1: $label, try $try: [llength $released] held nets in the violations are released and routed too"
        set touched [concat $touched $released]
    }
    set spliced $stage_dir/eco1_${tag}_nets.def
    if {[catch {exec python3 $::flow_dir/eco_splice.py \
            --patched $::env(ECO_ROUTE_DEF) --routed $::env(ECO_ROUTE_OUT) --nets $nets_file --out $spliced} message]} {
        error "eco1: splice of $label failed: $message"
    }
    puts "eco1: $message"
    set read [read_net_wires $spliced]
    puts "eco1: $label, wires of $read nets read back"
    set unrouted 0
    foreach name $touched {
        set net [$block findNet $name]
        if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr unrouted }
    }
    if {$unrouted} { error "eco1: $unrouted nets of $label have no wires after the splice" }
    return $touched
}

proc route_changes {places_before pins_before label} {
    global stage_dir signal_layers routing_seed eco_held_route
    set touched [release_wires $places_before $pins_before]
    puts "eco1: $label, wires taken off [llength $touched] nets"
    global_route -end_incremental -congestion_report_file $stage_dir/eco1_congestion.rpt
    global_connect
    lassign [split $signal_layers -] bottom_layer top_layer
    if {$eco_held_route} {
        set touched [route_held $touched $label]
    } else {
        detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -or_seed $routing_seed \
            -output_drc $stage_dir/eco1_drc.rpt -verbose 1
    }
    set antennas [check_antennas -report_file $stage_dir/eco1_antennas.rpt]
    for {set round 0} {$antennas && $round < 3} {incr round} {
        global_route -start_incremental
        set before_places [cell_places]
        set before_pins [net_pins]
        repair_antennas sg13g2_antennanp -ratio_margin 10
        global_connect
        detailed_placement -max_displacement $::max_displacement
        set repaired [release_wires $before_places $before_pins]
        global_route -end_incremental -congestion_report_file $stage_dir/eco1_congestion.rpt
        if {$eco_held_route} {
            set touched [lsort -unique [concat $touched [route_held $repaired "$label antennas $round"]]]
        } else {
            set touched [lsort -unique [concat $touched $repaired]]
            detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -or_seed $routing_seed \
                -output_drc $stage_dir/eco1_drc.rpt -verbose 1
        }
        set antennas [check_antennas -report_file $stage_dir/eco1_antennas.rpt]
    }
    puts "eco1: $label, [detailed_route_num_drvs] router violations, $antennas antenna violations"
    return $touched
}

set rerouted [route_changes $places_before $pins_before "first route"]

# Time the extracted wires
proc extract_all {name} {
    global corner_views rcx_rules stage_dir timing_modes
    extract_parasitics -ext_model_file $rcx_rules
    foreach corner [dict keys $corner_views] {
        write_corner_spef $stage_dir/${name}_$corner.spef $corner
    }
    read_stage_spef $name
}
extract_all eco1_routed
report_corners $stage_dir/eco1_routed.rpt

# Repair on the extracted wires
# Setup is mended by sizing and hold by buffers. Sizing aims at a margin, because the extraction here
# reads about 0.12 ns of setup worse than sign-off's and a zero target left the new read path the
# worst of the block. Every unchanged cell is held and locked, so that
# only new cells are sized and the frozen placement and tree stay as they were; repair legalizes its
# buffers and would otherwise nudge neighbours. A round routes what it changed and extracts again.
set eco_repair_rounds 3
set eco_setup_margin 0.3
for {set round 1} {$round <= $eco_repair_rounds} {incr round} {
    if {[worst_slack -max] >= $eco_setup_margin && [worst_slack -min] >= $eco_hold_margin - 0.01 && ![limit_violations]} break
    set held {}
    foreach name $unchanged {
        set inst [$block findInst $name]
        if {![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
    set places_repair [cell_places]
    set pins_repair [net_pins]
    global_route -start_incremental
    lock_cells $unchanged LOCKED
    repair_design
    repair_timing -setup -setup_margin $eco_setup_margin -sequence size
    repair_hold $eco_hold_margin
    legalize_new
    foreach inst $held { $inst setDoNotTouch 0 }
    set repaired [route_changes $places_repair $pins_repair "repair round $round"]
    set rerouted [lsort -unique [concat $rerouted $repaired]]
    extract_all eco1_round$round
    report_corners $stage_dir/eco1_round$round.rpt
}

# Give the neighbours their old wires back
# Every net whose pins did not change but whose wires the router moved gets its wires of the start
# database again. A check of the whole layout then names the nets whose old wires no longer fit
# beside the new ones; those take the router's wires once more, and the check repeats until it is
# clean. Where a violation names no restored net, every restored net goes back to the router's wires.
proc net_names {file} {
    set names {}
    set in [open $file]
    foreach name [split [read $in] "\n"] {
        if {$name ne ""} { dict set names $name 1 }
    }
    close $in
    return $names
}

# Put the wires of a DEF's entries on the named nets, in place of theirs
proc take_wires {names file} {
    set block [ord::get_db_block]
    dict for {name -} $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
        if {$net eq "NULL"} { error "eco1: no net $name" }
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    read_net_wires $file $names
}

proc restore_neighbours {touched} {
    global stage_dir start_dir flow_dir
    set block [ord::get_db_block]
    write_def $stage_dir/eco1_restore_now.def
    set out [open $stage_dir/eco1_restore_touched.txt w]
    puts $out [join $touched "\n"]
    close $out
    if {[catch {exec python3 $flow_dir/eco_restore.py --start $start_dir/10_final.def \
            --now $stage_dir/eco1_restore_now.def --touched $stage_dir/eco1_restore_touched.txt \
            --original $stage_dir/eco1_restore_original.def --current $stage_dir/eco1_restore_current.def \
            --list $stage_dir/eco1_restore_nets.txt} message]} {
        error "eco1: finding the moved nets failed: $message"
    }
    puts "eco1: $message"
    set restored [net_names $stage_dir/eco1_restore_nets.txt]
    set moved [dict size $restored]
    take_wires $restored $stage_dir/eco1_restore_original.def
    for {set round 1} {1} {incr round} {
        detailed_route -check_only -output_drc $stage_dir/eco1_restore_drc.rpt
        set violations [detailed_route_num_drvs]
        if {!$violations} break
        set named {}
        set in [open $stage_dir/eco1_restore_drc.rpt]
        foreach line [split [read $in] "\n"] {
            foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
                if {[dict exists $restored $name]} { dict set named $name 1 }
            }
        }
        close $in
        if {![dict size $named] || $round == 20} {
            puts "eco1: restore check $round: $violations violations on no restored net; every moved net takes the router's wires"
            take_wires $restored $stage_dir/eco1_restore_current.def
            set restored {}
            detailed_route -check_only -output_drc $stage_dir/eco1_restore_drc.rpt
            break
        }
        puts "eco1: restore check $round: $violations violations, [dict size $named] restored nets take the router's wires again"
        take_wires $named $stage_dir/eco1_restore_current.def
        foreach name [dict keys $named] { dict unset restored $name }
    }
    puts "eco1: [dict size $restored] of $moved moved nets have their 1.0 wires back, [expr {$moved - [dict size $restored]}] keep the router's"
}
restore_neighbours $rerouted
set antennas [check_antennas -report_file $stage_dir/eco1_restore_antennas.rpt]
if {$antennas} { error "eco1: $antennas antenna violations after the old wires came back" }

# Fill the rows and check the routes
filler_placement $filler_cells
global_connect
check_placement
detailed_route -check_only -output_drc $stage_dir/10_final_drc.rpt
set markers [detailed_route_num_drvs]
set antennas [check_antennas -report_file $stage_dir/10_final_antennas.rpt]
puts "eco1: final, $markers router violations, $antennas antenna violations"

# Count the change, fillers aside
set places_after [cell_places]
set fillers {}
foreach place [list $places_before $places_after] {
    dict for {name value} $place {
        if {[lindex $value 0] in $filler_cells} { dict set fillers $name 1 }
    }
}
set added {}
dict for {name value} $places_after {
    if {![dict exists $places_before $name] && ![dict exists $fillers $name]} { dict lappend added [lindex $value 0] $name }
}
set gone [lmap name [dict keys $places_before] {
    expr {[dict exists $places_after $name] || [dict exists $fillers $name] ? [continue] : $name}
}]
set moved [lmap name [dict keys $places_before] {
    expr {[dict exists $places_after $name] && ![dict exists $fillers $name]
        && [lrange [dict get $places_before $name] 1 end] ne [lrange [dict get $places_after $name] 1 end] ? $name : [continue]}
}]
set count 0
dict for {master names} $added { incr count [llength $names] }
puts "eco1: cells $count added, [llength $gone] removed, [llength $moved] moved, [llength $rerouted] nets rerouted"
dict for {master names} $added { puts "eco1: added [llength $names] $master" }
set report [open $stage_dir/eco1_removed.txt w]
puts $report [join [lsort $gone] "\n"]
close $report

# Write the layout, netlist and constraints
close_stage 10_final
if {[catch {exec python3 $flow_dir/eco_restore.py --start $start_dir/10_final.def --now $stage_dir/10_final.def --count} message]} {
    error "eco1: counting the rerouted nets failed: $message"
}
puts "eco1: $message"
write_verilog -remove_cells $filler_cells $stage_dir/$top_design.v
write_sdc -no_timestamp $stage_dir/$top_design.sdc

# Report timing on the extracted routes
extract_all 10_final
report_corners $stage_dir/10_final.rpt
