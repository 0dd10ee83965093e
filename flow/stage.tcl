# Stage procedures

source [file join [file dirname [info script]] settings.tcl]

set stage_dir $::env(FLOW_DIR)
set_thread_count $threads

# Read the slow corner
proc read_timing {} {
    global cell_lib corner sram_masters kit
    read_liberty $cell_lib
    foreach {role master} $sram_masters {
        read_liberty $kit/sg13g2_sram/lib/${master}_$corner.lib
    }
}

# Estimate wires like extraction
# The layout platform's fitted values give about half the capacitance that extraction finds on the
# long nets of this floorplan. A hook of the layout tool, named by FLOW_WIRE_HOOK, makes the
# estimates follow the kit's extraction rules, which sign-off reads too. Without the hook the
# platform's values stand in.
proc read_wire_values {} {
    global platform rcx_rules
    if {[info exists ::env(FLOW_WIRE_HOOK)] && $::env(FLOW_WIRE_HOOK) ne ""} {
        source $::env(FLOW_WIRE_HOOK)
    } else {
        source $platform/setRC.tcl
    }
}

# Read the mode's constraints and the wire values
proc read_constraints {} {
    read_sdc $::env(FLOW_SDC)
    read_wire_values
}

# Open the checkpoint of an earlier stage
proc open_stage {name} {
    global stage_dir
    read_timing
    read_db $stage_dir/$name.odb
    read_constraints
}

# Write the checkpoint of this stage
proc close_stage {name} {
    global stage_dir
    write_db $stage_dir/$name.odb
    write_def $stage_dir/$name.def
    puts "stage $name written to $stage_dir"
}

# Find the SRAMs of one kind by master and instance name
proc find_macros {master pattern count} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        if {[regexp "(^|\[./\])${pattern}\[./\]u_mem$" [$inst getName] -> - index]} {
            dict set found $index $inst
        }
    }
    if {[dict size $found] != $count} {
        error "expected $count instances of $master named like $pattern, found [dict size $found]"
    }
    return $found
}

# Summarize setup timing
proc report_setup {file} {
    report_checks -path_delay max -group_path_count 20 -format full -fields {slew capacitance fanout} > $file
    report_checks -path_delay max -group_path_count 200 -format end >> $file
    report_worst_slack -max -digits 3
    report_tns -max -digits 3
}

# Output pin of a cell
proc cell_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
}

# Pin that drives a net, or nothing where a port drives it
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Split placed loads into groups of at most a given size
# Each split halves the loads across their longer extent, in whole groups. An item is a pin or cell
# with its place in database units.
proc split_groups {items size} {
    set count [llength $items]
    if {$count <= $size} { return [list $items] }
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
    set groups [expr {($count + $size - 1) / $size}]
    set first [expr {$groups / 2 * $size}]
    concat [split_groups [lrange $sorted 0 [expr {$first - 1}]] $size] [split_groups [lrange $sorted $first end] $size]
}

# Centre and span of a group in microns
proc group_shape {group} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set xs [lmap item $group { lindex $item 1 }]
    set ys [lmap item $group { lindex $item 2 }]
    list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}] \
        [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}] \
        [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
}

# Buffer for a span of wire
proc tree_buffer {span} {
    global tree_buffers
    foreach {least cell} $tree_buffers {
        if {$span >= $least} { set chosen $cell }
    }
    return $chosen
}

# Load pins of a net, with their places
proc placed_loads {net} {
    set items {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        lappend items [list $iterm $x $y]
    }
    return $items
}

# Put a buffer in front of a group of load pins
proc buffer_group {group cell x y name} {
    set buffer [insert_buffer -buffer_cell $cell -load_pins [lmap item $group { sta::db_to_sta_pin [lindex $item 0] }] \
        -location [list $x $y] -buffer_name $name -net_name $name]
    [ord::get_db_block] findInst [get_full_name $buffer]
}

# Carry a net from its driver towards its loads
# A driver that is no buffer gets one beside it, so that a small gate does not drive a long wire.
# Where the wire is longer than the reach, buffers follow at most the reach apart, the last one at
# the given place. Returns the pin that then drives the loads.
proc run_wire {driver x y cell reach name} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    lassign [$driver getAvgXY] found from_x from_y
    set from_x [expr {$from_x / double($dbu)}]
    set from_y [expr {$from_y / double($dbu)}]
    set places {}
    if {![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        lappend places [list $from_x $from_y]
    }
    set length [expr {abs($x - $from_x) + abs($y - $from_y)}]
    if {$length > $reach} {
        set stages [expr {int(ceil($length / $reach))}]
        for {set stage 1} {$stage <= $stages} {incr stage} {
            lappend places [list [expr {$from_x + ($x - $from_x) * $stage / double($stages)}] \
                [expr {$from_y + ($y - $from_y) * $stage / double($stages)}]]
        }
    }
    set index 0
    foreach place $places {
        set driver [cell_output [buffer_group [placed_loads [$driver getNet]] $cell {*}$place ${name}_$index]]
        incr index
    }
    return $driver
}

# Build a buffer tree under a driver
# The loads are grouped by place, each group gets a buffer at its centre, and the buffers are grouped
# again, until the driver has no more loads than the fanout limit. The top of the tree is then
# carried from the driver to the centre of its loads. Returns the number of levels.
proc build_tree {driver name size} {
    global tree_buffers tree_reach
    set level 0
    while {[llength [set items [placed_loads [$driver getNet]]]] > $size} {
        set index 0
        foreach group [split_groups $items $size] {
            lassign [group_shape $group] x y span
            buffer_group $group [tree_buffer $span] $x $y ${name}_${level}_$index
            incr index
        }
        incr level
    }
    lassign [group_shape [placed_loads [$driver getNet]]] x y span
    run_wire $driver $x $y [lindex $tree_buffers end] $tree_reach ${name}_top
    return $level
}
