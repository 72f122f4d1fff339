Release 1.0
-----------

Release 1.0 is commit 84970f6. It adds to the closure route the outline goal
in the limits, the test-mode bench run, the committed pin orders with their
rebuilt check, the read-back and comparison of the views, and the new
pictures. None of these touches the RTL, the constraints or the flow
scripts, so the layout is expected to be the closure route's.

Rebuild from a clean checkout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two clean clones of 84970f6, each with an empty build folder, ran
``make signoff NUM_THREADS=8``. The first passed ``--record --release``
together, which the sign-off command refuses (``SIGNOFF ERROR: CI and
releases compare figures with the record; write it in a run of your own``), so
both of its sign-off runs stopped at once and the target failed on their
verdicts, as it must. Its flow and every own check ran to the end and passed.
The sign-off command was then run with ``--release`` on that clone's
databases, and the second clone ran ``make signoff NUM_THREADS=8
SIGNOFF_ARGS=--record`` uninterrupted.

Both clones rebuilt the base byte for byte as the closure route: ``final.def``
and ``final.v`` equal those of the closure route. The stage times of the
first clone, on 8 threads with other runs beside it:

.. list-table::
   :header-rows: 1

   * - stage
     - seconds
     - result
   * - synthesis
     - 58
     - 66,892 logic cells, 9,299 flip-flops
   * - floorplan, scan, grid
     - 11
     -
   * - placement
     - 280
     -
   * - clock tree, test-mode hold
     - 178
     - hold in capture +0.094 ns
   * - global route
     - 297
     - no overflow, WNS +0.961 ns
   * - detailed route
     - 1,936
     - 0 violations, 0 antenna nets
   * - post-route repair
     - 721
     - 3 buffers added, 3,118 nets rerouted
   * - final
     - 94
     - WNS +1.001 ns, hold +0.044 ns
   * - 125 MHz ECO and its final
     - 166
     - 0 of 86,245 instances touched

Release bars
~~~~~~~~~~~~

``signoff run signoff/fofb.toml --release`` and
``signoff run signoff/fofb_125.toml --release``, side by side with ``-j 3``
each on the first clone's databases, about 56 minutes::

    SIGNOFF PASS fofb: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS fofb_125: 32 passed; not applicable: levels, faults

Both compared their figures with the record (19 of 19 within bounds) and the
pin orders with the committed ones (4 of 4). A release run leaves out the
kit's extra DRC rules on a block of over 10,000 cells, which both say in a
note. The whole runs below include them.

Whole runs
~~~~~~~~~~

The second clone's ``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--record`` ran
uninterrupted in 8,749 s (2 h 26 min): the base flow in 4,096 s, the ECO and
its final in 150 s, then both whole sign-off runs side by side with ``-j 6``
and the own checks beside them, about 75 minutes, most of it the DRC with the
kit's extra rules (4,464 s and 4,489 s). Its last lines::

    SIGNOFF PASS fofb: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS fofb_125: 31 passed; not applicable: levels, faults, record
    make signoff: every own check passed and both levels gave SIGNOFF PASS

The recorded figures equal those already in ``runs/signoff.csv``, so the file
is unchanged. The ECO's DEF is the same in both clones.

Own checks
~~~~~~~~~~

Every own check passed on both levels in both clones, and each failing case
was rejected. From the first clone's log::

    FOUR-STATE PASS
    PASS utilization: placed, 51.7% of the core (cells 1241445 um2, macros 1136464 um2, core 4598277 um2)
    PASS utilization: routed, 54.2% of the core (cells 1354892 um2, macros 1136464 um2, core 4598277 um2)
    PASS pins: 159 pins on their sides in bus-bit order
    SCAN PASS: 9 chains, 9299 flip-flops, 17 passes of 1220 shifts
    TM2 PASS: nothing on TopMetal2 or TopVia2 in fofb
    signoff/fofb.power.toml matches the routed database
    VIEWS PASS build/fofb/views
    ECO SIZE PASS: within 4.0%
    VIEWS PASS build/fofb_125/views
    VIEWS MATCH CHANGE LIST

The views of the two levels are equal apart from dates: netlist, abstract and
the three timing models byte for byte, the parasitics apart from ``*DATE``, the
layout apart from its time stamps. Only ``fofb_func.sdc`` differs, in the
period and the port budgets that follow from it.

Figures against the closure route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No figure moved. The sign-off figures of both levels equal the closure
route's: setup +0.987 ns (120 MHz) and +0.654 ns (125 MHz at 8.0 ns), hold
+0.024 ns, 53.7 mW and 56.0 mW, IR drop 0.127% (VSS) at 120 MHz, worst load
285.8 fF of 300, 1,354,892 um2 of standard cells on a 4,109 x 1,174 um die
(the outline goal is 4,824,000 um2).
