# Detailed placement

source [file join [file dirname [info script]] stage.tcl]
open_stage 5_scan_stitch
set_routing_layers -signal $signal_layers

# Repair slew, load and fanout
# The test controls are held by case analysis but still need their buffer trees.
estimate_parasitics -placement
repair_design -case_ports

# Legalize
detailed_placement -max_displacement $max_displacement
optimize_mirroring
check_placement
global_connect

# Report timing at the slow corner
estimate_parasitics -placement
report_setup $stage_dir/6_detail_place_setup.rpt
report_design_area

# Report density by tier
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_top [expr {[$core yMax] / double($dbu)}]
set south_top [expr {[$core yMin] / double($dbu) + $south_tier}]
set tiers [list \
    north [expr {$core_top - $north_tier}] $core_top \
    centre $south_top [expr {$core_top - $north_tier}] \
    south [expr {[$core yMin] / double($dbu)}] $south_top]
set density [open $stage_dir/6_detail_place_density.rpt w]
foreach {tier bottom top} $tiers {
    set free 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set low [expr {max([$box yMin] / double($dbu), $bottom)}]
        set high [expr {min([$box yMax] / double($dbu), $top)}]
        if {$high > $low} { set free [expr {$free + ([$box xMax] - [$box xMin]) / double($dbu) * ($high - $low)}] }
    }
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set box [$inst getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        if {$y >= $bottom && $y < $top} {
            set used [expr {$used + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
        }
    }
    set line [format "%-7s cells %9.0f um2  rows %9.0f um2  density %5.1f%%" $tier $used $free [expr {100 * $used / $free}]]
    puts $density $line
    puts "density: $line"
}
close $density

write_verilog $stage_dir/6_detail_place.v
close_stage 6_detail_place
