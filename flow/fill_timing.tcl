# Timing with and without fill

source [file join [file dirname [info script]] backend.tcl]
set corner $::env(FILL_CORNER)
set variant $::env(FILL_VARIANT)
set fill_dir $::env(FILL_DIR)
set_thread_count $::env(THREADS)
file mkdir $fill_dir

# Keep one corner in the session
set corner_views [dict create $corner [dict get $corner_views $corner]]
read_corners
read_db $stage_dir/10_final.odb
set ::clock_tree_built 1
read_wire_values
estimate_parasitics -placement
read_constraints

# Lay the fill into the database
# The extraction counts fill objects of the database as floating metal. Metal of a supply net counts
# as grounded, which is the pessimistic bound, so the grounded variant puts the same shapes on VSS.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
if {$variant ne "bare"} {
    set shapes 0
    set layers {}
    if {$variant eq "grounded"} {
        set wire [odb::dbSWire_create [$block findNet VSS] ROUTED]
    }
    set in [open $::env(FILL_SHAPES)]
    while {[gets $in line] >= 0} {
        lassign $line name x1 y1 x2 y2
        if {![dict exists $layers $name]} { dict set layers $name [$tech findLayer $name] }
        set layer [dict get $layers $name]
        if {$variant eq "grounded"} {
            odb::dbSBox_create $wire $layer $x1 $y1 $x2 $y2 FILLWIRE
        } else {
            odb::dbFill_create $block 0 0 $layer $x1 $y1 $x2 $y2
        }
        incr shapes
    }
    close $in
    puts "fill: $shapes shapes on [join [dict keys $layers] {, }] as $variant metal"
}

# Extract and time this corner
extract_parasitics -ext_model_file $rcx_rules
set spef $fill_dir/${variant}_$corner.spef
write_corner_spef $spef $corner
foreach mode $timing_modes {
    read_spef -corner ${mode}_$corner $spef
}

# Read the constraints again
# The port budgets then count from the extracted tree, as in sign-off.
read_constraints

# Write the slack of every endpoint
set out [open $fill_dir/${variant}_$corner.endpoints w]
foreach scene [timing_scenes] {
    foreach {check delay} {setup max hold min} {
        foreach path [find_timing_paths -path_delay $delay -scene $scene -group_path_count 1000000 -endpoint_path_count 1] {
            puts $out [format "%s %s %.4f %s %s" $scene $check [get_property $path slack] \
                [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
        }
    }
}
close $out

# Report the worst paths and the summary
set fields {slew capacitance fanout}
report_checks -path_delay max -group_path_count 5 -format full_clock -fields $fields > $fill_dir/${variant}_$corner.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock -fields $fields >> $fill_dir/${variant}_$corner.rpt
foreach scene [timing_scenes] {
    puts [format "timing %-9s %-10s setup wns %7.3f tns %9.3f  hold wns %7.3f tns %9.3f" $variant $scene \
        [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
        [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}

# Worst slack of each endpoint in a file of endpoints
proc read_endpoints {file} {
    set slacks {}
    set in [open $file]
    while {[gets $in line] >= 0} {
        lassign $line scene check slack endpoint
        set key [list $scene $check]
        if {![dict exists $slacks $key $endpoint] || $slack < [dict get $slacks $key $endpoint]} {
            dict set slacks $key $endpoint $slack
        }
    }
    close $in
    return $slacks
}

# Compare with the layout without fill
# Each check gives the change of its worst slack, of the worst endpoint without fill, the mean and
# the largest loss over the 100 worst endpoints without fill, and the largest loss at any endpoint.
if {$variant ne "bare"} {
    set before [read_endpoints $::env(FILL_BARE)]
    set after [read_endpoints $fill_dir/${variant}_$corner.endpoints]
    set out [open $fill_dir/${variant}_$corner.change w]
    puts $out "scene check wns_bare wns_fill wns_change worst_endpoint worst_change worst100_mean worst100_loss largest_loss largest_loss_bare largest_loss_endpoint"
    foreach scene [timing_scenes] {
        foreach check {setup hold} {
            set key [list $scene $check]
            set ranked [lsort -real -stride 2 -index 1 [dict get $before $key]]
            set changes {}
            dict for {endpoint slack} [dict get $before $key] {
                if {[dict exists $after $key $endpoint]} {
                    dict set changes $endpoint [expr {[dict get $after $key $endpoint] - $slack}]
                }
            }
            set worst [lindex $ranked 0]
            set top [lmap {endpoint slack} [lrange $ranked 0 199] {
                expr {[dict exists $changes $endpoint] ? [dict get $changes $endpoint] : [continue]}
            }]
            lassign [lsort -real -stride 2 -index 1 $changes] lost loss
            set wns_before [lindex $ranked 1]
            set wns_after [tcl::mathfunc::min {*}[dict values [dict get $after $key]]]
            set line [format "%s %s %.4f %.4f %+.4f %s %+.4f %+.4f %+.4f %+.4f %.4f %s" $scene $check \
                $wns_before $wns_after [expr {$wns_after - $wns_before}] $worst [dict get $changes $worst] \
                [expr {[tcl::mathop::+ {*}$top] / [llength $top]}] [tcl::mathfunc::min {*}$top] \
                $loss [dict get $before $key $lost] $lost]
            puts $out $line
            puts "change $variant $line"
        }
    }
    close $out
}
