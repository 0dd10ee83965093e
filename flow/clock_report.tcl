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
close $report
