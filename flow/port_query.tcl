# Port registers
# The registers that a signal port reaches, or that drive it, through combinational cells alone. The
# placement stage puts them by their pins, and the port-register measure reports their distance to the
# pin. A register is a cell that the timer counts as one (flops and latches) or a macro; the walk stops
# there, at any pin of it, and goes through every other cell.

# Masters of the timer's registers, once a design is linked, and the kit's integrated clock gates,
# whose enable latch holds state too
proc port_register_masters {} {
    set masters {}
    foreach inst [all_registers -cells] {
        dict set masters [get_property $inst ref_name] 1
    }
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[string match *lgcp* [$master getName]]} { dict set masters [$master getName] 1 }
        }
    }
    return $masters
}

proc port_is_register {inst masters} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [dict exists $masters [$master getName]]}
}

# Registers that an input port reaches: a list of {instance pin} pairs, the pin being the register's
# input that the walk arrived at
proc port_fanout_registers {bterm names} {
    set found {}
    set seen {}
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[port_is_register $inst $names]} {
                lappend found [list $inst [[$iterm getMTerm] getName]]
                continue
            }
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
            }
        }
    }
    return $found
}

# Registers that drive an output port: a list of {instance pin} pairs, the pin being the register's
# output
proc port_fanin_registers {bterm names} {
    set found {}
    set seen {}
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[port_is_register $inst $names]} {
                lappend found [list $inst [[$iterm getMTerm] getName]]
                continue
            }
            foreach in [$inst getITerms] {
                if {[$in isInputSignal] && [$in getNet] ne "NULL"} { lappend nets [$in getNet] }
            }
        }
    }
    return $found
}

# Signal ports with their registers: a dict from port name to {direction registers}
proc port_registers {} {
    set names [port_register_masters]
    set ports {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {[$bterm getIoType] eq "INPUT"} {
            dict set ports [$bterm getName] [list input [port_fanout_registers $bterm $names]]
        } else {
            dict set ports [$bterm getName] [list output [port_fanin_registers $bterm $names]]
        }
    }
    return $ports
}

# Centre of a port's pin in microns
proc port_pin_centre {bterm} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    error "port [$bterm getName] has no pin"
}

# Centre of a cell in microns
proc port_cell_centre {inst} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
