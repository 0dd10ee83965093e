# Clock arrival report

source [file join [file dirname [info script]] backend.tcl]
set stage $::env(FLOW_STAGE)
open_clocked_stage $stage

# Take wires from the routes where they exist
if {[design_is_routed]} {
    read_extracted clock_$stage
    file delete {*}[glob $stage_dir/clock_${stage}_*.spef]
    set wires extracted
} elseif {[file exists $stage_dir/$stage.guide]} {
    read_guides $stage_dir/$stage.guide
    estimate_parasitics -global_routing
    set wires "estimated from the global routes"
} else {
    estimate_parasitics -placement
    set wires "estimated from the placement"
}

# Arrival midway between early and late
# This is the arrival that the port budgets count from, so derates do not widen the spread.
proc arrival {pin corner clock} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return ""
    }
    expr {($early + $late) / 2}
}

# Sort the clock pins by kind
set kinds {}
foreach clock {clk pclk} {
    dict set kinds "$clock registers" [register_clock_pins $clock]
}
dict set kinds "clk SRAM pins" [sram_clock_pins]
foreach inst [get_cells -hierarchical * -filter "ref_name == sg13g2_slgcp_1"] {
    dict lappend kinds "clk gates" [get_pins [get_full_name $inst]/CLK]
}

# Count the cells between each clock net and its port
set block [ord::get_db_block]
set depth {}
foreach port {clk pclk} {
    set visit [list [list [[$block findBTerm $port] getNet] 0]]
    while {[llength $visit]} {
        set visit [lassign $visit item]
        lassign $item net level
        if {[dict exists $depth $net]} continue
        dict set depth $net $level
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ne "A"} continue
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend visit [list [$output getNet] [expr {$level + 1}]] }
            }
        }
    }
}
proc levels {pins} {
    global depth block
    set found {}
    foreach pin $pins {
        set net [[$block findITerm [get_full_name $pin]] getNet]
        if {[dict exists $depth $net]} { lappend found [dict get $depth $net] }
    }
    if {![llength $found]} { return "-" }
    return "[tcl::mathfunc::min {*}$found]-[tcl::mathfunc::max {*}$found]"
}

# Tabulate insertion delay and skew
set report [open $stage_dir/clock_$stage.rpt w]
set title [format "%-18s %-5s %6s %7s %9s %9s %9s %9s" sinks corner count levels "min ns" "mean ns" "max ns" "skew ns"]
puts $report "Clock arrivals at $stage, wires $wires"
puts $report $title
puts $title
foreach {kind pins} $kinds {
    set clock [lindex $kind 0]
    set span [levels $pins]
    foreach corner [dict keys $corner_views] {
        set times {}
        foreach pin $pins {
            set time [arrival $pin func_$corner $clock]
            if {$time ne ""} { lappend times $time }
        }
        if {![llength $times]} {
            set line [format "%-18s %-5s %6d %7s %9s" $kind $corner 0 $span "no clock"]
        } else {
            set low [tcl::mathfunc::min {*}$times]
            set high [tcl::mathfunc::max {*}$times]
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            set line [format "%-18s %-5s %6d %7s %9.3f %9.3f %9.3f %9.3f" $kind $corner [llength $times] $span $low $mean $high \
                [expr {$high - $low}]]
        }
        puts $report $line
        puts $line
    }
}

# Compare the SRAM clocks with the registers
foreach corner [dict keys $corner_views] {
    set registers [lmap pin [dict get $kinds "clk registers"] { arrival $pin func_$corner clk }]
    set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    foreach pin [dict get $kinds "clk SRAM pins"] {
        if {![string match */A_CLK [get_full_name $pin]]} continue
        set line [format "%-5s %-62s %6.3f ns ahead of the registers" $corner [get_full_name [get_property $pin instance]] \
            [expr {$mean - [arrival $pin func_$corner clk]}]]
        puts $report $line
        puts $line
    }
}
# Register groups at slow
# A group is the registers behind one gate or gate copy, or those behind none. The five latest and
# five earliest groups are listed with their gate, so that a spread can be traced to its branch.
set slow_scene func_[lindex [dict keys $corner_views] 0]
foreach corner [dict keys $corner_views] { if {$corner eq "slow"} { set slow_scene func_slow } }
set groups {}
foreach pin [dict get $kinds "clk registers"] {
    set time [arrival $pin $slow_scene clk]
    if {$time eq ""} continue
    set net [[$block findITerm [get_full_name $pin]] getNet]
    set head "no gate"
    while {[set driver [net_driver $net]] ne ""} {
        set inst [$driver getInst]
        if {[[$inst getMaster] getName] eq $clock_gate} {
            set head [$inst getName]
            break
        }
        set net [[clock_input $inst] getNet]
    }
    dict lappend groups $head $time
}
set rows {}
dict for {head times} $groups {
    lappend rows [list $head [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
foreach {title index order} {"Latest register groups at slow" 3 -decreasing "Earliest register groups at slow" 2 -increasing} {
    puts $report ""
    puts $report "$title ([dict size $groups] groups)"
    puts $report [format "%-70s %6s %9s %9s" "gate" count "min ns" "max ns"]
    foreach row [lrange [lsort -real $order -index $index $rows] 0 4] {
        puts $report [format "%-70s %6d %9.3f %9.3f" {*}$row]
    }
}

# Largest slew at a pin in one scene, rising or falling
proc pin_slew {pin scene} {
    with_output_to_variable text [list report_slews -scenes $scene -digits 4 $pin]
    if {[scan [lindex [split [string trim $text] \n] 0] {%s ^ %f:%f v %f:%f} name rise_low rise_high fall_low fall_high] != 5} {
        return ""
    }
    expr {max($rise_high, $fall_high)}
}

# Clock nets and slews at slow
# Every net of the clock network from the clock ports down to the clock pins, with its wire length:
# routed where the design is routed, else the half perimeter of its pins' box (a lower bound). The
# slew is the largest at the slow corner, rise or fall, at every input pin on a clock net: buffers,
# gates, registers and SRAMs.
set clock_nets {}
set seen {}
set visit [list [[$block findBTerm clk] getNet] [[$block findBTerm pclk] getNet]]
while {[llength $visit]} {
    set visit [lassign $visit net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    lappend clock_nets $net
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$master eq $clock_gate ? [[$iterm getMTerm] getName] ne "CLK" : ![regexp {^sg13g2_(buf|inv|dlygate)} $master]} continue
        set output [cell_output $inst]
        if {$output ne "" && [$output getNet] ne "NULL"} { lappend visit [$output getNet] }
    }
}
set nets {}
set pins {}
set unread 0
foreach net $clock_nets {
    set boxes {}
    set worst 0.0
    set driver_name "-"
    if {[$net getBTerms] ne ""} { set driver_name "port" }
    set loads 0
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend boxes [list [$box xMin] [$box yMin]]
        if {[$iterm isOutputSignal]} {
            set driver_name "[[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName])"
            continue
        }
        incr loads
        set pin [sta::db_to_sta_pin $iterm]
        set slew [pin_slew $pin $slow_scene]
        if {$slew eq ""} {
            incr unread
            continue
        }
        lappend pins [list [get_full_name $pin] [[[$iterm getInst] getMaster] getName] $slew]
        set worst [expr {max($worst, $slew)}]
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set length [expr {[$wire getLength] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    } elseif {[llength $boxes] > 1} {
        set xs [lmap box $boxes { lindex $box 0 }]
        set ys [lmap box $boxes { lindex $box 1 }]
        set length [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
            - [tcl::mathfunc::min {*}$ys]) / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    } else {
        set length 0.0
    }
    lappend nets [list [$net getName] $driver_name $loads $length $worst]
}
puts $report ""
puts $report "Longest clock nets ([llength $nets] nets; length [expr {[design_is_routed] ? "routed" : "half perimeter of the pins"}])"
puts $report [format "%-40s %-56s %5s %9s %9s" net driver loads "um" "slew ns"]
foreach row [lrange [lsort -real -decreasing -index 3 $nets] 0 9] {
    puts $report [format "%-40s %-56s %5d %9.1f %9.3f" {*}$row]
}

# Summarize the nets by driver cell
# For each cell that drives clock nets, the longest net and the longest that keeps its worst slew
# within 0.30 ns.
set drivers {}
foreach row $nets {
    lassign $row name driver loads length worst
    set cell [expr {$driver in {- port} ? $driver : [lindex [regexp -inline {\(([^)]*)\)} $driver] 1]}]
    dict lappend drivers $cell [list $length $worst]
}
puts $report ""
puts $report "Clock nets by driver cell"
puts $report [format "%-22s %6s %12s %9s %16s" cell nets "longest um" "slew ns" "longest <= 0.30"]
foreach cell [lsort [dict keys $drivers]] {
    set rows [lsort -real -decreasing -index 0 [dict get $drivers $cell]]
    set within 0.0
    foreach row $rows { if {[lindex $row 1] <= 0.30} { set within [lindex $row 0]; break } }
    puts $report [format "%-22s %6d %12.1f %9.3f %16.1f" $cell [llength $rows] {*}[lindex $rows 0] $within]
}

set pins [lsort -real -decreasing -index 2 $pins]
puts $report ""
puts $report [format "Clock slew at slow, worst ten of %d pins: worst %.3f ns; %d pins without a slew" [llength $pins] \
    [lindex $pins 0 2] $unread]
foreach row [lrange $pins 0 9] {
    puts $report [format "%-72s %-16s %9.3f" {*}$row]
}
foreach kind {sg13g2_slgcp_1 RM_IHPSG13_1P} {
    set worst [lsearch -inline -glob -index 1 $pins ${kind}*]
    if {$worst ne ""} { puts $report [format "worst at %-20s %-60s %9.3f" $kind [lindex $worst 0] [lindex $worst 2]] }
}
close $report
