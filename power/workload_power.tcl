# Workload power by window

source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $::env(THREADS)

# Read the routed block at the typical corner
read_lef $tech_lef
read_lef $cell_lef
foreach {role master} $sram_masters {
    read_lef [kit_view lef sg13g2_sram $master.lef]
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach {role master} $sram_masters {
    read_liberty $kit/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
}
read_def $::env(POWER_DEF)

# Propagate the clocks through the built tree
# The constraints keep a clock ideal until the tree is built, and an ideal clock gives every pin of its network
# a slew of 0 ns, which the power tables then extrapolate to.
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
puts "power: [llength [get_cells *]] instances, [llength [get_nets *]] nets"

# Extract the routed wires with the kit's rules
# Power sees the extracted wires only once they are read back from the SPEF.
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $::env(POWER_SPEF)
read_spef $::env(POWER_SPEF)

# Report each window from its dump
set windows [open $::env(POWER_WINDOWS)]
while {[gets $windows line] >= 0} {
    if {[string trim $line] eq ""} continue
    lassign $line label dump begin end
    puts "power: $label from $dump, $begin to $end ps"
    read_vcd -scope saluda_tb/dut -begin_time $begin -end_time $end $dump
    report_power -digits 4 > $::env(POWER_OUT)/$label.rpt
    report_power -digits 6 -format json > $::env(POWER_OUT)/$label.json
    report_activity_annotation > $::env(POWER_OUT)/$label.annotation
    if {[info exists ::env(POWER_INSTANCES)] && $::env(POWER_INSTANCES)} {
        report_power -instances [get_cells *] -digits 6 -format json > $::env(POWER_OUT)/$label.instances.json
    }
    puts "power: $label written to $::env(POWER_OUT)/$label.rpt"
}
close $windows
