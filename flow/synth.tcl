yosys -import
source flow/config.tcl
set rtl $::env(RTL_FILES)
set out [expr {[info exists ::env(SYNTH_OUT)] ? $::env(SYNTH_OUT) : $build}]
file mkdir $out

# cells and macros as black boxes
set slow_libs [corner_libs slow]
foreach lib $slow_libs { read_liberty -lib -overwrite $lib }

read_slang --top $design -G LANES=$lanes {*}$rtl
hierarchy -check -top $design
synth -flatten -top $design -noabc
opt_clean -purge

# Registers are named after their outputs, bit by bit, so that the netlist
# can be compared with the RTL register by register.
splitnets
yosys rename -wire t:*DFF*

set lib_args {}
foreach lib $slow_libs { lappend lib_args -liberty $lib }
set dont_use_args {}
foreach cell $synth_dont_use { lappend dont_use_args -dont_use $cell }

dfflibmap -liberty [lindex $slow_libs 0] {*}$dont_use_args
opt
setundef -zero

# The delay-oriented map that ORFS selects with ABC_AREA = 1.
set script [open $out/abc.script w]
puts $script [join {strash dch {map -B 0.9} topo {stime -c} {buffer -c} {upsize -c} {dnsize -c}} \n]
close $script
set constr [open $out/abc.constr w]
puts $constr "set_driving_cell sg13g2_buf_4\nset_load 10.0"
close $constr
abc -script $out/abc.script -constr $out/abc.constr -D [expr {round(min($clk_core_period, $synth_delay_target) * 1000)}] \
  {*}$lib_args {*}$dont_use_args

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
opt_clean -purge

tee -o $out/synth_check.txt check
check -assert -mapped
tee -o $out/synth_stat.txt stat {*}$lib_args

# cell counts
proc count {selection} {
  return [llength [split [string trim [tee -q -s result.string select -list $::design/$selection]] \n]]
}
set all [count t:*]
set buffers [count t:sg13g2_buf_*]
set ties [count t:sg13g2_tie*]
set flops [count t:sg13g2_df*]
set macros [count t:RM_IHPSG13_*]
set report [open $out/synth_cells.txt w]
puts $report "lanes $lanes"
puts $report "synth_cells $all"
puts $report "logic_cells [expr {$all - $buffers - $ties}]"
puts $report "buffers $buffers"
puts $report "ties $ties"
puts $report "flip_flops $flops"
puts $report "macros $macros"
close $report

write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
