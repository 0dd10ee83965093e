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
    "_36177_",
    "_36178_",
    "_36180_",
    "_36181_",
    "_36182_",
    "_36183_",
    "_36186_",
    "_36200_",
    "_36202_",
    "_36203_",
    "_36204_",
    "_36205_",
    "_36206_",
    "_36207_",
    "_36209_",
    "_36210_",
    "_36211_",
    "_36212_",
    "_36213_",
    "_36214_",
    "_36216_",
    "_36230_",
    "_36238_",
    "_36241_",
    "_36244_",
    "_36250_",
    "_36251_",
    "_36254_",
    "_36256_",
    "_36271_",
    "_36273_",
    "_36274_",
    "_36275_",
    "_36276_",
    "_36279_",
    "_36280_",
    "_36283_",
    "_36284_",
    "_36285_",
    "_36286_",
    "_36290_",
    "_36291_",
    "_36292_",
    "_36294_",
    "_36296_",
    "_36307_",
    "_36308_",
    "_36309_",
    "_36310_",
    "_36311_",
    "_36312_",
    "_36313_",
    "_36314_",
    "_36315_",
    "_36316_",
    "_36317_",
    "_36321_",
    "_36323_",
    "_36324_",
    "_36325_",
    "_36326_",
    "_36327_",
    "_36355_",
    "_36356_",
    "_36363_",
    "_36364_",
    "_36366_",
    "_36367_",
    "_36368_",
    "_36369_",
    "_36370_",
    "_36371_",
    "_36398_",
    "_36400_",
    "_36401_",
    "_36403_",
    "_36404_",
    "_36405_",
    "_36406_",
    "_36407_",
    "_36408_",
    "_36410_",
    "_36411_",
    "_36412_",
    "_36413_",
    "_36414_",
    "_36415_",
    "_36416_",
    "_36417_",
    "_36418_",
    "_36419_",
    "_36420_",
    "_36421_",
    "_36422_",
    "_36423_",
    "_36424_",
    "_36425_",
    "_36426_",
    "_36427_",
    "_36428_",
    "_36429_",
    "_36430_",
    "_36431_",
    "_36432_",
    "_36433_",
    "_36434_",
    "_36435_",
    "_36436_",
    "_36437_",
    "_36438_",
    "_36439_",
    "_36440_",
    "_68028_",
    "rebuffer10605",
    "rebuffer11",
    "rebuffer16639",
    "rebuffer16665",
    "rebuffer4034",
    "rebuffer6801",
    "rebuffer6804",
    "rebuffer7230",
]
reason = "the 26 LIST_INFO flops are new sinks of the clock tree, and the 121 gates, repair buffers and diodes of the old read path that the patch left dead are removed"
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
