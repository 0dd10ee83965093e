# Hand-off read-back

source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] timing_setup.tcl]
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
set libraries [signoff_libraries $view]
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
# A port that drives no pin has no wire, so the extraction writes no net for it, and it is listed
# apart from the drivers whose loads go without parasitics.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
set unloaded {}
set partial -1
set listing 0
foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} {
        set listing 0
    } elseif {[regexp {^Found \d+ unannotated drivers} $line]} {
        set listing 1
    } elseif {$listing && [string trim $line] ne ""} {
        set name [string trim $line]
        set driver [get_ports -quiet $name]
        if {![llength $driver]} { set driver [get_pins -quiet $name] }
        set net [get_nets -quiet -of_objects $driver]
        set loads [expr {[llength $net] ? [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
            + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] : 0}]
        if {$loads} { lappend unannotated $name } else { lappend unloaded $name }
    }
}
puts "check: parasitics $view unannotated [llength $unannotated] partial $partial unloaded [llength $unloaded] [join $unloaded]"
foreach name $unannotated {
    puts "check: no parasitics at $name"
}

# Report the worst slack and path of each mode
set report $check_dir/timing_$view.rpt
file delete $report
foreach mode $timing_modes {
    set scene ${mode}_$view
    puts [format "check: timing %s %s setup %+.4f tns %.4f hold %+.4f tns %.4f" $mode $view \
        [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
        [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    foreach side {max min} {
        report_checks -scenes $scene -path_delay $side -format full_clock_expanded -fields {slew cap fanout} \
            -digits 4 >> $report
    }
}
