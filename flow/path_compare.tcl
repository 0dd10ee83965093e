# One path timed in a set of hand-off views, in full, for comparing two releases term by term.
# Environment: FLOW_HANDOFF (the views' folder), FLOW_VIEW (corner), FLOW_MODE, FLOW_FROM and FLOW_TO
# (pins or instances at the two ends), FLOW_REPORT (the report to write).

source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] timing_setup.tcl]
set view $::env(FLOW_VIEW)
set mode $::env(FLOW_MODE)
set handoff_dir $::env(FLOW_HANDOFF)

set libraries [signoff_libraries $view]
foreach file $libraries {
    read_liberty $file
}
read_verilog $handoff_dir/$top_design.v
link_design $top_design
read_sdc -mode $mode $handoff_dir/${top_design}_$mode.sdc
define_scene ${mode}_$view -mode $mode -liberty $libraries
read_spef -corner ${mode}_$view $handoff_dir/${top_design}_$view.spef

set from [get_cells $::env(FLOW_FROM)]
set to [get_pins $::env(FLOW_TO)]
report_checks -scenes ${mode}_$view -path_delay max -from $from -to $to -format full_clock_expanded \
    -fields {slew cap fanout input_pin} -digits 4 > $::env(FLOW_REPORT)
puts "path_compare: [file tail $handoff_dir] $mode $view written to $::env(FLOW_REPORT)"
