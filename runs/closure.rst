Closure of the base and the 125 MHz ECO
---------------------------------------

Freeze route from a clean checkout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--record`` ran uninterrupted from a
clean checkout of commit d7c7192 in 103 minutes: the flow, every own check with
its failing case, and the sign-off command, whose verdict was SIGNOFF OPEN
(28 checks pass, electrical open and listed). The database, the sign-off figures
and ``runs/signoff.csv`` came out identical to the freeze route. The two
capacitance misses stood as before::

    OPEN  electrical   22 of 28 items passed
    capacitance/func/slow_1p08V_125C: 2 pins over; worst place23062/X 336.4 fF (at most 300),
      u_reference.u_golden.u_macro/A_DOUT[14] 75.9 fF (at most 64)

Cause
~~~~~

Global routing judged both nets far under their limits. On the global routes'
parasitics net23062 read 0.165 pF and the golden memory's ``macro_data[14]``
0.03 pF, against 0.300 and 0.0676 pF once extracted (nominal wires). A fit of
the extracted wire capacitance of 1,220 routed nets over their length on each
layer (``make wire-capacitance`` on the trial route's database) shows where the
estimate goes wrong::

    layer   fitted fF/um  estimate fF/um  median of nets mostly on the layer
    Metal2         0.124           0.169  0.138 (123 nets)
    Metal3         0.126           0.183  0.158 (415 nets)
    Metal4         0.117           0.166  0.127 (30 nets)
    Metal5         0.172           0.086  0.170 (96 nets)

The platform gives Metal5 half its extracted capacitance, so the long nets that
global routing puts on Metal5 were repaired against half their load. The other
layers are estimated high, which errs on the safe side. A further 12% separates
the flow's nominal extraction from the sign-off extraction at the slow corner
(336.4 against 300 fF on net23062).

Fix
~~~

Global routing now takes Metal5 at 0.172 fF/um. With the same test-hold
checkpoint, its repair found 56 capacitance misses where it had found 18 and
inserted 48 buffers instead of 17 (setup +0.961 ns, hold +0.120 ns on the
global routes, no overflow).

A post-route stage then repairs slew and load on the extracted wires with 20%
margins, for the sign-off extraction. On this database it inserted 3 buffers
(one slew, one load and two fanout misses, the fanout counted with the antenna
diodes), and detailed routing of the touched nets ended with 0 violations and
0 antenna nets. Two faults of the tools came up on the way, and each stopped a
trial of this stage:

- Extraction in the same session rewrote the wires so that the detailed router
  then began with 558,568 violations and did not converge (558,372 after the
  second pass). With extraction in a session of its own, it began with 1,763
  and ended with 0 in five passes.
- The detailed router stopped with DRT-1010 ("Unsupported non-orthogonal wire")
  on 66 nets whose pin-access wires start with an extension, at pins off the
  routing grid, when it read the routed database from disk. The 3,113 nets
  with such segments lose their wires before the router reads the database, and
  are routed again with the repaired ones (3,118 nets in all).

The stages after the test-hold checkpoint of the clean checkout above were run
with these scripts at 6 threads (commit 8e048a2), each script by hand into one
build folder, and the ECO by ``make eco``.

125 MHz ECO
~~~~~~~~~~~

The ECO round read the routed base with ``clk_core`` at 8.0 ns. Setup was met
by +0.668 ns on the nominal extraction and hold by +0.044 ns, no slew or load
missed by 20%, and the round touched no instance, so the ECO database is the
base database byte for byte::

    0 of 86245 instances touched (0.000%): 0 added, 0 resized, 0 moved
    ECO SIZE PASS: within 4.0%

The base was mapped and repaired to 7.0 ns after placement for this reason, so
the round had nothing left to repair.

Sign-off
~~~~~~~~

The sign-off runs read the databases built above (``build/fofb`` from the
post-route stage on, ``build/fofb_125``), whose DEF and netlist are byte for
byte those that ``make signoff`` then built from a clean checkout of commit
8e048a2 at 8 threads. Each was run with ``-j 4 --record``, the two side by side.

The base gave its verdict on everything::

    PASS  electrical   28 of 28 items passed
    PASS  slack        57 of 57 items passed
    PASS  drc          3 of 3 items passed, 4983 s
    SIGNOFF PASS fofb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst load is now place18648/X at 285.8 fF of 300, and the worst slew
the golden memory's A_ADDR[3] at 0.566 ns of 0.595.

The ECO's first whole run failed three checks on its configuration, not on
the layout::

    SIGNOFF FAIL fofb_125 (not signed off): 27 passed; failed: frozen, power, ir
    frozen: frozen.start is the final layout itself
    power: the workload test=workload runs clk_core at 8.334 ns, and the mode func signs it off at 8 ns

A round that touches nothing leaves the base's final.odb as the ECO's, so the
start is now the base's DEF, written from the same database, and the power
workload is given the 8.0 ns period. Those three checks then passed
(``--only frozen,power,ir``): nothing added, removed, resized or moved, no net
rerouted, 56.0 mW, IR drop 0.132% (1.58 mV).
The other 27 checks had passed in the whole run on the same database.

``make signoff NUM_THREADS=8`` from a clean checkout of commit 8e048a2 built
both levels (base flow 61 minutes, ECO 3), passed every own check on both, and
its base sign-off run gave SIGNOFF PASS with 30 checks, the recorded figures
compared within their bounds (``record 19 of 19 items passed``). Its ECO
sign-off run, with the configuration before the fix above, was stopped, and
make with it.

A whole run of the corrected ECO configuration (``-j 8``, without
``--record``) then gave its verdict on the same ECO database::

    SIGNOFF PASS fofb_125: 31 passed; not applicable: rebuilt, levels, faults

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - freeze route
     - closure route (120 MHz)
     - 125 MHz ECO
   * - setup WNS, sign-off, slow corner
     - +0.976 ns
     - +0.987 ns
     - +0.654 ns at 8.0 ns
   * - hold, sign-off, worst mode and corner
     - +0.018 ns
     - +0.024 ns
     - +0.024 ns
   * - capacitance misses, sign-off
     - 2
     - 0
     - 0
   * - port skew, clock skew
     - 0.25 ns, 0.56 ns
     - 0.24 ns, 0.57 ns
     - 0.24 ns, 0.57 ns
   * - power, IR drop
     - 53.7 mW, 0.127%
     - 53.7 mW, 0.127%
     - 56.0 mW, 0.132%
   * - cells and macros
     - 2,490,170 um2
     - 2,491,356 um2
     - 2,491,356 um2
   * - instances touched after routing
     - none
     - 3 buffers added
     - none

Placement density
~~~~~~~~~~~~~~~~~

.. image:: images/closure_density.png
   :alt: standard-cell density of the closure route over the frozen outline

The density map is written by ``make pictures`` from the routed base and copied
here by ``make update-pictures``. It gives the standard-cell area, fill cells
left out, as a share of the row area in each 20 x 20 um bin: 40.8% on average
over the bins and 100% at most, with 120 bins over 90%. The densest bins lie
along the inner edges of the memory rows, and the channels between coef1 and
coef2 and between hist_y and proj_x are nearly empty.
