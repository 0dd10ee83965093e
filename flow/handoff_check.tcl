# Hand-off read-back

source [file join [file dirname [info script]] backend.tcl]
set view $::env(FLOW_VIEW)
set handoff_dir $::env(FLOW_HANDOFF)
set check_dir $::env(FLOW_CHECK)
file mkdir $check_dir

# Microns of a database box
proc box_microns {box} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        format %.3f [expr {double($value) / $dbu}]
    }
}

if {$view eq "abstract"} {
    # Read the abstract beside the kit's technology
    read_lef $tech_lef
    read_lef -library $::env(FLOW_HANDOFF_LEF)
    set master [[ord::get_db] findMaster $top_design]
    if {$master eq "NULL"} { error "no macro $top_design in $::env(FLOW_HANDOFF_LEF)" }

    # List its size, pins and obstructions as the layout tool reads them
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set out [open $check_dir/lef_shapes.txt w]
    puts $out [format "size %.3f %.3f %s" [expr {double([$master getWidth]) / $dbu}] \
        [expr {double([$master getHeight]) / $dbu}] [$master getType]]
    set shapes 0
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                puts $out "pin [$mterm getName] [$mterm getIoType] [$mterm getSigType] [[$box getTechLayer] getName] [box_microns $box]"
                incr shapes
            }
        }
    }
    foreach box [$master getObstructions] {
        puts $out "obs [[$box getTechLayer] getName] [box_microns $box]"
    }
    close $out
    puts "check: LEF $top_design [$master getType], [llength [$master getMTerms]] pins with $shapes shapes,\
        [llength [$master getObstructions]] obstructions"
    exit
}

# Read the block's timing model of this corner
set model $handoff_dir/${top_design}_$view.lib
read_liberty $model
set cells [get_lib_cells -quiet ${top_design}_$view/$top_design]
if {![llength $cells]} { error "no cell $top_design in library ${top_design}_$view of $model" }
set out [open $check_dir/liberty_$view.txt w]
foreach pin [get_lib_pins -of_objects $cells] {
    puts $out "port [get_full_name $pin] [get_property $pin direction]"
}
close $out
puts "check: Liberty $model has cell $top_design with [llength [get_lib_pins -of_objects $cells]] ports"

# Read the cells of this corner, the netlist and its parasitics
set views [dict merge $corner_views [list typ $typical_views]]
lassign [dict get $views $view] cell_view sram_view
set libraries [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_view.lib]
foreach {role master} $sram_masters {
    lappend libraries $kit/sg13g2_sram/lib/${master}_$sram_view.lib
}
foreach file $libraries {
    read_liberty $file
}
read_verilog $handoff_dir/$top_design.v
link_design $top_design

# Read every mode's constraints into a scene of this corner
foreach mode $timing_modes {
    read_sdc -mode $mode $handoff_dir/${top_design}_$mode.sdc
    define_scene ${mode}_$view -mode $mode -liberty $libraries
}
foreach mode $timing_modes {
    read_spef -corner ${mode}_$view $handoff_dir/${top_design}_$view.spef
}

# Count the drivers without parasitics
report_parasitic_annotation

# Report the worst slack of each mode
foreach mode $timing_modes {
    set scene ${mode}_$view
    puts [format "check: timing %s %s setup %+.3f tns %.3f hold %+.3f tns %.3f" $mode $view \
        [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
        [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}
