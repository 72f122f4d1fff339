Early runs of every level
-------------------------

CI timed only the base's constraints against the limits, at 8.333 ns. The two
ECO levels time the same ``constraints/func.sdc`` at 8.0 and 6.667 ns, with
port budgets of 3.2/2.8 ns and 2.667/2.333 ns that exist only at those
periods, so a fault there would have shown only in ``make signoff``. ``make
signoff-early`` now runs ``signoff run --early`` on ``fofb``, ``fofb_125`` and
``fofb_150``, all on the placed base, and fails when any of them fails.

On a clean clone of commit b4504c1 outside the project folder, with an empty
home folder, ``.ci/run`` passed in 1,222 s on 8 threads while a flow run of 8
threads shared the machine. Each early run took about 75 s. On a clean clone
of the commit that records these runs, with the machine otherwise idle,
``.ci/run`` passed in 732 s.

.. code-block:: text

   SIGNOFF PARTIAL fofb (not signed off): 3 passed; not applicable: lock, placement; ...
   figures: timed_endpoints=74329 exceptions=16 excepted_endpoints=19216 max_delays_ns=28.333
   SIGNOFF PARTIAL fofb_125 (not signed off): 3 passed; not applicable: lock, placement; ...
   figures: timed_endpoints=74329 exceptions=16 excepted_endpoints=19216 max_delays_ns=28
   SIGNOFF PARTIAL fofb_150 (not signed off): 3 passed; not applicable: lock, placement; ...
   figures: timed_endpoints=74329 exceptions=16 excepted_endpoints=19216 max_delays_ns=26.667

In a scratch copy of that clone, ``clk_scan``'s period in
``signoff/fofb_150.toml`` was set to 30 ns against the constraints' 40 ns.
``make signoff-early`` then ran the other two levels to SIGNOFF PARTIAL and
stopped with an error:

.. code-block:: text

   fail period/capture: clk_scan: 40 ns (at most 30, [[timing.clock]] period_ns)
   SIGNOFF FAIL fofb_150 (not signed off): 2 passed; failed: sdc; ...
   signoff-early failed: fofb_150

Unread ingress bits
~~~~~~~~~~~~~~~~~~~

The structure check allowed every bit of ``ingress_data`` to be unread, while
the ingress reads bits 63:62, 49:0 and 47:40. Only bits 61:50 are read by no
beat format, so the allowance of all three levels now names
``ingress_data[50]`` to ``[61]``. An index or address bit that a change left
unread would now fail the check. On the final netlists of the clean-checkout
build of b4504c1 (run record Release 1.2, Clean checkout), sign-off's
structure check passed on every level, run alone (``signoff run
signoff/LEVEL.toml --only structure``) as soon as each netlist was written,
and again in each level's whole run. Each of the twelve names matched a
finding:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 17 s
           note: unread inputs that are listed: 12

``fofb_125`` and ``fofb_150`` gave the same lines (14 and 15 s).
