Second routed database
----------------------

The flow was run from synthesis to GDS on the committed RTL after both rounds
of path fixes, with setup repaired up to 7.0 ns and a buffer at every port,
on the trial outline, with 8 threads (``make final``), and then the whole
sign-off run (``signoff run signoff/fofb.toml --record``).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - hold (ns)
     - area (um2), fill
     - time
   * - placement
     - +0.861 (7.0 ns target met)
     - -0.635 (before the tree)
     - 2,312,208, 69.9%
     - 232 s
   * - clock tree
     - +1.018
     - +0.041
     - 2,380,787, 72.0%
     - 131 s
   * - global route
     - +1.034
     - +0.017
     - 2,383,548; no overflow
     - 392 s
   * - detailed route
     -
     -
     - 0 violations, 0 antenna nets, 0 unrouted nets
     - 1,583 s, 5.8 GB
   * - final, extracted
     - +1.012
     - -0.090
     - 2,383,701, 97,055 fill cells
     - 58 s

The clock tree at the slow corner in ``func`` has an insertion delay of 2.94 to
3.93 ns on ``clk_core`` with 0.68 ns of skew over 8,420 registers
(``make clock-report``), and the history memories are clocked 0.27 to 0.32 ns
before the registers that capture their reads. In the test modes
``clk_scan`` spreads 2.65 ns over both trees, since the slow tree is much
shorter.

Sign-off passed lock, design, bench, coverage, mutants, size, equivalence,
rtl, placement, macros, grid, antenna, routing, power (47.5 mW), ir (0.155%
over the block's own pins), DRC, LVS, corners, parasitics, sdc, constrained,
exceptions and goals, 23 checks in 3,033 s on 10 threads. Setup in ``func`` is
met at every corner, WNS +0.857 ns at the slow corner. With the configuration changes made after the run (crossing names of
the buffered netlist and one allowed constant bit) structure and crossings
pass on this database too (``--only structure,crossings``). Gate-level
simulation failed all 14 items on a fast word sampled 12 ns after power-up,
before the synchronized reset had acted; with the bench judging ports only
once the power-up reset has acted, ``--only gatesim`` passed all 14 items.

.. code-block:: text

   FAIL  slack  hold/func/fast_1p32V_m40C: -0.052498 ns ... u_bank.pin_data[10] to u_bank.u_macro/A_DIN[10]; 5 of 18191 endpoints miss
   FAIL  slack  hold/shift/slow_1p08V_125C: -1.9592 ns ... g_pointer_sync[0].u_rd_to_wr.d to g_pointer_sync[0].u_rd_to_wr.stage1; 8 of 18201 endpoints miss
   FAIL  slack  output_hold/shift/slow_1p08V_125C: -1.752 ns, slow_data[8] to slow_data[8]; 33 of 75 endpoints miss
   FAIL  electrical slew/func/slow_1p08V_125C: 29 pins over; worst u_reference.u_golden.u_macro/A_DIN[16] 0.8122 ns (at most 0.5952)
   FAIL  electrical capacitance/func/slow_1p08V_125C: 15 pins over; worst u_compensator.g_plane[0].u_plane.hist_data[7] 359.7 fF (at most 300)
   PASS  rtl          6 of 6 items passed, 872 s
   PASS  lvs          12 of 12 items passed, 983 s
   PASS  drc          3 of 3 items passed, 3033 s
   SIGNOFF FAIL fofb (not signed off): 23 passed; failed: gatesim, structure, crossings, slack, clocks, electrical

The new electrical misses come from the second round of path fixes: the
512-word wrappers' data and mask pin registers now load every cycle, so
synthesis shares them between memories and a few of them drive pins of two
macros across the strip. Keeping one register set per memory, or letting the
flow repair slew on those nets, is the next step; the remaining hold and test
mode items are those of the first route.
