Release 1.1
-----------

This record covers the release route of 1.1: commit 6226fbf, built from a
clean checkout by one uninterrupted ``make signoff NUM_THREADS=8
SIGNOFF_ARGS=--record`` (RTL to GDS for both levels, every own check, then
both sign-off runs side by side). The development build of the same commit,
made stage by stage on 8 threads, gave DEF files byte for byte equal to the
clean checkout's on both levels, and its figures below equal the release
run's. The first routes of 1.1 and their misses are in the record Release
1.1, first route.

Release bars
~~~~~~~~~~~~

After ``runs/signoff.csv`` from the release run was committed (commit
7bb8c71, which changes only README, doc and runs), the same checkout, pulled
to that commit, ran ``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--release`` on
the release run's build, from 17:10 to 17:38. Every own check passed again and
both levels gave SIGNOFF PASS under the release bars, the record check now
comparing the run's figures with the committed file::

    fofb      PASS record 19 of 19, slack 57 of 57, drc 3 of 3 (1,139 s)
              SIGNOFF PASS fofb: 31 passed; not applicable: frozen, levels, faults
    fofb_125  PASS record 19 of 19, slack 57 of 57, drc 3 of 3 (1,245 s)
              SIGNOFF PASS fofb_125: 32 passed; not applicable: levels, faults
    make signoff: every own check passed and both levels gave SIGNOFF PASS

Sign-off notes that under the release bars it did not run the kit's extra
DRC rules, as for any release of over 10,000 cells; the ``--record`` runs
above ran them and passed (3,914 and 3,725 s).

Causes of the first route's misses and their fixes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Reset recovery and the reset-fed gate enable (-0.80 and -0.58 ns at 8.0 ns).
Timing-driven global placement had buffered the synchronized core reset, 4,751
loads, through 784 buffers, nearly all sg13g2_buf_1, in chains up to 14 deep.
On the base that left +0.52 ns of recovery in the flow's own timing at 8.0 ns,
the figure the first-route record gives. The ECO round's load repair then
split one of those nets with a further sg13g2_buf_1 (``fanout28008``), which
drove 258 fF on the flow's extraction with 1.19 ns of delay; read again on
the ECO's final database the flow gives the same recovery path -0.383 ns, and
sign-off -0.80 ns. So the flow did see a miss once it was made; the repair
that made it ran after the last timing repair. ``flow/reset_tree.tcl`` now
replaces the placer's buffers on every net with 64 or more reset pins by a
tree of its own (flow notes, Reset trees): 594 + 75 + 10 + 2 buffers over four
levels for the core reset and three for its branch into the gate enables. On
the routed base, recovery at the slow corner is +3.90 ns at 8.333 ns and
+3.56 ns at 8.0 ns, and removal at the fast corner +0.84 ns, in sign-off.

The 308.5 fF load and, on the first route with reset trees, a 445 fF load with
2.79 ns of slew. Both were buffers that post-route slew and load repair added
to split nets that antenna diodes had taken over the fanout limit of eight:
the resizer counts diodes as fanout, and sign-off does not (its electrical
check says so), and in the post-route session a new net has no extracted
wires, so the new driver was sized for pin loads alone. Nets over the limit
only through diodes are now left out of that repair (four on this route), and
sg13g2_buf_1 and sg13g2_buf_2 are barred from it.

Ten scan-enable pins at 2.65 ns of slew against 2.51 (found on the first route
with reset trees). The tree builder's clone of ``u_matrix_engine.u_gather_gate``
stood 1.1 mm from the original and took its scan enable from the original's
sg13g2_buf_1. ``scan_en`` is under case analysis in func, so no repair after
placement touched it; post-route slew and load repair now frees it, as the
placement stage does. One buffer was resized.

Nine clock pins at 250 ps of slew against 150. The tree trim put all early
registers of one net behind one sg13g2_buf_2, up to a millimetre apart, and
two registers hung on a 1.7 mm upper net of the tree. The trim now groups the
early registers within 60 um, a buffer each group (84 and 9 buffers in its
two rounds), and any register clock pin over 0.18 ns of estimated slew gets a
buffer beside it (two on this route). The worst clock pin slew at the typical
corner is now 88 ps.

``slow_data`` output hold in shift and capture (-0.035 ns). The routed trees
moved the slow output register 0.33 ns earlier against the register its test
budget counts from than the estimate at the test hold stage. The post-route
stage now reads output hold in each test mode on the routed database and puts
delay cells ahead of each port short of 0.1 ns, as many as cover its
shortfall: 32 ports, 67 sg13g2_dlygate4sd1_1. A first version with one cell a
port left the ports 0.01 to 0.08 ns short of the margin in the flow's timing
(+0.030 ns in sign-off), and the ECO round added a second cell to 29 of them.
Output hold in the test modes is now +0.116 ns at the fast corner in sign-off.

The golden memory's clock at 3.70 ns. Once the clocks are propagated, a
memory whose clock arrives later than 3.8 ns at the slow corner on estimated
wires now climbs further up the tree: golden two levels, the history memory of
plane 0 and bank 1 one level each. The memory clocks now arrive at 3.20 to
3.41 ns in sign-off's extraction (release 1.0: 3.35 to 3.47 ns), each 0.71 to
0.98 ns ahead of its captures (``make clock-report``, func, slow corner).

Stages
~~~~~~

Figures of the flow's own timing, ``build/fofb/*_figures.txt``; setup at the
slow corner and 8.333 ns, hold at the fast corner::

    placement      52% of the core (check-floorplan: 52.2%), setup +0.964 ns
    clock tree     setup +1.355 ns, hold -0.032 ns (repaired again later)
    test hold      capture hold +0.090 ns
    global route   overflow 0, setup +1.216 ns, hold +0.118 ns
    detailed route 0 violations, 0 antenna nets, 1,467 s
    post-route     79 cells added (67 test-mode delay cells, 12 hold), 1 resized
    final          setup +1.591 ns, hold +0.032 ns, 54.9% of the core
    ECO at 8.0 ns  setup +1.258 ns in the flow, no instance changed

The reset trees and the clock-pin buffers are in the tree-cell and logic
counts below; the flow's final report lists three nets over the fanout limit,
each only through antenna diodes.

Sign-off
~~~~~~~~

Whole runs of both levels in the release run, ``--record``, side by side
with ``-j 6``, while make ran every own check with its failing case (log
excerpt; the ``record`` check is not applicable in a run that writes the
record)::

    fofb      PASS slack 57 of 57, clocks 18 of 18, electrical 28 of 28, power 4 of 4,
              ir 2 of 2, drc 3 of 3 (3,914 s), lvs 12 of 12, gatesim 16 of 16, mutants 2 of 2
              SIGNOFF PASS fofb: 30 passed; not applicable: frozen, levels, faults, record
    fofb_125  PASS frozen 9 of 9, slack 57 of 57, clocks 18 of 18, electrical 28 of 28,
              drc 3 of 3 (3,725 s), lvs 12 of 12
              SIGNOFF PASS fofb_125: 31 passed; not applicable: levels, faults, record
    make signoff: every own check passed and both levels gave SIGNOFF PASS

The run started at 14:42:52 and ended at 17:02:40 (2 h 20 min): the base flow
to GDS took about 70 minutes, the ECO 3, and the sign-off runs with the own
checks beside them about 65, most of it DRC. Sign-off's figures at the slow
corner: setup +1.339 ns at 8.333 ns and +1.006 ns at 8.0 ns, recovery +3.90
and +3.56 ns, hold +0.023 ns at the fast corner (func, shift and capture
alike), test-mode output hold +0.116 ns, power 24.812 and 25.871 mW, IR drop
0.058% and 0.061%, worst clock-pin slew 88 ps at the typical corner, port
skew 0.226 ns in func (bound 0.5) and 0.495 ns in the test modes (bound 1.2).
Own checks on the routed base: ``make clock-report`` passes in every mode and
corner (``clk_core`` spread 0.693 ns at the slow corner on the flow's
extraction, each memory clock 0.71 to 0.98 ns ahead of its captures), ``make
gate-enables`` passes (144 gates at 8.0 ns), ``make check-memory-clocks``
passes on the post-tree and routed databases of both levels.

The ECO round ran three times in this run, each time touching nothing: once
for ``make eco`` and again for ``make check-eco-size`` and its failing case.
A round that changes nothing copies the base database, and the copy keeps the
base's date, older than the round's input signature, so make takes the round
as out of date whenever it is asked for. The results are equal each time.

Before and after
~~~~~~~~~~~~~~~~

Release 1.0 figures are from its clean rebuild (``runs/release-1.1-before.txt``),
1.1 figures from the release run's sign-off reports and
``runs/release-1.1-after.txt``, written by ``make release-tables`` from the
development build of the same commit, whose DEF files and sign-off figures
equal the release run's.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - power at 120 MHz, sign-off, workload
     - 53.7 mW
     - 24.8 mW
   * - of which flip-flops, clock tree, other logic, memories
     - 29.0, 19.1, 4.6, 1.0 mW
     - 10.7, 9.2, 4.3, 0.6 mW
   * - power at 125 MHz, sign-off, workload
     - 56.0 mW
     - 25.9 mW
   * - power by unit at 120 MHz: matrix engine, compensator, projection, tree above the gates
     - see ``runs/release-1.1-before.txt``
     - 11.2, 1.9, 0.8, 5.6 mW
   * - insertion delay, ``clk_core`` registers, slow corner, sign-off wires (min, mean, max)
     - 3.35, 3.68, 3.94 ns
     - 3.83, 4.11, 4.52 ns
   * - insertion delay at the memory clock pins, slow corner, sign-off wires
     - 3.35 to 3.47 ns
     - 3.20 to 3.41 ns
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
     - 3,472
   * - reset-tree buffers
     - not counted
     - 684
   * - die
     - 4,109 x 1,174 um, 4,823,966 um2
     - 3,980 x 1,137 um, 4,525,260 um2
   * - core
     - 4,598,277 um2
     - 4,303,960 um2
   * - utilization placed, routed
     - 51.7%, 54.2%
     - 52.2%, 54.9%
   * - setup at 8.333 ns, sign-off
     - +0.987 ns
     - +1.339 ns
   * - setup at 8.0 ns, sign-off
     - +0.654 ns
     - +1.006 ns
   * - recovery at 8.0 ns, sign-off
     - not recorded
     - +3.56 ns
   * - hold, worst over modes and corners
     - +0.024 ns
     - +0.023 ns (func, fast; test-mode outputs +0.116 ns)
   * - IR drop, 120 and 125 MHz
     - 0.127%
     - 0.058%, 0.061%
   * - loop
     - 149 cycles
     - 149 cycles
   * - ECO instances changed
     - 0
     - 0
   * - mutants, all and control
     - 28/30, 18/20
     - 26/30, 19/20
   * - coverage, lines and branches
     - 99.8%, 99.1%
     - 99.8%, 99.1%

The power aim (at most 43 mW at 120 MHz, 20% below 1.0), the cell aim (at
most 56,000) and the die-area aim (below 4,823,966 um2) are met. The layout
and the density map of the release route are ``doc/images/fofb_routed.png``
and ``runs/images/release-1.1-density.png``.

Open and noticed
~~~~~~~~~~~~~~~~

- Two memory clocks arrive later than their own 1.0 figures in sign-off's
  extraction: the projection's memory 0 at 3.411 ns (1.0: 3.399) and golden
  at 3.402 ns (1.0: 3.379). All nine lie within 1.0's range of 3.35 to 3.47
  ns or below it, and each is 0.71 to 0.98 ns ahead of its captures.
- The slow tree was balanced to the mean of the core registers on estimated
  wires; routed, its registers arrive 0.51 ns before that mean at the slow
  corner in func (3.47 against 3.98 ns, ``make clock-report``). The test-mode
  output hold that this costs is mended by the post-route delay cells.
- Mutants 13, 14, 23, 33 and 108 survive, listed in ``tb/pending``; both
  mutant counts are above their bars.
- The multipliers have no formal proof of equality with their 1.0 copies
  (ABC's ``iprove`` ran out of time); ``make compare-arithmetic`` compares them
  cycle by cycle.
