# Global route

source [file join [file dirname [info script]] backend.tcl]
open_clocked_stage 7_cts
add_sram_hold_margin

# Route with the layer adjustments
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $stage_dir/8_groute_congestion.rpt -verbose

# Repair antennas with diodes
# The margin leaves room for the detailed routes, which differ from the guides.
set antenna_diode sg13g2_antennanp
repair_antennas $antenna_diode -ratio_margin 10
check_antennas -report_file $stage_dir/8_groute_antennas.rpt
global_connect

# Set the SRAM leads again on the routes
# The routes of the tree differ from the placement's estimates, most where a branch reaches across a
# macro row.
lassign [clock_heads] heads srams
global_route -start_incremental
for {set round 0} {$round < $clock_balance_rounds} {incr round} {
    estimate_parasitics -global_routing
    if {![balance_srams $srams]} break
}
detailed_placement -max_displacement $max_displacement
global_route -end_incremental -congestion_report_file $stage_dir/8_groute_congestion.rpt
global_connect

# Report timing on the routes
estimate_parasitics -global_routing
report_corners $stage_dir/8_groute_before_repair.rpt

# Even out the clock tree on the routes
# The routes of the tree go round the SRAM rows where its estimates went straight, and spread the
# register clocks by 0.57 ns at slow on the compact outline, against 0.36 ns at the clock-tree stage.
# The layout tool's hook evens them out ahead of the timing repair, which then works on the final
# clock arrivals.
if {[info procs even_clock_tree] ne ""} {
    puts "groute: evening out the clock tree"
    global_route -start_incremental
    even_clock_tree $clock_even_skew
    detailed_placement -max_displacement $max_displacement
    global_route -end_incremental -congestion_report_file $stage_dir/8_groute_congestion.rpt
    global_connect
    estimate_parasitics -global_routing
    report_corners $stage_dir/8_groute_evened.rpt
}

# Repair what the routes broke
# Legalizing the repair's cells and routing them again can undo much of it, so a second round repairs
# on the new routes where the first fell short.
set round 0
while {$round < $groute_repair_rounds && ([worst_slack -max] < $repair_setup_margin || [worst_slack -min] < 0)} {
    incr round
    puts "groute: repairing timing, round $round"
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $repair_setup_margin
    repair_hold 0.0
    detailed_placement -max_displacement $max_displacement
    global_route -end_incremental -congestion_report_file $stage_dir/8_groute_congestion.rpt
    global_connect
    estimate_parasitics -global_routing
    report_corners $stage_dir/8_groute.rpt
}
check_placement
report_wire_length -summary -global_route
report_design_area

write_guides $stage_dir/8_groute.guide
close_stage 8_groute
