# Route the changed nets of the ECO with every other wire held
#
# A scratch session of the ECO stage. It reads the patched layout as DEF, in which the nets whose pins
# changed have no wires, makes every other routed net special with its wires and vias as special
# shapes, so that the router treats them as fixed metal and can't move them, and routes the changed
# nets alone. The ECO stage then takes the new wires of the changed nets into its own database; the
# special copies of the held nets never leave this session.
#
# Inputs (environment): ECO_ROUTE_DEF, the patched DEF; ECO_ROUTE_NETS, the changed nets, one a line;
# ECO_ROUTE_REACH, the reach in microns around each violation left. Outputs: ECO_ROUTE_OUT, the DEF;
# ECO_ROUTE_REPORT, the router's violation report; ECO_ROUTE_NEAR, the held nets at the violations.

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

# Reach around a violation within which held nets are released in the next try, in microns; the
# stage asks for none in its first try, where the violations are those of the new cells under held
# wires, and for some in later tries, where the changed nets need room around them
set near_reach $::env(ECO_ROUTE_REACH)

read_lef $tech_lef
read_lef $cell_lef
foreach {role master} $sram_masters {
    read_lef [kit_view lef sg13g2_sram $master.lef]
}
read_def $::env(ECO_ROUTE_DEF)
set block [ord::get_db_block]

set routed {}
set in [open $::env(ECO_ROUTE_NETS)]
foreach name [split [read $in] "\n"] {
    if {$name ne ""} { dict set routed $name 1 }
}
close $in

# Hold every other wire as special metal
# Each segment and patch becomes a special box on its layer and each via a special via at the same
# origin, so the shapes are the same metal that the held net had.
proc hold_net {net} {
    set wire [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    set count 0
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via ne "NULL"} {
                set box [$via getBBox]
                set x [expr {[$shape xMin] - [$box xMin]}]
                set y [expr {[$shape yMin] - [$box yMin]}]
            } else {
                set via [$shape getVia]
                set box [$via getBBox]
                set x [expr {[$shape xMin] - [$box xMin]}]
                set y [expr {[$shape yMin] - [$box yMin]}]
            }
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr count
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    return $count
}

set held 0
set held_nets {}
set shapes 0
set missing 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $routed $name]} {
        if {[$net getWire] ne "NULL"} { error "eco1_route: changed net $name still has wires" }
        continue
    }
    if {[$net isSpecial]} continue
    if {[$net getWire] eq "NULL"} {
        # A net of one pin, or one that joins by abutment, has no wires to hold
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr missing }
        continue
    }
    incr shapes [hold_net $net]
    lappend held_nets $net
    incr held
}
puts "eco1_route: [dict size $routed] nets to route, $held nets held as $shapes special shapes, $missing unrouted nets of several pins held as they are"

# Route the changed nets
# The global router here sees the held metal as obstructions, so the changed nets' guides take
# detours where the held wires are dense. The stage's own guides, which count the held nets as
# routed wires, kept to the pins but left 2,703 violations that the detailed router could not mend
# inside them, against 524 with these.
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
# The held metal takes capacity that the global router counts coarsely, so its overflow is let stand:
# the detailed router decides, and its violations are counted.
global_route -allow_congestion -congestion_report_file [file rootname $::env(ECO_ROUTE_OUT)]_congestion.rpt
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -or_seed $routing_seed \
    -output_drc $::env(ECO_ROUTE_REPORT) -verbose 1
set violations [detailed_route_num_drvs]
puts "eco1_route: $violations router violations"

# Name the held nets at the violations
# Where the router could not finish, the held nets that a violation names, and those with metal within
# a reach of it, are written to ECO_ROUTE_NEAR, for the stage to release and route in its next try.
set reach [expr {round($near_reach * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set near {}
if {$violations} {
    set boxes {}
    set in [open $::env(ECO_ROUTE_REPORT)]
    foreach line [split [read $in] "\n"] {
        foreach {- name} [regexp -all -inline {net:(\S+)} $line] { dict set near [string map {\\ {}} $name] 1 }
        if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
            set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
            lappend boxes [list [expr {round($x0 * $dbu) - $reach}] [expr {round($y0 * $dbu) - $reach}] \
                [expr {round($x1 * $dbu) + $reach}] [expr {round($y1 * $dbu) + $reach}]]
        }
    }
    close $in
    foreach net [expr {$reach > 0 ? $held_nets : {}}] {
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                foreach box $boxes {
                    lassign $box x0 y0 x1 y1
                    if {[$sbox xMax] >= $x0 && [$sbox xMin] <= $x1 && [$sbox yMax] >= $y0 && [$sbox yMin] <= $y1} {
                        dict set near [$net getName] 1
                        break
                    }
                }
            }
        }
    }
}
set out [open $::env(ECO_ROUTE_NEAR) w]
foreach name [dict keys $near] {
    if {![dict exists $routed $name]} { puts $out $name }
}
close $out

# Write the routed nets
# The special copies of the held nets hold patches that DEF can't carry as special wires, and the
# stage takes only the changed nets from this file, so the copies go before it is written.
foreach net $held_nets {
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
}
write_def $::env(ECO_ROUTE_OUT)
