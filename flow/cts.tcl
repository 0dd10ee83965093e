# Clock tree

source [file join [file dirname [info script]] backend.tcl]
read_corners
read_db $stage_dir/6_detail_place.odb
read_constraints
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]

# Find the clock gates
# A gate whose clock output reaches only macros is an SRAM's own gate.
set gates {}
set sram_gates {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$inst getMaster] getName] ne $clock_gate} continue
    set loads [lmap load [[[$inst findITerm GCLK] getNet] getITerms] {
        expr {[$load isInputSignal] ? [$load getInst] : [continue]}
    }]
    if {[llength $loads] && [lsearch -exact [lmap load $loads { [$load getMaster] isBlock }] 0] < 0} {
        lappend sram_gates $inst
    } else {
        lappend gates $inst
    }
}
puts "cts: [llength $gates] register gates and [llength $sram_gates] SRAM gates on clk"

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

# Tier of a place
set core [$block getCoreArea]
set north_bottom [expr {[$core yMax] - round($north_tier * $dbu)}]
set south_top [expr {[$core yMin] + round($south_tier * $dbu)}]
proc tier_of {y} {
    global north_bottom south_top
    expr {$y >= $north_bottom ? "north" : ($y < $south_top ? "south" : "centre")}
}

# Gather the registers that clk reaches without a gate into taps
# Each tier's ungated registers are split by place into taps of about the size of a gate's group, so
# that the builder gives taps and gates subtrees of about the same depth.
set ungated {}
foreach item [placed_loads $clock_net] {
    if {[[[[lindex $item 0] getInst] getMaster] getName] eq $clock_gate} continue
    dict lappend ungated [tier_of [lindex $item 2]] $item
}
set tree_nets {}
set taps {}
dict for {tier items} $ungated {
    set index 0
    foreach group [split_groups $items $clock_tap_size] {
        lassign [group_shape $group] x y span
        set tap [buffer_group $group $clock_trunk_buffer $x $y clk_tap_${tier}_$index]
        lappend taps $tap
        lappend tree_nets [[cell_output $tap] getNet]
        incr index
    }
    puts "cts: [llength $items] ungated registers of the $tier tier on $index taps"
}

# Lay the trunk from the clock pin to the middle of the lane band
# Repeaters stand along it at most the reach apart.
set pin [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set entry_x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
set entry_y [expr {[$core yMax] / double($dbu) - 2 * $row_height}]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set centre_y [expr {($north_bottom + $south_top) / 2.0 / $dbu}]
set entry [cell_output [buffer_group [placed_loads $clock_net] $clock_trunk_buffer $entry_x $entry_y clk_entry]]
set driver [run_wire $entry $centre_x $centre_y $clock_trunk_buffer $clock_trunk_reach clk_trunk]
set length [expr {abs($centre_x - $entry_x) + abs($centre_y - $entry_y)}]
puts [format "cts: trunk of %.0f um from (%.0f, %.0f) to (%.0f, %.0f)" $length $entry_x $entry_y $centre_x $centre_y]

# Branch to the three tiers
# Each tier's gates and taps hang below a branch buffer at their centre, through a tree that keeps to
# the branch fanout. Every tier then gets as many levels as the deepest, so that the gates and taps
# all sit at the same depth below the trunk.
set by_tier {}
foreach item [placed_loads [$driver getNet]] {
    dict lappend by_tier [tier_of [lindex $item 2]] $item
}
set branches {}
dict for {tier items} $by_tier {
    lassign [group_shape $items] x y span
    set branch [cell_output [buffer_group $items $clock_trunk_buffer $x $y clk_$tier]]
    dict set branches $tier [list $branch [build_tree $branch clk_$tier $clock_branch_fanout]]
}
set depth [tcl::mathfunc::max {*}[lmap {tier branch} $branches { lindex $branch 1 }]]
dict for {tier branch} $branches {
    lassign $branch driver levels
    lassign [$driver getAvgXY] found x y
    for {set level $levels} {$level < $depth} {incr level} {
        buffer_group [placed_loads [$driver getNet]] $clock_trunk_buffer [expr {$x / double($dbu)}] \
            [expr {$y / double($dbu)}] clk_${tier}_pad_$level
    }
    puts "cts: [llength [dict get $by_tier $tier]] gates and taps in the $tier tier, $levels levels below its branch"
}
foreach gate $gates {
    lappend tree_nets [[$gate findITerm GCLK] getNet]
}
lappend tree_nets [[$block findBTerm pclk] getNet]
detailed_placement -max_displacement $max_displacement

# Build the register trees below the gates and taps
# The trunk and the branches stay as laid, since only the listed nets get a tree. Leaves drive at
# most 8 pins, the fanout limit of the library. The builder's buffers stand at most a distance apart,
# because a gate's registers can lie on both sides of a macro row, and the skew bound keeps the
# builder from spending skew on data paths.
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [lmap net $tree_nets { sta::db_to_sta_net $net }] -root_buf sg13g2_buf_16 \
    -buf_list $clock_buffers -sink_clustering_size 8 -sink_clustering_max_diameter $clock_cluster_span \
    -distance_between_buffers $clock_buffer_distance -max_skew 0.1
report_cts -out_file $stage_dir/7_cts_tree.rpt

# Buffer every clock that drives registers directly
# The builder can leave a clock of a few registers without a tree.
foreach net $tree_nets {
    set registers 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && ![$master isBlock] && [[$iterm getMTerm] getName] eq "CLK"} { incr registers }
    }
    if {$registers > 1} {
        set name [string map {/ _ . _ \[ _ \] _ \\ {}} [$net getName]]
        insert_buffer -net [get_full_name [sta::db_to_sta_net $net]] -buffer_cell sg13g2_buf_8 \
            -buffer_name ${name}_tree -net_name ${name}_tree
        puts "cts: [$net getName] drove $registers registers directly and got a buffer"
    }
}

# Balance the subtrees
set heads [concat $gates $taps]
set members [clock_members $heads]
dict for {root pins} $members {
    set arrivals [lmap pin $pins { late_arrival $pin }]
    puts [format "cts: subtree %-52s %4d registers, mean arrival %.3f ns" [$root getName] [llength $pins] \
        [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
}
for {set round 0} {$round < $clock_balance_rounds} {incr round} {
    estimate_parasitics -placement
    if {![balance_round $members $sram_gates]} break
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

# Keep the trunk, the branches and the delay cells as laid
set visit [list $clock_net]
while {[llength $visit]} {
    set visit [lassign $visit net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || $inst in $heads || $inst in $sram_gates || [$inst findITerm A] eq "NULL"} continue
        $inst setDoNotTouch 1
        lappend visit [[cell_output $inst] getNet]
    }
}

# Time with the built tree
# The mode constraints are read again, so that the port budgets count from the tree's mean arrival.
set ::clock_tree_built 1
read_constraints
add_sram_hold_margin
estimate_parasitics -placement
report_corners $stage_dir/7_cts_before_repair.rpt

# Repair slew and load by the rules' wire values
repair_design

# Repair setup, then hold at both corners
repair_timing -setup -setup_margin 0.0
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
