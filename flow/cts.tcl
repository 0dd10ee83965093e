# Clock tree

source [file join [file dirname [info script]] backend.tcl]
read_corners
read_db $stage_dir/6_detail_place.odb
read_constraints
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]

# Find the SRAM gates
# A gate whose clock output reaches only macros is an SRAM's own gate.
set sram_gates {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$inst getMaster] getName] ne $clock_gate} continue
    set blocks [lmap load [[[$inst findITerm GCLK] getNet] getITerms] {
        expr {[$load isInputSignal] ? [[[$load getInst] getMaster] isBlock] : [continue]}
    }]
    if {[llength $blocks] && 0 ni $blocks} { lappend sram_gates $inst }
}
puts "cts: [llength $sram_gates] SRAM gates on clk"

# Move each SRAM gate beside its SRAM's clock pin and take it off the clock
# The placer can leave a gate on the far side of its SRAM, and the single drive strength of the gate
# cell then gives a slow edge at the SRAM. The pins lie on the edge that faces the channel. The gates
# join the tree once it is built, at the clock advance that the SRAM's hold needs.
foreach gate $sram_gates {
    set loads [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    set pin [[lindex $loads 0] getBBox]
    set macro [[[lindex $loads 0] getInst] getBBox]
    set halo [expr {round(($macro_halo + $row_height) * $dbu)}]
    if {[$pin yMin] - [$macro yMin] < [$macro yMax] - [$pin yMax]} {
        set y [expr {[$macro yMin] - $halo}]
    } else {
        set y [expr {[$macro yMax] + $halo}]
    }
    $gate setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] $y
    [$gate findITerm CLK] disconnect
}
detailed_placement -max_displacement $max_displacement

# Split the widely spread register gates
# The builder balances a gate's subtree only as a whole, so a gate whose registers spread over the
# core clocks its far registers late. Such a gate gets a copy with the same clock, enable and test
# enable for each further cluster of its registers (named after the gate, with _clone and a number),
# and every gate goes to the middle of its registers.
proc cluster_box {members} {
    set xs [lmap member $members { lindex $member 1 }]
    set ys [lmap member $members { lindex $member 2 }]
    list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
}
proc cluster_spread {members} {
    lassign [cluster_box $members] x0 y0 x1 y1
    expr {($x1 - $x0) + ($y1 - $y0)}
}
# Cut along the wider side of the box where the two halves' spreads add up to the least
proc split_cluster {members span least} {
    set count [llength $members]
    lassign [cluster_box $members] x0 y0 x1 y1
    if {($x1 - $x0) + ($y1 - $y0) <= $span || $count < 2 * $least} { return [list $members] }
    set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 1 : 2}]
    set members [lsort -real -index $axis $members]
    set ahead {}
    set box {}
    foreach member $members {
        lassign $member - x y
        set box [expr {[llength $box] ? [list [expr {min([lindex $box 0], $x)}] [expr {min([lindex $box 1], $y)}] \
            [expr {max([lindex $box 2], $x)}] [expr {max([lindex $box 3], $y)}]] : [list $x $y $x $y]}]
        lassign $box a b c d
        lappend ahead [expr {($c - $a) + ($d - $b)}]
    }
    set best_cost 1e18
    set best $least
    set box {}
    for {set at [expr {$count - 1}]} {$at >= $least} {incr at -1} {
        lassign [lindex $members $at] - x y
        set box [expr {[llength $box] ? [list [expr {min([lindex $box 0], $x)}] [expr {min([lindex $box 1], $y)}] \
            [expr {max([lindex $box 2], $x)}] [expr {max([lindex $box 3], $y)}]] : [list $x $y $x $y]}]
        if {$count - $at < $least} continue
        lassign $box a b c d
        set cost [expr {[lindex $ahead [expr {$at - 1}]] + ($c - $a) + ($d - $b)}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best $at
        }
    }
    concat [split_cluster [lrange $members 0 [expr {$best - 1}]] $span $least] \
        [split_cluster [lrange $members $best end] $span $least]
}
proc cluster_middle {members} {
    set count [llength $members]
    set xs [lsort -real [lmap member $members { lindex $member 1 }]]
    set ys [lsort -real [lmap member $members { lindex $member 2 }]]
    list [lindex $xs [expr {$count / 2}]] [lindex $ys [expr {$count / 2}]]
}
set split_gates 0
set gate_clones 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_gate || $inst in $sram_gates} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    set members {}
    foreach iterm [$gated getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend members [list $iterm [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    if {![llength $members]} continue
    set clusters [split_cluster $members $clock_gate_split_span $clock_gate_split_least]
    set spread [cluster_spread $members]
    set number 0
    foreach cluster $clusters {
        lassign [cluster_middle $cluster] x y
        if {$number == 0} {
            set gate $inst
        } else {
            set gate [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_clone$number"]
            # The test enable's tree is kept from the repairs: it takes the copy and is kept again.
            foreach pin {CLK GATE SCE} {
                set net [[$inst findITerm $pin] getNet]
                set kept [$net isDoNotTouch]
                $net setDoNotTouch 0
                [$gate findITerm $pin] connect $net
                $net setDoNotTouch $kept
            }
            set net [odb::dbNet_create $block "[$gated getName]_clone$number"]
            [$gate findITerm GCLK] connect $net
            foreach member $cluster {
                set iterm [lindex $member 0]
                $iterm disconnect
                $iterm connect $net
            }
            incr gate_clones
        }
        puts [format "cts:   part %s registers %d box %.0f %.0f %.0f %.0f at %.0f %.0f" [$gate getName] [llength $cluster] \
            {*}[cluster_box $cluster] $x $y]
        $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $gate setPlacementStatus PLACED
        incr number
    }
    if {$number > 1} { incr split_gates }
    puts [format "cts: gate %s registers %d box %.0f %.0f %.0f %.0f spread %.0f copies %d" [$inst getName] [llength $members] \
        {*}[cluster_box $members] $spread [expr {$number - 1}]]
}
puts "cts: $split_gates register gates split, $gate_clones copies"
global_connect
detailed_placement -max_displacement $max_displacement

# Build the tree of both clocks through the register gates
# The builder balances the branches behind the gates against the rest. Leaves drive at most 8 pins,
# the fanout limit of the library, and the skew bound keeps the builder from spending skew on data
# paths.
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_size 8 \
    -sink_clustering_max_diameter $clock_cluster_span -max_skew $clock_max_skew \
    -distance_between_buffers $clock_buffer_distance -max_slew $clock_max_slew
report_cts -out_file $stage_dir/7_cts_tree.rpt
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Hang each SRAM gate on the tree at the clock advance
# The gate goes on the nearest net of the clk tree above the register gates whose arrival sets its
# SRAM's clock pin the advance ahead of the registers' mean. A net below a register gate, or of pclk,
# would clock the SRAM with that gate or in the other domain. The first pass allows a typical delay
# for the gate, and the next correct each gate by the advance that it got.
set arrivals [lmap pin [register_clock_pins clk] { late_arrival $pin }]
set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set clock_net [[$block findBTerm clk] getNet]
set tree_outputs {}
set visit [list $clock_net]
while {[llength $visit]} {
    set visit [lassign $visit net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        set output [cell_output $inst]
        if {$output eq "" || [$output getNet] eq "NULL"} continue
        lassign [$output getAvgXY] found x y
        lappend tree_outputs [list [$output getNet] $x $y [late_arrival [sta::db_to_sta_pin $output]]]
        lappend visit [$output getNet]
    }
}
puts "cts: [llength $tree_outputs] buffer outputs on clk above the gates"
proc feed_head {gate} {
    set pin [$gate findITerm CLK]
    set load $gate
    while {[$pin getNet] ne "NULL" && [set driver [net_driver [$pin getNet]]] ne "" \
        && [string match clk_sram_lead* [[$driver getInst] getName]]} {
        set load [$pin getInst]
        set pin [[$driver getInst] findITerm A]
    }
    list $pin $load
}
proc hang_gate {gate target} {
    global tree_outputs dbu sram_lead_weight sram_late_weight
    lassign [feed_head $gate] pin load
    lassign [$load getLocation] load_x load_y
    set best_cost 1e18
    foreach output $tree_outputs {
        lassign $output net x y arrival
        set lead [expr {$target - $arrival}]
        set cost [expr {($lead < 0 ? -$lead * $sram_late_weight : $lead * $sram_lead_weight) \
            + (abs($x - $load_x) + abs($y - $load_y)) / double($dbu)}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best $output
        }
    }
    lassign $best net x y arrival
    if {[$pin getNet] ne "NULL"} { $pin disconnect }
    $pin connect $net
    if {[$pin getInst] ne $gate} { [$pin getInst] setLocation $x $y }
    list $arrival $x $y
}
proc correct_leads {mean} {
    global sram_gates hung sram_clock_advance
    estimate_parasitics -placement
    foreach gate $sram_gates {
        set lead [expr {$mean - [late_arrival [sram_pin $gate]]}]
        dict set hung $gate [hang_gate $gate [expr {[lindex [dict get $hung $gate] 0] - $sram_clock_advance + $lead}]]
    }
}
set hung {}
foreach gate $sram_gates {
    dict set hung $gate [hang_gate $gate [expr {$register_mean - $sram_clock_advance - $sram_gate_delay}]]
}
correct_leads $register_mean

# Carry the clock to each SRAM gate by buffers of its own
# A gate hung far from its tree net would otherwise slow the net's other loads with its wire, and get
# a slow edge itself. The buffers start at the net's driver and stand at most the reach apart, and
# the gate is hung once more for the delay that they add. A level without a lead buffer leaves this
# out.
if {$sram_lead_buffer ne ""} {
    foreach gate $sram_gates {
        lassign [dict get $hung $gate] arrival x y
        lassign [$gate getLocation] gate_x gate_y
        set clock_pin [$gate findITerm CLK]
        set lead [buffer_group [list [list $clock_pin $gate_x $gate_y]] $sram_lead_buffer [expr {$x / double($dbu)}] \
            [expr {$y / double($dbu)}] clk_sram_lead]
        run_wire [cell_output $lead] [expr {$gate_x / double($dbu)}] [expr {$gate_y / double($dbu)}] $sram_lead_buffer \
            $sram_lead_reach clk_sram_lead
    }
    set arrivals [lmap pin [register_clock_pins clk] { late_arrival $pin }]
    correct_leads [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
detailed_placement -max_displacement $max_displacement

# Measure the tree at the slow corner
estimate_parasitics -placement
set arrivals [lmap pin [register_clock_pins clk] { late_arrival $pin }]
set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "cts: %d clk registers, arrivals %.3f to %.3f ns, mean %.3f ns" [llength $arrivals] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $register_mean]
foreach gate $sram_gates {
    set arrival [late_arrival [sram_pin $gate]]
    puts [format "cts: SRAM clock %-62s %.3f ns, %.3f ns ahead" [get_full_name [get_property [sram_pin $gate] instance]] \
        $arrival [expr {$register_mean - $arrival}]]
}

# Time with the built tree
# The mode constraints are read again, so that the port budgets count from the tree's mean arrival.
read_constraints
add_sram_hold_margin
estimate_parasitics -placement
report_corners $stage_dir/7_cts_before_repair.rpt

# Repair slew and load by the rules' wire values
repair_design

# Repair setup, then hold at both corners
repair_timing -setup -setup_margin $repair_setup_margin
repair_hold 0.0

# Legalize
detailed_placement -max_displacement $max_displacement
check_placement
global_connect

# Report
estimate_parasitics -placement
report_corners $stage_dir/7_cts.rpt
report_design_area

write_verilog $stage_dir/7_cts.v
close_stage 7_cts
