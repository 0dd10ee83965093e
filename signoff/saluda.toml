include = "signoff/saluda.limits.toml"
design = "design.json"

[files]
synth = "build/synth/saluda.v"
def = "build/layout/10_final.def"
gds = "build/gds/saluda.gds"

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

[power]
mode = "func"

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

[[allow]]
what = "unread_input"
names = ["apb_enable", "apb_addr[1]", "apb_addr[0]"]
reason = "the APB slave starts a transfer on apb_sel alone and addresses whole words"
