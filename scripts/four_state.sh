#!/bin/sh
# four-state simulation of the RTL in Icarus: no control output may be unknown after reset
set -eu
out=build/four_state
mkdir -p "$out"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

iverilog -g2012 -o "$out/sim.vvp" -s four_state_tb \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
  $rtl tests/four_state/four_state_tb.sv

vvp -n "$out/sim.vvp" "$@" | tee "$out/sim.log"
grep -q '^FOUR-STATE PASS' "$out/sim.log"
