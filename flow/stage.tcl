# Stage helpers

source [file join [file dirname [info script]] settings.tcl]

set stage_dir $::env(FLOW_DIR)
set_thread_count $::env(THREADS)

# Read the slow corner
proc read_timing {} {
    global cell_lib corner sram_masters kit
    read_liberty $cell_lib
    foreach {role master} $sram_masters {
        read_liberty $kit/sg13g2_sram/lib/${master}_$corner.lib
    }
}

# Read the mode's constraints and the wire values
# The layout platform's fitted wire values come closer to extraction than those of the LEF's layers,
# which give about half the capacitance on long nets.
proc read_constraints {} {
    global platform
    read_sdc $::env(FLOW_SDC)
    source $platform/setRC.tcl
}

# Open the checkpoint of an earlier stage
proc open_stage {name} {
    global stage_dir
    read_timing
    read_db $stage_dir/$name.odb
    read_constraints
}

# Write the checkpoint of this stage
proc close_stage {name} {
    global stage_dir
    write_db $stage_dir/$name.odb
    write_def $stage_dir/$name.def
    puts "stage $name written to $stage_dir"
}

# Find the SRAMs of one kind by master and instance name
proc find_macros {master pattern count} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        if {[regexp "(^|\[./\])${pattern}\[./\]u_mem$" [$inst getName] -> - index]} {
            dict set found $index $inst
        }
    }
    if {[dict size $found] != $count} {
        error "expected $count instances of $master named like $pattern, found [dict size $found]"
    }
    return $found
}

# Summarize setup timing
proc report_setup {file} {
    report_checks -path_delay max -group_path_count 20 -format full -fields {slew capacitance fanout} > $file
    report_checks -path_delay max -group_path_count 200 -format end >> $file
    report_worst_slack -max -digits 3
    report_tns -max -digits 3
}
