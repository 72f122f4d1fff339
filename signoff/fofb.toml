include = "signoff/fofb.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/fofb/synth.v"
odb = "build/fofb/final.odb"
gds = "build/fofb/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# capture cycle: clk_scan drives both trees, so the FIFO crossings are timed as one clock
[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[timing.clock]]
name = "clk_scan"
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# scan ports in the functional mode are timed against their chain's clock
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# in the test modes every port is timed against clk_scan
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_pct = [0, 40]
output_pct = [0, 40]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in before the power grid and stitched after global placement"
