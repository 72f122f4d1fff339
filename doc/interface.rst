Luzon-FOFB interface
====================

Luzon-FOFB is seen from outside through three streams, a configuration space
reached through the ingress stream, and its clock, reset and scan pins. This
document gives what is observable at those ports, fully enough to build a
checker from. Internal structure is in the specification.

Ports
-----

All streams use valid/ready handshakes. A transfer happens on a rising edge of
the stream's clock where valid and ready are both high. Once valid is high it
stays high, with its data unchanged, until the transfer, except when a reset
withdraws it (see `Resets`_).

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - bits
     - clock
     - side
     - function
   * - ``ingress_valid``
     - in
     - 1
     - ``clk_core``
     - north
     - a beat is offered
   * - ``ingress_data``
     - in
     - 64
     - ``clk_core``
     - north
     - BPM or configuration beat
   * - ``ingress_ready``
     - out
     - 1
     - ``clk_core``
     - north
     - the beat is taken in this cycle
   * - ``fast_valid``
     - out
     - 1
     - ``clk_core``
     - south
     - a setpoint or read response is offered
   * - ``fast_data``
     - out
     - 32
     - ``clk_core``
     - south
     - setpoint or read response word
   * - ``fast_ready``
     - in
     - 1
     - ``clk_core``
     - south
     - the corrector link takes the word
   * - ``slow_valid``
     - out
     - 1
     - ``clk_slow``
     - east
     - a slow increment is offered
   * - ``slow_data``
     - out
     - 32
     - ``clk_slow``
     - east
     - slow increment word
   * - ``slow_ready``
     - in
     - 1
     - ``clk_slow``
     - east
     - the slow corrector link takes the word
   * - ``clk_core``
     - in
     - 1
     -
     - west
     - core clock, 120 MHz (125 MHz in the second stepping)
   * - ``clk_slow``
     - in
     - 1
     -
     - west
     - slow egress clock, 40 MHz, asynchronous to ``clk_core``
   * - ``clk_scan``
     - in
     - 1
     -
     - west
     - scan clock, 25 MHz, used only while ``test_mode`` is 1
   * - ``rst_core_n``
     - in
     - 1
     - asynchronous
     - west
     - core reset, active low
   * - ``rst_slow_n``
     - in
     - 1
     - asynchronous
     - west
     - slow egress reset, active low
   * - ``test_mode``
     - in
     - 1
     - static
     - west
     - 1 selects ``clk_scan`` for both clock domains and bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - ``clk_scan``
     - west
     - 1 shifts the scan chains
   * - ``scan_in``
     - in
     - 9
     - ``clk_scan``
     - west
     - chain inputs, bits 0 to 7 in the core domain, bit 8 in the slow domain
   * - ``scan_out``
     - out
     - 9
     - ``clk_scan``
     - west
     - chain outputs

In functional operation ``test_mode`` and ``scan_en`` are 0 and ``scan_in`` is
ignored. Both clocks must run through a reset and its release, as given in
`Resets`_, and either clock may stop at any other time.

Word formats
------------

Ingress beat
~~~~~~~~~~~~

Bits 63:62 give the kind of the beat.

.. list-table::
   :header-rows: 1

   * - kind
     - meaning
   * - 00
     - BPM reading
   * - 01
     - configuration write
   * - 10
     - configuration read
   * - 11
     - reserved; dropped and counted in ``DROPPED``

.. list-table:: BPM beat
   :header-rows: 1

   * - bits
     - field
   * - 63:62
     - 00
   * - 61:56
     - ignored
   * - 55:48
     - status. Bit 0 is 1 when the reading is valid, bit 1 is 1 on the last beat of a frame, bits 7:2 are ignored
   * - 47:40
     - BPM index, 0 to 79
   * - 39:32
     - ignored
   * - 31:16
     - x reading, signed
   * - 15:0
     - y reading, signed

.. list-table:: Configuration beat
   :header-rows: 1

   * - bits
     - field
   * - 63:62
     - 01 (write) or 10 (read)
   * - 61:46
     - ignored
   * - 45:32
     - address
   * - 31:16
     - ignored
   * - 15:0
     - write data; ignored on a read

Fast egress word
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - kind
     - bits 31:30
     - bits 29:24 or 29:16
     - low bits
   * - setpoint
     - 00
     - 29:24 corrector number, 0 to 63
     - 23:0 setpoint, signed
   * - read response
     - 01
     - 29:16 address of the read
     - 15:0 data read

Slow egress word
~~~~~~~~~~~~~~~~

Bit 31 is 0, bits 30:24 give the slow corrector number (0 to 95) and bits 23:0
the signed increment.

Feedback function
-----------------

Readings and frames
~~~~~~~~~~~~~~~~~~~

The BPM beats of one sample form a frame. Frames are delimited by the rules
below, applied to each accepted BPM beat in order. The seen mask holds the
indices already used in the open frame.

.. list-table::
   :header-rows: 1

   * - condition of the beat
     - effect
   * - waiting for the first last flag after a core reset
     - discarded and not counted; a beat with the last flag ends the wait
   * - index 80 or more
     - dropped, counts ``DROPPED``; with the last flag it closes the frame
   * - index in the seen mask, no last flag
     - closes the open frame and counts ``MISSING_LAST``; then opens the next frame with this beat
   * - index in the seen mask, last flag
     - closes the open frame, is dropped and counts ``DUPLICATE``; opens no frame
   * - status bit 0 clear, index new
     - used with a difference of zero, index added to the seen mask, counts ``INVALID``
   * - otherwise
     - used, index added to the seen mask

A frame is opened by the first BPM beat that is not discarded, whether it is used or dropped.
A beat of the reserved kind changes no frame state, also while waiting for the
first last flag.
A frame closes on the beat that carries the last flag, whether the beat is used
or dropped, and counts ``FRAMES``. A BPM that is missing from a frame
contributes zero. Each closed frame is one sample and runs one compensation
pass while ``FAST_ENABLE`` is set; with it clear the frame is counted and runs
no pass.

The difference of a used beat with BPM index i is

.. math::

   d_x = \mathrm{sat}_{16}(x - g_x(i)), \qquad d_y = \mathrm{sat}_{16}(y - g_y(i))

where :math:`g_x(i)` and :math:`g_y(i)` are bits 31:16 and 15:0 of golden word
i, and :math:`\mathrm{sat}_n` clamps to the n-bit signed range. A beat with
status bit 0 clear has :math:`d_x = d_y = 0`.

Accumulation
~~~~~~~~~~~~

Fast corrector c is horizontal for c < 32 and vertical otherwise. Its plane p is
0 or 1, its index in the plane is k = c mod 32, and its difference is
:math:`d_x` or :math:`d_y`. At the close of a frame its accumulator holds

.. math::

   e(c) = \sum_{i} \left\lfloor \frac{d(i)\, C(p, i, k) + 2^5}{2^6} \right\rfloor

over the used beats of the frame, where C is the matrix coefficient. The sum is
exact in 32 bits, since each term lies within :math:`\pm 2^{24}` and a frame has
at most 80 terms.

Compensation
~~~~~~~~~~~~

Each plane has seven gains, signed 16-bit values with 13 fraction bits. The
scaled product of a 32-bit value a and a gain g is

.. math::

   m(a, g) = \left\lfloor \frac{a\, g + 2^{12}}{2^{13}} \right\rfloor

Each pass updates every corrector of both planes, with its plane's gains, from
its stored state (integrator I, IIR states s1 and s2, window sum W):

.. math::

   I' &= \mathrm{sat}_{32}(I + m(e, K_i)) \\
   p &= \mathrm{sat}_{32}(m(e, K_p) + I') \\
   y &= \mathrm{sat}_{32}(m(p, b_0) + s_1) \\
   s_1' &= \mathrm{sat}_{32}(m(p, b_1) - m(y, a_1) + s_2) \\
   s_2' &= \mathrm{sat}_{32}(m(p, b_2) - m(y, a_2)) \\
   u &= \mathrm{sat}_{24}(y) \\
   W' &= \mathrm{sat}_{32}(W + u), \text{ or } u \text{ in the first sample of a window}

The setpoint u is sent as a fast word. The 64 setpoints of a pass leave in the
order 0, 32, 1, 33, and so on to 31, 63, with no other word between them.

Windows and slow increments
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Passes are counted in windows of 40. The window parity selects which of two
history words holds the window's integrator and sum (see `History`_). The first
pass of a window reads I from the previous window's word and writes the new
word with :math:`W' = u`. Later passes read and write the window's own word.

When the 40th pass of a window has written its state, and ``SLOW_ENABLE`` is
set, the projection of that window starts. ``SLOW_ENABLE`` is sampled only at
that point, and clearing it does not stop a running projection. It computes,
for plane p and slow index j (0 to 47),

.. math::

   v(p, j) = \mathrm{sat}_{24}\left( \left\lfloor \frac{\sum_{k=0}^{31} W(p, k)\, P(p, j, k) + 2^{19}}{2^{20}} \right\rfloor \right)

where W is the window sum as stored and P the projection coefficient; the sum is
exact. The increments are sent on the slow port as slow correctors 48p + j, in
the order 0 to 95. The factor 1/40 of the average is folded into P.

A projection reads the window sums one a cycle, 32 for each increment, and
only between passes. With no pass running and ``slow_ready`` high its last
increment is sent about 3,100 cycles after the window ends, and passes
lengthen that time.

If a window ends while the projection of the previous one is still running, the
running projection is abandoned (also when ``SLOW_ENABLE`` is clear), the increments that it has not yet handed to
the slow egress FIFO are added to ``ABANDONED``, and the window that has just
ended is projected. Increments already in the FIFO are sent.

Timing of the stream
--------------------

The matrix engine takes a BPM beat in a slot, and slots are at least 64/LANES
cycles apart. ``ingress_ready`` is high in a cycle only when the engine can
start a beat in the next cycle, and only while no configuration beat, frame
hold or reset is pending, so an accepted BPM beat never waits in a buffer.
Used beats take one slot each. A beat that is discarded, or dropped without
closing a frame, takes none, and the next beat can be accepted two cycles
after it. With the stream always valid, used beats are accepted every 64/LANES
cycles (16 at four lanes). A configuration beat holds ``ingress_ready`` low
until it has been executed. Between frames, a write takes two cycles and the
response to a read is offered at most 12 cycles after the read is accepted,
when no word waits on the fast port.

After a frame closes, ``ingress_ready`` stays low until the pass has written
its last state word (about 150 cycles). With ``fast_ready`` high, the last
setpoint of a pass is presented at most 161 cycles after the cycle in which
the beat that closed the frame was accepted, at every lane count. With
``FAST_ENABLE`` clear no pass runs, and the next beat is accepted at most
64/LANES + 11 cycles after the cycle in which the beat that closed the frame
was accepted, or 2 x 64/LANES + 11 cycles when that beat opens the next frame.
No accepted BPM beat waits for a slot, except the beat with a repeated index
that opens the next frame, which waits for the pass of the frame that it
closed.

A configuration beat is executed once the matrix engine has no beat in flight
and no pass is running, so every BPM beat and every pass sees exactly the writes
ahead of it in the stream. A read response is sent on the fast port after any
setpoints still waiting there, and never inside a setpoint burst. While the
fast port is held not ready, passes and read responses wait, and the stream is
held behind them.

Configuration space
-------------------

Addresses are 14 bits and data 16 bits. Memory words are 64 or 32 bits wide and
are addressed by 16-bit slot; slot s holds bits 16s+15 to 16s. A write changes
one slot and leaves the rest of the word as it was. Addresses outside the map
read 0 and ignore writes. Memories are not cleared by reset.

.. list-table::
   :header-rows: 1

   * - address
     - contents
     - fields of the address
   * - 0x0000 to 0x1FFF
     - matrix coefficients, 4 banks of 512 x 64
     - bank 12:11, word 10:2, slot 1:0
   * - 0x2000 to 0x2FFF
     - projection coefficients, 2 planes of 512 x 64
     - plane 11, word 10:2, slot 1:0
   * - 0x3000 to 0x37FF
     - compensator history, 2 planes of 256 x 64
     - plane 10, word 9:2, slot 1:0
   * - 0x3800 to 0x39FF
     - golden orbit, 256 x 32
     - word 8:1, slot 0
   * - 0x3C00 to 0x3C1F
     - registers
     - register 4:0

Matrix coefficients
~~~~~~~~~~~~~~~~~~~

Coefficient C(p, i, k) for plane p, BPM i and corrector k of the plane is in
bank 2p + k div 16, word 4i + (k mod 16) div 4, slot k mod 4. Words 320 to 511 of
each bank are not used.

Projection coefficients
~~~~~~~~~~~~~~~~~~~~~~~

Coefficient P(p, j, k) for slow index j and fast index k is in plane p, word
8j + k div 4, slot k mod 4. Words 384 to 511 are not used.

History
~~~~~~~

For fast index k of plane p, word 4k holds s1 in slots 3:2 and s2 in slots 1:0,
and words 4k + 1 and 4k + 2 hold I in slots 3:2 and W in slots 1:0, for windows
of parity 0 and 1. Word 4k + 3 and words 128 to 255 are not used by the
compensator.

A core reset marks words 4k, 4k + 1 and 4k + 2 of every k in both planes as
cleared. A cleared word reads as zero to the compensator, the projection and
configuration reads, until it is written. A configuration write to a cleared
word writes the slot given and zeros the other three. Other history words are
neither marked nor cleared.

Golden orbit
~~~~~~~~~~~~

Word i holds :math:`g_x(i)` in slot 1 and :math:`g_y(i)` in slot 0. Words 80 to
255 are not used.

Registers
~~~~~~~~~

Counters are 16 bits, wrap around, are cleared by a core reset and ignore
writes. Gains reset to 0. Register numbers that the table does not list read 0
and ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x3C00 to 0x3C06
     - ``GAIN_X``
     - read, write
     - 0
     - Kp, Ki, b0, b1, b2, a1, a2 of the horizontal plane, in that order
   * - 0x3C08 to 0x3C0E
     - ``GAIN_Y``
     - read, write
     - 0
     - the same for the vertical plane
   * - 0x3C10
     - ``CONTROL``
     - read, write
     - 0x0003
     - bit 0 ``FAST_ENABLE``, bit 1 ``SLOW_ENABLE``; other bits read 0
   * - 0x3C11
     - ``STATUS``
     - read
     -
     - bit 0 projection running (until its last increment is in the slow egress FIFO), bit 1 frame open, bit 2 waiting for the first last flag, bit 3 pass running (always 0 when read, since reads wait for passes)
   * - 0x3C12
     - ``LANES``
     - read
     - LANES
     - number of MAC lanes
   * - 0x3C13
     - ``FRAMES``
     - read
     - 0
     - frames closed
   * - 0x3C14
     - ``DROPPED``
     - read
     - 0
     - beats dropped for an index of 80 or more or a reserved kind
   * - 0x3C15
     - ``INVALID``
     - read
     - 0
     - used beats with status bit 0 clear
   * - 0x3C16
     - ``MISSING_LAST``
     - read
     - 0
     - frames closed by a repeated index without a last flag
   * - 0x3C17
     - ``DUPLICATE``
     - read
     - 0
     - beats with a repeated index and the last flag
   * - 0x3C18
     - ``ABANDONED``
     - read
     - 0
     - increments that an abandoned projection had not handed to the slow egress FIFO
   * - 0x3C19
     - ``SAMPLE``
     - read
     - 0
     - bits 5:0 passes done in the current window (0 to 39), bit 8 window parity

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - configuration write or read and a BPM beat on the same coefficient or golden word
     - stream order; the configuration beat waits until the engine is idle
   * - configuration access and a compensation pass on a history word or gain
     - stream order; the configuration beat waits for the pass to end
   * - configuration write of a projection coefficient or history window word during a projection
     - the write is done at once. Which increments of the running projection see the old or the new value is free
   * - configuration read and setpoints waiting on the fast port
     - the response follows the setpoints
   * - a window end during a running projection
     - the running projection is abandoned and counted, and the newer window is projected
   * - a FIFO stop from either reset that begins during a projection
     - the projection is abandoned and counted (``ABANDONED``) when the core domain is not itself in reset

Resets
------

Each reset pin is active low and may be asserted at any time. It must be held
low for at least 200 ns (eight periods of ``clk_slow``). Both clocks must run
while either reset pin is low and for three cycles of each clock after it
rises. Assertion and release both take effect on clock edges of each domain,
two to three cycles after the pin changes, so a transfer that completes in the
meantime is whole. While ``test_mode`` is 1 the core reset acts directly from
the pin.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_core_n``
     - Clears the core domain: frame state, the seen mask and the wait for the first last flag (set), counters, gains and ``CONTROL``, the sample and window counters, any pass, projection and pending setpoints and responses. ``ingress_ready`` and ``fast_valid`` are low from two or three cycles after the pin falls. Marks the history words as cleared. Memories keep their contents, and a write that has reached a memory's pins completes. Also stops the slow egress as ``rst_slow_n`` does.
   * - ``rst_slow_n``
     - Stops and empties the slow egress FIFO and clears ``slow_valid`` on a ``clk_slow`` edge. The core domain keeps running. A projection in progress is abandoned, and the increments that it has not handed to the FIFO are counted in ``ABANDONED``. Increments in the FIFO that have not been sent are discarded and not counted. No projection runs until the next window end. A window that ends while the slow egress is stopped is projected, and its increments wait for the stop to end.

An increment is sent once or not at all. ``slow_valid`` falls without a
transfer only at a stop of the slow egress. After a core reset, a beat that is
waiting when the pin rises is accepted at most four cycles later. A slow reset
alone does not delay the stream.
