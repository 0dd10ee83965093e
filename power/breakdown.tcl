# Slack of every cell at one corner

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow timing_setup.tcl]
set_thread_count $::env(THREADS)

# Read the routed block with sign-off's views at the corner
set corner_views {
    slow {slow_1p08V_125C slow_1p08V_125C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}
set typical_views {typ_1p20V_25C typ_1p20V_25C}
set corner $::env(SLACK_CORNER)
read_lef $tech_lef
read_lef $cell_lef
foreach {role master} $sram_masters {
    read_lef [kit_view lef sg13g2_sram $master.lef]
}
foreach file [signoff_libraries $corner] {
    read_liberty $file
}
read_def $::env(SLACK_DEF)
read_sdc $::env(SLACK_SDC)
read_spef $::env(SLACK_SPEF)
puts "slack: [llength [get_cells *]] instances at $corner, views [signoff_libraries $corner]"

# Write the worst setup and hold slack at each cell's output
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
set out [open $::env(SLACK_OUT) w]
puts $out "cell master pin setup_ns hold_ns min_delay_ns"
set count 0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {![string match sg13g2_* $master] || [string match sg13g2_fill* $master] || [string match sg13g2_decap* $master]} continue
    set input [get_pins -quiet [get_full_name $cell]/A]
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set setup [get_property $pin slack_max]
        set hold [get_property $pin slack_min]

        # Take a buffer's early delay from its arrivals, for the hold buffers
        # A pin on no timed path has an infinite arrival, so its delay is left out.
        set delay -
        if {[llength $input] && [string match {sg13g2_[bd][ul]*} $master]} {
            catch {
                set delay [expr {[get_property $pin arrival_min_rise] - [get_property $input arrival_min_rise]}]
            }
        }
        puts $out "[get_full_name $cell] $master [get_property $pin lib_pin_name] $setup $hold $delay"
        incr count
    }
}
close $out
puts "slack: $count output pins written to $::env(SLACK_OUT)"
