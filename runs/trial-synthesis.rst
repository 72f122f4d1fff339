Trial synthesis and first placement
-----------------------------------

The whole RTL was synthesized at each lane count with the flow's synthesis
script (``make cell-counts``), which maps with ABC's delay script. Counts are
from ``synth_cells.txt``; logic cells leave out ABC's buffers, which the
floorplan stage removes, and ties.

.. list-table::
   :header-rows: 1

   * - LANES
     - logic cells
     - all cells
     - flip-flops
   * - 2
     - 58,835
     - 122,611
     - 7,948
   * - 4
     - 61,560
     - 128,184
     - 8,082
   * - 8
     - 71,451
     - 148,973
     - 9,037

Two lanes come nearest the planned 31,000 cells, so ``LANES`` is 2. Every
count is about twice the plan. The compensator alone maps to about 23,700
cells, most of it in its four 32 x 16 multipliers and fourteen saturating
adders, and the projection to about 6,700; the plan's figure did not allow for
these. Nothing was cut or added to move the count. With 2 lanes a vector takes
2,560 cycles and a frame about 2,710, against 3,000 at 120 MHz and 3,125 at
125 MHz.

The first placement (4 lanes, first RTL) met 8.333 ns with WNS +0.237 ns, but
its worst path (compensator operand to multiplier, 7.85 ns) missed the 7.0 ns
target. After the compensator's multipliers and adders were rewritten as
carry-save slices with a parallel-prefix adder, and ``LANES`` was set to 2, the
placed design met 8.333 ns with WNS +0.407 ns and filled 67.7% of the trial
core:

.. code-block:: text

   worst slack max 0.407
   tns max 0.000
   worst slack min -0.644
   Design area 2238922 um^2 68% utilization.
   PASS utilization: 67.7% of the core (cells 1102458 um2, macros 1136464 um2, core 3308783 um2)
   [INFO GPL-0042] Number of overflowed tiles: 4023 (6.00%)

At 7.0 ns (``make target-report``), 598 endpoints failed, worst -0.926 ns. The
causes read from the paths were a phase register of the compensator that
drives the selects of wide multiplexers through a chain of 15 buffers to the
history memory of the horizontal plane at the west end; the term of the lower
bank group's lane, which at 2 lanes crosses a 784 um bank into the upper
group's 32-bit accumulate; the 16 x 8 multiply halves of the lanes; and the
setpoint path from the compensator into the fast egress queue. The fixes are
registered local copies of the control, a register on the remote term and a
parallel-prefix accumulate.

The 6% of overflowed tiles estimated by the placer and the 67.7% fill point
to the larger outline that the freeze computes for 52%, about 3,990 x 1,140 um.
