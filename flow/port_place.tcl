# Port register placement

source [file join [file dirname [info script]] port_query.tcl]

# Free spans of every row, less the blockages
# A span is {y orient xlo xhi used}, in database units, used being a sorted list of taken spans.
proc port_free_rows {block} {
    set cuts {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend cuts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set spans {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set pieces [list [list [$box xMin] [$box xMax]]]
        foreach cut $cuts {
            lassign $cut cx0 cy0 cx1 cy1
            if {$cy1 <= [$box yMin] || $cy0 >= [$box yMax]} continue
            set kept {}
            foreach piece $pieces {
                lassign $piece x0 x1
                if {$cx1 <= $x0 || $cx0 >= $x1} { lappend kept $piece; continue }
                if {$cx0 > $x0} { lappend kept [list $x0 $cx0] }
                if {$cx1 < $x1} { lappend kept [list $cx1 $x1] }
            }
            set pieces $kept
        }
        foreach piece $pieces {
            lappend spans [list [$box yMin] [$row getOrient] {*}$piece {}]
        }
    }
    return $spans
}

# Nearest free place in one span for a cell of a given width, or {} where none is left
# The place is the one nearest to the target (tx, ty) in the span. Returns {x cost}; the cost is the
# largest distance from the cell's centre to any of its pins.
proc port_span_place {span width height site tx ty pins} {
    lassign $span y orient xlo xhi used
    set yc [expr {$y + $height / 2.0}]
    set best {}
    set gap_lo $xlo
    foreach taken [concat $used [list [list $xhi $xhi]]] {
        lassign $taken t0 t1
        set gap_hi $t0
        if {$gap_hi - $gap_lo >= $width} {
            set x [expr {round(($tx - $width / 2.0 - $xlo) / $site) * $site + $xlo}]
            set x [expr {max($x, $xlo + int(ceil(($gap_lo - $xlo) / double($site))) * $site)}]
            set x [expr {min($x, $xlo + int(floor(($gap_hi - $width - $xlo) / double($site))) * $site)}]
            if {$x >= $gap_lo && $x + $width <= $gap_hi} {
                set xc [expr {$x + $width / 2.0}]
                set cost 0.0
                foreach pin $pins {
                    set cost [expr {max($cost, abs($xc - [lindex $pin 0]) + abs($yc - [lindex $pin 1]))}]
                }
                if {$best eq "" || $cost < [lindex $best 1]} { set best [list $x $cost] }
            }
        }
        set gap_lo [expr {max($gap_lo, $t1)}]
    }
    return $best
}

# Place each port register where its farthest pin is nearest
# Registers that serve several pins go first, since they have the least room. The cells are set FIRM,
# so that global placement builds the rest around them, and each takes a share of its row's length
# (spacing) so that the port buffers, repeaters and hold cells find room beside it. Returns a list of
# {instance distance}, the distance to the farthest pin.
proc place_port_registers {targets spacing reach} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set site [[lindex [$block getRows] 0] getSpacing]
    set spans [port_free_rows $block]
    set order {}
    dict for {name pins} $targets {
        set xs [lmap pin $pins { lindex $pin 0 }]
        set ys [lmap pin $pins { lindex $pin 1 }]
        set tx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] * $dbu}]
        set ty [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] * $dbu}]
        set points [lmap pin $pins { list [expr {[lindex $pin 0] * $dbu}] [expr {[lindex $pin 1] * $dbu}] }]
        lappend order [list $name $tx $ty [llength $pins] $points]
    }
    set order [lsort -integer -decreasing -index 3 [lsort -real -index 2 [lsort -real -index 1 $order]]]
    set placed {}
    foreach item $order {
        lassign $item name tx ty count points
        set inst [$block findInst $name]
        set master [$inst getMaster]
        set width [$master getWidth]
        set slot [expr {int(ceil($width * $spacing / double($site))) * $site}]
        set best {}
        set index 0
        foreach span $spans {
            set y [lindex $span 0]
            if {abs($y - $ty) <= $reach * $dbu} {
                set found [port_span_place $span $slot [$master getHeight] $site $tx $ty $points]
                if {$found ne "" && ($best eq "" || [lindex $found 1] < [lindex $best 1])} {
                    set best [list {*}$found $index]
                }
            }
            incr index
        }
        if {$best eq ""} { error "no free place within $reach um for port register $name" }
        lassign $best x cost index
        set span [lindex $spans $index]
        set used [lsort -integer -index 0 [concat [lindex $span 4] [list [list $x [expr {$x + $slot}]]]]]
        lset spans $index 4 $used
        $inst setOrient [lindex $span 1]
        $inst setLocation [expr {$x + ($slot - $width) / $site / 2 * $site}] [lindex $span 0]
        $inst setPlacementStatus FIRM
        lappend placed [list $inst [expr {$cost / double($dbu)}]]
    }
    return $placed
}
