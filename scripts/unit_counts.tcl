yosys -import
source flow/config.tcl
set rtl $::env(RTL_FILES)
set out $build/unit_counts
file mkdir $out

# as flow/synth.tcl, with every instance kept as a module of its own
set slow_libs [corner_libs slow]
foreach lib $slow_libs { read_liberty -lib -overwrite $lib }

read_slang --keep-hierarchy --top $design -G LANES=$lanes {*}$rtl
hierarchy -check -top $design
synth -top $design -noabc
opt_clean -purge

splitnets
yosys rename -wire t:*DFF*

set lib_args {}
foreach lib $slow_libs { lappend lib_args -liberty $lib }
set dont_use_args {}
foreach cell $synth_dont_use { lappend dont_use_args -dont_use $cell }

dfflibmap -liberty [lindex $slow_libs 0] {*}$dont_use_args
opt
setundef -zero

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

tee -o $out/check.txt check
check -assert -mapped
tee -o $out/stat.txt stat {*}$lib_args

# cells of each module, submodule instances aside
proc count {module selection} {
  set name [string map {\[ \\\[ \] \\\] * \\* ? \\?} $module]
  return [llength [split [string trim [tee -q -s result.string select -list $name/$selection]] \n]]
}

set modules {}
foreach line [lrange [split [string trim [tee -q -s result.string ls]] \n] 1 end] {
  lappend modules [string trim $line]
}

# read_slang names a kept module type$path, the top by its type alone
set fields {logic buffers ties flip_flops macros}
foreach module $modules {
  set cells [expr {[count $module t:sg13g2_*] + [count $module t:RM_IHPSG13_*]}]
  set buffers [count $module t:sg13g2_buf_*]
  set ties [count $module t:sg13g2_tie*]
  set own($module) [list [expr {$cells - $buffers - $ties}] $buffers $ties \
    [count $module t:sg13g2_df*] [count $module t:RM_IHPSG13_*]]
  if {$module eq $design} {
    set path($module) $design
    set type($module) $design
  } else {
    set split [string first \$ $module]
    set type($module) [string range $module 0 [expr {$split - 1}]]
    set path($module) [string range $module [expr {$split + 1}] end]
  }
}

# an instance's totals include every module below it
foreach module $modules {
  set sum($module) {0 0 0 0 0}
  foreach other $modules {
    if {$other eq $module || [string first "$path($module)." $path($other)] == 0} {
      set sum($module) [lmap a $sum($module) b $own($other) {expr {$a + $b}}]
    }
  }
}

set report [open $out/instances.txt w]
puts $report "# instance type own: $fields; with submodules: $fields"
foreach module [lsort -command {apply {{a b} {string compare $::path($a) $::path($b)}}} $modules] {
  puts $report "$path($module) $type($module) $own($module) $sum($module)"
}
close $report

# each type's instances, with the smallest and largest own count
set report [open $out/types.txt w]
puts $report "# type instances, then for each of $fields: per instance (min-max) and in all"
foreach module $modules { lappend members($type($module)) $module }
foreach kind [lsort [array names members]] {
  set line "$kind [llength $members($kind)]"
  for {set i 0} {$i < [llength $fields]} {incr i} {
    set values [lmap module $members($kind) { lindex $own($module) $i }]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set each [expr {$low == $high ? $low : "$low-$high"}]
    lappend line "[lindex $fields $i] $each [tcl::mathop::+ {*}$values]"
  }
  puts $report [join $line "  "]
}
close $report

# units under the top, each with its submodules, and the whole design
set report [open $out/units.txt w]
puts $report "lanes $lanes"
puts $report "# unit: $fields, submodules included"
foreach module $modules {
  if {$module ne $design && [llength [split $path($module) .]] == 2} {
    puts $report "[lindex [split $path($module) .] 1] $sum($module)"
  }
}
puts $report "top_own $own($design)"
puts $report "total $sum($design)"
close $report
