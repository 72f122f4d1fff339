source flow/config.tcl
set odb [expr {[info exists ::env(CASE_ODB)] ? $::env(CASE_ODB) : "$build/cts.odb"}]
read_db $odb
set block [ord::get_db_block]

# one memory clocked from the first buffered net below a clock gate
set gate NULL
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} { set gate $inst; break }
}
if {$gate eq "NULL"} { error "no clock gate in $odb" }
set net [[$gate findITerm GCLK] getNet]
foreach iterm [$net getITerms] {
  if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
    set below [[[$iterm getInst] findITerm X] getNet]
    if {$below ne "NULL"} { set net $below; break }
  }
}

# or, as the second case, from the slow clock's root
if {[info exists ::env(CASE_KIND)] && $::env(CASE_KIND) eq "slow"} {
  set gate [$block findInst $slow_clock_mux]
  set net [[$gate findITerm X] getNet]
}

set memory NULL
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { set memory $inst; break }
}
if {$memory eq "NULL"} { error "no memory in $odb" }
set pin [$memory findITerm A_CLK]
$pin disconnect
$pin connect $net
puts "[$memory getName] A_CLK moved to [$net getName], below [$gate getName]"

set copy [expr {[info exists ::env(CASE_COPY)] ? $::env(CASE_COPY) : "$build/cases/memory_clock_below_gate.odb"}]
file mkdir [file dirname $copy]
write_db $copy
