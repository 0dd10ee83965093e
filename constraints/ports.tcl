# Port budgets by interface

# Drive and load every port
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Budget of one port in this mode
# In scan shift every port takes a quarter of the 40 ns cycle each way, which leaves the tester its
# own skew and the chain ends room for a buffer to the south edge.
proc budget {functional period} {
    if {[uplevel 1 {set scan_shift}]} { return [expr {0.25 * $period}] }
    return $functional
}
proc constrain_inputs {reference delay ports} {
    set_input_delay {*}$reference -max $delay $ports
    set_input_delay {*}$reference -min 0.0 $ports
}
proc constrain_outputs {reference delay ports} {
    set_output_delay {*}$reference -max $delay $ports
    set_output_delay {*}$reference -min 0.0 $ports
}

# Samples from the front end
constrain_inputs $core [budget 2.6 $core_period] [get_ports {smp_i* smp_q* smp_valid}]

# Tap link to the equalizer
constrain_inputs $core [budget 3.3 $core_period] [get_ports tap_ready]
constrain_outputs $core [budget 3.3 $core_period] [get_ports {tap_data* tap_valid tap_last}]

# Soft-decision pass-through
constrain_inputs $core [budget 4.0 $core_period] [get_ports sd_in*]
constrain_outputs $core [budget 3.7 $core_period] [get_ports sd_out*]

# APB and interrupt
constrain_inputs $apb [budget 8.0 $apb_period] [get_ports {apb_sel apb_enable apb_write apb_addr* apb_wdata*}]
constrain_outputs $apb [budget 8.0 $apb_period] [get_ports {apb_rdata* apb_ready apb_slverr irq}]

# Memory BIST status
# The test controller samples these on clk, so they get the pass-through output budget.
constrain_outputs $core [budget 3.7 $core_period] [get_ports {mbist_done mbist_fail}]

# Scan chains
# The last chain holds the pclk registers and the others the clk registers. Outside shift the chain
# ends still pass through the functional registers, so their ports keep a quarter of the clock period.
set chains [llength [get_ports scan_in*]]
for {set chain 0} {$chain < $chains} {incr chain} {
    if {$chain == $chains - 1} {
        set reference $apb
        set period $apb_period
    } else {
        set reference $core
        set period $core_period
    }
    constrain_inputs $reference [expr {0.25 * $period}] [get_ports "scan_in\[$chain\]"]
    constrain_outputs $reference [expr {0.25 * $period}] [get_ports "scan_out\[$chain\]"]
}
