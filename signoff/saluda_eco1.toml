include = "signoff/saluda_eco1.limits.toml"
design = "eco/design_eco1.json"

# The patched copy's netlist, so that equivalence proves the ECO against it
[files]
synth = "build/eco1/synth/saluda.v"
def = "build/eco1/layout/10_final.def"
gds = "build/eco1/gds/saluda.gds"

# Targets of the ECO, from the size of the patch
# The patch copies 272 gates and 26 new flops from the patched netlist, and the stage adds 8 buffers
# for the new flops' reset and scan enable: 306 cells. Repair may add as many again, since the new read
# path spans the spread configuration registers. The patch leaves 112 gates of the frozen netlist
# dead; the database may hold repair buffers and diodes on them too, half as many again. Each new cell
# drives a new net, and about as many nets of the frozen design gain or lose a pin, so three nets a
# patch cell are rerouted at most. No cell of the frozen design moves.
# The targets stay as they were set then. The patch has since kept the frozen read-back cones of the 27
# changed registers and widens them with 36 gates (flow/eco1_merge.py), in place of copying their new
# cones: 26 flops, 100 gates and 8 buffers, and no gate left dead.
[[goal]]
figure = "cells_added"
max = 612

[[goal]]
figure = "cells_removed"
max = 168

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 918

# The routed, timing-ECO'd database of release 1.0
[frozen]
start = "build/layout/10_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# begin of the exceptions written by flow/eco1_except.py from the ECO stage; do not edit by hand
except = [
    "u_config_regs.info_detected$_DFFE_PP0P_*",
    "u_config_regs.info_peak*",
    "u_config_regs.info_taps*",
]
reason = "the 26 LIST_INFO flops are new sinks of the clock tree, and the patch removes no cell"
# end of the exceptions

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Power window: the pursuit of frame 2 of +test=peak, the phase of highest
# sustained power, measured by tests/peak/run_window.sh at commit 20c4786
# (cycles 89,636 to 90,840 from the release of rst_n at 151.9 ns).
[power]
mode = "func"
from_ns = 658800.0
to_ns = 667600.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Test ports
# Scan data gets a quarter of its chain clock's period; in shift every port does.
[[timing.port]]
name = "scan_*"
input_pct = [0, 25]
output_pct = [0, 25]

[[timing.port]]
name = "mbist_done"
modes = ["func", "mbist"]
output_ns = [0.0, 3.7]

[[timing.port]]
name = "mbist_fail"
modes = ["func", "mbist"]
output_ns = [0.0, 3.7]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 25]
output_pct = [0, 25]

# The bench reads the patched copy, which make eco1-src writes again after a fault is planted.
[[fault]]
patch = "tests/faults/sram_stuck_bit.patch"
build = "make eco1-src"
fails = "bench:run/test=mbist"

[[fault]]
patch = "tests/faults/eco1_list_info.patch"
build = "make eco1-src"
fails = "bench:run/test=list_info"

# The SRAM watch reaches inside the design, so it runs in a bench of its own.
[[extra_bench]]
top = "saluda_tb"
files = ["build/eco1/src/tb/saluda_tb_pkg.sv", "build/eco1/src/tb/saluda_tb.sv", "build/eco1/src/tb/sram_watch.sv"]
plusargs = ["+test=mbist +sram_watch", "+test=apb +sram_watch", "+test=nominal +sram_watch", "+test=reset_core +sram_watch"]

[[allow]]
what = "unread_input"
names = ["apb_enable", "apb_addr[1]", "apb_addr[0]"]
reason = "the APB slave starts a transfer on apb_sel alone and addresses whole words"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_handshake.req_toggle", "u_cdc_handshake.ack_toggle"]
stages = 3
reason = "request and acknowledge toggles of the APB handshake; three stages, so that the other domain's synchronized reset clears the edge detector first"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_regs.irq_core"]
reason = "interrupt level carried into the pclk domain"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.meta", "u_core_reset.released"]
modes = ["func", "mbist"]
reason = "the core reset port, asserted asynchronously and released through its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.meta", "u_apb_reset.released"]
modes = ["func", "mbist"]
reason = "the APB reset port, asserted asynchronously and released through its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_apb_reset.released", "u_core_reset.released"]
reason = "each domain's synchronized reset, seen by the other domain through a two-stage synchronizer that clears its half of the handshake"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_handshake.hold_write", "u_cdc_handshake.hold_addr", "u_cdc_handshake.hold_wdata"]
to = ["u_cdc_handshake.cmd_write", "u_cdc_handshake.cmd_addr", "u_cdc_handshake.cmd_wdata"]
reason = "request payload held in pclk while the request toggle passes its synchronizer; the core copies it only on the synchronized toggle's edge"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_handshake.hold_rdata", "u_cdc_handshake.hold_slverr"]
to = ["u_apb_slave.apb_rdata", "u_apb_slave.apb_slverr"]
reason = "answer held in clk while the acknowledge toggle passes its synchronizer; the APB slave takes it only on the synchronized toggle's edge"
