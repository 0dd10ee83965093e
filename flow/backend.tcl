# Back-end stage procedures

source [file join [file dirname [info script]] stage.tcl]
source [file join [file dirname [info script]] timing_setup.tcl]

# Liberty views by corner
# The SRAMs have no fast view at -40 C, so their -55 C view stands in.
set corner_views {
    slow {slow_1p08V_125C slow_1p08V_125C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}
set typical_views {typ_1p20V_25C typ_1p20V_25C}

# Modes
# Every mode is timed at both corners, each pair as a scene of its own, so that repair sees the
# shift and BIST paths as well as the functional ones.
set timing_modes {func shift mbist}

# Liberty of a corner, as sign-off reads it
# The kit's standard-cell copy read 0.2 ns worse than sign-off on the worst setup path at slow, and
# the clock tree, global route and ECO repaired against that.
proc corner_libraries {corner} {
    signoff_libraries $corner
}

proc read_corners {} {
    global corner_views
    foreach corner [dict keys $corner_views] {
        foreach file [corner_libraries $corner] {
            read_liberty $file
        }
    }
}

# Scenes of the session
proc timing_scenes {} {
    global timing_modes corner_views
    set scenes {}
    foreach mode $timing_modes {
        foreach corner [dict keys $corner_views] {
            lappend scenes ${mode}_$corner
        }
    }
    return $scenes
}

# Read the constraints of every mode
# The scenes are made at the first reading, which is then read again, so that the port budgets count
# from the register nearest the mean arrival at both corners, as sign-off picks it at each. A later
# reading, once the tree is built, moves the budgets to the tree's mean arrival in each mode.
proc read_constraints {} {
    global timing_modes corner_views
    set folder [file dirname $::env(FLOW_SDC)]
    foreach mode $timing_modes {
        read_sdc -mode $mode $folder/$mode.sdc
    }
    if {![info exists ::scenes_defined]} {
        foreach mode $timing_modes {
            foreach corner [dict keys $corner_views] {
                define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $corner]
            }
        }
        set ::scenes_defined 1
        foreach mode $timing_modes {
            read_sdc -mode $mode $folder/$mode.sdc
        }
    }
    read_wire_values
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

# Read the extracted wires of a stage into every scene
# The constraints are read again on the extracted wires, so that the port budgets count from the
# register that sign-off picks. Picked on the placement estimates, it read the shift ports 47 ps worse
# at slow than sign-off and the output hold 12 ps worse at fast. The SRAM hold margin stays.
proc read_stage_spef {name} {
    global stage_dir timing_modes corner_views
    foreach mode $timing_modes {
        foreach corner [dict keys $corner_views] {
            read_spef -corner ${mode}_$corner $stage_dir/${name}_$corner.spef
        }
    }
    read_constraints
}

# Extract the routes and time them
# The routes are extracted as sign-off extracts them. FLOW_EXTRACT runs flow/extract.tcl in the open
# tool on a DEF of the session, and that writes the SPEF of every corner. The layout tool's own
# extraction finds 2.2% more wire capacitance with the same rules and read 0.12 ns of setup worse at
# slow. It stands in only where FLOW_EXTRACT is unset, and says so.
proc read_extracted {name} {
    global corner_views rcx_rules stage_dir
    if {[info exists ::env(FLOW_EXTRACT)] && $::env(FLOW_EXTRACT) ne ""} {
        set def $stage_dir/${name}_extract.def
        write_def $def
        set ::env(FLOW_DEF) $def
        set ::env(FLOW_STAGE) $name
        puts "extract: $name by the sign-off extractor"
        exec {*}$::env(FLOW_EXTRACT) > $stage_dir/${name}_extract.log 2>@1
        file delete $def
    } else {
        puts "extract: FLOW_EXTRACT unset, $name extracted by the layout tool, which reads more capacitance than sign-off"
        extract_parasitics -ext_model_file $rcx_rules
        foreach corner [dict keys $corner_views] {
            write_corner_spef $stage_dir/${name}_$corner.spef $corner
        }
    }
    read_stage_spef $name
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
    global sram_hold_margin timing_modes
    foreach mode $timing_modes {
        set_mode $mode
        set_clock_uncertainty -hold [expr {0.05 + $sram_hold_margin}] [sram_clock_pins]
    }
    set_mode [lindex $timing_modes 0]
}

# Repair hold under a margin
# The layout tool's hook, named by FLOW_REPAIR_HOOK, can add options to every hold repair.
set hold_repair_options {}
if {[info exists ::env(FLOW_REPAIR_HOOK)] && $::env(FLOW_REPAIR_HOOK) ne ""} {
    source $::env(FLOW_REPAIR_HOOK)
}

# Even out the clock tree
# The layout tool's hook, named by FLOW_CLOCK_HOOK, defines even_clock_tree. Without it the tree
# stays as built.
if {[info exists ::env(FLOW_CLOCK_HOOK)] && $::env(FLOW_CLOCK_HOOK) ne ""} {
    source $::env(FLOW_CLOCK_HOOK)
}

proc repair_hold {margin} {
    global hold_repair_options
    repair_timing -hold -hold_margin $margin {*}$hold_repair_options
}

# Late arrival of a clock pin
proc late_arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    expr {$value eq "" || $value eq "INF" ? 1e9 : $value}
}

# Clock input of a gate or buffer
set clock_gate sg13g2_slgcp_1
proc clock_input {inst} {
    global clock_gate
    $inst findITerm [expr {[[$inst getMaster] getName] eq $clock_gate ? "CLK" : "A"}]
}

# Gates and taps that head the register subtrees of clk, and the SRAM gates
proc clock_heads {} {
    global clock_gate
    set heads {}
    set srams {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match clk_tap_* [$inst getName]]} {
            lappend heads $inst
        } elseif {[[$inst getMaster] getName] eq $clock_gate} {
            set blocks [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] {
                expr {[$iterm isInputSignal] ? [[[$iterm getInst] getMaster] isBlock] : [continue]}
            }]
            if {[llength $blocks] && 0 ni $blocks} { lappend srams $inst } else { lappend heads $inst }
        }
    }
    list $heads $srams
}

# Registers behind each head
proc clock_members {heads} {
    set members {}
    foreach pin [register_clock_pins clk] {
        set net [[sta::sta_to_db_pin $pin] getNet]
        while {[set driver [net_driver $net]] ne ""} {
            set inst [$driver getInst]
            if {$inst in $heads} {
                dict lappend members $inst $pin
                break
            }
            set net [[clock_input $inst] getNet]
        }
    }
    return $members
}

# Clock pin of the SRAM behind a gate
proc sram_pin {gate} {
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "A_CLK"} { return [sta::db_to_sta_pin $iterm] }
    }
}

# Delay cells in front of a head or SRAM gate, nearest first
proc delay_chain {head} {
    set chain {}
    set driver [net_driver [[clock_input $head] getNet]]
    while {$driver ne "" && [string match clk_delay* [[$driver getInst] getName]]} {
        lappend chain [$driver getInst]
        set driver [net_driver [[[$driver getInst] findITerm A] getNet]]
    }
    return $chain
}

# Balance the clock subtrees, one round
# The builder balances each subtree on its own, and the subtrees differ in depth and wire. Delay cells
# in front of the early heads bring the mean arrival of every subtree up to that of the latest head
# without delay cells, and each SRAM clock pin up to the advance ahead of it. A head that has come out
# later than that loses a delay cell. Returns the number of cells added or taken out.
proc balance_round {members srams} {
    global clock_delay_cells clock_balance_tolerance sram_clock_advance
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set means {}
    set floor {}
    dict for {head pins} $members {
        set arrivals [lmap pin $pins { late_arrival $pin }]
        dict set means $head [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        if {![llength [delay_chain $head]]} { lappend floor [dict get $means $head] }
    }
    set target [tcl::mathfunc::max {*}[expr {[llength $floor] ? $floor : [dict values $means]}]]
    set lags {}
    dict for {head mean} $means {
        dict set lags $head [expr {$target - $mean}]
    }
    foreach gate $srams {
        dict set lags $gate [expr {$target - $sram_clock_advance - [late_arrival [sram_pin $gate]]}]
    }
    set added 0
    set removed 0
    dict for {head lag} $lags {
        if {$lag >= $clock_balance_tolerance} {
            foreach {cell delay} $clock_delay_cells {
                if {$delay > $lag} continue
                set input [clock_input $head]
                lassign [$input getAvgXY] found x y
                set inst [buffer_group [list [list $input $x $y]] $cell [expr {$x / double($dbu)}] \
                    [expr {$y / double($dbu)}] clk_delay]
                $inst setDoNotTouch 1
                incr added
                break
            }
        } elseif {$lag <= -$clock_balance_tolerance} {
            foreach inst [delay_chain $head] {
                if {[dict get $clock_delay_cells [[$inst getMaster] getName]] > -$lag} continue
                $inst setDoNotTouch 0
                remove_buffers [get_full_name [sta::db_to_sta_inst $inst]]
                incr removed
                break
            }
        }
    }
    puts [format "balance: subtrees aimed at %.3f ns, %d delay cells added, %d taken out" $target $added $removed]
    expr {$added + $removed}
}

# Balance the SRAM clock pins, one round
# Once wires are routed, each SRAM pin is set again to the advance ahead of the registers' mean: a
# delay cell goes in front of a gate whose SRAM is too early, and one comes out where it is too late.
# A late gate is not moved up the tree, because its new wire on a trunk net moves the arrival of every
# register below that net.
# Returns the number of cells added or taken out.
proc balance_srams {srams} {
    global clock_delay_cells clock_balance_tolerance sram_clock_advance
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set arrivals [lmap pin [register_clock_pins clk] { late_arrival $pin }]
    set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $sram_clock_advance}]
    set added 0
    set removed 0
    foreach gate $srams {
        set lag [expr {$target - [late_arrival [sram_pin $gate]]}]
        if {$lag >= $clock_balance_tolerance} {
            foreach {cell delay} $clock_delay_cells {
                if {$delay > $lag} continue
                set input [clock_input $gate]
                lassign [$input getAvgXY] found x y
                set inst [buffer_group [list [list $input $x $y]] $cell [expr {$x / double($dbu)}] \
                    [expr {$y / double($dbu)}] clk_delay]
                $inst setDoNotTouch 1
                incr added
                break
            }
        } elseif {$lag <= -$clock_balance_tolerance} {
            foreach inst [delay_chain $gate] {
                if {[dict get $clock_delay_cells [[$inst getMaster] getName]] > -$lag} continue
                $inst setDoNotTouch 0
                remove_buffers [get_full_name [sta::db_to_sta_inst $inst]]
                incr removed
                break
            }
        }
    }
    puts [format "balance: SRAM pins aimed at %.3f ns, %d delay cells added, %d taken out" $target $added $removed]
    expr {$added + $removed}
}

# Layers of the clock trunks
# Clock nets above the leaves keep off Metal1. Routed there, the trunks came out with 0.54 ns of
# skew at the registers, against 0.3 to 0.4 ns on Metal2 to Metal5.
set clock_trunk_layers Metal2-Metal5

# Filler cells
# Only plain fillers are placed, because the kit's decap cells break its Metal1 spacing rule.
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Report timing in every scene
proc report_corners {file} {
    set fields {slew capacitance fanout}
    report_checks -path_delay max -group_path_count 10 -format full_clock -fields $fields > $file
    report_checks -path_delay min -group_path_count 10 -format full_clock -fields $fields >> $file
    report_checks -path_delay max -group_path_count 200 -format end >> $file
    report_checks -path_delay min -group_path_count 200 -format end >> $file
    foreach scene [timing_scenes] {
        puts [format "timing %-10s setup wns %7.3f tns %9.3f  hold wns %7.3f tns %9.3f" $scene \
            [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
            [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > [file rootname $file]_limits.rpt
    puts "limits: [limit_violations] pins over their slew, capacitance or fanout limit"
}

proc limit_violations {} {
    expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}
}
