# Floorplan and scan targets

source [file join [file dirname [info script]] settings.tcl]
read_db $::env(FLOW_CHECK)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set failures 0
proc check {condition message} {
    global failures
    if {[uplevel 1 [list expr $condition]]} {
        puts "pass $message"
    } else {
        puts "FAIL $message"
        incr failures
    }
}
proc microns {value} { expr {$value / double($::dbu)} }

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
check {abs($aspect / 1.5 - 1) <= 0.02} [format "die aspect %.4f is 1.5 within 2%%" $aspect]

# Utilization of cells and macros over the core
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100 * ($cell_area + $macro_area) / ([microns [$core dx]] * [microns [$core dy]])}]
check {abs($utilization - $target_utilization) <= 3.0} [format "utilization %.1f%% is near %.0f%%" $utilization $target_utilization]

# Macro orientation and keep-outs
check {[llength $macros] == 14} "[llength $macros] SRAMs are placed"
set halo [expr {round($macro_halo * $dbu)}]
set blockages [$block getBlockages]
foreach inst $macros {
    set name [$inst getName]
    check {[$inst getOrient] in {R0 MX}} "$name is in [$inst getOrient]"
    set box [$inst getBBox]
    set kept 0
    foreach blockage $blockages {
        set area [$blockage getBBox]
        if {[$blockage isSoft]} continue
        if {[$area xMin] <= [$box xMin] - $halo + 1 && [$area yMin] <= max([$box yMin] - $halo, [$core yMin]) + 1
            && [$area xMax] >= [$box xMax] + $halo - 1 && [$area yMax] >= min([$box yMax] + $halo, [$core yMax]) - 1} {
            set kept 1
        }
    }
    check $kept "$name has a keep-out of $macro_halo um"
    set crossed 0
    foreach row [$block getRows] {
        set area [$row getBBox]
        if {[$area xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$area xMax]
            && [$area yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$area yMax]} {
            incr crossed
        }
    }
    check {$crossed == 0} "no row enters the keep-out of $name"
}
set soft [llength [lmap blockage $blockages { expr {[$blockage isSoft] ? $blockage : [continue]} }]]
check {$soft >= 10} "$soft soft blockages cover the channel mouths"

# Pin sides
proc edge_of {bterm} {
    global die
    set pins [$bterm getBPins]
    if {![llength $pins]} { return none }
    set box [[lindex [[lindex $pins 0] getBoxes] 0] getBox]
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    return inside
}
foreach {side patterns} [list north $pins_north south $pins_south west $pins_west east $pins_east] {
    set wrong {}
    set count 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                incr count
                if {[edge_of $bterm] ne $side} { lappend wrong $name }
                break
            }
        }
    }
    check {$count > 0 && ![llength $wrong]} "$count pins on the $side edge[expr {[llength $wrong] ? ", not [lrange $wrong 0 4]" : ""}]"
}

# Routing layers
check {$signal_layers eq "Metal1-Metal5"} "signals route on $signal_layers"
set top_signal [[[ord::get_db_tech] findLayer Metal5] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            if {[$bterm getSigType] ni {POWER GROUND} && $level > $top_signal} { lappend high [$bterm getName] }
        }
    }
}
check {![llength $high]} "no signal pin lies above Metal5"
foreach net {VDD VSS} {
    set terminal [$block findBTerm $net]
    set north 0
    set south 0
    if {$terminal ne "NULL"} {
        foreach bpin [$terminal getBPins] {
            set box [lindex [$bpin getBoxes] 0]
            if {[[$box getTechLayer] getName] ne "TopMetal1"} continue
            if {[$box yMax] == [$die yMax]} { incr north }
            if {[$box yMin] == [$die yMin]} { incr south }
        }
    }
    check {$north == [llength $taps_north] && $south == [llength $taps_south]} "$net has $north north and $south south taps on TopMetal1"
}

# Scan chains
set scan_masters [dict values $scan_flops]
set open_scan 0
set flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    incr flops
    if {[[$inst findITerm SCD] getNet] eq "NULL"} { incr open_scan }
}
check {$flops > 0 && $open_scan == 0} "$flops scan flops, $open_scan with an open scan input"
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    set driven 0
    if {$port ne "NULL" && [$port getNet] ne "NULL"} {
        foreach iterm [[$port getNet] getITerms] {
            if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in $scan_masters} { set driven 1 }
        }
    }
    check $driven "scan_out\[$chain\] ends a chain"
}
set chain_file [file join [file dirname $::env(FLOW_CHECK)] scan_chains.txt]
if {[file exists $chain_file]} {
    set counts {}
    foreach line [split [string trim [read [open $chain_file]]] "\n"] {
        dict incr counts [lindex $line 0]
    }
    set clk_counts [lrange [dict values $counts] 0 end-1]
    set spread [expr {[tcl::mathfunc::max {*}$clk_counts] - [tcl::mathfunc::min {*}$clk_counts]}]
    check {[dict size $counts] == $scan_chains && $spread <= 0.02 * [tcl::mathfunc::max {*}$clk_counts] + 2} \
        "[dict size $counts] chains, clk chains within $spread flops of each other"
}

if {$failures} {
    puts "FAIL $failures floorplan checks"
    exit 1
}
puts "floorplan checks passed"
