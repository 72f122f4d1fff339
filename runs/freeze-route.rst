RTL freeze and the frozen outline
---------------------------------

Two changes were made to the RTL after the second route, and the RTL was then
frozen at the commit that keeps one pin-register set per memory. Synthesis had
merged equal pin registers across memories, so one flip-flop drove the data
pins of two macros across the strip (fanout 15 and 0.81 ns of slew against
0.595 ns in the second route's sign-off run). With the registers kept per
memory the netlist has 9,299 flip-flops against 8,473 and 66,892 logic cells.

Synthesis and placement on the trial outline (3,500 x 1,000 um) gave
2,375,706 um2 of cells and macros, 71.8% of its core. The outline was then
recomputed at 3.5:1 for 52% of the core, allowing for a little more repair on
the longer wires: 4,109 x 1,174 um, whose core is 4,068.48 x 1,130.22 um.
Placed on it, the design fills 51.7% (``make check-floorplan``: cells
1,241,445 um2, macros 1,136,464 um2, core 4,598,277 um2).

First attempt on the frozen outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first run on the new outline was stopped after the clock tree. The placer
had put the core clock multiplexer 2.0 mm and the slow one 3.9 mm from the
west edge, so ``clk_scan`` ran unbuffered from its pin to both, and in shift
mode it reached the registers after 8.2 ns on average (``make clock-report``
on the tree's database, estimated wires), against 4.2 ns for ``clk_core`` in
func. One delay cell at the slow root left the slow tree 0.37 ns early, and
shift-mode hold was -0.192 ns into the FIFO pointer synchronizers. The
multiplexers are now fixed beside the clock pins by the floorplan.

A trial of the tree alone (4 threads, from the same placement) then balanced
the slow tree against the FIFO's core-side registers with two delay cells,
0.19 ns late, and capture-mode hold was -0.202 ns, now from the core side
into the slow synchronizers and the slow output register, since the two trees
meet only on average. Hold repair with the capture constraints alone inserted
817 buffers, 729 endpoints were below its 0.1 ns margin, and left +0.094 ns in
capture and +0.094 ns in func, with func setup at +0.945 ns. That repair is
now its own stage after the tree.

Freeze route
~~~~~~~~~~~~

The level was then built from a clean checkout of commit 8e97a43 with 8 threads
by ``make signoff SIGNOFF_ARGS=--record``. The routed floorplan check would
have stopped at the hold delay cells on the scan chains; its fix (commit
4241686) touches only that script and was pulled into the checkout before the
own checks ran. The flow and the first own checks (four-state simulation,
floorplan on the placed and routed databases with the failing cases, scan
shift) passed under that make. Its failing case for the scan shift then
compiled the good netlist a second time, 22 minutes each, so make was stopped
there. With the check's build split over all threads (commit 32cbf1c, 2
minutes) the remaining own checks (the scan shift failing case, clock report
and its failing case, TopMetal2 and its failing case, feed points, views) were
run as make targets in the same checkout, and the sign-off command
(``signoff run signoff/fofb.toml -j 8 --record``) beside them. The database is
that of commit 8e97a43 throughout. A run of the stages after the tree from the
same checkpoints, made just before, gave the same netlist byte for byte.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - hold (ns)
     - area (um2), fill
     - time
   * - placement
     - +0.887 (7.0 ns target met, memory reads aside)
     - -0.699 (before the tree)
     - 2,377,909, 51.7%
     - 255 s
   * - clock tree
     - +0.950
     - +0.040
     - 2,470,696, 53.7%
     - 147 s
   * - capture-mode hold
     - +10.111 (capture)
     - +0.094 (capture)
     - 10 synchronizer delay cells, 817 hold buffers
     - 34 s
   * - global route
     - +0.939
     - +0.029
     - 2,490,017; no overflow
     - 352 s
   * - detailed route
     -
     -
     - 0 violations, 0 antenna nets, 0 unrouted nets
     - 1,941 s, 6.1 GB
   * - final, extracted
     - +0.991
     - +0.044
     - 2,490,170, 54.2%; 187,352 fill cells
     - 77 s

The slow tree has two delay cells at its root. On the routed database
(``make clock-report``, extracted wires, late arrivals at the slow corner)
``clk_core`` reaches its registers after 3.23 to 3.83 ns, mean 3.57 ns
(0.60 ns of skew over 9,246 registers), ``clk_slow`` after 3.28 to 3.30 ns,
and ``clk_scan`` spreads 0.60 ns over all 9,299 registers in shift and
capture (2.65 ns on the second route). Every tree target of the specification is met at both corners.

The whole sign-off run took 4,159 s, nearly all of it DRC, and gave SIGNOFF
OPEN: 27 checks passed, electrical is open as listed, and lock, frozen,
rebuilt, levels, faults and record had nothing to judge (the checkout lay
outside the project folder, so there was no lock to compare; ``signoff lock``
passes in the project). Setup is met at every corner in every mode, WNS
+0.976 ns at the slow corner in func; hold is met everywhere, worst +0.018 ns
in shift and capture at the fast corner and +0.026 ns in func; port skew is
0.25 ns. Power is 53.7 mW and the IR drop 0.127% (1.52 mV) with feeds at the
chip's TopMetal2 strap crossings. DRC (the kit's deck, memories as black
boxes) and LVS are clean.

.. code-block:: text

   PASS  slack        57 of 57 items passed, 283 s
   PASS  clocks       18 of 18 items passed, 400 s
   OPEN  electrical   22 of 28 items passed, 278 s
           fail capacitance/func/slow_1p08V_125C: 2 pins over; worst place23062/X 336.4 fF (at most 300),
                u_reference.u_golden.u_macro/A_DOUT[14] 75.9 fF (at most 64)
   PASS  lvs          12 of 12 items passed, 1033 s
   PASS  ir           2 of 2 items passed, 1146 s
   PASS  drc          3 of 3 items passed, 4159 s
   SIGNOFF OPEN fofb (not signed off): 27 passed; open: electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

place23062 is a sg13g2_buf_1 that drives the enables of both compensator
planes' clock gates, 820 um apart, and the golden memory's read capture
flip-flop for bit 14 was placed 313 um from its pin, against the plan's
flip-flop beside each pin. Both are for the closure work, with the 125 MHz
ECO.
