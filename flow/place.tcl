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

# Place the port registers by their pins
# Every register that a held port reaches, or that drives it, through combinational cells goes to the
# free place nearest to its pins, and so do the reset synchronizers' registers. Left to the placer,
# they follow their logic, up to 2,300 um inside the block.
source [file join [file dirname [info script]] port_place.tcl]
set masters [port_register_masters]
set targets {}
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    set held 0
    foreach pattern $port_register_ports {
        if {[string match $pattern $port]} { set held 1 }
    }
    if {!$held} continue
    if {[$bterm getIoType] eq "INPUT"} {
        set registers [port_fanout_registers $bterm $masters]
    } else {
        set registers [port_fanin_registers $bterm $masters]
    }
    foreach register $registers {
        set inst [lindex $register 0]
        if {[[$inst getMaster] isBlock]} continue
        dict lappend targets [$inst getName] [port_pin_centre $bterm]
    }
}
foreach {port pattern count} $port_reset_syncs {
    set pin [port_pin_centre [$block findBTerm $port]]
    set found 0
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]] && [port_is_register $inst $masters]} {
            dict lappend targets [$inst getName] $pin
            incr found
        }
    }
    if {$found != $count} { error "expected the $count registers of the synchronizer $pattern of $port, found $found" }
}
set port_placed [place_port_registers $targets $port_register_spacing $port_register_reach]

# Keep the port registers inside the APB region in its group
# The region is a fence to legalization, which would move any other cell out of it.
set apb_box [lindex [$apb_region getBoundaries] 0]
foreach item $port_placed {
    set inst [lindex $item 0]
    set box [$inst getBBox]
    if {[$inst getGroup] eq "NULL" && [$box xMin] >= [$apb_box xMin] && [$box yMin] >= [$apb_box yMin]
        && [$box xMax] <= [$apb_box xMax] && [$box yMax] <= [$apb_box yMax]} {
        $apb_group addInst $inst
    }
}
set distances [lsort -real [lmap item $port_placed { lindex $item 1 }]]
puts [format "port registers: %d placed by their pins, %.1f um from the farthest pin at the median, %.1f um at most" \
    [llength $port_placed] [lindex $distances [expr {[llength $distances] / 2}]] [lindex $distances end]]

# Place the cells
# The layer adjustments come only at global routing, since the placer would read them as congestion
# and swell the cells. Where the settings ask for it, the placer also spreads the cells of congested
# areas by its own trial routes.
set place_options [list -timing_driven -density $place_density -random_seed $placement_seed]
if {$place_routability} {
    lappend place_options -routability_driven
}
global_placement {*}$place_options

# Free the port registers for legalization
foreach item $port_placed {
    [lindex $item 0] setPlacementStatus PLACED
}

# Report
estimate_parasitics -placement
report_setup $stage_dir/4_place_setup.rpt
report_design_area

close_stage 4_place
