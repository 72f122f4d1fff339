Test mode and the surviving mutants
-----------------------------------

The whole sign-off runs of the closure route left six of sign-off's mutants
alive (default draw): 26 of 30 caught over all modules and 18 of 20 in control
logic. Survivor 20 acts only in test mode, which no bench run entered. The
other five had been judged to change no port, without a directed test.

A ninth bench run, ``test_mode``, now drives the block on ``clk_scan`` with
``test_mode`` high. It first holds ``clk_scan`` while both functional clocks
run and checks that no output moves, then drains a projected window and
answers a read through both clock multiplexers, pulses ``rst_core_n`` between
``clk_scan`` edges while a coefficient read is in flight, checks that the raw
reset clears ``ingress_ready`` and ``fast_valid`` without a clock edge, shifts
1,200 cycles of zeros with ``scan_en`` high and checks ``scan_out``, and ends
with capture cycles and both reset pins held and released. The block then
leaves test mode and runs three frames against the model.

``signoff run signoff/fofb.toml --only lock,design,bench,coverage,mutants`` on
the frozen RTL:

.. list-table::
   :header-rows: 1

   * - figure
     - closure route
     - with ``test_mode``
   * - mutants caught, all modules
     - 26 of 30
     - 28 of 30
   * - mutants caught, control logic
     - 18 of 20
     - 18 of 20
   * - lines covered
     - 99.8% (1,017 of 1,019)
     - 99.8% (1,017 of 1,019)
   * - branches covered
     - 98.9% (430 of 435)
     - 99.1% (431 of 435)
   * - bench runs, Verilator time
     - 7, 4.8 s
     - 8, 5.1 s

Survivor 20 (``clk_scan`` stuck high at the slow multiplexer) fails the first
check, since the slow domain then sees one rising edge as the multiplexer
switches. Survivor 7 (``east_read`` without reset) fails the reset pulse: the
stale east read returns a word of bank 2 in the response to the next read
(expected ``4001024c``, seen ``40010943``). Each new check was also seen to
fail on a copy of the RTL with the core multiplexer's select forced to
``clk_core``, with the reset synchronizer's test bypass removed, and with
``scan_out`` wired to ``scan_in``.

Known survivors
~~~~~~~~~~~~~~~

Directed tests were tried for the remaining four, and no port can tell them
apart from the design, for these reasons.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - mutant
     - why no port sees it
   * - 12, all modules: bit 3 of the projection's element index inverted where ``sum_cleared`` selects the window-0 flag
     - The cleared flags are set only by a core reset, which also ends any projection. Every pass of a window writes the window word of every corrector pair in both planes, so when a window of parity 0 is projected every window-0 flag is 0, and the flags of pairs k and k xor 8 are equal.
   * - 30, all modules: ``cfg_address`` in ingress without reset
     - Every reader qualifies it with ``cfg_write``, ``cfg_read`` or ``read_pending``, which are reset, and each of them rises only with an issue that loads ``cfg_address`` on the same edge. The registers that copy it every cycle (the compensator's request address, the projection's and reference's slot pipelines, the memory pin registers) are used only with their own strobes, so a value from before the reset is never used.
   * - 106, control: bit 2 of ``step + 1`` inverted in bank group 1
     - The mutated count equals the true one at every odd step. Its only readers, the fetch decode (``next_step[1:0] == 0``, steps 19, 23, 27 and 31) and the end test (``step == 31``), look only at odd steps, so fetch cycles, fetched words and the end cycle are unchanged, and the idle value (4 in place of 0) is overwritten by ``start``.
   * - 110, control: ``write_enable`` of bank group 3 without reset
     - With the clock running through a reset it loads 0 from the reset ``mult_valid`` on the first edge, while the accumulators are still held. After a reset pulse with no clock edge (test mode) the stale enable writes ``base + partner_term``, and both are reset registers, so the accumulator is written with 0, its reset value.

The bars are 26 of 30 and 14 of 20; both counts pass. The four survivors stay
listed here until a test reaches them.
