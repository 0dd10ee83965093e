# Timing ECO on the routed block

source [file join [file dirname [info script]] backend.tcl]
open_clocked_stage 9_droute
add_sram_hold_margin
read_stage_spef 9_droute
report_corners $stage_dir/9_eco_before.rpt
set block [ord::get_db_block]

# Record each cell and the pins of each net
proc cell_places {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}
proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
    }
    return $pins
}
set places_before [cell_places]
set pins_before [net_pins]

# Set the SRAM leads again on the extracted wires
global_route -start_incremental
lassign [clock_heads] heads srams
set balanced [balance_srams $srams]

# Repair on the extracted wires
# Setup is mended by sizing alone. New buffers would split routed nets, whose new halves are
# only estimated, and a full repair here came out worse once the nets were routed again. Hold is
# repaired to a margin here only, on the extracted wires, and the earlier stages mend only misses.
# The stage times the layout as sign-off does, so setup is repaired to the +0.30 ns that sign-off
# must read at slow, with 0.05 ns more for the new routes of the touched nets.
set setup_margin 0.35
if {$balanced || [worst_slack -max] < $setup_margin || [worst_slack -min] < $eco_hold_margin || [limit_violations]} {
    repair_design
    repair_timing -setup -setup_margin $setup_margin -sequence size
    repair_hold $eco_hold_margin
} else {
    puts "eco: no violation on the extracted wires"
}

# Delay the clock of the few registers that sizing leaves under the margin
# A buffer in front of such a register's clock pin gives its paths in the buffer's delay, where the
# paths that it launches and the hold into it can spare that delay. The long adder paths of the
# pursuit slices were left at +0.21 ns by sizing alone, three endpoints in all.
set skew_cell sg13g2_buf_2
set skew_step 0.15
set skew_limit 24
set skewed 0
foreach inst [$block getInsts] {
    if {$skewed >= $skew_limit} break
    set clock_pin [$inst findITerm CLK]
    set data_pin [$inst findITerm D]
    set output_pin [$inst findITerm Q]
    if {$clock_pin eq "NULL" || $data_pin eq "NULL" || $output_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set data [sta::db_to_sta_pin $data_pin]
    set setup [get_property $data slack_max]
    if {$setup eq "" || $setup >= $setup_margin} continue
    set launch [get_property [sta::db_to_sta_pin $output_pin] slack_max]
    set hold [get_property $data slack_min]
    if {$launch eq "" || $launch < $setup_margin + $skew_step || $hold eq "" || $hold < $eco_hold_margin + $skew_step} continue
    set name skew_[incr skewed]
    insert_buffer -buffer_cell $skew_cell -load_pins [list [sta::db_to_sta_pin $clock_pin]] -buffer_name $name -net_name $name
    puts [format "eco: clock of %s delayed, setup %.3f ns, launch %.3f ns, hold %.3f ns" [$inst getName] $setup $launch $hold]
}
if {$skewed} {
    repair_timing -setup -setup_margin $setup_margin -sequence size
    repair_hold $eco_hold_margin
    puts [format "eco: %d register clocks delayed, setup wns %.3f ns" $skewed [worst_slack -max]]
}

# Recover power on paths with setup slack
# Cells are sized down where every scene keeps more setup slack than the margin, and the worst
# paths may be sized up to reach it. The recovery adds and takes out no buffer.
set recover_percent 100

# Hold the cells on long nets
# Every net of a resized cell is routed again. In the crowded parts of the core the new routes of
# long nets came out up to twice as long, and sized-down drivers on them took a path from +0.35 ns
# to -0.31 ns and put three pins over their limits. The cells on nets longer than the reach keep
# their size, so that these nets keep their routes.
set recover_reach 100.0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set held {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [[$net getWire] getLength] <= $recover_reach * $dbu} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            dict set held [$inst getName] $inst
        }
    }
}
puts "recover: [dict size $held] cells on nets over $recover_reach um held"

# Size the other cells
set setup_before [worst_slack -max]
set sizes_before [cell_places]
repair_timing -recover_power $recover_percent -setup_margin $setup_margin
set resized 0
dict for {name place} [cell_places] {
    if {[dict exists $sizes_before $name] && [lindex [dict get $sizes_before $name] 0] ne [lindex $place 0]} { incr resized }
}
puts [format "recover: %d cells resized, setup wns %.3f to %.3f ns, hold wns %.3f ns" $resized $setup_before \
    [worst_slack -max] [worst_slack -min]]

# Keep headroom under the load and slew limits
# The nets of the resized cells are routed again, and their new wires can be longer. Without this
# margin, a buffer sized down to sg13g2_buf_1 and the inverter before it came out 10% over their
# load limit once routed.
# The held cells are freed first, because a long net's driver can sit just under a limit: one at an SRAM
# address pin came out 1.8 ps over the slew limit once extracted.
set limit_margin 15
dict for {name inst} $held {
    $inst setDoNotTouch 0
}
repair_design -cap_margin $limit_margin -slew_margin $limit_margin

# Repair what the recovery broke
if {[worst_slack -max] < $setup_margin || [worst_slack -min] < $eco_hold_margin || [limit_violations]} {
    puts [format "recover: setup wns %.3f ns, hold wns %.3f ns, %d pins over their limits; repairing again" \
        [worst_slack -max] [worst_slack -min] [limit_violations]]
    repair_design -cap_margin $limit_margin -slew_margin $limit_margin
    repair_timing -setup -setup_margin $setup_margin -sequence size
    repair_hold $eco_hold_margin
}

# Buffer the SRAM input nets whose slew repair leaves near the limit
# A driver with no stronger size (sg13g2_o21ai_1 at an SRAM address pin) stayed just under the SRAM's
# 0.595 ns limit here and came out 2 ps over it once routed again, so every SRAM input net with more
# than the target slew at slow gets a buffer at its driver.
set sram_slew_target 0.5
set slew_nets {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set slew [get_property [sta::db_to_sta_pin $iterm] slew_max]
        if {$slew eq "" || $slew <= $sram_slew_target || [[$iterm getNet] getName] in $slew_nets} continue
        lappend slew_nets [[$iterm getNet] getName]
    }
}
set slew_fixes 0
foreach net $slew_nets {
    set name slew_fix_[incr slew_fixes]
    insert_buffer -net [get_full_name [sta::db_to_sta_net [$block findNet $net]]] -buffer_cell sg13g2_buf_4 \
        -buffer_name $name -net_name $name
    puts "eco: SRAM input net $net over $sram_slew_target ns of slew, buffered"
}
detailed_placement -max_displacement $max_displacement
check_placement

# Take the wires off every net whose pins changed or moved
set places_after [cell_places]
set changed {}
dict for {name place} $places_after {
    if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} { dict set changed $name 1 }
}
set touched 0
dict for {name pins} [net_pins] {
    set net [$block findNet $name]
    set moved [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins}]
    if {!$moved} {
        foreach iterm [$net getITerms] {
            if {[dict exists $changed [[$iterm getInst] getName]]} { set moved 1; break }
        }
    }
    if {$moved && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr touched
    }
}
puts "eco: [dict size $changed] cells new, sized or moved; wires taken off $touched nets"

# Leave a block that nothing changed as it is
if {![dict size $changed]} {
    puts "eco: no cell changed, the routed block stays as it is"
    close_stage 9_eco
    exit
}

# Route the touched nets again
global_route -end_incremental -congestion_report_file $stage_dir/9_eco_congestion.rpt
global_connect
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -or_seed $routing_seed \
    -output_drc $stage_dir/9_eco_drc.rpt -verbose 1
set antennas [check_antennas -report_file $stage_dir/9_eco_antennas.rpt]

# Repair the antennas that the new routes broke
if {$antennas} {
    repair_antennas sg13g2_antennanp -ratio_margin 10
    global_connect
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -or_seed $routing_seed \
        -output_drc $stage_dir/9_eco_drc.rpt -verbose 1
    set antennas [check_antennas -report_file $stage_dir/9_eco_antennas.rpt]
}
puts "eco: [detailed_route_num_drvs] router violations, $antennas antenna violations"

close_stage 9_eco

# Report timing on the extracted routes
read_extracted 9_eco
report_corners $stage_dir/9_eco.rpt
