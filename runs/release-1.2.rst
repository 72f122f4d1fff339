Release 1.2
-----------

Release 1.2 adds a 150 MHz grade, ``fofb_150`` at 6.667 ns, as a timing ECO
on the routed 120 MHz base, and rebuilds the base's clock tree so that every
memory clock leads its read captures by what the timer needs (see the
specification, Memory read leads). This part of the record holds the
figures of release 1.1 that the rebuild starts from. They were taken on
copies of the build folders of the release 1.1 base (commit 6226fbf) and of
its 125 MHz ECO, beside that release's sign-off runs of both levels. The
record ``runs/release-1.2-before.txt`` was written by ``make before-tables``
on those copies, and its first line gives the command in full.
The rebuilt tree and its figures follow in a later part.

Clock tree of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

``make clock-tree-table`` gives the ``clk_core`` tree of the base as 3,449
cells on 29 levels below the port, with its 9,272 registers and 9 memory
clock pins on levels 19 to 30 and 433,557 um of routed wire. The cells are
2,385 sg13g2_buf_8, 589 buf_4, 102 buf_2, 4 buf_16, 224 inverters, the 144
clock gates and the multiplexer. Each memory is tapped on the free-running
tree, 2.898 to 3.086 ns early and 3.203 to 3.411 ns late at the slow corner
with sign-off's parasitics. On the 1.1 workload run the clock tree takes
9.205 of 24.812 mW at 120 MHz (``make power-table``, from the sign-off run of
``fofb``).

Insertion delays
~~~~~~~~~~~~~~~~

``make clock-report`` on the copy reproduced the 1.1 reports of mode
``func`` at both corners to the last digit. It times the base on the flow's
own extraction. Arrival is the late one, and capture is the mean over the
memory's read capture flip-flops.

.. list-table::
   :header-rows: 1

   * - ``clk_core``, ``func``
     - slow, min
     - slow, mean
     - slow, max
     - fast, min
     - fast, mean
     - fast, max
   * - registers (9,272)
     - 3.693
     - 3.980
     - 4.386
     - 1.627
     - 1.747
     - 1.920
   * - memory clocks (9)
     - 3.084
     - 3.195
     - 3.283
     - 1.371
     - 1.409
     - 1.445

.. list-table::
   :header-rows: 1

   * - memory
     - slow, arrival
     - slow, capture
     - fast, arrival
     - fast, capture
   * - coef0
     - 3.209
     - 3.941
     - 1.423
     - 1.737
   * - coef1
     - 3.172
     - 4.017
     - 1.391
     - 1.749
   * - coef2
     - 3.275
     - 3.998
     - 1.445
     - 1.756
   * - coef3
     - 3.195
     - 3.930
     - 1.412
     - 1.728
   * - proj_x
     - 3.283
     - 4.012
     - 1.434
     - 1.748
   * - proj_y
     - 3.084
     - 3.888
     - 1.375
     - 1.715
   * - hist_x
     - 3.139
     - 3.909
     - 1.385
     - 1.715
   * - hist_y
     - 3.127
     - 3.841
     - 1.371
     - 1.679
   * - golden
     - 3.273
     - 4.254
     - 1.442
     - 1.852

Timing at 6.667 ns
~~~~~~~~~~~~~~~~~~

``make period-report`` times the routed base at 6.667 ns with the flow's
SPEF, slow corner and propagated clocks. Only read captures fail, all of them
on the six 512-word memories::

    endpoint group                           endpoints  failing  WNS (ns)   TNS (ns)
    memory read captures                           544      320    -0.075    -15.893
    memory input pins                             1193        0     4.213      0.000
    clock gate enables                             144        0     0.110      0.000
    other register to register                   17729        0     0.035      0.000
    input ports                                    364        0     0.663      0.000
    output ports                                    75        0     1.965      0.000
    set_max_delay: reset pins, crossings            45        0     0.953      0.000
    recovery                                      4715        0     2.426      0.000
    all                                          24809      320    -0.075    -15.893

Memory read captures
~~~~~~~~~~~~~~~~~~~~

``make memory-leads`` gives each memory's worst read capture at 6.667 ns on
the same view. Capture is the clock arrival at the worst capture flip-flop
(early), memory the arrival at ``A_CLK`` (late), and the credit is the
timer's clock reconvergence pessimism on that path. Measured so, each memory
leads its capture by 0.34 to 0.58 ns, against 0.71 to 0.98 ns between the
memory's arrival and the mean of its captures above. With the margin of
0.02 ns the report ends in ``MEMORY LEADS FAIL``::

    FAIL u_matrix_engine.g_group[1].u_group.u_bank.u_macro: slack +0.013 ns below its margin of 0.020 ns, 3 of 64 captures
    FAIL u_matrix_engine.g_group[2].u_group.u_bank.u_macro: slack -0.075 ns below its margin of 0.020 ns, 64 of 64 captures

Sign-off is compared at the periods it ran. Sign-off's slack at 8.333 ns
(``fofb``) and at 8.0 ns (``fofb_125``) differ by exactly 0.333 ns on every
memory, so its column at 6.667 ns is its 8.0 ns slack less 1.333 ns. The
flow's slack at 8.0 ns is from ``make memory-leads MEMORY_LEAD_PERIOD=8.0`` on
the ECO database, which the 125 MHz round left unchanged (0 instances).

.. list-table::
   :header-rows: 1

   * - memory
     - flow, 6.667 ns
     - capture
     - memory
     - lead
     - credit
     - flow, 8.0 ns
     - sign-off, 8.0 ns
     - sign-off less 1.333
   * - coef0
     - -0.062
     - 3.564
     - 3.209
     - 0.355
     - 0.305
     - 1.271
     - 1.276
     - -0.058
   * - coef1
     - +0.013
     - 3.615
     - 3.172
     - 0.443
     - 0.301
     - 1.346
     - 1.357
     - +0.024
   * - coef2
     - -0.075
     - 3.612
     - 3.275
     - 0.337
     - 0.312
     - 1.258
     - 1.262
     - -0.071
   * - coef3
     - -0.066
     - 3.550
     - 3.195
     - 0.355
     - 0.303
     - 1.267
     - 1.273
     - -0.060
   * - proj_x
     - -0.067
     - 3.623
     - 3.283
     - 0.340
     - 0.312
     - 1.266
     - 1.270
     - -0.063
   * - proj_y
     - -0.061
     - 3.512
     - 3.084
     - 0.428
     - 0.289
     - 1.272
     - 1.272
     - -0.061
   * - hist_x
     - +1.306
     - 3.542
     - 3.139
     - 0.403
     - 0.299
     - 2.639
     - 2.646
     - +1.312
   * - hist_y
     - +1.259
     - 3.473
     - 3.127
     - 0.346
     - 0.297
     - 2.592
     - 2.596
     - +1.263
   * - golden
     - +1.396
     - 3.854
     - 3.273
     - 0.581
     - 0.310
     - 2.729
     - 2.737
     - +1.403

The flow read 0.000 to 0.012 ns less than sign-off on every memory, the same
at 8.333 and at 8.0 ns (proj_y +0.0002 ns more). The whole difference comes
from the extraction: ``make memory-leads`` with sign-off's slow-corner SPEF
(``MEMORY_LEAD_SPEF``) gave sign-off's slack at 8.333 ns on all nine to
within 0.0001 ns. A repair round on routed wires moved these slacks by
-0.003 to +0.006 ns. That is the change from the routed database before the
post-route stage, on the wires extracted at its start, to the final one,
over a round that added 79 cells and routed 3,236 nets again. These two
figures set the margin of 0.02 ns (specification, Memory read leads).

On the post-tree database with estimated wires, the same report read -0.040
to +0.027 ns against the routed base, the golden memory being the most
optimistic. The six 512-word memories need 0.08 to 0.095 ns more lead on the
routed base to reach the margin.

Checks
~~~~~~

``make test-memory-leads`` moved the golden memory's ``A_CLK`` in a copy of
the post-tree database to the leaf of the latest core register, and the
report failed on that memory alone of those that pass on the original::

    u_reference.u_golden.u_macro A_CLK moved from clknet_leaf_8_core_clock to clknet_leaf_5_core_clock_regs, the net of u_core_reset_sync.stage2$_DFF_P_/CLK at 5.007 ns
    FAIL u_reference.u_golden.u_macro: slack -1.718 ns below its margin of 0.020 ns, 32 of 32 captures
    the memory lead report rejected u_reference.u_golden.u_macro clocked from a late leaf, as expected

Routes of the planned tree
~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree stage was first tried on release 1.1's placed database, one stage
at a time with estimated wires (``flow/clock_tree.tcl`` and ``flow/cts.tcl``
run by hand into scratch folders). A trunk with repeaters every 500 um put
the taps at 2.2 ns; at 1,000 um they came to 1.9 ns. Gates hung on a net one
buffer below each tap came out 0.3 to 0.6 ns late, since the tree builder
added its own levels there, so gates now hang on the tap itself or on a
branch point above it, chosen by their own subtree delay. The memory clocks
taken from eighth-point branches left the six 512-word read captures at
-0.11 to -0.06 ns at 6.667 ns; from the quarter points and with the gates over
their captures one level deeper they came to +0.04 to +0.17 ns. The tree
builder cloned one gate during the first build, which the first version of
the script missed, and the gates are now counted again after it.

Three routes of the base were made with the planned tree, all from the RTL
on 8 threads.

.. list-table::
   :header-rows: 1

   * - route
     - local trees
     - what it showed
     - outcome
   * - first
     - leaves within 60 um, buffers 150 um apart
     - routed ``clk_core`` insertion 1.800 / 2.310 / 2.530 ns (min, mean, max) at the slow corner and 0.864 / 1.084 / 1.198 ns at the fast one, spread 0.730 ns; every endpoint met 6.667 ns in the flow's view (WNS +0.099 ns), the 512-word read captures at +0.099 to +0.200 ns; the 150 MHz round on it changed no cell. One clock-pin slew buffer drove 11 registers and one branch net 10 loads, against the limit of 8.
     - slew buffers limited to eight loads each; taps split before gates move up
   * - second
     - leaves within 100 um, buffers 400 um apart (2,480 tree cells against 2,930 on estimated wires)
     - with the taps split first, one projection memory's capture gate moved up two levels and its read slack on estimated wires fell to -0.175 ns; after that was fixed, the east tap was left driving nothing, and after the detailed route the tree builder's first buffers drove 16 to 32 loads
     - gates over read captures stay at their taps, empty tap buffers are removed, and the local trees went back to 60 and 150 um; stopped at the post-route stage
   * - third
     - leaves within 60 um, buffers 150 um apart
     - the route below
     - signed off

Development route
~~~~~~~~~~~~~~~~~

The third route is the development build of commit 9bf0078, from the RTL on 8
threads in 52 minutes (synthesis 39 s, placement 256 s, tree 50 s, cts 173 s,
global route 261 s, detailed route 1,551 s, post-route 701 s). The tree stage
hung 20 gates above their taps and took one memory's capture gate one level
deeper, and its planned part is 80 cells. ``make clock-report`` on the routed
base (the flow's extraction) and ``make clock-tree-table`` with sign-off's
slow SPEF give:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - development route
   * - ``clk_core`` levels, port to deepest register
     - 30
     - 15
   * - ``clk_core`` tree cells, sinks
     - 3,449, 9,281
     - 2,910, 9,281
   * - ``clk_core`` clock wire
     - 433,557 um
     - 420,403 um
   * - insertion over registers, slow (min, mean, max)
     - 3.693, 3.980, 4.386 ns
     - 1.779, 2.308, 2.509 ns
   * - insertion over registers, fast (min, mean, max)
     - 1.627, 1.747, 1.920 ns
     - 0.846, 1.080, 1.181 ns
   * - spread over ``clk_core`` registers, slow, fast
     - 0.693, 0.293 ns
     - 0.730, 0.336 ns
   * - ``clk_slow`` mean insertion, slow
     - 3.470 ns
     - 2.389 ns
   * - memory clocks, slow (late)
     - 3.08 to 3.28 ns
     - 1.43 to 1.53 ns
   * - 512-word read-capture slack at 6.667 ns (``make memory-leads``)
     - -0.075 to +0.013 ns
     - +0.116 to +0.203 ns
   * - memory lead over the worst capture by the timer
     - 0.34 to 0.58 ns
     - 0.69 to 0.78 ns
   * - power at 120 MHz (sign-off, workload): total, flip-flops, tree, logic, memories
     - 24.81, 10.66, 9.20, 4.32, 0.63 mW
     - 23.40, 10.69, 7.83, 4.26, 0.63 mW
   * - instances changed by the 125 MHz and 150 MHz rounds
     - 0, not built
     - 0, 0

``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--record`` on that build passed every
own check but one. ``test-clock-report`` did not fail as it must: with the
slow tree's own trunk, the slow tree without its two delay cells stayed
within the bound. Its case now adds four delay cells at the slow root, and
the report rejects it with ``clk_scan`` skew of 3.095 ns against 1.2 in
shift mode. ``make gate-enables`` passed at 6.667 ns (worst +0.804 ns over 144
gates), ``make memory-leads`` passed, and ``make liberty-check`` passed on the
views of all three grades. In sign-off the base gave SIGNOFF PASS in its whole
run::

    SIGNOFF PASS fofb: 30 passed; not applicable: frozen, levels, faults, record

with setup at +1.653 ns at 8.333 ns, hold at +0.057 ns, IR drop at 0.092% and
23.40 mW. The runs of the two ECO levels had not ended when this record was
written, and their ``--record`` rows were not kept. ``fofb_150`` had already
failed slack::

    fail setup/func/slow_1p08V_125C: -0.012986 ns (at least 0), cfg_address[12]$_DFFE_PN0P_/Q to u_reference.u_golden.u_pin_gate.u_cell/GATE; 2 of 19988 endpoints miss, by 0.02278 ns in all

The 150 MHz round had read the base at +0.116 ns on the flow's nominal
extraction and changed nothing, while sign-off times the slow corner with
1.12 times the capacitance. The post-route stage and the ECO rounds now read
copies of the extraction at sign-off's scales (commit 2280b33). A copy of the
build had its post-route stage, final stage and both rounds redone with that
change: the post-route stage added five cells and resized one, the 125 MHz
round changed nothing, and the 150 MHz round found one endpoint at -0.010 ns
and resized one buffer. Sign-off's slack check alone on ``fofb_150`` then
passed::

    PASS  slack        57 of 57 items passed, 203 s
    figures: period_ns=6.667 setup_slack_ns=0.011439 hold_slack_ns=0.056571

Candidate build
~~~~~~~~~~~~~~~

A clean clone of commit 85d1ba3, with an empty build folder, ran ``make
signoff NUM_THREADS=8 SIGNOFF_ARGS=--record`` from 00:31 to 03:54 (3 h 23 min,
with other runs beside it for the first two hours). The flow took 71 minutes
from the RTL (detailed route 2,243 s, post-route 922 s), and the 125 MHz and
150 MHz rounds 212 s and 695 s. Its base DEF is byte for byte that of the
fix-verification copy above, so the flow repeats at 8 threads. The clone lay
outside the project's own folder, so sign-off compared no lock (``lock`` not
applicable); the clones and worktrees beside it compare the lock and pass.

The run ended in ``make signoff failed: compare-views-150 signoff-fofb_125
verdict-fofb_125``. Every other own check passed with its failing case,
among them ``memory-leads``, ``gate-enables`` at 6.667 ns, ``liberty-check``
on the views of all three grades (278 of 278 port checks within 0.010 ns
each), ``check-eco-size-150`` (1 of 71,029 instances: one buffer resized and
moved) and ``compare-views-125``. Sign-off gave::

    SIGNOFF PASS fofb: 29 passed; not applicable: lock, frozen, levels, faults, record
    SIGNOFF PASS fofb_150: 30 passed; not applicable: lock, levels, faults, record

``fofb_150``'s worst setup path runs from ``cfg_address[0]`` to
``control_rdata[0]`` (+0.011 ns), a configuration read; its worst memory read
capture has +0.111 ns in the flow's timer.

Two faults of the project's own making stopped the rest.

- **Memory.** The three sign-off runs started side by side, four jobs each,
  as ``make signoff`` had them. With the DRC decks of all three levels
  running, the machine's 47 GB ran out, and the kernel killed the
  ``fofb_125`` run's main process at 6.9 GB; its log ends without a verdict.
  A sign-off run of ``fofb_125`` started by hand on another build beside it
  was killed the same way 24 minutes earlier. ``make signoff`` now runs at
  most two sign-off runs at a time (``SIGNOFF_PARALLEL``, commit 1285122).
- **Views comparison.** The 150 MHz round is the first to change a cell. Its
  views differ from the base's in the timing tables, as expected, and in
  three other entries, which the comparison refused: the models' area
  (4,201,952.5 um2 in the base, 4,202,119.5 in the ECO), the note that
  ``flow/model_derates.py`` writes with the range of its offsets, and
  ``ingress_data[45]``'s input capacitance in the fast model (0.0751 against
  0.0750 pF). The cells' Liberty areas summed in double precision are
  4,203,294.5 um2 on both databases: the ECO swaps one buf_1 for a buf_2 and
  the fill around it gives back the same width. The model's area is a
  single-precision sum in instance order, so it moves by its rounding. The
  comparison now holds the area to 1e-4 of itself, and lets the port
  capacitance and the note follow a non-empty change list, as the tables do
  (commit 1285122). On this build it then gives ``VIEWS MATCH CHANGE LIST``
  for both grades, and its new failing case, the slow model's area raised
  by 1%, is rejected on both.

Sign-off of ``fofb_125`` then ran alone on the same build and the same
clone (``signoff run signoff/fofb_125.toml -j 8 --record``)::

    SIGNOFF PASS fofb_125: 30 passed; not applicable: lock, levels, faults, record

It took 1 h 36 min at 8 jobs, with the flow of another build beside it.

With the record of these runs committed (ae38a29), sign-off ran under the
release bars on the same build, from a worktree of that commit inside the
project's folder, so that the lock was compared, each level into a folder of
its own (``signoff run signoff/LEVEL.toml -j 4 --release``), two at a time::

    SIGNOFF PASS fofb: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS fofb_150: 32 passed; not applicable: levels, faults
    SIGNOFF PASS fofb_125: 32 passed; not applicable: levels, faults

``lock`` and ``record`` passed on every level (``record`` at 19 of 19 items
each). Under the release bars sign-off left out the kit's extra DRC
rules, as it does for a release of over 10,000 cells; the ``--record`` runs above ran them and passed. The base
and ``fofb_150`` took 46 and 47 minutes side by side, and ``fofb_125`` 45
minutes after them. Commit ae38a29 is not
the release commit: it differs from 1285122, which has the flow of the
release, only in README, ``doc/`` and ``runs/``.

Figures of the candidate build against release 1.1 (sign-off unless named;
tree, insertion and memory figures from the flow's reports on the same
build, ``make release-tables`` in ``runs/release-1.2-after.txt``):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - candidate build
   * - ``clk_core`` levels, cells, sinks
     - 30, 3,449, 9,281
     - 15, 2,910, 9,281
   * - ``clk_core`` clock wire
     - 433,557 um
     - 420,398 um
   * - insertion over registers, slow, flow extraction (min, mean, max)
     - 3.693, 3.980, 4.386 ns
     - 1.779, 2.308, 2.509 ns
   * - insertion over registers, fast (min, mean, max)
     - 1.627, 1.747, 1.920 ns
     - 0.846, 1.080, 1.181 ns
   * - spread over ``clk_core`` registers, slow (bound 0.8 ns); ``clk_scan`` in shift (bound 1.2 ns)
     - 0.693 ns; 0.925 ns
     - 0.730 ns; 0.730 ns
   * - 512-word read-capture slack on the base at 6.667 ns, flow timer (margin 0.02 ns)
     - -0.075 to +0.013 ns
     - +0.111 to +0.203 ns
   * - the same on ``fofb_125`` at 8.0 ns and on ``fofb_150`` at 6.667 ns
     - +1.258 to +1.346 ns at 8.0 ns; not built
     - +1.444 to +1.536 ns; +0.111 to +0.203 ns
   * - power at 120 MHz: total, flip-flops, clock tree, other logic, memories
     - 24.81, 10.66, 9.20, 4.32, 0.63 mW
     - 23.40, 10.69, 7.83, 4.26, 0.63 mW
   * - power at 125 MHz, total
     - 25.87 mW
     - 24.40 mW (flip-flops 11.16, clock tree 8.15, other logic 4.44, memories 0.65)
   * - power at 150 MHz: total, flip-flops, clock tree, other logic, memories
     - not built
     - 29.23, 13.37, 9.75, 5.33, 0.78 mW
   * - logic cells (sign-off synthesis), flip-flops
     - 53,171, 9,325
     - 53,162, 9,325
   * - setup: base at 8.333 ns, ``fofb_125`` at 8.0 ns, ``fofb_150`` at 6.667 ns
     - +1.339, +1.006 ns, not built
     - +1.656, +1.323, +0.011 ns
   * - hold, worst over modes and corners (every level)
     - +0.023 ns
     - +0.057 ns (fast corner, all three modes)
   * - IR drop: base, ``fofb_125``, ``fofb_150``
     - 0.058%, 0.061%
     - 0.092%, 0.096%, 0.115%
   * - instances changed by the ECO rounds (limit 4%)
     - 0 (125 MHz)
     - 0 (125 MHz), 1 of 71,029 (150 MHz: one buf_1 resized to buf_2 and moved)
   * - loop, last beat accepted to last setpoint
     - 149 cycles
     - 149 cycles
   * - die, utilization routed
     - 3,980 x 1,137 um, 54.9%
     - 3,980 x 1,137 um (4,525,260 um2), 54.4%
   * - worst gate enable at 6.667 ns after the tree (``make gate-enables``)
     - not measured at 6.667 ns
     - +0.804 ns (golden's pin gate)

Release 1.1's figures are from its release run and from the copies of its
build (Insertion delays and Memory read captures, above).

Pictures of the candidate build, drawn by ``make pictures`` from its routed
base and copied by ``make update-pictures``: the layout and the ``clk_core``
tree in the README, and the placement density here.

.. image:: images/release-1.2-density.png
   :alt: standard-cell density of the release 1.2 candidate build over the 1.1 outline

Clean checkout
~~~~~~~~~~~~~~

A clean clone of commit b4504c1 inside the project's folder, with an empty
build folder, ran ``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--record`` in one
go from 13:32 to 16:59 (3 h 27 min). b4504c1 has the flow of 1285122 with
comments changed in the flow settings, the test-mode constraints and the
125 MHz round, the ingress allowance narrowed to its unread bits, and CI's
early runs on every level. ``.ci/run`` shared the machine for its first 20
minutes. The stages took 64 minutes from the RTL (placement 327 s, detailed
route 1,798 s, post-route 860 s), the 125 MHz round 195 s with no change and
the 150 MHz round 454 s, with the one change of the candidate build
(``place17949`` resized from buf_1 to buf_2, and moved). The two waves of
sign-off took 65 and 64 minutes. The run ended with::

    SIGNOFF PASS fofb: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS fofb_125: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS fofb_150: 31 passed; not applicable: levels, faults, record
    make signoff: every own check passed and every level gave SIGNOFF PASS

Every own check passed with its failing case, among them ``liberty-check`` on
all three grades (278 of 278 port checks within 0.010 ns), ``gate-enables``
(144 gates meet setup at 6.667 ns), ``memory-leads`` and both views
comparisons. The rows that the run wrote to ``runs/signoff.csv`` are those of
the candidate build to the last digit, so the file is unchanged, and so are
the figures of the tables above: setup +1.656, +1.323 and +0.011 ns, hold
+0.057 ns, 23.40, 24.40 and 29.23 mW. ``make pictures`` on this build drew
the layout, density and clock-tree pictures byte for byte as committed.

On the same build, sign-off under the release bars ran from the clone and
from a worktree of the same commit, each level into a folder of its own
(``signoff run signoff/LEVEL.toml -j 4 --release``), at most two at a
time::

    SIGNOFF PASS fofb: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS fofb_125: 32 passed; not applicable: levels, faults
    SIGNOFF PASS fofb_150: 32 passed; not applicable: levels, faults

``lock`` and ``record`` (19 of 19 items) passed on every level. The kit's
extra DRC rules were left out, as for every release of over 10,000 cells,
and ran in the ``--record`` runs above. Each level took 35 or 36 minutes;
the base's run began beside the last ``--record`` run.

Open
~~~~

The failing case is made on the post-tree database only, since a copy of the
routed one with a pin moved would no longer match its SPEF. The ECO part of
the margin rests on the base's post-route round, because the 125 MHz round
of 1.1 changed nothing. ``memory-leads`` is part of ``make signoff``;
``period-report`` is a report only.

The candidate build's flow is that of commit 1285122 too: the commits after
85d1ba3 change ``make signoff``'s scheduling, the views comparison and its
failing cases, and no stage's input. A clean clone of 1285122 inside the
project's folder started ``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--record``
at 04:04. Its flow and its 125 MHz round gave DEF files byte for byte equal
to the candidate build's, and it was stopped at 05:40, during the 150 MHz
round, to free the machine for the runs under the release bars. The
uninterrupted run from a clean checkout, and the release bars on its build,
then ran on commit b4504c1 (Clean checkout, above).

Aims missed, with the best figures so far:

- tree cells: 2,910 against the aim of 1,700. ``make tree-floor`` sets
  the cells below the 144 gates (2,569) against the fewest that the
  fanout limit of 8 allows for the same sinks (1,218): with every gated
  subtree at that floor, and the trunk, taps, memory buffers, free
  registers' trees and gates as they are, the tree would have 1,559
  cells. Below the gates the tree builder gives one cell for every
  3.5 gated flip-flops, in clusters of at most 60 um; wider clusters
  (100 um) cut the cells to 2,480 on estimated wires, but its first buffers
  then drove 16 to 32 loads after routing (Routes of the planned tree).
- clock-tree power at 120 MHz: 7.8 mW against the aim of 6 mW.
