Path fixes
----------

Two rounds of RTL changes and one flow change took the placed design from 598
endpoints over 7.0 ns (worst -0.926 ns) to none. Figures come from
``make target-report TARGET_PERIOD=7.0``, which leaves out the memory read
captures.

.. list-table::
   :header-rows: 1

   * - step
     - failing at 7.0 ns
     - worst (ns)
     - logic cells
   * - before
     - 598
     - -0.926
     - 59,794
   * - first round: compensator phase copies, registered history port, addend input on the multipliers, registered setpoint path, carry-save lane multiplier, prefix-adder accumulate; mapping for 7.0 ns
     - 60
     - -0.554
     - 65,693
   * - second round: per-plane history write selects, per-entry pop in the fast egress queue, free-running data and mask pin registers in the 512-word wrappers
     - 19
     - -0.281
     - 65,673
   * - setup repaired up to 7.0 ns at placement (margin 1.333 ns)
     - 0
     - 0.000
     - 65,673

The 19 left after the second round were accumulators of one bank group, where
the 32-bit sum drives the group's accumulators through weak cells after a
carry chain of about 4.6 ns; the repair closed them with 4 buffers and 2
resized cells (86 um2). The repair margin now follows the period less 7.0 ns.
A side effect of the second round was found later: the free-running pin
registers are shared between memories, so some memory input pins see slews of
0.81 ns against their 0.595 ns limit (`Second routed database`_).

.. code-block:: text

   target 7.0 ns: 60 failing endpoints, worst slack -0.554 ns
   target 7.0 ns: 19 failing endpoints, worst slack -0.281 ns
   target 7.0 ns: 0 failing endpoints, worst slack 0.000 ns
