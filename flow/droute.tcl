# Detailed route

source [file join [file dirname [info script]] backend.tcl]
open_clocked_stage 8_groute
add_sram_hold_margin

# Route on Metal1 to Metal5
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -or_seed $routing_seed \
    -output_drc $stage_dir/9_droute_drc.rpt -verbose 1

# Check the routes
set antennas [check_antennas -report_file $stage_dir/9_droute_antennas.rpt]
puts "droute: [detailed_route_num_drvs] router violations, $antennas antenna violations"
report_wire_length -summary -detailed_route

close_stage 9_droute

# Refuse a signal wire above Metal5
# The signal nets of the written DEF name no layer of the chip's grid.
set def [open $stage_dir/9_droute.def]
set in_nets 0
set high 0
while {[gets $def line] >= 0} {
    if {[regexp {^NETS } $line]} { set in_nets 1 }
    if {[regexp {^END NETS} $line]} break
    if {$in_nets && [regexp {TopMetal|TopVia} $line]} { incr high }
}
close $def
if {$high} { error "$high signal route segments lie above $top_layer" }
puts "droute: no signal route above $top_layer"

# Report timing on the extracted routes
read_extracted 9_droute
report_corners $stage_dir/9_droute.rpt
