#!/usr/bin/env bash
# usage: scripts/scan_shift.sh [NETLIST]    (default $BUILD/final.v, database SCAN_ODB or $BUILD/final.odb)
set -euo pipefail

build=${BUILD:-build/fofb}
netlist=${1:-$build/final.v}
odb=${SCAN_ODB:-$build/final.odb}
threads=${NUM_THREADS:-4}
work=$build/scan_shift/$(basename "$netlist" .v)
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib

for file in "$netlist" "$odb"; do
  if [ ! -f "$file" ]; then echo "SCAN FAIL: no $file"; exit 1; fi
done
rm -rf "$work"
mkdir -p "$work"

# chain order from the database
cat > "$work/chains.tcl" <<'EOF'
read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

# scan inputs and scan_out ports reached from a net through repair buffers
proc next_stages {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        set output [$inst findITerm X]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found [list port $bterm] }
    }
  }
  return $found
}

set flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} { incr flops }
}

set lengths {}
set checks {}
for {set chain 0} {$chain < 9} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set stages [next_stages $net]
  set position 0
  while 1 {
    if {[llength $stages] != 1} { error "chain $chain, position $position: [llength $stages] next stages" }
    lassign [lindex $stages 0] kind stage
    if {$kind eq "port"} {
      if {[$stage getName] ne "scan_out\[$chain\]"} { error "chain $chain ends on [$stage getName]" }
      break
    }
    set name [string map {\\ {}} [$stage getName]]
    lappend checks "    check($chain, $position, dut.\\$name .Q, \"$name\");"
    incr position
    if {$position > $flops} { error "chain $chain loops" }
    set stages [next_stages [[$stage findITerm Q] getNet]]
  }
  if {$position == 0} { error "chain $chain is empty" }
  lappend lengths $position
}
if {[tcl::mathop::+ {*}$lengths] != $flops} {
  error "the chains hold [tcl::mathop::+ {*}$lengths] of $flops scan flip-flops"
}

set file [open $::env(SCAN_WORK)/chains.svh w]
puts $file "localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $file "localparam int LONGEST = [tcl::mathfunc::max {*}$lengths];"
puts $file "localparam int FLOPS = $flops;"
puts $file "function automatic void check_order();"
puts $file [join $checks \n]
puts $file "endfunction"
close $file
puts "chains: $lengths"
EOF
SCAN_ODB=$odb SCAN_WORK=$work openroad -threads 1 -exit -no_init -no_splash "$work/chains.tcl" > "$work/chains.log" 2>&1 \
  || { tail -n 20 "$work/chains.log"; echo "SCAN FAIL: chains not traced"; exit 1; }
grep "^chains:" "$work/chains.log"

# cell models from Liberty, memories as empty shells
yosys -q -p "read_liberty -ignore_miss_func $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib; write_verilog -noattr $work/cells.v"
yosys -q -p "read_liberty -lib $sram/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
  $sram/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib $sram/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib; \
  write_verilog -noattr -blackboxes $work/memories.v"

# The netlist's evaluation is split into many small files, so that the C++
# compiler runs on every thread; the simulation itself takes well under a second.
verilator --binary --timing -j "$threads" --top-module scan_shift_tb -Wno-fatal -Wno-lint -Wno-style \
  --x-assign 0 --x-initial 0 -O1 --output-split 5000 --output-split-cfuncs 500 \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" --Mdir "$work/obj" -I"$work" \
  tests/scan/scan_shift_tb.sv tests/scan/sg13g2_slgcp_1.sv "$work/cells.v" "$work/memories.v" "$netlist" \
  > "$work/verilator.log" 2>&1 || { tail -n 30 "$work/verilator.log"; echo "SCAN FAIL: build"; exit 1; }

"$work/obj/Vscan_shift_tb" | tee "$work/run.log"
grep -q "^SCAN PASS" "$work/run.log"
