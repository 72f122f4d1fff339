Luzon-FOFB integration notes
============================

``fofb`` is delivered as one hardened block in IHP SG13G2 with its signal pins
on Metal2 and Metal3 at the die edge, its supply pins on TopMetal1 and nothing
on TopMetal2. It sits between the BPM link aggregator to the north and the
corrector link block to the south. The ports, their protocols and the reset
behaviour are defined in the Luzon-FOFB interface document.

Outline
-------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 3,980 x 1,137 um, origin at the lower left corner (4,109 x 1,174 um at release 1.0)
   * - core
     - 20 um margin, which the rows round to 20.16 um at the west and 22.68 um at the south
   * - signal layers
     - Metal1 to Metal5, pins on Metal2 (north and south) and Metal3 (east and west)
   * - supply layers
     - Metal1 rails, Metal5 and TopMetal1 straps, pins on TopMetal1
   * - free for the chip
     - TopMetal2 over the whole block

Pins
----

Each pin is a 0.2 x 1.0 um rectangle that touches the die edge. The pins of a
side follow their bus bits from west to east and from south to north. They
were centred on the channel or band behind them at release 1.0, and every pin
has kept that position along its edge on the narrower outline of release 1.1,
so the neighbours' hand-off is unchanged. No pin has moved.

.. list-table::
   :header-rows: 1

   * - side
     - layer
     - pitch
     - order
   * - north, over the ingress channel between coef1 and coef2
     - Metal2
     - 1.92 um
     - ``ingress_data[0]`` to ``[63]``, ``ingress_valid``, ``ingress_ready``
   * - south, over the egress channel between hist_y and proj_x
     - Metal2
     - 1.92 um
     - ``fast_data[0]`` to ``[31]``, ``fast_valid``, ``fast_ready``
   * - east, on the band between the memory rows
     - Metal3
     - 2.10 um
     - ``slow_data[0]`` to ``[31]``, ``slow_valid``, ``slow_ready``
   * - west, on the band
     - Metal3
     - 2.10 um
     - ``clk_core``, ``clk_slow``, ``clk_scan``, ``rst_core_n``, ``rst_slow_n``, ``test_mode``, ``scan_en``, ``scan_in[0]`` to ``[8]``, ``scan_out[0]`` to ``[8]``

The pin order of each side is committed in ``doc/pin_order`` as ``north.txt``
(``ingress_*``, for the BPM aggregator), ``south.txt`` (``fast_*``, for the
corrector link block), ``east.txt`` and ``west.txt``. Each row gives the port,
its layer, its centre along the edge in um from the block's origin and its
width, in order of increasing coordinate. The files are written from the
routed database by ``make pin-orders`` and copied there by
``make update-pin-orders``. Sign-off compares them with the ones just built
for both steppings, since the ECO may not move a pin.

Clocks
------

``clk_core`` (8.333 ns; 8.0 ns in the second stepping and 6.667 ns in the
150 MHz grade), ``clk_slow`` (25 ns) and ``clk_scan`` (40 ns) enter on the
west side. Two multiplexers beside the pins select ``clk_scan`` for both
domains while ``test_mode`` is 1, and both trees are built below them. The
core tree runs on a trunk along the middle of the block to a binary tree of
equal branches and 16 taps, and the slow tree on a trunk of its own to the
east edge, delayed towards the mean arrival over the core registers.

.. list-table::
   :header-rows: 1

   * - clock
     - mean insertion delay over its registers, slow corner
     - the same, fast corner
   * - ``clk_core``
     - 2.31 ns
     - 1.08 ns
   * - ``clk_slow``
     - 2.39 ns
     - 1.10 ns

These figures are from the release 1.2 candidate build, a clean clone of
commit 85d1ba3 (``make clock-report`` on its routed base, extracted wires, run
record Release 1.2), and hold for all three grades, since neither ECO touches
the clock tree. At release 1.1 they were 3.98 and 1.75 ns for ``clk_core`` and
3.47 and 1.53 ns for ``clk_slow``. In test mode ``clk_scan`` reaches the
registers after 2.43 ns on average at the slow corner (1.13 ns at the fast
one). The chip balances its own registers that talk to the block to these
figures. The block's port budgets count from the mean arrival at its
registers, so the figures above are also the reference of every port delay.

Timing budgets
--------------

Each interface keeps the share of its clock period given below for logic
outside the block, in both directions. Inputs are assumed to be driven by
sg13g2_buf_4 and every output to load 10 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside the block, input and output
   * - ``ingress_*``
     - ``clk_core``
     - 40% of the period
   * - ``fast_*``
     - ``clk_core``
     - 35% of the period
   * - ``slow_*``
     - ``clk_slow``
     - 12.5 ns
   * - scan and functional ports in test mode
     - ``clk_scan``
     - 16 ns

``clk_core`` and ``clk_slow`` are asynchronous. ``rst_core_n`` and
``rst_slow_n`` are asynchronous, active low and synchronized inside, and each
must stay low for at least 200 ns. Both clocks must run while either reset is
low and for three cycles of each clock after it rises, and either clock may
stop at any other time.

With these budgets the block leaves the following worst slack at its ports,
timed on its own layout with propagated clocks (setup at the slow corner, hold
at the fast one; the block side of ``make liberty-check`` on each grade's
views, candidate build of release 1.2). The ``fast_ready`` input and the
``ingress_data`` inputs bound the 150 MHz grade.

.. list-table::
   :header-rows: 1

   * - ports
     - setup, 120 MHz
     - setup, 125 MHz
     - setup, 150 MHz
     - hold, every grade
   * - ``ingress_*`` inputs
     - +2.058 ns
     - +1.858 ns
     - +1.058 ns
     - +0.152 ns
   * - ``ingress_ready`` output
     - +3.763 ns
     - +3.563 ns
     - +2.763 ns
     - +0.297 ns
   * - ``fast_ready`` input
     - +2.062 ns
     - +1.846 ns
     - +0.979 ns
     - +0.230 ns
   * - ``fast_*`` outputs
     - +4.152 ns
     - +3.936 ns
     - +3.070 ns
     - +0.156 ns
   * - ``slow_ready`` input
     - +5.815 ns
     - +5.815 ns
     - +5.815 ns
     - +0.328 ns
   * - ``slow_*`` outputs
     - +10.806 ns
     - +10.806 ns
     - +10.806 ns
     - +0.144 ns

Power
-----

The block has one supply pair, VDD and VSS at 1.2 V. Its TopMetal1 straps run
north to south, 2.2 um wide every 75.6 um per net, and are its supply pins.
The chip's grid must cross them on TopMetal2 with straps running east to west,
VDD at 25 um and VSS at 75 um above the block's lower edge, each repeated every
100 um, and must join them at every crossing with TopMetal2 to TopMetal1 vias.
The block's IR-drop figure is computed with feeds at exactly these crossings:
on the release 1.2 candidate build it draws 23.4 mW at 120 MHz, 24.4 mW at
125 MHz and 29.2 mW at 150 MHz on the workload (sign-off's power check,
typical corner), with a static drop of 0.092%, 0.096% and 0.115% (release
1.1: 24.8 and 25.9 mW, 0.058% and 0.061%; release 1.0: 53.7 and 56.0 mW,
0.127%).
Chip straps wider than 5 um that run side by side for more than 50 um need
5 um between them (the kit's TM2.bR), which the 50 um spacing above allows for
any strap width up to 45 um.

Test
----

Full scan has nine chains. ``scan_in[0]`` to ``[7]`` and ``scan_out[0]`` to
``[7]`` belong to the core domain, ``scan_in[8]`` and ``scan_out[8]`` to the
slow domain. ``test_mode`` is held at 1 for the whole test, ``scan_en`` is 1
to shift and 0 for the capture cycle, and ``clk_scan`` clocks both. Both
reset pins are held high through shift and capture. The memories' BIST inputs
are tied inactive.

Second stepping at 125 MHz
--------------------------

The second stepping is the same block with ``clk_core`` at 8.0 ns, closed by a
timing ECO on the routed 120 MHz database. Outline, pins and their order,
memories, the power grid, the clock roots and the scan chains are those of the
first stepping, and its logic is equivalent. The port budgets keep their
shares of the period (3.2 ns for ``ingress_*`` and 2.8 ns for ``fast_*``), and
``clk_slow`` and ``clk_scan`` are unchanged. The ECO's change list,
``build/fofb_125/eco_changes.txt``, names every added, resized or moved
instance. The present ECO touches none of the 72,486 instances of the base,
fill aside, since the base already meets 8.0 ns (run record Release 1.1).

150 MHz grade
-------------

The 150 MHz grade, level ``fofb_150``, is the same block with ``clk_core`` at
6.667 ns, closed by a timing ECO on the routed 120 MHz database as the second
stepping is. The port budgets keep their shares of the period (2.667 ns for
``ingress_*`` and 2.333 ns for ``fast_*``), and ``clk_slow``, the slow egress
budget and ``clk_scan`` are unchanged. Its ECO keeps the ports, logic, clock
tree, pins and their order, outline and the TopMetal1 straps, and may move a
cell it resizes; its change list, ``build/fofb_150/eco_changes.txt``, names
every added, resized or moved instance. On the release 1.2 candidate build
the round resized one sg13g2_buf_1 on a data path to sg13g2_buf_2 and the
legalizer moved it, 1 of 71,029 instances against the limit of 4%, and left
setup at +0.011 ns in sign-off. Its views are written by ``make views-150``
into ``build/fofb_150/views``.

Delivered views
---------------

``make views`` writes the views of the first stepping into
``build/fofb/views``, ``make views-125`` those of the second into
``build/fofb_125/views`` and ``make views-150`` those of the 150 MHz grade into
``build/fofb_150/views``:

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``fofb.gds``
   * - abstract, pins and obstructions per layer
     - ``fofb.lef``
   * - timing models of ``func`` at the slow, typical and fast corners
     - ``fofb_slow.lib``, ``fofb_typ.lib``, ``fofb_fast.lib``
   * - netlist, fill cells left out
     - ``fofb.v``
   * - parasitics, extracted with the kit's rules
     - ``fofb.spef``
   * - constraints of each mode, as read on the routed block
     - ``fofb_func.sdc``, ``fofb_shift.sdc``, ``fofb_capture.sdc``

Each timing model is written in an OpenROAD session with only its own corner
loaded, since with several corners loaded a fast model takes the slow corner's
clock-to-output and would hide hold misses at the chip level. The session reads
the constraints without their ``set_driving_cell``, because OpenSTA keeps a
driving cell once it is set, so the models' arcs start at the ports. The
delivered ``fofb_func.sdc`` still states the sg13g2_buf_4 drivers of the timing
budgets. The parasitics are one extraction at nominal wire dimensions, and the
sign-off timing of the block uses its own corner extractions.

``make read-views`` reads a stepping's views back in a fresh OpenROAD session:
the abstract with the kit's technology LEF, each timing model, the netlist
linked against the kit's cells and memories, and the parasitics annotated on
that netlist. Its ports must agree across abstract, models and netlist, and
every net with a load must carry parasitics. ``make compare-views`` holds the
second stepping's views against the first's, and ``make compare-views-150``
the 150 MHz grade's, each against the base's views written at the grade's
period. Either fails on any instance that differs without being named in the
ECO's change list, on a timing table that differs while the list is empty,
and on any other model entry that differs beyond what the change explains:
a port's capacitance and the note of the derate offsets may follow a
non-empty list, and the model's area, a single-precision sum that moves with
the order of the instances, only by 1e-4 of itself.

Liberty models
--------------

A model gives each output a clock-to-output delay against its load, each
input a setup and a hold constraint against the clock that captures it, and
``clk_core`` and ``clk_slow`` their insertion delays. No arc includes a driver
of an input, which the chip provides. The model's arcs take no input slew,
so each input is given the slew of an sg13g2_buf_4 at that port while the model
is written (35 ps rising at ``clk_core`` at the slow corner, 152 ps at
``ingress_data[43]``), measured in a session of its own.

``write_timing_model`` sets the derates of the constraints (0.95 early and
1.05 late on cells and nets) aside, so every arc is written without them. The
chip must apply its own derates to the model's delay arcs (clock-to-output and
insertion delays), as the check below does with those of ``fofb_func.sdc``.
Derates on cell and net delays do not reach the setup and hold constraints.
Each input's setup and hold constraints are therefore raised by what the
derates take from that input's slack in the block. The session that writes
the model times every input twice, with and without the derates, per
capturing clock, input transition and check, and leaves out the port's own
arrival, which holds the latency of the reference register. ``flow/model_derates.py``
adds each difference to its constraint and names itself in the model's first
line. Every ``setup_rising`` and ``hold_rising`` arc of the 66 inputs that
reach a register changes (132 arcs, a rise and a fall value each), and no
other arc does:

.. list-table::
   :header-rows: 1

   * - corner
     - setup constraints raised by
     - hold constraints raised by
   * - slow
     - 0.138 to 0.367 ns
     - 0.129 to 0.180 ns
   * - typical
     - 0.090 to 0.234 ns
     - 0.085 to 0.117 ns
   * - fast
     - 0.063 to 0.156 ns
     - 0.059 to 0.085 ns

The figures are those of the views of all three grades of the release 1.2
candidate build, which agree to 0.1 ps (release 1.1: 0.210 to 0.427 ns for
setup and 0.210 to 0.266 ns for hold at the slow corner; the shorter clock
tree leaves the derates less to take). The resets' setup constraints are
raised by 0.110 to 0.122 ns at the slow corner.

``make liberty-check`` holds a stepping's timing models against its own
layout (``make liberty-check-125`` for the second stepping). A wrapper
instantiates ``fofb`` from the model of one corner, and each port is given
the neighbour's budget of the timing budgets above. The neighbours' registers
are clocked at the arrival of the register that the block's port delays
count from, late at the slow corner and early at the fast one, and the
wrapper takes the clocks, uncertainties, drivers, loads, derates and
exceptions of ``fofb_func.sdc``. The block is timed from ``fofb.v``,
``fofb.spef`` and the same ``fofb_func.sdc``. Setup is compared at the slow
corner and hold at the fast one, each corner in sessions of its own. A port
fails where the two slacks differ by more than 10 ps, where either side lacks
it or has no path through it, and the check fails on any line of the
constraints or of its own results that it cannot read. The tolerance is a
third of the 0.03 ns hold margin to which the flow repairs. ``make
test-liberty-check`` delays the clock-to-output of ``fast_data[5]`` by 0.3 ns
in a copy of the slow model and expects that port to fail and no other port
to fail that did not fail before.

Twenty ports are not compared: the three clock inputs, ``test_mode`` and
``scan_en`` under case analysis, ``ingress_data[50]`` to ``[61]``, which feed
nothing, ``slow_data[31]``, which is tied low, and the two resets. The resets
are bounded inside the block with the clock latency left out, which no check
arc of a model can express. Their setup constraints carry the derates' share
like every other input's, but no check holds them.

The views of the release 1.2 candidate build pass the check in all three
grades (``make liberty-check``, ``make liberty-check-125`` and ``make
liberty-check-150``), with all 278 port checks within 10 ps. Model slack
minus block slack, the same in the three grades to 0.1 ps:

.. list-table::
   :header-rows: 1

   * - ports
     - check
     - model slack minus block slack
   * - 75 outputs
     - setup, slow corner
     - -0.1 to +0.6 ps
   * - 75 outputs
     - hold, fast corner
     - +0.5 to +0.8 ps
   * - 64 inputs
     - setup, slow corner
     - -4.1 to +0.1 ps
   * - 64 inputs
     - hold, fast corner
     - -0.1 to +2.5 ps

The largest differences are at ``ingress_data[43]`` and ``[45]``, the two
timed inputs with the slowest driver slew. At ``ingress_data[43]`` the model reads
hold at the fast corner 2.5 ps better than the block (0.2860 against
0.2835 ns) and setup at the slow corner 4.1 ps worse (2.1394 against
2.1435 ns). At release 1.1 the differences were within -4.6 and +3.0 ps.
