# Final layout

source [file join [file dirname [info script]] backend.tcl]
open_clocked_stage 9_eco

# Fill the rows
filler_placement $filler_cells
global_connect
check_placement

# Check the final routes
detailed_route -check_only -output_drc $stage_dir/10_final_drc.rpt
set markers [detailed_route_num_drvs]
set antennas [check_antennas -report_file $stage_dir/10_final_antennas.rpt]
puts "final: $markers router violations, $antennas antenna violations"

# Write the layout, netlist and constraints
# These are written before any extraction, which would drop the router's patches.
close_stage 10_final
write_verilog -remove_cells $filler_cells $stage_dir/$top_design.v
write_sdc -no_timestamp $stage_dir/$top_design.sdc
report_design_area

# Report timing on the extracted routes
# The SRAM hold margin is left off, so that these figures compare with sign-off's.
read_extracted 10_final
report_corners $stage_dir/10_final.rpt
