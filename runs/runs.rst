Runs
====

Every run that decided something, with its figures at the slow corner
(1.08 V, 125 C) in mode ``func`` and ideal clocks before the clock tree. Hold is
the worst hold slack at the fast corner, unrepaired before the tree. Overflow
is the placer's estimate of overflowed routing tiles. Area is standard cells
and macros.

``runs/signoff.csv`` holds the main figures of the last sign-off runs of the
three levels and is written by ``signoff run signoff/fofb.toml --record``,
``signoff run signoff/fofb_125.toml --record`` and ``signoff run
signoff/fofb_150.toml --record``.

.. list-table::
   :header-rows: 1

   * - run
     - LANES
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - first placement
     - 4
     - placement
     - +0.237
     - 0
     - -0.649
     - not read
     - not run
     - 2,254,563
     - `Trial synthesis and first placement`_
   * - second placement
     - 4
     - placement
     - +0.409
     - 0
     - -0.658
     - not read
     - not run
     - 2,291,985
     - `Trial synthesis and first placement`_
   * - lanes set to 2
     - 2
     - placement
     - +0.407 (at 7.0 ns: -0.926)
     - 0 (at 7.0 ns: -300.9)
     - -0.644
     - 6.0% of tiles (placer)
     - not run
     - 2,238,922
     - `Trial synthesis and first placement`_
   * - path fixes, first round
     - 2
     - placement
     - +0.757 (at 7.0 ns: -0.554)
     - 0
     - -0.646
     - not read
     - not run
     - 2,320,618
     - `Path fixes`_
   * - first route
     - 2
     - GDS, sign-off
     - -0.191 (sign-off)
     - -1.469
     - -2.298 (capture), -0.050 (func)
     - 0
     - 0 (sign-off drc)
     - 2,308,815
     - `First routed database`_
   * - second route
     - 2
     - GDS, sign-off
     - +0.857 (sign-off)
     - 0
     - -1.959 (capture), -0.052 (func)
     - 0
     - 0 (sign-off drc)
     - 2,383,701
     - `Second routed database`_
   * - freeze, first attempt
     - 2
     - clock tree, stopped
     - +0.950
     - 0
     - -0.192 (shift, placed tree)
     - not read
     - not run
     - 2,470,696
     - `RTL freeze and the frozen outline`_
   * - freeze route
     - 2
     - GDS, sign-off
     - +0.976 (sign-off)
     - 0
     - +0.018 (shift and capture, fast)
     - 0
     - 0 (sign-off drc)
     - 2,490,170
     - `RTL freeze and the frozen outline`_
   * - freeze route, clean checkout
     - 2
     - GDS, sign-off
     - +0.976 (sign-off)
     - 0
     - +0.018 (shift and capture, fast)
     - 0
     - 0 (sign-off drc)
     - 2,490,170
     - `Closure of the base and the 125 MHz ECO`_
   * - closure route (120 MHz)
     - 2
     - GDS, sign-off
     - +0.987 (sign-off)
     - 0
     - +0.024 (shift and capture, fast)
     - 0
     - 0 (sign-off drc)
     - 2,491,356
     - `Closure of the base and the 125 MHz ECO`_
   * - 125 MHz ECO
     - 2
     - GDS, sign-off
     - +0.654 (sign-off, 8.0 ns)
     - 0
     - +0.024 (shift and capture, fast)
     - 0
     - 0 (sign-off drc)
     - 2,491,356
     - `Closure of the base and the 125 MHz ECO`_
   * - release 1.0, clean checkout (both levels)
     - 2
     - GDS, sign-off
     - +0.987 (sign-off); +0.654 at 8.0 ns
     - 0
     - +0.024 (shift and capture, fast)
     - 0
     - 0 (sign-off drc)
     - 2,491,356
     - `Release 1.0`_
   * - release 1.1, second route (both levels)
     - 2
     - GDS, partial sign-off
     - +0.131 (sign-off); -0.583 at 8.0 ns, recovery -0.800
     - 0 at 8.333 ns
     - -0.035 (``slow_data`` output, shift and capture, fast)
     - 0
     - not run
     - 2,356,307
     - `Release 1.1, first route`_
   * - release 1.1, clean checkout (both levels)
     - 2
     - GDS, sign-off
     - +1.339 (sign-off); +1.006 at 8.0 ns
     - 0
     - +0.023 (func, shift and capture, fast)
     - 0
     - 0 (sign-off drc)
     - 2,361,315
     - `Release 1.1`_
   * - release 1.2, development route (base)
     - 2
     - GDS, sign-off (base whole; ``fofb_150`` slack only)
     - +1.653 (sign-off); -0.013 at 6.667 ns before the corner-scaled extraction, +0.011 after
     - 0 at 8.333 ns
     - +0.057 (fast)
     - 0
     - 0 (sign-off drc, base)
     - 2,341,730
     - `Release 1.2`_
   * - release 1.2, candidate build (three levels)
     - 2
     - GDS, sign-off (whole runs and release bars)
     - +1.656 (sign-off); +1.323 at 8.0 ns; +0.011 at 6.667 ns
     - 0
     - +0.057 (func, shift and capture, fast)
     - 0
     - 0 (sign-off drc)
     - 2,341,752
     - `Release 1.2`_
   * - release 1.2, clean checkout of b4504c1 (three levels)
     - 2
     - GDS, sign-off (whole runs and release bars)
     - +1.656 (sign-off); +1.323 at 8.0 ns; +0.011 at 6.667 ns
     - 0
     - +0.057 (func, shift and capture, fast)
     - 0
     - 0 (sign-off drc)
     - 2,341,752
     - `Release 1.2`_

.. include:: trial-synthesis.rst

.. include:: path-fixes.rst

.. include:: first-route.rst

.. include:: second-route.rst

.. include:: freeze-route.rst

.. include:: closure.rst

.. include:: mutants.rst

.. include:: release-1.0.rst

.. include:: release-1.1.rst

.. include:: release-1.1-signoff.rst

.. include:: release-1.2.rst

.. include:: early-levels.rst
