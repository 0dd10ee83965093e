# Scan shift mode

# The tester drives both clocks at 25 MHz
set core_period 40.0
set apb_period 40.0
set scan_shift 1
set here [file dirname [info script]]
source [file join $here clocks.tcl]

# Hold the test controls
# Shift puts the tester in charge of resets through the reset synchronizer bypass.
set_case_analysis 1 [get_ports test_mode]
# Shift selects the scan data input of every register.
set_case_analysis 1 [get_ports scan_en]
# The tester keeps memory BIST off while it shifts.
set_case_analysis 0 [get_ports mbist_en]

source [file join $here ports.tcl]
source [file join $here crossings.tcl]
