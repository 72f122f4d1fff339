#!/bin/sh
# four-state simulation of the RTL in Icarus: no control output may be unknown after reset
set -eu
out=build/four_state
mkdir -p "$out"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Icarus reads only part of SystemVerilog, so Yosys elaborates the RTL into
# plain Verilog processes first; no synthesis or optimization is done.
yosys -q -l "$out/elaborate.log" -p "
  read_liberty -lib $cells/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  read_liberty -lib $sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
  read_liberty -lib $sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
  read_liberty -lib $sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib
  read_slang $rtl --top fofb
  hierarchy -top fofb
  proc
  bwmuxmap
  write_verilog -noattr $out/fofb_elaborated.v
"

iverilog -g2012 -o "$out/sim.vvp" -s four_state_tb \
  "$sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$cells/verilog/sg13g2_stdcell.v" "$cells/verilog/sg13g2_udp.v" \
  "$out/fofb_elaborated.v" tests/four_state/four_state_tb.sv

vvp -n "$out/sim.vvp" "$@" | tee "$out/sim.log"
grep -q '^FOUR-STATE PASS' "$out/sim.log"
