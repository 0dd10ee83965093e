# Port-register measure

source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] port_query.tcl]
set stage $::env(FLOW_STAGE)
set session $::env(FLOW_PORT_SESSION)
set out_dir $::env(FLOW_PORT_OUT)
set_thread_count $::env(THREADS)
file mkdir $out_dir

# Microns between two points, along the axes
proc manhattan {from to} {
    expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# Timer's name of a cell, without the database's escapes
proc cell_name {inst} {
    get_full_name [sta::db_to_sta_inst $inst]
}

# Registers of every port, once per register with the pins that the walk arrived at
proc port_table {} {
    set table {}
    dict for {port entry} [port_registers] {
        lassign $entry direction found
        set registers {}
        foreach item $found {
            lassign $item inst pin
            dict lappend registers $inst $pin
        }
        dict set table $port [list $direction $registers]
    }
    return $table
}

# Move one held register to the centre of the core
# This makes the copy of a placement on which the measure must fail. The register is the first of the
# named ports' that lies within the limit, so that the measure can only name it for the move.
if {$session eq "break"} {
    read_timing
    read_db $stage_dir/$stage.odb
    set pattern $::env(FLOW_PORT_BROKEN)
    set limit $::env(FLOW_PORT_LIMIT)
    set block [ord::get_db_block]
    set table [port_table]
    set chosen ""
    foreach port [lsort -dictionary [dict keys $table]] {
        if {![string match $pattern $port]} continue
        set pin [port_pin_centre [$block findBTerm $port]]
        foreach inst [dict keys [lindex [dict get $table $port] 1]] {
            if {[manhattan $pin [port_cell_centre $inst]] <= $limit} {
                set chosen [list $port $inst]
                break
            }
        }
        if {$chosen ne ""} break
    }
    if {$chosen eq ""} { error "no register of the ports $pattern lies within $limit um of its pin" }
    lassign $chosen port inst
    set core [$block getCoreArea]
    set before [manhattan $pin [port_cell_centre $inst]]
    $inst setLocation [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]
    $inst setPlacementStatus PLACED
    set after [manhattan $pin [port_cell_centre $inst]]
    write_db $out_dir/$stage.odb
    set out [open $out_dir/moved.txt w]
    puts $out [cell_name $inst]
    close $out
    puts [format "break: %s of %s moved to the core's centre, from %.1f to %.1f um of its pin" [cell_name $inst] $port $before $after]
    exit
}

# Write each port's pin and registers with their distances
# Every timing session walks again for its own register names, and this session alone writes them.
if {$session eq "walk"} {
    read_timing
    read_db $stage_dir/$stage.odb
    set block [ord::get_db_block]
    set out [open $out_dir/registers.txt w]
    puts $out "stage $stage"
    set table [port_table]
    set count 0
    dict for {port entry} $table {
        lassign $entry direction registers
        set bterm [$block findBTerm $port]
        set pin [port_pin_centre $bterm]
        puts $out [format "port %s %s %.3f %.3f" $port $direction {*}$pin]
        dict for {inst pins} $registers {
            set place [port_cell_centre $inst]
            set status [expr {[$inst isPlaced] ? "placed" : "unplaced"}]
            puts $out [format "register %s %s %s %.3f %.3f %.3f %s %s" $port [cell_name $inst] [[$inst getMaster] getName] \
                {*}$place [manhattan $pin $place] $status [join [lsort -unique $pins] ,]]
            incr count
        }
    }
    puts $out done
    close $out
    puts "walk: [dict size $table] ports, $count port registers at $stage"
    exit
}

# Keep one mode and one corner in the session
# With several corners loaded in one session the fast corner was timed with slow delays.
lassign [split $session _] mode corner
if {$mode ni $timing_modes || ![dict exists $corner_views $corner]} { error "no mode and corner in session $session" }
set timing_modes [list $mode]
set corner_views [dict create $corner [dict get $corner_views $corner]]
read_corners
read_db $stage_dir/$stage.odb

# Time the final layout on its extracted wires, and a placement on estimates with ideal clocks
# Other stages after the clock tree are refused, since they would need wires and clocks of their own.
if {![regexp {^(\d+)_} $stage -> number] || ($number >= 7 && $stage ne "10_final")} {
    error "stage $stage is neither a placement before the clock tree nor the final layout"
}
if {$stage eq "10_final"} {
    set spef $stage_dir/${stage}_$corner.spef
    if {![file exists $spef]} { error "no extracted wires $spef" }
    set ::clock_tree_built 1
    read_wire_values
    estimate_parasitics -placement
    read_constraints
    read_spef -corner ${mode}_$corner $spef
    read_constraints
    set wires "extracted from $spef"
} else {
    read_wire_values
    estimate_parasitics -placement
    read_constraints
    set wires "estimated from the placement, ideal clocks"
}
puts "timing: $mode at $corner, wires $wires"

# Worst slack of each port and of its path to each register
set out [open $out_dir/timing_$session.txt w]
puts $out "session $mode $corner $stage"
set table [port_table]
set paths 0
dict for {port entry} $table {
    lassign $entry direction registers
    set sta_port [get_ports -quiet [string map {[ \\[ ] \\]} $port]]
    if {![llength $sta_port]} { error "the timer has no port $port" }
    foreach {check delay} {setup max hold min} {
        if {$direction eq "input"} {
            set found [find_timing_paths -from $sta_port -path_delay $delay -group_path_count 100000 -endpoint_path_count 1]
        } else {
            set found [find_timing_paths -to $sta_port -path_delay $delay -group_path_count 100 -endpoint_path_count 1]
        }
        set worst ""
        set by_register {}
        foreach path $found {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} { set worst $slack }
            if {$direction eq "input"} {
                set end [get_property $path endpoint]
                if {[get_property $end is_port]} continue
                set name [get_full_name [get_property $end instance]]
                if {![dict exists $by_register $name] || $slack < [dict get $by_register $name]} {
                    dict set by_register $name $slack
                }
            }
        }
        incr paths [llength $found]
        puts $out [format "port %s %s %s" $port $check [expr {$worst eq "" ? "none" : [format %.4f $worst]}]]

        # An output's register is a start point, so each register takes a search of its own.
        if {$direction eq "output"} {
            dict for {inst pins} $registers {
                set cell [sta::db_to_sta_inst $inst]
                set path [lindex [find_timing_paths -from $cell -to $sta_port -path_delay $delay -group_path_count 1] 0]
                if {$path ne ""} { dict set by_register [cell_name $inst] [get_property $path slack] }
            }
        }
        dict for {name slack} $by_register {
            puts $out [format "register %s %s %s %.4f" $port $name $check $slack]
        }
    }
}
puts $out done
close $out
puts "timing: $paths paths from or to [dict size $table] ports in $mode at $corner"
