include = ["signoff/fofb.limits.toml", "signoff/fofb.power.toml"]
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

# crossings between clk_core and clk_slow
[[crossing]]
scheme = "synchroniser"
from = ["u_async_fifo.rd_stop", "u_async_fifo.u_rd_peer_stopped.d", "u_async_fifo.g_pointer_sync[*].u_rd_to_wr.d", "u_async_fifo.g_pointer_sync[*].u_wr_to_rd.d"]
reason = "the FIFO's stop flags and Gray pointer bits, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_async_fifo.storage"]
to = ["slow_data"]
reason = "FIFO words, read only at a read pointer that trails the synchronized write pointer"

# resets are synchronized on assertion and release
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n"]
to = ["u_async_fifo.u_rd_run.stage1", "u_async_fifo.u_wr_run.stage1", "u_core_reset_sync.stage1"]
reason = "the core reset pin reaches only the core reset synchronizer and, through the AND with rst_slow_n, the FIFO stop synchronizers"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_slow_n"]
to = ["u_async_fifo.u_rd_run.stage1", "u_async_fifo.u_wr_run.stage1"]
reason = "the slow reset pin reaches only the FIFO stop synchronizers of both domains"

# test mode bypasses the core reset synchronizer, so the pin reaches the registers directly
[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["rst_core_n", "rst_slow_n"]
reason = "test_mode selects the raw core reset pin for every core register; scan patterns hold both reset pins, and the stop synchronizers are ordinary scan flip-flops"

# fields that the beat and word formats leave unused
[[allow]]
what = "unread_input"
names = ["ingress_data[50]", "ingress_data[51]", "ingress_data[52]", "ingress_data[53]", "ingress_data[54]", "ingress_data[55]", "ingress_data[56]", "ingress_data[57]", "ingress_data[58]", "ingress_data[59]", "ingress_data[60]", "ingress_data[61]"]
reason = "bits 61:50 are ignored in every beat format (BPM beats 61:56 and status bits 7:2; configuration beats 61:46), so the ingress reads none of them"

[[allow]]
what = "constant_output"
names = ["slow_data[31]"]
reason = "bit 31 of every slow word is 0 by the word format"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in before the power grid and stitched after global placement"

# pin order of each edge, as committed for the neighbouring blocks
[[rebuilt]]
committed = "doc/pin_order/*.txt"
built = "build/fofb/pin_order/*.txt"
