Luzon-FOFB implementation flow
==============================

The block ``fofb`` is taken from its RTL to a routed database and GDS by Yosys,
OpenROAD and KLayout with the IHP SG13G2 kit. Each stage is one Tcl script under ``flow``
that writes a checkpoint into the build folder, ``build/fofb`` unless ``BUILD``
is given, and make runs the stages in order. The settings of every stage are
kept in ``flow/config.tcl``.

Stages
------

.. list-table::
   :header-rows: 1

   * - target
     - scripts
     - checkpoint
     - work
   * - ``make synth``
     - ``synth.tcl``
     - ``synth.v``
     - read_slang, flat synthesis, registers named after their outputs, ABC's delay script, cell counts in ``synth_cells.txt``
   * - ``make floorplan``
     - ``floorplan.tcl``, ``macros.tcl``, ``pins.tcl``
     - ``floorplan.odb``
     - ABC's buffers removed, ties spread, outline, tracks, memories with halos, channel blockages, pins at their committed positions (the stage stops with a list of any that no longer fit), clock multiplexers fixed beside the clock pins
   * - ``make scan``
     - ``scan.tcl``
     - ``scan.odb``
     - scan flip-flops, scan enables on ``scan_en``
   * - ``make pdn``
     - ``pdn.tcl``
     - ``pdn.odb``
     - power grid and its connectivity check
   * - ``make place``
     - ``place.tcl``, ``stitch.tcl``, ``reset_tree.tcl``
     - ``global_place.odb``, ``place.odb``
     - timing-driven global placement, chain stitching, reset trees, repair, legalisation, setup repair, reports
   * - ``make image``
     - ``image.tcl``
     - ``place.png``
     - picture of the placed layout, drawn by KLayout from a DEF
   * - ``make cts``
     - ``cts.tcl``
     - ``cts.odb``
     - clock trees below the multiplexers with buf_4 leaves and a buf_8 tree, each clock gate the root of its subtree, memory clock pins at least two levels early, above every gate and no later than 3.8 ns on estimated wires, tree trim, slow-edge clock pins buffered, slow tree delayed to the mean of the core registers, constraints read again with the tree built, setup and hold repair
   * - ``make test-hold``
     - ``test_hold.tcl``
     - ``test_hold.odb``
     - hold repair with the capture constraints, where both trees run on ``clk_scan``
   * - ``make groute``
     - ``groute.tcl``
     - ``groute.odb``
     - global route with layer adjustments, antenna repair, timing repair
   * - ``make droute``
     - ``droute.tcl``
     - ``droute.odb``
     - detailed route, antenna check and repair rounds
   * - ``make postroute``
     - ``postroute.tcl``
     - ``postroute.odb``
     - slew, load and hold repair on the extracted wires, a delay cell at each output port short of hold in a test mode (``test_hold_ends.tcl``, a session per mode), the touched nets routed again; the routed database is kept as read when nothing needs repair
   * - ``make final``
     - ``final.tcl``
     - ``final.odb``, ``final.gds``
     - fill cells (no decap), netlist, DEF, SPEF, GDS streamed by KLayout, picture
   * - ``make views``
     - ``views.tcl``
     - ``views/``
     - hand-off views: timing models at three corners (a session each), constraints of each mode, abstract LEF, netlist, SPEF, GDS
   * - ``make eco``
     - ``eco/timing_125.tcl``, ``eco/timing_150.tcl``, ``postroute.tcl``, ``final.tcl``
     - ``eco.odb``, ``final.odb``, ``final.gds`` in ``build/fofb_125`` and ``build/fofb_150``
     - the 125 MHz and 150 MHz rounds on the routed base, each then with fill and the final views as for the base

``NUM_THREADS`` (4 by default) sets the threads of every tool, ``LANES`` (2)
the top-level parameter and ``CLK_CORE_PERIOD`` (8.333) the core period of
synthesis and of the constraints that the flow reads. ``make cell-counts`` synthesises the design at 2, 4
and 8 lanes into ``build/fofb/lanesN``. A stage is redone only when the content
of one of its inputs changes: each stage keeps the hashes of its inputs in
``STAGE.inputs``, and that file is rewritten only when they differ, so a file
that is touched but not changed redoes nothing. A stage that repairs nothing
keeps its input database as its checkpoint, and the copy carries the input's
date, so make dates every checkpoint again when its stage ends. Otherwise the
checkpoint would stay older than its signature and the stage would be redone
at every make. Because the signatures are computed at every run, ``make -q``
always reports the stages out of date, and a make that has nothing to redo
prints nothing. The committed pin orders in
``doc/pin_order`` are inputs of the floorplan stage. Each stage leaves its log
and its run time in seconds beside the checkpoint.

Synthesis keeps the ``clock_gate`` cells of the RTL and infers no others. The
pads, the clock gates, the scan and delay cells and ``sg13g2_dfrbp_2`` are not
used by the mapper. The memories are black boxes from their Liberty. The count
of logic cells leaves out buffers and ties.

Constraints
-----------

Each mode has one file, and the core period is the Tcl variable
``clk_core_period`` (8.333 ns unless it is set before the file is read).

.. list-table::
   :header-rows: 1

   * - mode
     - file
     - ``test_mode``
     - ``scan_en``
     - clocks (ns)
   * - func
     - ``constraints/func.sdc``
     - 0
     - 0
     - ``clk_core`` 8.333, ``clk_slow`` 25
   * - shift
     - ``constraints/shift.sdc``
     - 1
     - 1
     - ``clk_scan`` 40
   * - capture
     - ``constraints/capture.sdc``
     - 1
     - 0
     - ``clk_scan`` 40, through both trees

Setup uncertainty is 0.25 ns on ``clk_core``, 0.75 ns on ``clk_slow`` and 1.2 ns
on ``clk_scan``, and hold uncertainty is 0.05 ns on each. Cells and nets are
derated by 5% early and late. Every input is driven by sg13g2_buf_4 and every
output loads 10 fF. Port delays count from the mean clock arrival at the
registers.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - clock
     - input and output delay, max (min 0)
   * - ``ingress_*``
     - func
     - ``clk_core``
     - 40% of the period
   * - ``fast_*``
     - func
     - ``clk_core``
     - 35% of the period
   * - ``slow_*``
     - func
     - ``clk_slow``
     - 12.5 ns
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - func
     - ``clk_core``
     - 40% of the period
   * - ``scan_in[8]``, ``scan_out[8]``
     - func
     - ``clk_slow``
     - 12.5 ns
   * - every port but clocks and resets
     - shift, capture
     - ``clk_scan``
     - 16 ns

The reset pins and the crossings between ``clk_core`` and ``clk_slow`` are
bounded by ``set_max_delay -ignore_clock_latency`` (one core period in func,
half a scan period for the reset pins in the test modes) and have no hold
check. There is no other exception. In capture mode the FIFO crossings are
paths of ``clk_scan`` and are timed for setup and hold.

The flow reads ``func.sdc`` and stops on any warning while reading it, on an
unconstrained endpoint after placement, on an illegal placement and on a
supply pin or cell that does not reach the grid. ``make check-modes`` reads each
mode alone on the placed database, stops on an unconstrained endpoint and
writes its worst slack to ``mode_MODE.txt``.

Floorplan
---------

The die is 3,980 x 1,137 um, the outline fixed at the release 1.1 RTL freeze
(release 1.0 used 4,109 x 1,174 um and the trial die was 3,500 x 1,000 um),
with a core margin of 20 um, which the rows round to 20.16 um at the west and
22.68 um at the south. The memories are found
by their instance names (ending in ``u_macro``) under each unit. Both rows are
flush with the core's four edges, so each channel takes the length that the
four memories leave, 801.92 um against the required 150 um and 100 um. The
memories' signal pins lie on one long edge, so the north row is upright and
the south row and golden are mirrored, which turns every pin row towards the
band. Golden is centred under the ingress channel, 80 um below the north row.

Each memory has a 10 um halo without rows. A soft blockage over each channel
keeps logic out of it and leaves room for buffers. The tracks on Metal1 to
Metal5 have the site's 0.48 um pitch across and the row's 0.42 um pitch along.

``flow/pins.tcl`` places every pin at the centre, layer and width given for it
in ``doc/pin_order``, which the neighbouring blocks are built against. The
committed pins lie on every fourth track (1.92 um) on the north and south
edges and every fifth (2.10 um) on the east and west, in bus-bit order from
west to east and from south to north. The stage stops with a list of every pin
whose committed position no longer lies over its channel (north and south) or
on its edge (east and west), and also when a port has no committed position or
is committed twice, or when a pin lands off its committed centre after
snapping to the tracks. In trial floorplans of the 1.1 netlist the outlines of
4,109 x 1,174 um and 3,950 x 1,128 um both gave pin-order files equal byte for
byte to the committed ones, and one of 3,700 x 1,128 um stopped on ``ingress_data[62]``, ``[63]``,
``ingress_valid`` and ``ingress_ready``, which lie at 2,111.04 to 2,116.80 um
beyond its ingress channel (1,589.12 to 2,110.72 um).

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
   * - north, on the ingress channel
     - Metal2
     - ``ingress_data[0]`` to ``[63]``, ``ingress_valid``, ``ingress_ready``
   * - south, on the egress channel
     - Metal2
     - ``fast_data[0]`` to ``[31]``, ``fast_valid``, ``fast_ready``
   * - east
     - Metal3
     - ``slow_data[0]`` to ``[31]``, ``slow_valid``, ``slow_ready``
   * - west
     - Metal3
     - clocks, resets, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``

The grid has Metal1 rails, horizontal Metal5 straps (1.8 um every 45.36 um)
and vertical TopMetal1 straps (2.2 um every 75.6 um), which carry the block's
supply pins. Over the memories, Metal5 straps every 25.2 um cross their Metal4
pins ``VDD!``, ``VDDARRAY!`` and ``VSS!``. Nothing is drawn on TopMetal2. Note
that a Metal5 strap lying over a rail of its own net makes pdngen drop that
rail's stacked vias, so the straps sit between rails.

Scan
----

The flip-flops are swapped for scan flip-flops before the grid is built,
because ``scan_replace`` crashes on IHP once the grid exists. Stitching uses a
short odb script of its own after global placement, since OpenROAD's DFT
commands give no control over chains per clock or over the last flip-flop of a
chain. Each clock's flip-flops are cut into vertical slices of equal count,
eight for ``clk_core`` (chains 0 to 7) and one for ``clk_slow`` (chain 8), and
each slice is walked in rows of 20 um in alternating direction. A chain never
ends on a synchronizer's first stage, which is a flip-flop whose data comes
from a tie, a reset pin or a register of the other clock.

Floorplan check
---------------

``make check-floorplan`` runs ``scripts/check_floorplan.tcl`` on the placed
database and exits non-zero on any failed item:

.. list-table::
   :header-rows: 1

   * - item
     - passes when
   * - utilization
     - cells and memories fill 52% of the core, within one point; on the routed database (``CHECK_STAGE=routed``) the figure is only recorded
   * - macros
     - nine memories, each row in order, flush with its core edge and in its orientation, channels at least as wide as required, golden mirrored, under the ingress channel and far enough below the north row, every memory inside the core and on the manufacturing grid
   * - keepouts
     - no cell and no row within the halo of a memory, a soft blockage in each channel
   * - pins
     - every port on its edge and layer, in bus-bit order, ingress and fast pins within their channels
   * - scan
     - nine chains from ``scan_in`` to ``scan_out`` through repair buffers, each in its clock, every scan flip-flop in one chain, no chain ending on a synchronizer's first stage
   * - layers
     - signal layers of the flow within Metal1 to Metal5, signal pins up to Metal5, supply pins on TopMetal1, no supply shape on TopMetal2, no routed signal net on a placed database (the routed wires' layers are judged by sign-off's routing check)

``make test-check-floorplan`` writes three copies of the placed database, one
with coef0 turned to MX (``tests/cases/misoriented_macro.tcl``), one with a
tenth of the core added in buffers (``tests/cases/overfilled_core.tcl``) and
one with ``ingress_data[0]`` and ``[1]`` traded (``tests/cases/swapped_pins.tcl``).
It passes only if the check rejects the first, and fails the utilization item
on the second and the pins item on the third. ``make check-floorplan-routed`` runs the same checks on the final
database.

Reset trees
-----------

Timing-driven global placement buffers the synchronized core reset like any
other high-fanout net. On the 1.1 netlist it left the 4,751 loads of that net
behind 784 buffers, nearly all sg13g2_buf_1, in chains up to fourteen deep,
some driving close to their 300 fF limit, and the ECO's load repair added two
more sg13g2_buf_1 to it. In the first sign-off runs of 1.1 recovery at the
reset pins missed 8.0 ns by 0.80 ns, a clock-gate enable that takes the reset
as a term missed by 0.58 ns, and one of those buffers drove 308.5 fF.
``flow/reset_tree.tcl`` therefore rebuilds every net that reaches at least 64
reset pins, right after chain stitching and before the placement repair. The
placer's buffers on the net are removed, its loads are split by position into
groups of at most eight (Liberty's fanout limit) by recursive bisection across
the longer side, and each group gets a buffer at its centre; the buffers'
inputs are then grouped the same way, level by level, until the root drives
eight or fewer. Leaves are sg13g2_buf_4, the next level sg13g2_buf_8 and the
levels above sg13g2_buf_16. Where an inverter drives the reset pins' root, as
for the core reset, its input net carries the reset into the clock-gate
enables and pin enables as well, and its other loads get a tree too, with the
inverter kept on the net. Names are ``reset_tree_buffer_T_L_N`` and
``reset_tree_net_T_L_N`` (tree, level, index). On the 1.1 netlist the core
reset takes 594 + 75 + 10 + 2 buffers over four levels, and its enable branch
three. Trying the script on the global placement of the previous route, with
ideal clocks at the slow corner, gave recovery slack of +3.9 ns at 8.333 ns
where the placer's chains reached the reset pins 6.9 ns after the
synchronizer's clock (the figures of the routed run are in the release 1.1
run record).

Clock trees
-----------

The ``clk_core`` tree is built in two stages. The tree stage
(``flow/clock_tree.tcl``, ``make tree``) lays out its upper part by script,
and the tree builder then adds only the local trees below the gates and the
taps. Release 1.1 left the whole tree to the tree builder, which carried the
clock over the strip on a chain of one to six buffers and balanced the small
gated subtrees against the deepest one with 159 to 436 buffers a level: 30
levels from the port, 3,449 cells and 3.98 ns of mean insertion at the slow
corner (run record Release 1.2).

The tree stage first moves each clock gate to the centroid of its registers
and has the tree builder build the gate's local tree (leaves of sg13g2_buf_4
with at most eight flip-flops within 60 um, sg13g2_buf_8 above, buffers at
most 150 um apart, no dummy loads). On the 1.2 placement, with estimated
wires, these settings gave 2,930 tree cells and 0.786 ns of spread over the
``clk_core`` registers. Leaves within 100 um and buffers 400 um apart gave
2,480 cells and 0.707 ns, but on the route that followed the tree builder's
first buffers drove 16 to 32 loads against the limit of eight; 200 and 600 um
gave 2,325 cells and 0.937 ns. The tree builder may clone a gate whose
registers lie far apart, and the gates are counted again afterwards. The delay from each
gate's output to the mean of its registers is then measured. The trunk is
sg13g2_buf_16 from the multiplexer along the middle of the band to the centre
of the core, and a binary tree of equal branches runs from there to the
quarter points, the eighths and the sixteenths, which are the 16 taps. Each
run gets equally spaced repeaters no more than ``clock_repeater_spacing``
(1,000 um) apart, at computed coordinates that the detailed placer legalizes.
By the Elmore estimate with the slow corner's buf_16 (83 ps intrinsic, about
300 ohm, 15.9 fF) and Metal5 at 0.684 ohm/um and 0.172 fF/um, the delay per
length is least at about 1.4 mm; at 1,000 um the far end of a span sees about
0.2 ns of slew. The trunk and branches get a non-default rule of twice the
width and spacing. The tree and cts stages estimate clock
wires with Metal5's resistance and the extracted capacitance, since the
platform's clock figures (2.49 ohm/um) put four times the resistance on the
long runs.

Each gate hangs first on its nearest tap. With the arrivals of every branch
level and the gates' own delays measured, the registers are aimed at the tap
arrival plus the gate delay plus the median local tree, and a gate whose
registers come out closer to that aim one, two or three branch levels higher
moves up to the nearest branch point there, while that net keeps within the
fanout limit. The free-running registers of each tap share an sg13g2_buf_16
below it, whose tree the tree builder adds in the next stage; a group of eight
or fewer gets a leaf buffer of its own, since it would otherwise hang a level
earlier than the others. A tap with more than eight loads gets more buffers
beside it, driven from the same branch.

Each memory clock pin is driven by an sg13g2_buf_16 of its own at the nearest
quarter-point branch, above every tap and gate. The memory's read slack at
6.667 ns on estimated wires must then reach its margin in
``doc/memory_leads.txt`` with 0.05 ns in hand (``clock_memory_lead_allowance``,
the spread of estimated against routed slack seen on release 1.1); where it
does not, each gate over that memory's read captures takes an sg13g2_buf_8 at
its clock pin, one level deeper. On release 1.1's placement that held for the
six 512-word memories, and moved their read slack from -0.068 to +0.067 ns up
to +0.030 to +0.164 ns. ``make check-memory-clocks`` holds every memory to
the ``clk_core`` tree above every gate.

The slow clock's 53 registers lie at the east edge. Its multiplexer drives a
trunk of its own, 20 um beside the core trunk, to their centre, and the tree
builder adds their tree in the next stage. In the cts stage any register clock
pin whose slew on estimated wires exceeds 0.18 ns at the slow corner gets an
sg13g2_buf_4 beside it, or one for each close group of at most eight
(``clock_pin_slew``; on the first route of 1.2 a group of eleven left one
buffer over the fanout limit),
named apart (``clock_trim_buffer``, ``clock_trim_net``) since a netlist keeps
cells and wires in one namespace.

Both multiplexers are fixed at the west edge beside the clock pins by the
floorplan, so ``clk_scan`` reaches them together and each tree starts there.
Delay cells are then added at the root of the slow tree, below its
multiplexer, until its mean insertion delay at the slow corner is as close as
they can bring it to the mean of all ``clk_core`` registers. The test modes'
port budgets count from that mean. At release 1.0 the slow tree was brought to
the FIFO's core-side registers instead, which exchange data with it. With the
gated subtrees of 1.1 those registers arrive about 0.6 ns before the mean, and
a tree balanced to them left ``slow_data`` 0.1 ns short of output hold in
shift and capture at sign-off. The cells are tried largest first
(sg13g2_dlygate4sd3_1, sg13g2_dlygate4sd1_1, sg13g2_buf_1), and a cell that
would widen the gap is taken out again. The constraints are read again with the
clocks propagated, and setup and then hold are repaired, hold with ``scan_en``
free so that the shift paths are repaired too.

``make test-hold`` then reads the database with the capture constraints alone,
where ``clk_scan`` clocks both trees and the FIFO crossings and slow output
register are paths of one clock. It puts a delay cell (sg13g2_dlygate4sd3_1)
ahead of each of the ten crossing synchronizers' first stages, which their
bound of one core period in func allows, since the trees meet only on average
and the fast corner otherwise left them 0.06 ns short after routing. It then
repairs hold with a margin of 0.1 ns. The paths within one domain are the functional ones, so this stage
adds buffers only where the two trees meet and where a path was within 0.1 ns.
The slow output register's hold is judged again after routing (below), since
the routed trees moved it against the register its port budget counts from.

Routing
-------

Global routing keeps 65% of the Metal2 tracks, 50% of Metal3 and 15% of
Metal4 and Metal5 in reserve, which takes the detailed router less than half
the time of an even reserve. On the global routes' parasitics, slew and load
are repaired with margins of 20% and 40%, setup, and hold with a margin of 0.12 ns,
because the memory data pins read about 0.07 ns less hold slack once extracted.
Antennas are repaired with diodes, then the detailed router runs, with up to
three further rounds of antenna repair.

The global routes' parasitics take Metal5 at 0.172 fF/um, the figure that
``make wire-capacitance`` fits to the extracted nets of a routed database,
since the platform's 0.086 fF/um left long Metal5 nets with half their load
at repair.

The extraction session writes the nominal SPEF and two copies for the
corners, whose capacitance unit carries sign-off's scale: 1.12 at the slow
corner and 0.88 at the fast one. The post-route stage, every ECO round and
the test-mode hold sessions read those copies, each at its corner. On the
release 1.2 development route the 150 MHz round read the base met with the
nominal wires (+0.116 ns), and sign-off then read -0.013 ns on one gate enable
at 6.667 ns; with the scaled copies the round found and repaired the one
endpoint short of 6.667 ns, and sign-off's slack check then read +0.011 ns.

``make postroute`` repairs slew and load on the extracted wires with a margin
of 20% each, since the sign-off extraction at the slow corner reads about 12%
more load than the flow's nominal one. Two things of that repair are held
back. Antenna diodes count toward the fanout limit that the resizer reads,
though not toward sign-off's (its electrical check says so), and nets that
the repair creates have no extracted wires in the session, so it sizes their
drivers for pin loads alone. On the first route with the reset trees it split
a reset-tree leaf that had reached nine loads with its diode, and the new
sg13g2_buf_1 drove 445 fF in sign-off against 300, with 2.79 ns of slew at its
loads; the 308.5 fF load of the route before came the same way. Nets over the
limit of eight only through diodes are therefore left out of the repair
(``set_dont_touch`` for its duration), and sg13g2_buf_1 and sg13g2_buf_2 are
barred from it. ``scan_en`` is freed from its case analysis for this repair,
as at placement, since the resizer leaves a net under case analysis alone and
sign-off judges its slew in every mode: the tree builder's clone of one clock
gate, placed 1.1 mm from the original, took its scan enable from the
original's sg13g2_buf_1, which gave 2.65 ns of slew in sign-off against
2.51. Setup and hold are repaired only where
they miss, so a design that meets timing is left as routed. New and resized
cells are legalized with every other cell locked in place, and their nets are
routed again by incremental global and detailed routing, with the antenna
rounds. The cells stay locked until the antenna rounds end, because the
antenna repair places its diodes clear of locked cells only and then
legalizes every unlocked cell, which could move a neighbour away from its
routed wires. The stage's list of added, resized and moved cells is taken
when the routing ends, against the database as read, so it holds the antenna
rounds' diodes and every cell whose place or orientation changed. Two faults
of the tools shape this stage. Extraction in the routing session rewrites
the wires in an order that the detailed router then takes for half a million
violations, so the wires are extracted in a session of their own. The
detailed router also cannot read back some of its own wires: where a segment
at a pin off the routing grid carries an extension, it stops with DRT-1010 on
a database read from disk. Every net with such a segment loses its
wires before the router first reads the database and is routed again with the
repaired ones. When nothing needs repair, the routed database is kept exactly
as read.

The test modes' output budgets count from the clock of one register near the
mean arrival, and the slow tree is balanced to that mean on estimated wires.
On the second route of 1.1 the routed trees put ``slow_data`` 0.33 ns earlier
against that register than the test hold stage had seen, and sign-off read
output hold at -0.035 ns in shift and capture. The post-route stage therefore
runs ``flow/test_hold_ends.tcl`` on the routed database and its extracted
wires once for shift and once for capture, each in a session of its own, and
lists every output port whose hold slack at either corner is below 0.1 ns
(``postroute_test_hold_margin``). After the functional repair, each listed
port gets sg13g2_dlygate4sd1_1 cells ahead of its output buffer, as many as
cover its shortfall, each counted at its least delay in the session (the fast
corner); the nets are routed again with the other touched ones. With one cell
a port, the first route with this stage left the ports 0.01 to 0.08 ns short
of the margin, and the ECO round then added a second cell to 29 of them. A
line of the list that cannot be read, a cell with no delay, or a port still
short after six cells stops the stage. On the release route the list held 32
ports (``slow_data[0]`` to ``[30]`` and ``slow_valid``), which took 67
cells, and output hold in the test modes came to +0.116 ns in sign-off.

Fill is sg13g2_fill cells only, since
the decap cells break the kit's M1.b rule. The GDS is streamed by KLayout from
the DEF, and the SPEF is written and read back for the final reports.

125 MHz ECO
-----------

The second stepping runs ``clk_core`` at 8.0 ns. The frozen RTL, netlist and
scripts of the 120 MHz base stay as they are, so make rebuilds the base
database, and the ECO is a round on a copy of the routed base in
``build/fofb_125``. ``eco/timing_125.tcl`` reads ``build/fofb/final.odb``
with the constraints at 8.0 ns and runs ``flow/postroute.tcl`` on it, so that
only what misses 8.0 ns, or a slew or load limit, is repaired, with the same
margins as the base. The I/O budgets keep their percentages of the period
(3.2 and 2.8 ns) and the loop bound stays in cycles. ``make eco-125`` then
places fill and writes the final views of the ECO database as for the base.

The round writes ``eco_changes.txt``, one line for each added, resized or
moved instance, and ``make check-eco-size`` fails when more than 4% of the
base's instances (fill aside) are touched. Its sign-off configuration,
``signoff/fofb_125.toml``, has the base's limits, the 8.0 ns period as a goal
and a ``[frozen]`` table that holds ports, logic, clock tree, placement, pins,
pin order, outline and the TopMetal1 straps to the base. Its start is the
base's DEF, since a round that touches nothing leaves a database equal to the
base's, which the check refuses as its own start. The power workload runs the
bench at 8.0 ns.

150 MHz ECO
-----------

The third grade runs ``clk_core`` at 6.667 ns. It is a timing ECO on the
routed base in the same way, a round of its own in ``build/fofb_150``:
``eco/timing_150.tcl`` reads ``build/fofb/final.odb`` with the constraints at
6.667 ns and runs ``flow/postroute.tcl`` on it. The ingress and fast egress
budgets keep their 40% and 35% of the period (2.667 and 2.333 ns) against the
mean register arrival. The slow egress budget of 12.5 ns, ``clk_slow`` at
25 ns, ``clk_scan`` at 40 ns and the uncertainties are those of the base.
Each level has targets of its own, and those of the 125 MHz level also keep
their names without a suffix. ``make eco`` builds both levels.

.. list-table::
   :header-rows: 1

   * - work
     - 125 MHz
     - 150 MHz
   * - round, fill and final database
     - ``make eco-125``
     - ``make eco-150``
   * - hand-off views
     - ``make views-125``
     - ``make views-150``
   * - pin orders
     - ``make pin-orders-125``
     - ``make pin-orders-150``
   * - ECO size and its failing case
     - ``make check-eco-size``, ``make test-check-eco-size``
     - ``make check-eco-size-150``, ``make test-check-eco-size-150``
   * - views against the base's and the failing case
     - ``make compare-views``, ``make test-compare-views``
     - ``make compare-views-150``, ``make test-compare-views-150``

Its sign-off configuration, ``signoff/fofb_150.toml``, has the base's limits,
6.667 ns as the period goal and the power workload at 6.667 ns. Its
``[frozen]`` table holds what the 125 MHz level's holds except placement,
because the legalizer may move a resized cell to another site. Every moved
cell counts in ``make check-eco-size-150`` with the added and resized cells
against the same 4% of the base's instances.

The memory read captures bound this grade. In the round on the release 1.1
base, each of the 320 endpoints that missed 6.667 ns was a read capture of a
512x64 memory (matrix-engine banks 0, 2 and 3 and both projection memories,
short by 0.061 to 0.075 ns), whose access time with the late derate, 6.81 to
6.87 ns, is longer than the period. On these paths the memory output drives
its capture register directly, so no repair of the data path shortens them,
and the round changed no cell. Only an earlier memory clock against its
captures mends such a path, so the grade needs a base whose clock tree brings
the memory clocks earlier.

The timing models follow the constraints as well as the layout, so the base's
views are written again at each level's period into ``base/views`` of the
level's folder, and ``make compare-views`` and ``make compare-views-150``
compare the level's views with those. Written from the release 1.1 base at
6.667 ns, the slow model differed from the one at 8.333 ns in one entry, by
0.00001 ns, with no cell changed.

Own checks
----------

These checks run on the final layout unless the table says otherwise.

.. list-table::
   :header-rows: 1

   * - target
     - script
     - fails when
     - failing case
   * - ``check-scan-shift``
     - ``scripts/scan_shift.sh``
     - a pattern shifted through any of the nine chains of the final netlist comes out changed or late
     - ``test-scan-shift``: two flip-flops of chain 0 swapped
   * - ``clock-report``
     - ``scripts/clock_report.tcl``
     - a tree misses a target of the specification (skew, insertion delay, memory clock ahead of its capture) in any mode at either corner, or a clock-path transition limit of the constraints is exceeded
     - ``test-clock-report``: the slow tree four delay cells later at its root, in shift mode
   * - ``check-tm2``
     - ``scripts/check_tm2.py``
     - the GDS has any shape on TopMetal2
     - ``test-check-tm2``: one TopMetal2 square added
   * - ``check-four-state``
     - ``scripts/four_state.sh``
     - a control output is unknown after reset in a four-state simulation of the RTL
     - ``test-check-four-state``: a start without reset
   * - ``check-power-sources``
     - ``scripts/power_sources.tcl``
     - ``signoff/fofb.power.toml`` differs from the feed points found on the final database
     - none; the file is rewritten by ``make power-sources``
   * - ``check-eco-size``, ``check-eco-size-150``
     - ``scripts/check_eco_size.py``
     - the 125 MHz or the 150 MHz ECO adds, resizes or moves more than 4% of the base's instances, fill aside
     - ``test-check-eco-size``, ``test-check-eco-size-150``: the level's change list with 4% of the instances and one more added
   * - ``read-views``
     - ``scripts/read_views.tcl``
     - a view is missing or gives an error or warning when read in a fresh session, the ports of abstract, timing models and netlist disagree, or a net with a load has no parasitics
     - ``test-read-views``: one net's section cut from the SPEF
   * - ``compare-views``, ``compare-views-150``
     - ``scripts/compare_views.py``
     - an instance of the 125 MHz or the 150 MHz views differs from the base's views written at the level's period (netlist, parasitics, abstract, timing models, layout; dates aside) without being named in the level's change list; a timing table differs while the list is empty; the model's area differs by more than 1e-4 of itself (a single-precision sum in instance order); any other model entry differs while the list is empty, or differs in its text beside the numbers
     - ``test-compare-views``, ``test-compare-views-150``: one buffer added to the level's netlist, which must be named in the failure, and the slow model's area raised by 1%
   * - ``check-memory-clocks``
     - ``scripts/check_memory_clocks.tcl``
     - on the post-tree and the routed database, a memory's ``A_CLK`` is unconnected, or its net traced back to the clock port passes a cell other than a buffer, inverter, delay cell or clock multiplexer (a clock gate in particular), or it belongs to the tree of ``clk_slow``'s multiplexer, or no memory is found
     - ``test-check-memory-clocks``: in copies of both databases, one memory clocked from a net below a clock gate, and one from the root of the slow tree
   * - ``gate-enables``
     - ``scripts/gate_enables.tcl``
     - on the post-tree database at a ``clk_core`` period of 8.0 ns (``GATE_PERIOD``), slow corner and propagated clocks, a gate's enable has negative setup slack or no setup check, a gate clocks no register, or no gate is found
     - ``test-gate-enables``: the same at 3.0 ns, which must fail on setup slack at a gate's enable
   * - ``memory-leads``
     - ``scripts/memory_leads.tcl``
     - on the routed base with the flow's SPEF, or on the post-tree database with estimated wires (``MEMORY_LEAD_ODB``), at a ``clk_core`` period of 6.667 ns (``MEMORY_LEAD_PERIOD``), slow corner and propagated clocks, a memory's worst read-capture setup slack is below its figure in ``doc/memory_leads.txt``, a memory has no figure there or a read capture with no timed path, a line of a path report cannot be read, or fewer than nine memories are found
     - ``test-memory-leads``: a copy of the post-tree database with the golden memory clocked from the leaf of the latest core register, which must fail on that memory's slack and on no memory that passes on the original
   * - ``compare-arithmetic``
     - ``tests/arithmetic/*_compare_tb.sv``, Verilator
     - on the RTL, ``pipelined_multiplier`` (both parameter sets), ``lane_multiplier`` or the 37-bit Brent-Kung ``prefix_adder`` differs in any cycle from its release 1.0 copy in ``tests/arithmetic``, over corner and random operands from a fixed seed (with rounding ties for the multipliers), or a testbench does not build
     - ``test-compare-arithmetic``: a copy of each with one sum of its carry-save tree (multipliers) or one group propagate of its Brent-Kung tree (adder) turned into an OR, which must fail by a mismatch
   * - ``power-table``
     - ``scripts/power_table.py``
     - sign-off's power file of a level is missing, cut or unreadable, its components do not add up to a total, it and the final netlist list different instances or cells, the classes or units do not add up to the file's total, or the total differs from the sign-off report's power
     - ``test-power-table``: the power file cut mid-line and at a line end, one with a total doubled, and a missing one
   * - ``clock-tree-table``
     - ``scripts/clock_tree_table.tcl``
     - a clock port reaches no cell or no register, the routed length of a tree net cannot be read, the constraints or parasitics give a warning, or other than nine memory clock pins are timed
     - none
   * - ``release-tables``
     - ``Makefile``
     - ``power-table`` or ``clock-tree-table`` fails on either level, or ``unit-counts`` fails
     - none
   * - ``period-report``
     - ``scripts/period_report.tcl``
     - the constraints or parasitics give a warning, an endpoint group is empty, or the read captures of other than nine memories are timed
     - none
   * - ``before-tables``
     - ``Makefile``
     - ``power-table``, ``clock-tree-table``, ``clock-report`` or ``period-report`` fails, or ``memory-leads`` fails other than by a memory below its margin
     - none

``make gate-enables`` writes ``gate_enables.txt`` with the number of gates,
the worst and mean slack and the ten worst gates, each with its enable
arrival, clock arrival, insertion below it and leaf count.
``make power-table`` writes a level's power on the workload run by class
(flip-flops, clock tree, other logic, memories) and by unit, with the clock
tree traced through the final netlist and each gated subtree counted with its
gate's unit. ``make clock-tree-table`` writes each tree's cells, sinks and
routed wire level by level from its clock port, the flip-flops and memories
below each gate and the insertion delays at the slow corner from sign-off's
parasitics. ``make release-tables`` runs both on the base and the 125 MHz ECO
and ``make unit-counts``, and writes them into one record that starts with
the command that made it and the source it was run on. ``TABLES``,
``SIGNOFF_DIR`` and ``LEVEL`` let these targets read a build folder that they
do not write to.

``make memory-leads`` writes ``memory_leads_NAME_PERIOD.txt``, NAME being the
SPEF's or, with estimated wires, the database's, with a line for each memory:
its read captures, how many are below the margin, the worst slack, the
capture's clock arrival (early), the memory's clock arrival (late), their
difference, the pessimism credit on that path and the margin. The worst path
of each memory, with both clocks expanded, goes beside it, and the script
takes the arrivals and the credit from that report. ``make period-report``
writes ``period_PERIOD.txt`` with the routed base's own setup at 6.667 ns
(``PERIOD_REPORT_PERIOD``) on the flow's SPEF: endpoints, failing endpoints,
worst and total negative slack for read captures, memory input pins, clock
gate enables, other register paths, input ports, output ports, the
``set_max_delay`` bounds and recovery, and the worst read capture of each
memory. ``make before-tables`` writes the clock-tree and power tables of the
base, its insertion delays in ``func`` at both corners, the period report and
the memory leads into ``BEFORE_RECORD``, starting with the command and the
source, as the record before the tree of release 1.2.

``make pin-orders`` writes the pin order of each edge from the final database
into ``pin_order/`` of the build folder, and sign-off's rebuilt check holds
the committed copies in ``doc/pin_order`` to them on every level.
``make pictures`` draws the routed layout and the placement density map, and
``make unit-counts`` counts cells by unit in a synthesis that keeps the
hierarchy. Neither judges anything.

Nothing is drawn on TopMetal2, so the kit's TM2.bR rule has nothing to judge
in the block. The design is one flat level, so there is no timing across
levels to check.

Sign-off
--------

``make signoff`` builds the final database of the base and of both ECO levels
from a clean checkout and writes the pin orders of all three. It then starts
``signoff run`` on ``signoff/fofb.toml``, ``signoff/fofb_125.toml`` and
``signoff/fofb_150.toml``, each into ``build/signoff/LEVEL``, at most two at a
time (``SIGNOFF_PARALLEL``) with ``-j 4`` each (``SIGNOFF_JOBS``). Three side
by side ran out of the machine's 47 GB on the release 1.2 candidate build:
with the DRC decks of all three levels running, the kernel killed one run's
main process at 6.9 GB, and its log ended without a verdict, which the target
counts as a failure. Each level's log is removed before the runs start, so an
old verdict cannot stand for a run that did not end. Beside them it runs every own check above but the three
tables, the routed-layout checks again on each ECO database (floorplan, scan
shift, clock trees, memory clocks, TopMetal2, feed points, views and their
read-back), and the comparison of each ECO level's views with the base's.
Each check runs whatever the others gave. The target fails if any own check
fails or if any run's verdict is not SIGNOFF PASS. ``SIGNOFF_ARGS`` passes
``--record`` or ``--release`` to all three runs. With ``--record`` each run
writes ``runs/signoff.csv`` as it ends, and the target then checks that the
file holds rows of every level.

IR drop is judged with feed points where the chip's TopMetal2 straps cross the
block's TopMetal1 straps of the same net. The integration notes give the
chip's straps: VDD at 25 um and VSS at 75 um above the block's lower edge, each
repeated every 100 um. ``make power-sources`` writes these points from the final
database into ``signoff/fofb.power.toml``, which the sign-off configuration
includes.
