First routed database
---------------------

The first pass through the clock tree, routing and the final views ran on the
placed database of the second round of path fixes, still on the trial outline
of 3,500 x 1,000 um (69.8% filled), with 6 threads. Each stage's figures come
from its own report at the slow corner with both corners loaded.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - hold (ns)
     - other
     - time
   * - clock tree
     - +0.086
     - +0.027
     - 890 hold buffers
     - 99 s
   * - global route
     - -0.036
     - -0.048
     - no overflow; Metal2 51% and Metal3 56% used
     - 394 s
   * - detailed route
     -
     -
     - 0 violations, 0 antenna nets, 0 unrouted nets
     - 1,655 s, 5.1 GB
   * - final, extracted
     - +0.116
     - -0.075
     - 101,782 fill cells
     - 61 s

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 33.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 3818802 um.
   Total wire length on LAYER TopMetal2 = 0 um.

The whole sign-off run on this database (``signoff run``, all checks, with the
database's own synthesized netlist) passed lock, design, bench, coverage, size,
equivalence, placement, grid, antenna, routing, LVS, corners, parasitics, sdc,
constrained and exceptions. It failed these, each with its cause:

.. code-block:: text

   FAIL  slack  setup/func/slow_1p08V_125C: -0.19126 ns ... lane_term[1] to accumulator[219]; 23 of 17631 endpoints miss
   FAIL  slack  hold/func/fast_1p32V_m40C: -0.049777 ns ... u_hist.pin_data[62] to u_hist.u_macro/A_DIN[62]; 12 of 17617 endpoints miss
   FAIL  slack  hold/capture/slow_1p08V_125C: -2.2981 ns ... g_pointer_sync[2].u_rd_to_wr.d to g_pointer_sync[2].u_rd_to_wr.stage1
   FAIL  slack  output_hold/shift/slow_1p08V_125C: -2.0213 ns, slow_data[1] to slow_data[1]; 33 of 74 endpoints miss
   FAIL  clocks port_skew/shift/slow_1p08V_125C/clk_scan: 2.4543 ns (at most 1.2); 40 of 366 port registers over
   FAIL  electrical port_buffers: 77 ports meet logic with no buffer or pad between
   FAIL  electrical capacitance/func/slow_1p08V_125C: gather_valid 354.5 fF (at most 300)
   FAIL  structure  constant_output: fast_data[31], slow_data[31]; unread_input: 12 bits of ingress_data
   FAIL  crossings  unlisted/func: 263 crossings; unlisted/capture: 4530 crossings

The setup miss is the accumulate path that still missed 7.0 ns at placement;
the flow now repairs setup up to the 7.0 ns target, which closed it at
placement. The port buffers are now inserted at placement. The structure and
crossing items were answered in the sign-off configuration (the word formats'
constant and ignored bits, and a scheme for every crossing), and both checks
then passed on this database.

The test-mode misses confirm a case of the second review: in shift and
capture one ``clk_scan`` pulse clocks both trees, and the slow tree is about
2.5 ns shorter than the core tree, so the FIFO's pointer synchronizers and the
slow output register miss hold by up to 2.3 ns and the slow port registers sit
2.45 ns from the mean arrival. The flow repairs hold in ``func`` only; a
multi-mode repair (``define_scene`` with the capture constraints) broke setup
by 2.1 ns and did not fix hold. Balancing the two trees below the
multiplexers, or a delay after the slow multiplexer in test mode, is still to
be done.

Hold in ``func`` after routing (-0.075 ns at the slow corner with the flow's
own extraction, -0.050 ns at the fast corner in sign-off) is on memory data
pins and is not repaired after routing yet. The clock multiplexers' inputs
``test_mode`` and ``clk_scan`` are unbuffered in ``func`` (2.63 ns of slew
against 2.51).
