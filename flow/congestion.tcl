# Trial global route for congestion

source [file join [file dirname [info script]] stage.tcl]
open_stage 6_detail_place

# Route with the layer adjustments of the real global route
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $stage_dir/congestion_markers.rpt -verbose

# Report timing on the routes
estimate_parasitics -global_routing
report_setup $stage_dir/congestion_setup.rpt
