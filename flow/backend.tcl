# Back-end stage procedures

source [file join [file dirname [info script]] stage.tcl]

# Liberty views by corner
# The SRAMs have no fast view at -40 C, so their -55 C view stands in.
set corner_views {
    slow {slow_1p08V_125C slow_1p08V_125C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}
set typical_views {typ_1p20V_25C typ_1p20V_25C}

proc read_corners {} {
    global corner_views kit sram_masters
    define_corners {*}[dict keys $corner_views]
    dict for {name views} $corner_views {
        lassign $views cells srams
        read_liberty -corner $name $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
        foreach {role master} $sram_masters {
            read_liberty -corner $name $kit/sg13g2_sram/lib/${master}_$srams.lib
        }
    }
}

# Extraction rules of the kit's flow, which sign-off reads too
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# Estimate wires like extraction
# The values that the constraints set give about half the capacitance that extraction finds on the
# long nets of this floorplan. A hook of the layout tool, named by FLOW_WIRE_HOOK, can make the
# estimates follow the kit's extraction rules. Without it the layout platform's fitted values stand
# in, which give about 12% less capacitance than extraction on the routed block.
proc read_wire_values {} {
    global platform rcx_rules
    if {[info exists ::env(FLOW_WIRE_HOOK)] && $::env(FLOW_WIRE_HOOK) ne ""} {
        source $::env(FLOW_WIRE_HOOK)
    } else {
        source $platform/setRC.tcl
    }
}

# Capacitance of the corners
# The kit has one set of extraction rules. Sign-off scales its capacitance up at the slow corner and
# down at the fast one, and the flow writes and reads its extracted wires the same way.
set corner_capacitance {slow 1.12 typ 1.0 fast 0.88}

proc write_corner_spef {file corner} {
    global corner_capacitance
    write_spef $file.raw
    set in [open $file.raw]
    set text [read $in]
    close $in
    set out [open $file w]
    puts -nonewline $out [regsub {\*C_UNIT 1 PF} $text "*C_UNIT [dict get $corner_capacitance $corner] PF"]
    close $out
    file delete $file.raw
}

# Extract the routes and time them at both corners
proc read_extracted {name} {
    global corner_views rcx_rules stage_dir
    extract_parasitics -ext_model_file $rcx_rules
    foreach corner [dict keys $corner_views] {
        write_corner_spef $stage_dir/${name}_$corner.spef $corner
        read_spef -corner $corner $stage_dir/${name}_$corner.spef
    }
}

# Open a checkpoint from the clock tree on
# The wires are estimated before the constraints are read, so that the port budgets count from a
# register near the mean arrival of the built tree.
proc open_clocked_stage {name} {
    global stage_dir
    read_corners
    read_db $stage_dir/$name.odb
    set ::clock_tree_built 1
    read_wire_values
    estimate_parasitics -placement
    read_constraints
    read_wire_values
}

# Register clock pins of one clock, the SRAMs left out
proc register_clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set master [[ord::get_db] findMaster [get_property [get_property $pin instance] ref_name]]
        if {![$master isBlock]} { lappend pins $pin }
    }
    return $pins
}

# Clock pins of the SRAMs
proc sram_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach pin {A_CLK A_BIST_CLK} {
            lappend pins [get_pins "[get_full_name [get_cells [$inst getName]]]/$pin"]
        }
    }
    return $pins
}

# Pad hold into the SRAMs
# The flow alone raises the hold uncertainty at the SRAM clock pins from the SDC's 0.05 ns, so that
# repair leaves a margin there and nowhere else. Sign-off and the hand-off read the SDC as written.
set sram_hold_margin 0.1
proc add_sram_hold_margin {} {
    global sram_hold_margin
    set_clock_uncertainty -hold [expr {0.05 + $sram_hold_margin}] [sram_clock_pins]
}

# Layers of the clock trunks
# Clock nets above the leaves keep off Metal1. Routed there, the trunks came out with 0.54 ns of
# skew at the registers, against 0.3 to 0.4 ns on Metal2 to Metal5.
set clock_trunk_layers Metal2-Metal5

# Filler cells
# Only plain fillers are placed, because the kit's decap cells break its Metal1 spacing rule.
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Report timing at both corners
proc report_corners {file} {
    global corner_views
    set fields {slew capacitance fanout}
    report_checks -path_delay max -group_path_count 10 -format full_clock -fields $fields > $file
    report_checks -path_delay min -group_path_count 10 -format full_clock -fields $fields >> $file
    report_checks -path_delay max -group_path_count 200 -format end >> $file
    report_checks -path_delay min -group_path_count 200 -format end >> $file
    foreach name [dict keys $corner_views] {
        puts [format "timing %-5s setup wns %7.3f tns %9.3f  hold wns %7.3f tns %9.3f" $name \
            [worst_slack -max -scene $name] [total_negative_slack -max -scene $name] \
            [worst_slack -min -scene $name] [total_negative_slack -min -scene $name]]
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > [file rootname $file]_limits.rpt
    puts "limits: [limit_violations] pins over their slew, capacitance or fanout limit"
}

proc limit_violations {} {
    expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}
}
