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

# Balance the clock subtrees again on the extracted wires
# The delay cells were chosen on placement estimates, and once routed the smallest taps came out up
# to 0.5 ns late at slow. One round on the extracted wires takes out or adds cells where a subtree's
# mean or an SRAM's lead is off by more than the tolerance.
global_route -start_incremental
lassign [clock_heads] heads srams
set balanced [balance_round [clock_members $heads] $srams]

# Leave a clean block as it is
if {!$balanced && [worst_slack -max] >= 0 && [worst_slack -min] >= $eco_hold_margin && ![limit_violations]} {
    puts "eco: no violation, the routed block stays as it is"
    close_stage 9_eco
    exit
}

# Repair on the extracted wires
# Setup is mended by sizing alone. New buffers would split routed nets, whose new halves are
# only estimated, and a full repair here came out worse once the nets were routed again. Hold is
# repaired to a margin here only, on the extracted wires, and the earlier stages mend only misses.
repair_design
repair_timing -setup -setup_margin 0.0 -sequence size
repair_hold $eco_hold_margin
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
