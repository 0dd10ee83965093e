# Global placement

source [file join [file dirname [info script]] stage.tcl]
open_stage 3_pdn

# Route on Metal1 to Metal5 only
set_routing_layers -signal $signal_layers

# Place the cells
# Routability is left to the soft blockages at the channel mouths. The layer adjustments come only at
# global routing, since the placer would read them as congestion and swell the cells.
global_placement -timing_driven -density $place_density -random_seed $placement_seed

# Report
estimate_parasitics -placement
report_setup $stage_dir/4_place_setup.rpt
report_design_area

close_stage 4_place
