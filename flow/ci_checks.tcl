# Checks of the placed design

source [file join [file dirname [info script]] stage.tcl]
read_timing
read_db $stage_dir/5_scan_stitch.odb
set failures 0
proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

# Refuse a constraint that matches nothing
# Each query that the constraints run must find an object, unless it asks to be quiet.
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename $query strict_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [strict_QUERY {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            fail "QUERY $args matches nothing"
        }
        return $found
    }]
}
set mode [file rootname [file tail $::env(FLOW_SDC)]]
read_sdc $::env(FLOW_SDC)
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename $query {}
    rename strict_$query $query
}

# Refuse unconstrained endpoints and gaps in the constraints
set check_file $stage_dir/check_setup_$mode.rpt
check_setup -verbose > $check_file
set text [read [open $check_file]]

# Accept registers whose clock a gate stops in this mode
# A gate whose enable the mode's case analysis holds at 0 leaves its registers unclocked (in mbist,
# the capture registers, since the block captures nothing during BIST). Each such pin is traced up
# its clock net through buffers to the gate, and any other unclocked pin still fails.
proc stopping_gate {pin} {
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    while {1} {
        set driver [net_driver [$iterm getNet]]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set input [$inst findITerm GATE]
        if {$input ne "NULL"} {
            set gate [get_pins [get_full_name [sta::db_to_sta_inst $inst]]/GATE]
            return [expr {[sta::pin_sim_logic_value $gate] eq "0" ? [$inst getName] : ""}]
        }
        set iterm [$inst findITerm A]
        if {$iterm eq "NULL"} { return "" }
    }
}
set remaining {}
set stopped {}
set stopped_cells {}
set unconstrained {}
set section ""
foreach line [split $text "\n"] {
    if {[regexp {unclocked register/latch pins} $line]} {
        set section unclocked
        continue
    }
    if {[regexp {unconstrained endpoints} $line]} {
        set section unconstrained
        continue
    }
    if {$section eq "unclocked" && [regexp {^\s+(\S+)/CLK$} $line -> cell]} {
        set gate [stopping_gate $cell/CLK]
        if {$gate ne ""} {
            dict lappend stopped $gate $cell
            dict set stopped_cells $cell 1
            continue
        }
        lappend remaining "  $cell/CLK (clock not stopped by a gate held at 0)"
        continue
    }
    if {$section eq "unconstrained" && [regexp {^\s+(\S+)$} $line -> pin]} {
        lappend unconstrained $pin
        continue
    }
    set section ""
    if {[string trim $line] ne ""} { lappend remaining $line }
}

# Accept endpoints of the stopped registers and endpoints that only they launch
set accepted 0
foreach pin $unconstrained {
    set cell [get_full_name [get_cells -of_objects [get_pins $pin]]]
    set starts [lmap start [get_fanin -to [get_pins $pin] -startpoints_only -flat] {
        get_full_name [get_cells -of_objects $start]
    }]
    set launched_by_stopped [expr {[llength $starts] > 0}]
    foreach start $starts {
        if {![dict exists $stopped_cells $start]} { set launched_by_stopped 0 }
    }
    if {[dict exists $stopped_cells $cell] || $launched_by_stopped} {
        incr accepted
    } else {
        lappend remaining "  $pin (unconstrained, not behind a stopped gate)"
    }
}
if {$accepted} {
    puts "check: mode $mode, $accepted unconstrained endpoints are inputs of the stopped registers or launched only by them"
}
dict for {gate pins} $stopped {
    puts "check: mode $mode, [llength $pins] registers stopped by $gate, whose enable the case analysis holds at 0"
}
if {[llength $remaining]} {
    fail "check_setup in mode $mode:\n[join $remaining \n]"
}

# Refuse illegal or overlapping macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} { fail "macro $name is not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} { fail "macro $name is off the manufacturing grid" }
    foreach other $macros {
        if {$other eq $inst || [$other getName] < $name} continue
        set second [$other getBBox]
        if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
            fail "macros $name and [$other getName] overlap"
        }
    }
}

# Refuse open supply pins
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            if {$open_pins < 10} { puts "open supply pin [$inst getName]/[[$iterm getMTerm] getName]" }
            incr open_pins
        }
    }
}
if {$open_pins} { fail "$open_pins supply pins are not connected" }
# Cells are not on their rows before detailed placement, so the grid is checked by its own shapes.
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning -error_file $stage_dir/power_grid_$net.rpt} message]} {
        fail "power grid of $net: $message"
    }
}

if {$failures} {
    error "$failures checks failed in mode $mode"
}
puts "PASS placed design in mode $mode"
