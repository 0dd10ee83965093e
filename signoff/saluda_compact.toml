include = "signoff/saluda_compact.limits.toml"
design = "design.json"

[files]
synth = "build/synth/saluda.v"
def = "build/compact/layout/10_final.def"
gds = "build/compact/gds/saluda.gds"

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

[[fault]]
patch = "tests/faults/sram_stuck_bit.patch"
fails = "bench:run/test=mbist"

[[fault]]
patch = "tests/faults/list_info_stale_peak.patch"
fails = "bench:run/test=list_info"

# A fault names a check, and the bench check runs only the design's own bench,
# so the gate watch's faults run its bench through a command.
[[fault]]
patch = "tests/faults/read_last_stuck.patch"
command = "tests/gate_watch/run.sh nominal"
says = "u_ca1.u_read_gate pulsed with no read"

[[fault]]
patch = "tests/faults/best_gate_valid_stuck.patch"
command = "tests/gate_watch/run.sh overrun fullscale"
says = "u_gate_best pulsed with no valid candidate"

[[fault]]
patch = "tests/faults/lane_group_final_pass.patch"
command = "tests/gate_watch/run.sh nominal"
says = "g_group[4].u_gate_lane pulsed in the final pass"

# The SRAM watch reaches inside the design, so it runs in a bench of its own.
[[extra_bench]]
top = "saluda_tb"
files = ["tb/saluda_tb_pkg.sv", "tb/saluda_tb.sv", "tb/sram_watch.sv"]
plusargs = ["+test=mbist +sram_watch", "+test=apb +sram_watch", "+test=nominal +sram_watch", "+test=reset_core +sram_watch"]

# The clock gate watch is bound inside the design as well.
[[extra_bench]]
top = "saluda_tb"
files = ["tb/saluda_tb_pkg.sv", "tb/saluda_tb.sv", "tb/gate_watch.sv"]
plusargs = ["+test=nominal +gate_watch", "+test=mbist +gate_watch", "+test=overrun +gate_watch", "+test=fullscale +gate_watch", "+test=reset_both +gate_watch"]

# The main bench takes at most twelve runs, so two of the interface runs come
# as a bench of their own.
[[extra_bench]]
top = "saluda_tb"
files = ["tb/saluda_tb_pkg.sv", "tb/saluda_tb.sv"]
plusargs = ["+test=apb_reset_table", "+test=track_enable"]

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
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_core_reset.edge_meta"]
modes = ["func", "mbist"]
reason = "the core reset port taken as data by a second two-stage synchronizer, whose copy clears the output ports' registers at a clock edge"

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
