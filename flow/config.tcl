set design fofb
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/fofb"}]
set threads [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 4}]

# kit
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set macro_names {
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
}

# Memory views come from the kit's SRAM folder. The flow platform's copies of
# the 512x64 and 256x64 Liberty give the outputs a max_capacitance of 6.4e-14
# pF, which stops repair_design.
proc macro_view {name kind {corner ""}} {
  set file [expr {$kind eq "lef" ? "$::sram_dir/lef/$name.lef" : "$::sram_dir/lib/${name}_$corner.lib"}]
  if {![file exists $file]} { error "no view $file" }
  return $file
}

set macro_lefs {}
foreach name $macro_names { lappend macro_lefs [macro_view $name lef] }

# corners: name, cell Liberty, macro Liberty corner
set corners {
  slow sg13g2_stdcell_slow_1p08V_125C.lib slow_1p08V_125C
  fast sg13g2_stdcell_fast_1p32V_m40C.lib fast_1p32V_m55C
}
proc corner_libs {corner} {
  foreach {name cells macros} $::corners {
    if {$name ne $corner} continue
    set libs [list $::platform/lib/$cells]
    foreach macro $::macro_names { lappend libs [macro_view $macro lib $macros] }
    return $libs
  }
  error "unknown corner $corner"
}

# synthesis
set lanes [expr {[info exists ::env(LANES)] ? $::env(LANES) : 2}]
set clk_core_period [expr {[info exists ::env(CLK_CORE_PERIOD)] ? $::env(CLK_CORE_PERIOD) : 8.333}]

# ABC maps the logic for 7.0 ns, ahead of the base's period, so that the
# repair to 6.667 ns after placement has little left to do.
set synth_delay_target 7.0
set dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set synth_dont_use [concat $dont_use {
  sg13g2_sdf* sg13g2_dlygate* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}]
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}

# floorplan
# The outline was recomputed at RTL freeze so that the placed design fills 52%
# of the core, 3.5 times as long as tall.
set die_width [expr {[info exists ::env(DIE_WIDTH)] ? double($::env(DIE_WIDTH)) : 3980.0}]
set die_height [expr {[info exists ::env(DIE_HEIGHT)] ? double($::env(DIE_HEIGHT)) : 1137.0}]
set core_margin 20.0
set site CoreSite
set ingress_channel 150.0
set egress_channel 100.0
set golden_drop 80.0
set clock_muxes {u_core_clock_mux.u_cell u_slow_clock_mux.u_cell}
set macro_halo 10.0
set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3
set signal_layers Metal1-Metal5
set route_layers Metal2-Metal5

# Standard cells and macros fill this share of the core on the placed
# database, scan flip-flops in and before the clock tree.
set utilization_target 52.0
set utilization_tolerance 1.0

# scan
set core_chains 8
set slow_chains 1

# placement
set place_density 0.60
# Setup is repaired up to the 150 MHz period rather than the base's, after
# placement, the tree and global routing and once routed, so that the 6.667
# ns ECO finds little left to do. Repaired to 7.0 ns, the placed design left
# two endpoints short of 6.667 ns (worst -0.187 ns, make target-report).
# Memory read paths cannot reach it and are left as they are.
set repair_target 6.667
set setup_margin [expr {[info exists ::env(SETUP_MARGIN)] ? $::env(SETUP_MARGIN) : $clk_core_period - $repair_target}]
set hold_margin 0.03

# reset distribution (flow/reset_tree.tcl): nets with at least this many
# reset pins get a tree of their own after global placement, eight loads a
# buffer as Liberty's fanout limit allows, buf_4 at the leaves, buf_8 above,
# buf_16 from the third level up
set reset_tree_min_sinks 64
set reset_tree_fanout 8
set reset_tree_cells {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# clock tree
# The trunk and branches are routed at twice the width and spacing. They are
# estimated with Metal5's resistance and the extracted capacitance (global
# route), and repeated at most every 1,000 um, where the far end of a span
# sees about 0.2 ns of slew at the slow corner with a buf_16 driver (flow
# manual, Clock tree).
set clock_trunk_layers {Metal2 Metal3 Metal4 Metal5}
set clock_wire_resistance 6.84e-04
set clock_repeater_spacing 1000.0
set clock_trunk_cell sg13g2_buf_16
set clock_branch_levels 4
set clock_slow_trunk_offset 20.0
set clock_tap_cell sg13g2_buf_16
set clock_memory_level 2
set clock_memory_cell sg13g2_buf_16
set clock_memory_lead_period 6.667
set clock_memory_lead_allowance 0.05
set clock_capture_cell sg13g2_buf_8
# a gate may hang this many branch levels above the taps
set clock_gate_levels_up 3
# Liberty's fanout limit of 8 binds the clock nets too, leaves included.
set cts_cluster_size 8
# The local trees below gates and taps have leaves up to 60 um across and
# buffers up to 150 um apart. Leaves up to 100 um and buffers 400 um apart
# gave 2,480 tree cells against 2,930 and 0.707 ns of spread against 0.786 on
# estimated wires, but the tree builder's first buffers then drove 16 to 32
# loads against the limit of 8.
set cts_cluster_diameter 60
set cts_buffer_distance 150
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer sg13g2_buf_8
# A leaf drives at most eight clock pins, which buf_4 manages, but left to
# choose the tool put buf_8 on every leaf. With buf_2 leaves or buf_4 within
# the tree, the tree missed its skew or insertion target.
set cts_tree_buffer sg13g2_buf_8
set cts_leaf_buffer sg13g2_buf_4
set cts_hold_margin 0.05
# trim of the tree's spread, to 0.62 ns at the slow corner on estimated wires
set clock_trim_slew 0.3
set clock_trim_driver sg13g2_buf_16
set clock_trim_window 0.62
set clock_trim_rounds 2
set clock_trim_cell sg13g2_buf_2
set cts_memory_levels 2
# latest memory clock at the slow corner on estimated wires after the tree
set cts_memory_latest 3.80
# register clock pins slower than this at the slow corner on estimated wires
# get a buffer of their own (150 ps at the typical corner is the limit)
set clock_pin_slew 0.18
set slow_clock_mux u_slow_clock_mux.u_cell
set clock_delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1}
set clock_balance_target *
set test_hold_margin 0.1
set crossing_synchronizers {u_async_fifo.*_to_*.stage1* u_async_fifo.*_peer_stopped.stage1*}
set crossing_synchronizer_count 10
set synchronizer_delay_cell sg13g2_dlygate4sd3_1
# Tree targets at every corner, over all registers of a clock. In the test
# modes clk_scan reaches both trees, so their bound is the port-register one.
set clock_skew_max {func 0.8 shift 1.2 capture 1.2}
set clock_insertion_max 5.0

# global route
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
# Memory data hold read 0.07 ns worse once extracted than on the global
# routes, and repair_design judged slew and load on the same estimate.
set groute_hold_margin 0.12
# The platform's estimate gives Metal5 0.086 fF/um, and extraction of the
# routed block reads 0.172 (make wire-capacitance), so long nets on
# Metal5 were repaired against half their load. Metal2 to Metal4 read 0.12 to
# 0.13 fF/um against an estimate of 0.17, which errs on the safe side.
set metal5_capacitance 1.72e-04
set groute_slew_margin 20
set groute_cap_margin 40
set antenna_diode sg13g2_antennanp
set antenna_iterations 5
set antenna_ratio_margin 30
set antenna_rounds 3

# post-route repair
# The sign-off extraction at the slow corner reads about 12% more load than
# the flow's nominal one (336 fF for 300 on one net), so slew and load are
# repaired with 20% in hand.
set postroute_slew_margin 20
set postroute_cap_margin 20
# Sign-off read one scan path 0.01 ns short of hold where the flow saw it met.
set postroute_hold_margin 0.03
# Hold in the test modes is repaired at the test hold stage on estimated
# wires, and the routed trees moved slow_data 0.33 ns against the register
# that its port budget counts from (-0.035 ns in sign-off). After routing,
# each output port below this margin in a test mode takes a delay cell.
set postroute_test_hold_margin 0.1
set postroute_test_hold_cell sg13g2_dlygate4sd1_1

# The chip's TopMetal2 straps, as the integration notes give them, from the
# block's lower edge.
set chip_strap_pitch 100.0
set chip_strap_offset_vdd 25.0
set chip_strap_offset_vss 75.0

# final
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
