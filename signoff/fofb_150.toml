include = ["signoff/fofb.limits.toml", "signoff/fofb.power.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/fofb/synth.v"
odb = "build/fofb_150/final.odb"
gds = "build/fofb_150/final.gds"

# The 150 MHz grade is a timing ECO on the routed 120 MHz base. The start is
# the base's DEF, written from the same database as its final.odb, because a
# round that touches nothing leaves a final.odb equal to the base's, which the
# check refuses as its own start. Placement is not held, since the legalizer
# may move a resized cell, and each move counts toward the ECO's 4% of
# instances with the added and resized cells.
[frozen]
start = "build/fofb/final.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopVia1"]
reason = "the ECO may size, add and move cells and reroute signal nets on Metal2 to Metal5; macros, pins, the grid's TopMetal1 straps, clock roots and scan order stay put"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { clk_core_period = "6.667" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# capture cycle: clk_scan drives both trees, so the FIFO crossings are timed as one clock
[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# the power workload at the 150 MHz period, since the bench's default is the
# first stepping's
[power]
workload = "test=workload +period_ns=6.667"

# 150 MHz
[[goal]]
figure = "period_ns"
max = 6.667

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
built = "build/fofb_150/pin_order/*.txt"
