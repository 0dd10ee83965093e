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
if {[string trim $text] ne ""} {
    fail "check_setup in mode $mode:\n$text"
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
