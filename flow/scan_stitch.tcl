# Scan chain stitching

source [file join [file dirname [info script]] stage.tcl]
open_stage 4_place

set block [ord::get_db_block]
set scan_masters [dict values $scan_flops]

# Net of a pin, or an empty string
proc pin_net {iterm} {
    set net [$iterm getNet]
    expr {$net eq "NULL" ? "" : $net}
}

# Driver of a net: a port name or an instance pin
proc net_driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [list pin $iterm] }
    }
    return {}
}

# Clock port behind a register, through buffers, inverters and clock gates
proc clock_root {inst} {
    set net [pin_net [$inst findITerm CLK]]
    for {set depth 0} {$depth < 32 && $net ne ""} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq ""} { return "" }
        lassign $driver kind object
        if {$kind eq "port"} { return $object }
        set cell [$object getInst]
        set input ""
        foreach iterm [$cell getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} { set input $iterm }
        }
        if {$input eq ""} { return "" }
        set net [pin_net $input]
    }
    return ""
}

# Collect the scan flops by clock
set domains {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    set root [clock_root $inst]
    if {$root ni {clk pclk}} { error "scan flop [$inst getName] is clocked from '$root'" }
    dict lappend domains $root $inst
    set domain_of([$inst getName]) $root
}
dict for {root flops} $domains { puts "scan: [llength $flops] flops on $root" }

# Join flops that feed only the next flop
# A synchronizer stage, or a shift register, whose output drives a single data pin stays in front of that
# flop, so that no first stage feeds any other scan input or ends a chain.
set follower {}
set followed {}
foreach inst [concat {*}[dict values $domains]] {
    set net [pin_net [$inst findITerm Q]]
    if {$net eq "" || [llength [$net getBTerms]]} continue
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] != 1} continue
    set load [lindex $loads 0]
    set next [$load getInst]
    if {[[$load getMTerm] getName] ne "D" || [[$next getMaster] getName] ni $scan_masters} continue
    if {$domain_of([$next getName]) ne $domain_of([$inst getName])} continue
    if {[dict exists $followed [$next getName]]} continue
    dict set follower [$inst getName] $next
    dict set followed [$next getName] 1
}

# Build the units that stay together
set units {}
foreach inst [concat {*}[dict values $domains]] {
    if {[dict exists $followed [$inst getName]]} continue
    set unit [list $inst]
    set seen([$inst getName]) 1
    while {[dict exists $follower [[lindex $unit end] getName]]} {
        set next [dict get $follower [[lindex $unit end] getName]]
        if {[info exists seen([$next getName])]} break
        set seen([$next getName]) 1
        lappend unit $next
    }
    lappend units $unit
}
foreach inst [concat {*}[dict values $domains]] {
    if {![info exists seen([$inst getName])]} { lappend units [list $inst] }
}

# Place of a unit
proc unit_place {unit} {
    lassign [[lindex $unit 0] getLocation] x y
    list $x $y
}

# Order the units of one chain
# The chain runs north along the west half of its stripe and back south along the east half, so both
# ends lie at the south edge, near the test pins.
proc order_chain {chain_units} {
    set xs [lmap unit $chain_units { lindex [unit_place $unit] 0 }]
    set middle [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
    set west {}
    set east {}
    foreach unit $chain_units {
        lassign [unit_place $unit] x y
        if {$x < $middle} { lappend west [list $y $unit] } else { lappend east [list $y $unit] }
    }
    set ordered [lmap item [lsort -real -index 0 $west] { lindex $item 1 }]
    lappend ordered {*}[lmap item [lsort -real -decreasing -index 0 $east] { lindex $item 1 }]
    return $ordered
}

# Share the clk units out in stripes of equal flop count
set clk_units {}
set pclk_units {}
foreach unit $units {
    if {$domain_of([[lindex $unit 0] getName]) eq "clk"} { lappend clk_units $unit } else { lappend pclk_units $unit }
}
set clk_chains [expr {$scan_chains - 1}]
set clk_flops [llength [dict get $domains clk]]
set sorted [lmap item [lsort -real -index 0 [lmap unit $clk_units { list [lindex [unit_place $unit] 0] $unit }]] { lindex $item 1 }]
set chains {}
set current {}
set count 0
foreach unit $sorted {
    lappend current $unit
    incr count [llength $unit]
    if {[llength $chains] < $clk_chains - 1 && $count >= ([llength $chains] + 1) * $clk_flops / double($clk_chains)} {
        lappend chains $current
        set current {}
    }
}
lappend chains $current
lappend chains $pclk_units

# Stitch each chain from its scan input to its scan output
set report [open $stage_dir/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set order [order_chain [lindex $chains $chain]]
    set input_port [$block findBTerm "scan_in\[$chain\]"]
    set output_port [$block findBTerm "scan_out\[$chain\]"]
    if {$input_port eq "NULL" || $output_port eq "NULL"} { error "scan port $chain is missing" }

    # Drive the first flop from the scan input
    set previous [$input_port getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $input_port connect $previous
    }

    # Link each flop to the one before
    set length 0
    foreach unit $order {
        foreach inst $unit {
            [$inst findITerm SCD] connect $previous
            set output [$inst findITerm Q]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]_scan"]
                $output connect $previous
            }
            puts $report "$chain [$inst getName]"
            incr length
        }
    }

    # Replace the tie on the scan output
    set tied [$output_port getNet]
    if {$tied ne "NULL"} {
        $output_port disconnect
        set driver [net_driver $tied]
        if {[llength [$tied getITerms]] == 1 && [lindex $driver 0] eq "pin"} {
            odb::dbInst_destroy [[lindex $driver 1] getInst]
        }
        if {![llength [$tied getITerms]] && ![llength [$tied getBTerms]]} { odb::dbNet_destroy $tied }
    }
    $output_port connect $previous
    puts "scan: chain $chain has $length flops"
}
close $report

write_verilog $stage_dir/5_scan_stitch.v
close_stage 5_scan_stitch
