# Global placement

source [file join [file dirname [info script]] stage.tcl]
open_stage 3_pdn

# Route on Metal1 to Metal5 only
set_routing_layers -signal $signal_layers

# Bound the APB domain to the south-east corridor
# The pclk registers and the logic that serves only them go into a region by the south pins, east of
# the bank row on the south edge. Left free, the placer drew the read-data registers 250 um west,
# towards the core-side payload that they sample. The region is inclusive, so other cells may share
# it. The scan flops are in place by now, so the group keeps them.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set apb_net [[$block findBTerm pclk] getNet]
set apb_cells {}
foreach iterm [$apb_net getITerms] {
    dict set apb_cells [[$iterm getInst] getName] [$iterm getInst]
}
set apb_outputs [lmap port [get_ports $pins_south] { expr {[get_property $port direction] eq "output" ? [get_full_name $port] : [continue]} }]
set grown 1
while {$grown} {
    set grown 0
    foreach inst [$block getInsts] {
        if {[dict exists $apb_cells [$inst getName]] || [[$inst getMaster] isBlock]} continue
        set loads 0
        set inside 1
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                if {![$load isInputSignal]} continue
                incr loads
                if {![dict exists $apb_cells [[$load getInst] getName]]} { set inside 0 }
            }
            foreach port [[$iterm getNet] getBTerms] {
                incr loads
                if {[$port getName] ni $apb_outputs} { set inside 0 }
            }
        }
        if {$loads && $inside} {
            dict set apb_cells [$inst getName] $inst
            set grown 1
        }
    }
}
set core [$block getCoreArea]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set apb_left 0.0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$box yMin] == [$core yMin]} {
        set apb_left [expr {max($apb_left, [$box xMax] / double($dbu) + $macro_halo)}]
    }
}
set apb_region [odb::dbRegion_create $block apb]
$apb_region setRegionType INCLUSIVE
odb::dbBox_create $apb_region [expr {round($apb_left * $dbu)}] [expr {round($core_lly * $dbu)}] \
    [expr {round($core_urx * $dbu)}] [expr {round(($core_lly + $apb_region_height) * $dbu)}]
set apb_group [odb::dbGroup_create $apb_region apb]
dict for {name inst} $apb_cells {
    $apb_group addInst $inst
}
puts [format "apb region %.0f to %.0f um wide, %.0f um tall, %d cells" $apb_left $core_urx $apb_region_height \
    [dict size $apb_cells]]

# Place the cells
# The layer adjustments come only at global routing, since the placer would read them as congestion
# and swell the cells. Where the settings ask for it, the placer also spreads the cells of congested
# areas by its own trial routes.
set place_options [list -timing_driven -density $place_density -random_seed $placement_seed]
if {$place_routability} {
    lappend place_options -routability_driven
}
global_placement {*}$place_options

# Report
estimate_parasitics -placement
report_setup $stage_dir/4_place_setup.rpt
report_design_area

close_stage 4_place
