# Memory BIST mode

set core_period 7.348
set apb_period 20.0
set scan_shift 0
set here [file dirname [info script]]
source [file join $here clocks.tcl]

# Hold the test controls
# Memory BIST runs on the functional clocks through the reset synchronizers.
set_case_analysis 0 [get_ports test_mode]
# Every register takes its functional data input.
set_case_analysis 0 [get_ports scan_en]
# mbist_en changes only while rst_n is asserted, so it is static for the whole test.
set_case_analysis 1 [get_ports mbist_en]

source [file join $here ports.tcl]
source [file join $here crossings.tcl]
