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

# Build the tree of both clocks through the register gates
# The builder balances the branches behind the gates against the rest. Leaves drive at most 8 pins,
# the fanout limit of the library, and the skew bound keeps the builder from spending skew on data
# paths.
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_size 8 \
    -sink_clustering_max_diameter $clock_cluster_span -max_skew $clock_max_skew
report_cts -out_file $stage_dir/7_cts_tree.rpt
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Hang each SRAM gate on the tree at the clock advance
# The gate goes on the nearest net of the clk tree above the register gates whose arrival sets its
# SRAM's clock pin the advance ahead of the registers' mean. A net below a register gate, or of pclk,
# would clock the SRAM with that gate or in the other domain. The first pass allows a typical delay
# for the gate, and the second corrects each gate by the advance that it got.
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
proc hang_gate {gate target} {
    global tree_outputs dbu sram_lead_weight
    lassign [$gate getLocation] gate_x gate_y
    set best_cost 1e18
    foreach output $tree_outputs {
        lassign $output net x y arrival
        set cost [expr {abs($target - $arrival) * $sram_lead_weight + (abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best $output
        }
    }
    set clock_pin [$gate findITerm CLK]
    if {[$clock_pin getNet] ne "NULL"} { $clock_pin disconnect }
    $clock_pin connect [lindex $best 0]
    lindex $best 3
}
set hung {}
foreach gate $sram_gates {
    dict set hung $gate [hang_gate $gate [expr {$register_mean - $sram_clock_advance - $sram_gate_delay}]]
}
estimate_parasitics -placement
foreach gate $sram_gates {
    set lead [expr {$register_mean - [late_arrival [sram_pin $gate]]}]
    hang_gate $gate [expr {[dict get $hung $gate] - $sram_clock_advance + $lead}]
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
