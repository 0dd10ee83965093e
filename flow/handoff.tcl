# Hand-off views

source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] timing_setup.tcl]
set view $::env(FLOW_VIEW)
set handoff_dir $::env(FLOW_HANDOFF)
file mkdir $handoff_dir

# Extract the final DEF for every corner
# This view runs in OpenROAD, whose extraction sign-off uses too. With the same rules the layout
# tool's own extraction finds 2.2% more wire capacitance, which cost 0.12 ns of setup at slow against
# sign-off. The other views read the files written here.
if {$view eq "parasitics"} {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach {role master} $sram_masters {
        read_lef [kit_view lef sg13g2_sram $master.lef]
    }
    read_def $stage_dir/10_final.def
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rcx_rules
    foreach corner [dict keys $corner_capacitance] {
        write_corner_spef $handoff_dir/${top_design}_$corner.spef $corner
        puts "handoff: SPEF at $corner"
    }
    exit
}

# Read the corners of the view
# With several corners loaded, the fast timing view takes the slow clock-to-output and hides hold
# misses at the chip level, so each timing view reads one corner alone. The abstract is taken at
# slow, and the constraints of a mode at every corner.
set corners [dict keys $corner_capacitance]
if {$view in $corners} {
    set corners [list $view]
} elseif {$view eq "abstract"} {
    set corners slow
}
foreach corner $corners {
    foreach file [signoff_libraries $corner] {
        read_liberty $file
    }
}
read_db $stage_dir/10_final.odb

# Cells on a scan path
# Repair puts buffers, delay cells and inverter pairs between a flop and the next one's scan input,
# and the port buffers sit at both chain ends. Returns 0 for a buffer, 1 for an inverter and -1 for
# any other cell.
proc scan_link_cell {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|dlygate)} $master]} { return 0 }
    if {[regexp {^sg13g2_inv_} $master]} { return 1 }
    return -1
}

# Scan inputs and scan outputs behind a net, each with the number of inversions on the way
proc scan_successors {net} {
    set found {}
    set nets [list [list $net 0]]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets item]
        lassign $item current inversions
        if {[dict exists $seen [$current getName]]} continue
        dict set seen [$current getName] 1
        foreach bterm [$current getBTerms] {
            if {[string match {scan_out\[*} [$bterm getName]]} {
                lappend found [list port [$bterm getName] $inversions]
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set link [scan_link_cell $inst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found [list flop $inst $inversions]
            } elseif {$link >= 0} {
                set output [[cell_output $inst] getNet]
                if {$output ne "NULL"} { lappend nets [list $output [expr {$inversions + $link}]] }
            }
        }
    }
    return $found
}

# Clock port behind a flop, through the tree's buffers, delay cells and gates
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver [net_driver $net]
        if {$driver eq ""} break
        set net [[clock_input [$driver getInst]] getNet]
    }
    error "no clock port found behind [$inst getName]"
}

# Follow every chain from its scan input to its scan output
# Each link keeps its count of inversions, so that an odd one shows in the chain file.
proc trace_chains {} {
    global scan_chains
    set block [ord::get_db_block]
    set chains {}
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set port "scan_in\[$chain\]"
        set net [[$block findBTerm $port] getNet]
        set links {}
        set last $port
        while {1} {
            set next [scan_successors $net]
            if {[llength $next] != 1} { error "chain $chain: [llength $next] scan successors after $last" }
            lassign [lindex $next 0] kind object inversions
            lappend links [list $object [expr {$inversions % 2}]]
            if {$kind eq "port"} break
            set last [$object getName]
            set net [[$object findITerm Q] getNet]
        }
        if {$object ne "scan_out\[$chain\]"} { error "chain $chain ends on $object" }
        set flops [lmap link [lrange $links 0 end-1] { lindex $link 0 }]
        set clocks [lsort -unique [lmap flop $flops { clock_port $flop }]]
        if {[llength $clocks] != 1} { error "chain $chain mixes the clocks $clocks" }
        lappend chains [list $chain $port $object [lindex $clocks 0] $links]
    }
    return $chains
}

# Write the chains with their ports, clock, length and register order
proc write_chains {file} {
    global top_design
    set chains [trace_chains]
    set out [open $file w]
    puts $out "# Scan chains of $top_design, generated by flow/handoff.tcl from the final layout database"
    puts $out "# chain scan_in scan_out clock length inverting_links"
    foreach entry $chains {
        lassign $entry chain input output clock links
        set inverted [tcl::mathop::+ {*}[lmap link $links { lindex $link 1 }]]
        puts $out "chain $chain $input $output $clock [expr {[llength $links] - 1}] $inverted"
        puts "handoff: chain $chain $input -> $output, $clock, [expr {[llength $links] - 1}] flops, $inverted inverting links"
    }
    puts $out "# chain position register polarity (position 1 is next to scan_in, names as in the netlist; the"
    puts $out "# polarity is that of the link into the register, and the last line is the link into scan_out)"
    set total 0
    foreach entry $chains {
        lassign $entry chain input output clock links
        set position 0
        foreach link $links {
            lassign $link object inverted
            set name [expr {[string match scan_out* $object] ? $object : [string map {\\ {}} [$object getName]]}]
            puts $out "$chain [incr position] $name [expr {$inverted ? "inverted" : "true"}]"
        }
        incr total [expr {[llength $links] - 1}]
    }
    close $out
    puts "handoff: [llength $chains] chains, $total flops"
}

switch $view {
    slow - typ - fast {
        read_spef $handoff_dir/${top_design}_$view.spef
        set ::clock_tree_built 1

        # Read the functional constraints without driving cells
        # A driving cell on the clock port would be counted into every arc of the model.
        proc set_driving_cell {args} {}
        read_sdc $::env(FLOW_SDC)
        write_timing_model -library_name ${top_design}_$view -cell_name $top_design \
            $handoff_dir/${top_design}_$view.lib
        puts "handoff: Liberty at $view"
    }
    abstract {
        # Write the abstract, the netlist and its scan chains
        write_abstract_lef -bloat_occupied_layers $handoff_dir/$top_design.lef
        write_verilog -remove_cells $filler_cells $handoff_dir/$top_design.v
        write_chains $handoff_dir/${top_design}_scan_chains.txt
        puts "handoff: LEF abstract, netlist and scan chains"
    }
    default {
        # Write the constraints of one mode as the routed layout resolves them
        # The budgets count from the register nearest the mean clock arrival at every corner, which
        # the SDC's budget procedure finds once each corner has its scene and extracted wires. Taken at
        # slow alone, that register lay 13 to 22 ps before the mean at typical and fast, and the input
        # paths there read as much better than at sign-off, which takes the register nearest the mean
        # at each corner. The first reading, before the tree counts as built, only makes the mode.
        read_sdc -mode $view constraints/$view.sdc
        foreach corner $corners {
            define_scene ${view}_$corner -mode $view -liberty [signoff_libraries $corner]
            read_spef -corner ${view}_$corner $handoff_dir/${top_design}_$corner.spef
        }
        set ::clock_tree_built 1
        read_sdc -mode $view constraints/$view.sdc
        set sdc_file $handoff_dir/${top_design}_$view.sdc
        write_sdc -no_timestamp $sdc_file

        # Take the library name off the driving cells
        # With every corner loaded, write_sdc names the slow library on each driving cell, which a
        # session of another corner does not have.
        set in [open $sdc_file]
        set text [read $in]
        close $in
        set out [open $sdc_file w]
        puts -nonewline $out [regsub -all -line {^set_driving_cell -library \S+ } $text {set_driving_cell }]
        close $out
        puts "handoff: constraints of mode $view"
    }
}
