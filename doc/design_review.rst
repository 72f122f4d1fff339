Design review
=============

The plan was reviewed before design work by working concrete cases through it.
Each row below is a case that failed on the plan as first written, the fix now
in the specification, and the testbench run or flow run that covers it. A
second set of cases, found later by reading the plan, follows in the second
table. The plan for release 1.1 was reviewed in the same way against the
release 1.0 RTL and scripts before the RTL was changed, and its cases follow
in the third table.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 8 32 20

   * - failing case
     - severity
     - fix
     - covered by
   * - With the stream always valid at four lanes, a skid buffer accepts beat 79 while beats 77 and 78 are queued. The engine starts it 32 cycles later and the last setpoint comes about 180 cycles after acceptance, against 161.
     - high
     - ``ingress_ready`` is registered from the engine's slot schedule and is high only when the engine can start the beat in the next cycle.
     - run ``workload`` (``FIGURE loop_cycles``), and the bench's assertion that accepted beats of a frame are exactly 64/LANES cycles apart
   * - Beat 79 arrives without its last flag or is dropped, so the frame never closes and every beat of the next frame is dropped as a repeat. A reset released mid-frame runs a pass on a partial frame.
     - high
     - A last flag closes the frame even on a dropped beat. A repeated index closes the open frame, is counted, and opens the next. After a core reset, beats are discarded up to the first last flag.
     - run ``errors``; run ``reset_core`` (release mid-frame)
   * - A core reset alone resets the FIFO's write pointer from Gray 0111 to 0000 while the slow side reads it, so a stale increment can be sent twice and a held ``slow_valid`` is withdrawn without a transfer.
     - high
     - The FIFO stops whenever either reset pin is low. Each side stops on its own clock edge and clears its pointer only when the other side has stopped.
     - run ``reset_fifo`` (four trials while increments flow), with the bench's checks for double delivery and withdrawn ``slow_valid``
   * - With ``slow_ready`` low across a window end, the newer window was skipped while the next window's first pass rewrote the older window's sums, so 88 of 96 increments came from a one-sample sum, uncounted.
     - medium
     - The unfinished projection is abandoned and counted when the next window ends, and the window just ended is projected.
     - run ``backpressure`` (``ABANDONED`` read back)
   * - A one-beat frame after a full frame started its pass at about cycle 138 while the first pass still wrote state until about 148, both on the single history port.
     - medium
     - The next frame's first beat is held until the previous pass has written its last state word.
     - run ``errors`` (one-beat frame, state checked over the following frames)
   * - A projection-coefficient write between frames meets the projection's reads of the same single-port memory, and the plan gave no order.
     - medium
     - Configuration is served first on the projection memories. Which increments of a running projection see the write is free, and ``STATUS`` shows a projection in progress.
     - run ``configuration`` (checker accepts either value only for the affected increments, and ``STATUS`` bit 0 is read as 1)
   * - The projection and history formulas used global corrector numbers, so vertical words ran past 512.
     - low
     - The formulas use indices within the plane.
     - run ``configuration`` (every slot of all nine memories read back through the address map)
   * - A history read after reset returned the state from before the reset while the compensator used zero.
     - low
     - Configuration reads also return zero for a cleared word.
     - runs ``reset_core``, ``reset_fifo`` and ``configuration`` (history reads before the first pass)
   * - An asynchronous reset 0.3 ns after a write edge moved the memory enables inside their 0.85 ns hold window.
     - low
     - Registers that drive memory pins have no asynchronous reset, and their enables clear synchronously.
     - run ``reset_core`` (16 trials on matrix and projection words, the pin falling 1 to 12 cycles after the write is taken, then read back)
   * - Fixing 52% utilization on the routed database would make the placed check read about 49%.
     - low
     - 52% is measured on the placed database that CI builds, and the routed figure is recorded too.
     - the floorplan check in CI, on the placed database

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 40 8 32 20

   * - failing case
     - severity
     - fix
     - covered by
   * - A reset of one domain, asserted asynchronously through the AND of both pins, clears the slow output register while ``clk_slow`` and its receiver run, so the receiver can sample ``slow_valid`` high with some data bits already cleared. ``rst_slow_n`` alone makes the write side read full at an arbitrary point of the ``clk_core`` cycle, where the projection samples it without a synchronizer.
     - high
     - Reset assertion is synchronized too. The AND of the pins reaches each domain through a synchronizer and stops transfers on a clock edge, and each side clears its pointer only after the other has stopped. The minimum reset length is 200 ns to cover the handshake.
     - run ``reset_fifo`` (``rst_slow_n`` swept over 12 consecutive ``clk_slow`` offsets, ``slow_valid`` low by the third edge); the analog hazard itself does not show in zero-delay simulation. The synchronizers' structure is judged by sign-off's crossing check, which passes in the whole sign-off runs of both levels on the closure route (run record Closure of the base and the 125 MHz ECO)
   * - ``rst_core_n`` falls just before an edge while a coefficient write is loading the memory pin registers. Upstream address registers clear asynchronously at different times, and the pin registers capture the write enable with a partly cleared address, so another coefficient is overwritten.
     - high
     - The core reset is synchronized on assertion, so every core register enters reset on one edge. The pin registers capture a whole access on that edge and their enables clear on the next.
     - run ``reset_core`` (reset in the cycles of coefficient writes); zero-delay simulation cannot show the original race
   * - With a saturating accumulator of unshifted products, dx = 16,000 at every BPM with coefficients of +8,000 for BPMs 0 to 39 and -8,000 for 40 to 79 saturates on the 17th beat and ends at full-scale negative, against a true sum of zero.
     - high
     - Each product is rounded and shifted right by 6 before it is added, so 80 terms fit 32 bits exactly and no saturation is needed.
     - run ``saturation`` (this case gives an accumulator of exactly zero)
   * - In scan capture both clock multiplexers select ``clk_scan``, so the FIFO crossings become paths of one clock between two unbalanced trees, and neither the functional nor the shift constraints check their hold.
     - medium
     - A third constraint file, ``capture``, times the capture cycle at every corner. The case held on the second route, where the pointer synchronizers missed hold by 1.96 ns because the slow tree was about 2.5 ns shorter. The multiplexers are now fixed beside the clock pins, delay cells at the slow tree's root bring it to the FIFO core side's arrival, each crossing synchronizer takes its input through a delay cell, and hold is repaired with the capture constraints.
     - sign-off timing in modes ``capture`` and ``shift``: hold met at every corner on the freeze route (slow port skew 0.25 ns) and on the closure route (worst hold +0.024 ns, port skew 0.24 ns)
   * - A repeated index that carries the last flag closed the frame and then opened and closed a second frame, so one sample gave two passes and 64 extra setpoints.
     - medium
     - A repeated index with the last flag closes only the open frame. Its reading is dropped and counted in ``DUPLICATE``.
     - run ``errors``

Release 1.1 review
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 8 32 20

   * - failing case
     - severity
     - fix
     - covered by
   * - With a memory's read captures behind a clock gate, the tree script taps ``A_CLK`` two levels above the capture leaf, which now lies under the gate, so the macro misses the edge that samples its address. Separately, the 512-word wrapper clears ``pin_enable`` through its D input, so behind a gate closed in reset the memory repeats its last access in every cycle.
     - high
     - Every memory clock is tapped from the free-running ``clk_core`` tree above any gate, and ``A_CLK`` stays on the wrapper's free clock. The pin registers load in reset and in the cycle after each access.
     - ``make check-memory-clocks`` on the post-tree and routed databases, with ``make test-check-memory-clocks`` (a memory moved below a gate and one moved to the slow tree, in copies of both, must fail); the memory clocks' arrival at 1.0 and 1.1 in the clock-tree tables of ``make release-tables`` (run record Release 1.1: 3.20 to 3.41 ns against 3.35 to 3.47, two memories up to 0.023 ns later than their own 1.0 figure) and their lead over the captures in ``make clock-report``; run ``reset_core`` of the locked bench on the 1.1 RTL (resets mid-pass, while the pass uses the history memories, and around coefficient and projection writes, each word then read back)
   * - Gating the compensator control (port schedule, read pending, cleared flags, counters) outside the pass leaves the projection's window-sum requests and the configuration history reads unanswered, so no slow increment is sent and the ingress stalls on a read.
     - high
     - The control's enable is registered and high during a pass and whenever a history request from the projection or the configuration port is in flight, including its return cycles.
     - runs ``workload`` (one window projected) and ``configuration`` (history words read between passes and during a projection) of the locked bench on the 1.1 RTL, against the model
   * - A gate's clock pin is reached earlier than its leaves by the tree below it, so an enable path that meets 7.0 ns with ideal clocks can miss 8.0 ns once the tree is built.
     - high
     - Each enable comes from a register beside its gate. Where the condition is known only in its own cycle, the enable stays shallow and its budget is 7.0 ns less the insertion below the gate, checked with propagated clocks.
     - ``make gate-enables``: setup at every gate's enable at 8.0 ns with propagated clocks on the post-tree database (worst slack: see the release 1.1 run record), with ``make test-gate-enables`` failing at 3.0 ns; sign-off's setup slack on both levels
   * - Making the multiplier's addend a row of the first-cycle tree samples ``hist_data`` and ``state2`` one cycle early, so either the state is wrong or every history read moves, on a port already booked at one corrector every 4 cycles.
     - high
     - The addend is still taken in the second cycle and merged by one carry-save level ahead of the single 48-bit adder, so every operand is taken in the same cycle as at 1.0.
     - ``make compare-arithmetic``: each rebuilt unit against its 1.0 copy cycle by cycle at the ports, no mismatch in 408,336 cycles of the multiplier (both parameter sets), 408,064 of the lane multiplier and 400,374 of the adder, with ``make test-compare-arithmetic`` failing on broken copies; the locked bench on the 1.1 RTL
   * - The pin script centres each group on its channel, so a narrower outline moves every north and south pin from its committed position, and the neighbours' hand-off no longer matches.
     - medium
     - Every pin keeps its committed position along its edge wherever that lies over its channel or on its edge. A pin that would have to move stops the floorplan and is named, and a move is recorded in the integration notes.
     - ``flow/pins.tcl`` stops on a pin outside its channel (a trial outline of 3,700 x 1,128 um stops on four ingress pins); sign-off's rebuilt check of the pin-order files on both levels

Release 1.2 review
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 8 32 20

   * - failing case
     - severity
     - fix
     - covered by
   * - The clock report compares a memory's late clock with the mean late arrival of its captures (0.71 to 0.98 ns at 1.1), but the timer takes the earliest capture at the early derate, so a lead sized on that measure leaves the 512-word read captures 0.2 to 0.3 ns short at 6.667 ns, and the ECO cannot mend a path without logic.
     - high
     - The lead is the read-capture setup slack at 6.667 ns on the base by the timer, with a margin of 0.02 ns for every memory (specification, Memory read leads). Memory clocks come from quarter-point branches through buffers of their own, and the gates over a memory's read captures hang one level deeper where the estimated slack is short.
     - ``make memory-leads`` on the routed base at 6.667 ns, with ``make test-memory-leads`` (golden clocked from the latest leaf must fail): on the release 1.2 candidate build +0.111 to +0.203 ns on the six 512-word memories and +1.178 to +1.471 ns on the others; sign-off's setup on ``fofb_150``, +0.011 ns in its whole run, on the configuration read path from ``cfg_address[0]`` to ``control_rdata[0]`` and not on a read capture (run record Release 1.2, Candidate build)
   * - A single spine from the middle puts the ``ingress_ready`` register at the junction and bank group 3's pipe gate 1.58 mm east, 1.0 to 1.2 ns apart against the 0.8 ns bound, and the earliest register also sets the port window.
     - high
     - The trunk ends in a binary tree of equal branches (centre, quarter points, eighths, sixteenths as taps), so every tap is the same wire and buffers from the root; gates are matched to their subtrees by the level at which they hang.
     - ``make clock-report`` on the routed base in every mode and corner (spread against 0.8 ns over the ``clk_core`` registers and 1.2 ns for ``clk_scan``): 0.730 ns over ``clk_core`` and 0.730 ns for ``clk_scan`` at the slow corner on the candidate build; sign-off ``clocks`` passed in the whole runs of all three levels (run record Release 1.2, Candidate build)
   * - ``fofb_125`` keeps ``placement`` frozen while the post-route script legalizes every resized cell, so the first shifted cell of a 150 MHz round fails ``frozen``, though the requirements allow moves within 4%.
     - medium
     - ``fofb_150`` keeps ports, logic, clock tree, pins, pin order, outline and the TopMetal1 layers, not placement. The round's change list counts every cell whose master, location or orientation differs from the base after routing, and moves count in the 4%.
     - ``make check-eco-size-150`` with ``make test-check-eco-size-150`` (4% and one more must fail): 1 of 71,029 instances on the candidate build, one buffer resized and moved; sign-off ``frozen`` passed in the whole run of ``fofb_150`` (run record Release 1.2, Candidate build)
