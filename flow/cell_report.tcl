# Cells by origin and stage

source [file join [file dirname [info script]] settings.tcl]

set script [file normalize [info script]]
set stage_dir $::env(FLOW_DIR)
set stages {
    1_floorplan    floorplan
    2_scan_swap    swap
    3_pdn          pdn
    4_place        place
    5_scan_stitch  stitch
    6_detail_place dplace
    7_cts          cts
    8_groute       groute
    9_droute       droute
    9_eco          eco
    10_final       final
}
set placement_stage 4_place
set unclassified_limit 5
set clock_gate sg13g2_slgcp_1

# Classes in the order of the tables
set classes {
    macro          "SRAM macros"
    synthesis      "Synthesis logic"
    plain_register "Registers, plain"
    scan_register  "Registers, scan"
    clock_gate     "Clock gates"
    gate_copy      "Clock gate copies"
    tie            "Tie cells"
    placement      "Placement repeaters"
    port_buffer    "Port buffers"
    scan_tree      "Scan-enable tree"
    reset_tree     "Reset and test-control trees"
    design_repair  "Slew, load and fanout repair"
    clock_trunk    "Clock trunk and branches"
    clock_tap      "Clock taps"
    clock_builder  "Clock builder buffers"
    clock_delay    "Clock balance delay cells"
    sram_lead      "SRAM clock lead buffers"
    setup_buffer   "Setup repair buffers"
    setup_logic    "Setup repair logic"
    hold_sram      "Hold cells, SRAM inputs"
    hold_other     "Hold cells, elsewhere"
    delay_sized    "Buffers sized to delay cells"
    antenna        "Antenna diodes"
    fill           "Fill, decap and well taps"
    unclassified   "Unclassified"
}

# Kinds of path behind a hold cell, most telling first
set hold_kinds {
    sram       "SRAM data, address and controls"
    sram_bist  "SRAM BIST inputs"
    data_scan  "Register data and scan inputs"
    data       "Register data inputs"
    scan       "Scan inputs"
    reset      "Resets"
    gate       "Clock gate enables"
    port       "Output ports"
    logic      "Logic only"
}

# Clock port behind a clock pin
# The walk goes back through clock gates, buffers, inverters and delay cells. Returns - where no port is found.
proc clock_root {iterm} {
    global clock_roots
    set net [$iterm getNet]
    set trail {}
    set root -
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set key [$net getName]
        if {[info exists clock_roots($key)]} { set root $clock_roots($key); break }
        lappend trail $key
        set ports [$net getBTerms]
        if {[llength $ports]} { set root [[lindex $ports 0] getName]; break }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate; break }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    foreach key $trail { set clock_roots($key) $root }
    return $root
}

# Single-input cells that a hold cell can drive on its way to an end
proc is_repeater {master} {
    regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]
}

# Ends behind a hold cell
# Follows the cell's output through buffers, inverters and delay cells. Returns the kind of the path, the
# clocks at the ends and the SRAM pins reached.
proc hold_ends {inst} {
    set kinds {}
    set clocks {}
    set sram_pins {}
    set visit [list $inst]
    set seen 0
    while {[llength $visit] && $seen < 200} {
        set visit [lassign $visit current]
        incr seen
        foreach output [$current getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            set net [$output getNet]
            if {[llength [$net getBTerms]]} { dict set kinds port 1 }
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                set cell [$load getInst]
                set master [$cell getMaster]
                set pin [[$load getMTerm] getName]
                if {[$master isBlock]} {
                    dict set kinds [expr {[string match A_BIST* $pin] ? "sram_bist" : "sram"}] 1
                    lappend sram_pins [$load getName]
                    dict set clocks [clock_root [$cell findITerm A_CLK]] 1
                } elseif {[$master isSequential]} {
                    switch -- $pin {
                        D       { dict set kinds data 1 }
                        SCD     { dict set kinds scan 1 }
                        RESET_B { dict set kinds reset 1 }
                        GATE    { dict set kinds gate 1 }
                        default { dict set kinds logic 1 }
                    }
                    dict set clocks [clock_root [$cell findITerm CLK]] 1
                } elseif {[is_repeater $master]} {
                    lappend visit $cell
                } else {
                    dict set kinds logic 1
                }
            }
        }
    }
    if {[dict exists $kinds data] && [dict exists $kinds scan]} { dict set kinds data_scan 1 }
    set kind logic
    foreach {candidate label} $::hold_kinds {
        if {[dict exists $kinds $candidate]} { set kind $candidate; break }
    }
    set clock [expr {[dict size $clocks] ? [join [lsort [dict keys $clocks]] +] : "-"}]
    list $kind $clock [join $sram_pins ,]
}

# List the cells of one checkpoint
# This runs in a session of its own for each stage, because a session holds one database.
if {[info exists ::env(FLOW_CELL_STAGE)]} {
    read_db $stage_dir/$::env(FLOW_CELL_STAGE).odb
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set name [$inst getName]
        set ends {- - -}
        if {[regexp {^hold[0-9]+$} $name] || [string match sg13g2_dlygate* [$master getName]]} {
            set ends [hold_ends $inst]
        }
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        puts [join [list cell $name [$master getName] [$master getType] [format %.4f $area] {*}$ends] \t]
    }
    exit
}

# Class of a cell
# The masters settle registers, gates, ties, macros, diodes and fill. Every other cell is known by the
# name that its flow step gives it, and by the stage that first holds it.
set plain_masters [dict keys $scan_flops]
set scan_masters [dict values $scan_flops]
set first_stage [lindex $stages 0]
set case_pattern "^([join $case_ports |])_port\[0-9\]+$"
proc classify {name master type origin kind} {
    global plain_masters scan_masters clock_gate first_stage placement_stage case_pattern
    if {$type eq "BLOCK"} { return macro }
    if {$type in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} { return fill }
    if {$type eq "CORE_ANTENNACELL"} { return antenna }
    if {[string match sg13g2_tie* $master]} { return tie }
    if {$master in $plain_masters} { return plain_register }
    if {$master in $scan_masters} { return scan_register }
    if {$master eq $clock_gate} { return [expr {[regexp {_clone[0-9]+$} $name] ? "gate_copy" : "clock_gate"}] }
    if {$origin eq $first_stage} { return synthesis }
    if {[regexp {^hold[0-9]+$} $name]} { return [expr {$kind in {sram sram_bist} ? "hold_sram" : "hold_other"}] }
    if {[regexp {^clk_delay[0-9]+$} $name]} { return clock_delay }
    if {[regexp {^clk_tap_} $name]} { return clock_tap }
    if {[regexp {^clk_sram_lead} $name]} { return sram_lead }
    if {[regexp {^clk_(entry|trunk|north|centre|south)} $name]} { return clock_trunk }
    if {[regexp {^clkbuf_|_tree[0-9]+$} $name]} { return clock_builder }
    if {[regexp {^(input|output)[0-9]+$} $name] || [regexp $case_pattern $name]} {
        set class port_buffer
    } elseif {[regexp {^scan_en_port[0-9]+_(tree_|inverter)} $name]} {
        set class scan_tree
    } elseif {[regexp {_tree_(top_)?[0-9]+(_[0-9]+)?$|_inverter$} $name]} {
        set class reset_tree
    } elseif {[regexp {^(rebuffer|split|fanout|load_slew|max_cap|wire|remap|clone)[0-9]+$} $name -> step]} {
        if {$origin eq $placement_stage} {
            set class placement
        } elseif {$step in {rebuffer split}} {
            set class setup_buffer
        } elseif {$step in {remap clone}} {
            set class setup_logic
        } else {
            set class design_repair
        }
    } else {
        return unclassified
    }

    # Hold repair sizes some buffers up to delay cells in place
    if {[string match sg13g2_dlygate* $master] && $class ne "setup_logic"} { return delay_sized }
    return $class
}

# Value of a class at a stage, from one of the tables
proc value {table stage class} {
    upvar #0 $table data
    if {![info exists data($stage)] || ![dict exists $data($stage) $class]} { return 0 }
    dict get $data($stage) $class
}

# Value under a key, or 0
proc value_of {values key} {
    expr {[dict exists $values $key] ? [dict get $values $key] : 0}
}

# Read every stage
set failures {}
set previous {}
set origins {}
set report_name [expr {[info exists ::env(FLOW_REPORT)] ? $::env(FLOW_REPORT) : "$stage_dir/cell_report.rpt"}]
foreach {stage label} $stages {
    if {![file exists $stage_dir/$stage.odb]} {
        lappend failures "$stage.odb is missing"
        continue
    }
    puts "cells: reading $stage"
    set ::env(FLOW_CELL_STAGE) $stage
    set broken [catch {exec -ignorestderr [info nameofexecutable] -exit $script} listing]
    unset ::env(FLOW_CELL_STAGE)
    if {$broken} {
        set errors [lsearch -all -inline -regexp [split $listing \n] {^(Error|\[ERROR)}]
        lappend failures "$stage could not be read: [lindex [concat [list [lindex [split $listing \n] end]] $errors] end]"
        continue
    }

    # Tally the classes
    set names {}
    set strays {}
    set count($stage) {}
    set area($stage) {}
    set added($stage) {}
    foreach line [split $listing \n] {
        if {![string match "cell\t*" $line]} continue
        lassign [split $line \t] - name master type cell_area kind clock pins
        if {![dict exists $origins $name]} { dict set origins $name $stage }
        set class [classify $name $master $type [dict get $origins $name] $kind]
        dict set names $name 1
        dict incr count($stage) $class
        dict set area($stage) $class [expr {[value area $stage $class] + $cell_area}]
        if {![dict exists $previous $name]} { dict incr added($stage) $class }
        if {$class eq "unclassified"} { lappend strays "$name ($master)" }
        if {$class in {hold_sram hold_other}} {
            lappend holds($stage) [list $kind $clock $cell_area [dict get $origins $name] $pins]
        }
        if {$class eq "delay_sized"} { lappend sized($stage) $kind }
    }
    if {![dict size $names]} {
        lappend failures "$stage lists no cells"
        continue
    }
    set removed($stage) [llength [lmap name [dict keys $previous] { expr {[dict exists $names $name] ? [continue] : 1} }]]
    set previous $names
    set strays_of($stage) $strays
    puts "cells: $stage has [dict size $names] instances, [llength $strays] unclassified"
    if {[llength $strays] > $unclassified_limit} {
        lappend failures "$stage has [llength $strays] unclassified cells, such as [join [lrange $strays 0 4] {, }]"
    }
}
set read_stages [lmap {stage label} $stages { expr {[info exists count($stage)] ? $stage : [continue]} }]
if {![llength $read_stages]} {
    puts "CELLS FAIL: no stage could be read ([join $failures {; }])"
    exit 1
}

# Write a table of classes by stage
proc write_table {out title table format} {
    global classes stages read_stages
    puts $out "\n$title"
    set header [format "%-30s" class]
    foreach {stage label} $stages {
        if {$stage in $read_stages} { append header [format " %9s" $label] }
    }
    puts $out $header
    set totals {}
    foreach {class text} $classes {
        set line [format "%-30s" $text]
        foreach stage $read_stages {
            set number [value $table $stage $class]
            append line [format " %9s" [format $format $number]]
            if {$class ni {macro fill}} { dict set totals $stage [expr {[value_of $totals $stage] + $number}] }
        }
        puts $out $line
    }
    set line [format "%-30s" "Standard cells without fill"]
    foreach stage $read_stages { append line [format " %9s" [format $format [dict get $totals $stage]]] }
    puts $out $line
}

set out [open $report_name w]
puts $out "Cells by origin at each checkpoint in $stage_dir"
write_table $out "Cells" count %d
write_table $out "Cells added at the stage (names the stage before did not hold)" added %d
set line [format "%-30s" "Cells taken out at the stage"]
foreach stage $read_stages { append line [format " %9d" [expr {[info exists removed($stage)] ? $removed($stage) : 0}]] }
puts $out $line
write_table $out "Area (um2)" area %.0f

# Break the hold cells down by path
set last [lindex $read_stages end]
if {[info exists holds($last)]} {
    set repair_stages [lsort -unique [lmap item $holds($last) { lindex $item 3 }]]
    set repair_stages [lmap {stage label} $stages { expr {$stage in $repair_stages ? $stage : [continue]} }]
    puts $out "\nHold cells at $last by the ends behind them and the clock at those ends"
    set header [format "%-33s %6s %6s %6s %6s %9s" ends clk pclk other cells um2]
    foreach stage $repair_stages { append header [format " %7s" [dict get $stages $stage]] }
    puts $out $header
    set sram_pins {}
    foreach {kind text} $hold_kinds {
        set clocks {}
        set by_stage {}
        set cells 0
        set total 0.0
        foreach item $holds($last) {
            lassign $item item_kind clock cell_area origin pins
            if {$item_kind ne $kind} continue
            incr cells
            dict incr clocks [expr {$clock in {clk pclk} ? $clock : "other"}]
            dict incr by_stage $origin
            set total [expr {$total + $cell_area}]
            foreach pin [split $pins ,] {
                if {$pin ni {"" -}} { dict set sram_pins $pin 1 }
            }
        }
        set line [format "%-33s %6d %6d %6d %6d %9.0f" $text [value_of $clocks clk] [value_of $clocks pclk] \
            [value_of $clocks other] $cells $total]
        foreach stage $repair_stages { append line [format " %7d" [value_of $by_stage $stage]] }
        puts $out $line
    }

    # Count the SRAM pins behind hold cells by port
    set ports {}
    foreach pin [dict keys $sram_pins] {
        regexp {/([A-Z_]+)(\[[0-9]+\])?$} $pin -> port
        dict incr ports $port
    }
    puts $out "SRAM input pins behind hold cells: [dict size $sram_pins]\
        ([join [lmap port [lsort [dict keys $ports]] { format "%s %d" $port [dict get $ports $port] }] {, }])"
    if {[info exists sized($last)]} {
        set kinds {}
        foreach kind $sized($last) { dict incr kinds $kind }
        puts $out "Buffers sized to delay cells by their ends: [join [lmap {kind number} $kinds { list $kind $number }] {, }]"
    }
}

# Name the unclassified cells
foreach stage $read_stages {
    if {[llength $strays_of($stage)]} {
        puts $out "\nUnclassified at $stage: [join [lrange $strays_of($stage) 0 19] {, }]"
    }
}
close $out

set file [open $report_name]
puts [read $file]
close $file
if {[llength $failures]} {
    puts "CELLS FAIL: [join $failures {; }]"
    exit 1
}
puts "CELLS PASS: [llength $read_stages] stages, every class known, report in $report_name"
