# Scan flop swap

source [file join [file dirname [info script]] stage.tcl]
open_stage 1_floorplan

# Find the scan enable
set block [ord::get_db_block]
set db [ord::get_db]
set enable_port [$block findBTerm scan_en]
set enable [$enable_port getNet]
if {$enable eq "NULL"} {
    set enable [odb::dbNet_create $block scan_en]
    $enable_port connect $enable
}

# Replace each flop by its scan twin
# The swap is made by database edits before the power grid exists, because the layout tool's own scan
# replacement crashes on this kit once the grid is built. The new flop keeps the name and connections
# of the old one, and its scan input stays open until the chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_flops $master]} continue
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_flops $master]] $name]
    foreach {pin net} $connections {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $enable
    incr swapped
}
puts "scan: $swapped flops replaced by scan flops"

# Keep no plain flop
foreach inst [$block getInsts] {
    if {[dict exists $scan_flops [[$inst getMaster] getName]]} {
        error "flop [$inst getName] was not replaced"
    }
}

close_stage 2_scan_swap
