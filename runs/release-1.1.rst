Release 1.1, first route
------------------------

Release 1.1 recovers area and power from release 1.0 (commit 84970f6) with
the function, ports, pin positions, memories, constraints and targets kept.
The bench and the model are locked. This record covers the first route of
the 1.1 RTL on the recomputed outline, at commit acfef9a on 8 threads. Both
levels were routed, but neither is signed off yet: the sign-off runs below
were partial (``--only``), and they show the misses listed at the end.

RTL
~~~

The RTL was changed in two commits, each with its reason in the commit
message. The first rebuilds the arithmetic (design review finding 14): each
``pipelined_multiplier`` is one radix-4 Booth tree registered in carry-save
form with the addend still taken in the second cycle, the lane multiplier is
Booth too, and the compensator planes' 37-bit adders are Brent-Kung. The
second adds clock gating by activity with findings 11 to 13 built in: 143
gates, memory pin registers open in reset and in the cycle after each access,
the compensator control open in a pass and while a history request is in
flight, and enables registered beside their gates where the condition is
known a cycle ahead.

``make compare-arithmetic`` compares each rebuilt unit with its 1.0 copy
cycle by cycle: 408,336 cycles of the multiplier with both parameter sets,
408,064 of the lane multiplier and 400,374 of the adder, no mismatch. Broken
copies fail it with 403,315, 402,986 and 347,946 mismatches. Yosys ``sat``
proved the new adder equal to a + b + carry_in at 37 bits. The multipliers
have no proof: ABC's ``iprove`` ran out of time on both (1,080 s and 900 s).

The locked bench passes all eight runs on the new RTL, loop 149 cycles and
engine 2,560 x 2 vector cycles as at 1.0 (``signoff run --only
lock,design,bench,coverage,mutants``)::

    PASS  bench        13 of 13 items passed, 118 s
    PASS  coverage     3 of 3 items passed, 124 s
    PASS  mutants      2 of 2 items passed, 410 s

Coverage is 99.8% of lines and 99.1% of branches, as at 1.0. Mutants are 26
of 30 over all modules (28 at 1.0, bar 85%) and 19 of 20 in control (18 at
1.0, bar 70%). The survivors 13, 14, 23, 33 and 108 are listed in
``tb/pending`` with their reasons. Survivor 23, an inverted Booth select in
the lane multiplier, fails ``make compare-arithmetic`` with 77,865 mismatches
when applied to a copy of the unit.

Outline
~~~~~~~

Placed on the 1.0 outline, the new netlist filled 48.8% of the core
(2,243,959 um2 of cells and macros). The outline was recomputed for 52% at
3.5:1, as at 1.0, to 3,980 x 1,137 um. Placed on it the design fills 52.1%
(``make check-floorplan``), with no endpoint over the 7.0 ns target. Every pin
keeps its committed position (``flow/pins.tcl`` stops on a pin outside its
channel, which a trial outline of 3,700 x 1,128 um did on four ingress pins).

Clock tree
~~~~~~~~~~

The first tree on the new netlist had two faults, both seen on the post-tree
database. The memory taps took the nearest free-running leaf when a capture
lay behind a gate, which put bank 3 on the slow tree and clocked bank 0 0.49
ns after its capture (setup +0.207 ns). The taps now climb past the gate, and
``make check-memory-clocks`` also requires the ``clk_core`` tree. The spread
over the ``clk_core`` registers was 0.893 ns at the slow corner on estimated
wires, against 0.8 ns, with the small gated subtrees late and the registers
sharing nets with the gates' clock pins early. Setting the leaf buffer back
to buf_8 (0.835 ns), buffers 100 um apart (0.925 ns) and the tree builder's
``-no_insertion_delay`` (1.641 ns) did not cure it, and ``-balance_levels`` is
obsolete in this build. A trim after the memory taps now upsizes four drivers
with slow edges and moves the earliest registers behind buffers of their own::

    clock trim: 4 drivers upsized, clk_core registers 4.126 to 4.922 ns
    clock trim round 0: 63 nets, clk_core registers 4.275 to 4.922 ns
    clock trim round 1: 6 nets, clk_core registers 4.305 to 4.922 ns

On the second route's base (below) ``make clock-report`` passes in every mode
and corner: at the slow corner ``clk_core`` spreads 0.638 ns over its
registers with insertion delays of 3.70 to 4.34 ns, each memory is clocked
0.61 to 0.80 ns ahead of its capture, and ``clk_scan`` spreads 0.863 ns in
shift and capture (bound 1.2 ns). ``make check-memory-clocks`` passes on the
post-tree and routed databases, and ``make gate-enables`` on the post-tree
one (144 gates, worst enable slack +1.092 ns at 8.0 ns).

First sign-off timing and its fixes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A partial sign-off run on the first routed base found three faults, fixed in
commit acfef9a. The tree trim gave its buffers and nets the same prefix, so
31 names were both a cell and a wire, which sign-off's synthesis refused
(``Cannot add cell `\clock_trim25240' because a signal with the same name was
already created``), and power, IR and parasitics failed. The trim buffers sat
at their driver, and 13 clock pins saw 302 ps of slew against 150. The slow
tree was balanced to the FIFO's core-side registers, which now arrive about
0.6 ns before the mean over all registers, and ``slow_data`` missed output
hold in shift and capture by 0.10 ns. A scan path missed hold by 0.010 ns.

Second route
~~~~~~~~~~~~

The base was rebuilt from synthesis with the fixes. Stage results::

    global route   overflow 0, WNS +1.334 ns, hold +0.118 ns
    detailed route 0 violations, 0 antenna nets, 1,379 s
    post-route     27 cells added
    final          WNS +0.569 ns, hold +0.024 ns, 54.7% of the core

The 125 MHz ECO round then added 11 cells (2 buffers on a load repair, 9
hold delay cells) and left setup at -0.383 ns at 8.0 ns in the flow's own
timing. Partial sign-off runs (``--only
parasitics,power,ir,slack,clocks,electrical``) on both levels gave::

    fofb      power_mw=24.755 setup_slack_ns=0.13111 hold_slack_ns=-0.034861 ir_drop_pct=0.055
    fofb_125  recovery/func/slow: -0.79963 ns, reset synchronizer to u_matrix_engine.g_group[0].u_group.accumulator[461]/RESET_B
              setup/func/slow: -0.58262 ns, reset synchronizer to g_add[0].u_base_gate GATE

Before and after
~~~~~~~~~~~~~~~~

Release 1.0 figures are from its clean rebuild (``runs/release-1.1-before.txt``,
``make release-tables``), 1.1 figures from the second route and its partial
sign-off runs (``runs/release-1.1-after.txt``).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1, second route
   * - power at 120 MHz, sign-off, workload
     - 53.7 mW
     - 24.8 mW
   * - of which flip-flops, clock tree, other logic, memories
     - 29.0, 19.1, 4.6, 1.0 mW
     - 10.7, 9.2, 4.3, 0.6 mW
   * - power at 125 MHz, sign-off, workload
     - 56.0 mW
     - 25.8 mW
   * - insertion delay, ``clk_core`` registers, slow corner, sign-off wires (min, mean, max)
     - 3.35, 3.68, 3.94 ns
     - 3.84, 4.10, 4.47 ns
   * - insertion delay at the memory clock pins, slow corner
     - 3.35 to 3.47 ns
     - 3.17 to 3.47 ns, golden 3.70 ns
   * - logic cells, flat synthesis
     - 66,892
     - 53,171
   * - flip-flops
     - 9,299
     - 9,325
   * - logic cells by unit, sum (``make unit-counts``)
     - 79,909
     - 63,955
   * - clock gates
     - 67
     - 143 (144 after the tree clones one)
   * - clock-tree cells, gates and multiplexers included
     - 2,693
     - 3,445
   * - die
     - 4,109 x 1,174 um, 4,823,966 um2
     - 3,980 x 1,137 um, 4,525,260 um2
   * - core
     - 4,598,277 um2
     - 4,303,960 um2
   * - utilization placed, routed
     - 51.7%, 54.2%
     - 52.1%, 54.7%
   * - setup at 8.333 ns, sign-off
     - +0.987 ns
     - +0.131 ns
   * - setup at 8.0 ns, sign-off
     - +0.654 ns
     - -0.583 ns, recovery -0.800 ns
   * - hold, worst
     - +0.024 ns
     - -0.035 ns (``slow_data`` output hold, shift and capture, fast)
   * - IR drop
     - 0.127%
     - 0.055%
   * - loop
     - 149 cycles
     - 149 cycles
   * - ECO instances changed
     - 0
     - 11 of 72,570
   * - mutants, all and control
     - 28/30, 18/20
     - 26/30, 19/20

The power aim (at most 43 mW at 120 MHz), the cell aim (at most 56,000) and
the die-area aim (below 4,823,966 um2) are met on this route. The layout and
the density map of the second route are ``doc/images/fofb_routed.png`` and
``runs/images/release-1.1-density.png``.

Open
~~~~

- The reset synchronizer's output reaches the asynchronous resets of about
  9,000 flip-flops and the reset term of the gate enables through a tree of
  sg13g2_buf_1 nine levels deep, and its own clock leaf is among the latest
  while the gated registers are early. At 8.0 ns this misses recovery by 0.80
  ns and a gate enable by 0.58 ns at sign-off; at 8.333 ns it leaves +0.131 ns.
  The ECO round's load repair put two more sg13g2_buf_1 on that tree. The
  tree has 773 sg13g2_buf_1 between the synchronizer and 4,780 flip-flop
  resets, at depths of 4 to 14 cells. The flow's own timing reads the same
  recovery path at +0.52 ns at 8.0 ns on its own extraction, so its repair
  never saw the miss; the gap to sign-off was not analysed further here (the
  record Release 1.1 traces it to the ECO round's load repair).
- ``slow_data`` misses output hold in shift and capture by up to 0.035 ns at
  the fast corner; the slow tree, now balanced to the core mean, still
  arrives early at that corner after routing.
- One load (``fanout27980``, on the reset tree) reads 308.5 fF against 300 at
  the slow corner in sign-off.
- Nine clock pins see 250 ps of slew against 150 at the typical corner
  (``u_compensator.g_plane[0].u_hist.read_arrived`` the worst).
- The golden memory's clock arrives at 3.70 ns at the slow corner, later than
  any memory clock of 1.0 (3.35 to 3.47 ns); the eight others arrive within
  that range. Its tap lies above the capture's gate as it must, but the tree
  above it is deeper than at 1.0.
- No whole sign-off run, ``--release`` run or uninterrupted ``make signoff``
  has been made on 1.1.
