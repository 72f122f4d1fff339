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
     - ABC's buffers removed, ties spread, outline, tracks, memories with halos, channel blockages, pins
   * - ``make scan``
     - ``scan.tcl``
     - ``scan.odb``
     - scan flip-flops, scan enables on ``scan_en``
   * - ``make pdn``
     - ``pdn.tcl``
     - ``pdn.odb``
     - power grid and its connectivity check
   * - ``make place``
     - ``place.tcl``, ``stitch.tcl``
     - ``global_place.odb``, ``place.odb``
     - timing-driven global placement, chain stitching, repair, legalisation, setup repair, reports
   * - ``make image``
     - ``image.tcl``
     - ``place.png``
     - picture of the placed layout, drawn by KLayout from a DEF
   * - ``make cts``
     - ``cts.tcl``
     - ``cts.odb``
     - clock trees below the multiplexers, memory clock pins two levels early, constraints read again with the tree built, setup and hold repair
   * - ``make groute``
     - ``groute.tcl``
     - ``groute.odb``
     - global route with layer adjustments, antenna repair, timing repair
   * - ``make droute``
     - ``droute.tcl``
     - ``droute.odb``
     - detailed route, antenna check and repair rounds
   * - ``make final``
     - ``final.tcl``
     - ``final.odb``, ``final.gds``
     - fill cells (no decap), netlist, DEF, SPEF, GDS streamed by KLayout, picture

``NUM_THREADS`` (4 by default) sets the threads of every tool, ``LANES`` (2)
the top-level parameter and ``CLK_CORE_PERIOD`` (8.333) the core period of
synthesis and of the constraints that the flow reads. ``make cell-counts`` synthesises the design at 2, 4
and 8 lanes into ``build/fofb/lanesN``. A stage is redone only when the content
of one of its inputs changes: each stage keeps the hashes of its inputs in
``STAGE.inputs``, and that file is rewritten only when they differ, so a file
that is touched but not changed redoes nothing. Each stage leaves its log and
its run time in seconds beside the checkpoint.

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

The trial die is 3,500 x 1,000 um with a core margin of 20 um, which the rows
round to 20.16 um at the west and 22.68 um at the south. The memories are found
by their instance names (ending in ``u_macro``) under each unit. Both rows are
flush with the core's four edges, so each channel takes the length that the
four memories leave, 321.92 um against the required 150 um and 100 um. The
memories' signal pins lie on one long edge, so the north row is upright and
the south row and golden are mirrored, which turns every pin row towards the
band. Golden is centred under the ingress channel, 80 um below the north row.

Each memory has a 10 um halo without rows. A soft blockage over each channel
keeps logic out of it and leaves room for buffers. The tracks on Metal1 to
Metal5 have the site's 0.48 um pitch across and the row's 0.42 um pitch along.

Pins are on every fourth track (1.92 um) on the north and south edges and
every fifth (2.10 um) on the east and west, centred on their channel or on the
band, in bus-bit order from west to east and from south to north.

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
     - always reported; fails above ``UTILIZATION_MAX`` when that is given
   * - macros
     - nine memories, each row in order, flush with its core edge and in its orientation, channels at least as wide as required, golden mirrored, under the ingress channel and far enough below the north row, every memory inside the core and on the manufacturing grid
   * - keepouts
     - no cell and no row within the halo of a memory, a soft blockage in each channel
   * - pins
     - every port on its edge and layer, in bus-bit order, ingress and fast pins within their channels
   * - scan
     - nine chains from ``scan_in`` to ``scan_out`` through repair buffers, each in its clock, every scan flip-flop in one chain, no chain ending on a synchronizer's first stage
   * - layers
     - signal layers of the flow within Metal1 to Metal5, signal pins up to Metal5, supply pins on TopMetal1, no supply shape on TopMetal2, no routed signal net (routing is not checked yet)

``make test-check-floorplan`` writes a copy of the placed database with coef0
turned to MX (``tests/cases/misoriented_macro.tcl``) and passes only if the
check rejects it.
