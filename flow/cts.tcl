# Clock tree

source [file join [file dirname [info script]] backend.tcl]
read_corners
read_db $stage_dir/6_detail_place.odb
read_constraints
read_wire_values
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Take the SRAM gates off the clock
# Each SRAM gets a branch of its own once the tree stands. Left on the clock, the wrapper's gate
# would be balanced with the registers and the SRAM clocked as late as they are.
set clock_gate sg13g2_slgcp_1
set sram_gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_gate} continue
    set loads [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}
    }]
    if {![llength $loads] || [lsearch -exact [lmap load $loads { [$load getMaster] isBlock }] 0] >= 0} continue
    lappend sram_gates $inst
    [$inst findITerm CLK] disconnect
}
puts "cts: [llength $sram_gates] SRAM gates held off the tree"

# Move each SRAM gate beside its SRAM's clock pin
# The placer can leave a gate on the far side of its SRAM, and the single drive strength of the gate
# cell then gives a slow edge at the SRAM. The pins lie on the edge that faces the channel.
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
}
detailed_placement -max_displacement $max_displacement

# Build the register trees
# Leaves drive at most 8 pins, the fanout limit of the library. Buffers of the root may stand up to
# 1,500 um apart, because a shorter distance adds levels to every branch (400 um gave twice the
# latency). The skew bound keeps the builder from spending skew on data paths.
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
estimate_parasitics -placement
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list $clock_buffers \
    -sink_clustering_size 8 -distance_between_buffers 1500 -max_skew 0.1
report_cts -out_file $stage_dir/7_cts_tree.rpt

# Buffer every clock that drives registers directly
# The builder can leave a clock of a few registers without a tree.
set roots [lmap port {clk pclk} { [$block findBTerm $port] getNet }]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $clock_gate && $inst ni $sram_gates} {
        lappend roots [[$inst findITerm GCLK] getNet]
    }
}
foreach net $roots {
    set registers 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && ![$master isBlock] && [$master getName] ne $clock_gate
            && [[$iterm getMTerm] getName] eq "CLK"} { incr registers }
    }
    if {$registers > 1} {
        set name [string map {/ _ . _ \[ _ \] _ \\ {}} [$net getName]]
        insert_buffer -net [get_full_name [get_nets [$net getName]]] -buffer_cell sg13g2_buf_8 \
            -buffer_name ${name}_tree -net_name ${name}_tree
        puts "cts: [$net getName] drove $registers registers directly and got a buffer"
    }
}

# Measure the register tree at the slow corner
proc late_arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    expr {$value eq "" || $value eq "INF" ? 1e9 : $value}
}
estimate_parasitics -placement
set total 0.0
set count 0
foreach pin [register_clock_pins clk] {
    set total [expr {$total + [late_arrival $pin]}]
    incr count
}
set register_mean [expr {$total / $count}]
set sram_advance 0.5
set sram_target [expr {$register_mean - $sram_advance}]
puts [format "cts: %d clk registers, mean arrival %.3f ns, SRAM clock pins aimed at %.3f ns" \
    $count $register_mean $sram_target]

# Find the taps of the clk tree
# A tap is the output net of a tree buffer whose clock is not inverted. Its arrival and the places
# of its pins are kept.
set taps {}
set visit [list [list [[$block findBTerm clk] getNet] 0]]
while {[llength $visit]} {
    set visit [lassign $visit item]
    lassign $item net inverted
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} continue
        set output [lindex [lmap term [$inst getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }] 0]
        set next [$output getNet]
        if {$next eq "NULL"} continue
        set flipped [expr {[string match sg13g2_inv_* $master] ? !$inverted : $inverted}]
        lappend visit [list $next $flipped]
        if {$flipped} continue
        set places [lmap term [$next getITerms] { lrange [[$term getInst] getLocation] 0 1 }]
        set pin [get_pins [get_full_name [get_cells [$inst getName]]]/[[$output getMTerm] getName]]
        lappend taps [list $next [late_arrival $pin] $places]
    }
}
puts "cts: [llength $taps] taps in the clk tree"

# SRAM clock pin behind a gate
proc sram_clock {gate} {
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} { return $iterm }
    }
}
proc sram_arrival {gate} {
    set iterm [sram_clock $gate]
    late_arrival [get_pins [get_full_name [get_cells [[$iterm getInst] getName]]]/[[$iterm getMTerm] getName]]
}

# Count the loads of a net
proc load_count {net} {
    llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
}

# Hang each SRAM gate on a branch of its own
# A buffer beside the gate drives its clock input from a tap with a load to spare under the fanout
# limit of 8. The branch delay grows with the wire to the tap, so the few taps that promise the
# aimed arrival are each tried and measured.
set branch_delay 0.45
set branch_per_um 0.0004
set index 0
foreach gate $sram_gates {
    lassign [$gate getLocation] gate_x gate_y
    set ranked {}
    foreach tap $taps {
        lassign $tap net arrival places
        if {[load_count $net] >= 8} continue
        set distance [tcl::mathfunc::min {*}[lmap place $places {
            expr {(abs([lindex $place 0] - $gate_x) + abs([lindex $place 1] - $gate_y)) / double($dbu)}
        }]]
        set miss [expr {abs($arrival + $branch_delay + $branch_per_um * $distance - $sram_target)}]
        lappend ranked [list [expr {$miss + $distance / 5000.0}] $net]
    }
    set candidates [lmap item [lrange [lsort -real -index 0 $ranked] 0 7] { lindex $item 1 }]

    [$gate findITerm CLK] connect [lindex $candidates 0]
    set buffer [insert_buffer -buffer_cell sg13g2_buf_4 \
        -load_pins [get_pins [get_full_name [get_cells [$gate getName]]]/CLK] \
        -location [list [expr {$gate_x / double($dbu)}] [expr {$gate_y / double($dbu)}]] \
        -buffer_name sram_branch$index -net_name sram_branch$index]
    set input [[$block findInst [get_full_name $buffer]] findITerm A]
    set best {}
    foreach net $candidates {
        $input disconnect
        $input connect $net
        estimate_parasitics -placement
        set miss [expr {abs([sram_arrival $gate] - $sram_target)}]
        if {$best eq "" || $miss < [lindex $best 0]} { set best [list $miss $net] }
    }
    $input disconnect
    $input connect [lindex $best 1]
    set_dont_touch $buffer
    incr index
}
estimate_parasitics -placement
foreach gate $sram_gates {
    puts [format "cts: SRAM clock %-62s %.3f ns" [[[sram_clock $gate] getInst] getName] [sram_arrival $gate]]
}

# Time with the built tree
# The mode constraints are read again, so that the port budgets count from the tree's mean arrival.
set ::clock_tree_built 1
read_constraints
read_wire_values
add_sram_hold_margin
estimate_parasitics -placement
report_corners $stage_dir/7_cts_before_repair.rpt

# Repair slew and load by the rules' wire values
repair_design

# Repair setup, then hold at both corners
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin 0.0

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
