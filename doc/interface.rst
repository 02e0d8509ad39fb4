psp_detector interface
======================

This is what the block shows at its ports and registers. It is written to verify from: every
number that a test needs is given here once.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Domain
   * - ``clk``
     - 1.175 GHz (0.851 ns), 1.25 GHz (0.800 ns) in ``psp_detector_1250mhz``
     - sample and decision streams, pass-through, trellis, MBIST
   * - ``ring_clk``
     - 125 MHz
     - control ring and configuration registers
   * - ``tck``
     - 50 MHz
     - TAP

The three clocks are asynchronous to each other in functional use. In scan shift ``clk`` and
``ring_clk`` are driven with one 200 MHz waveform.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Clock
     - Edge
     - Description
   * - ``smp_valid``
     - in
     - 1
     - clk
     - W
     - a beat of four samples is offered
   * - ``smp_ready``
     - out
     - 1
     - clk
     - W
     - the beat is taken in a cycle with both high
   * - ``smp_data``
     - in
     - 64
     - clk
     - W
     - sample i in [16i+15:16i], I in the low byte, Q in the high byte, sample 0 earliest
   * - ``pt_in``
     - in
     - 256
     - clk
     - W
     - pass-through bus, no handshake
   * - ``pt_out``
     - out
     - 256
     - clk
     - E
     - ``pt_in`` exactly two clk cycles later
   * - ``dec_valid``
     - out
     - 1
     - clk
     - E
     - a beat of four decisions is offered
   * - ``dec_ready``
     - in
     - 1
     - clk
     - E
     - the beat is taken in a cycle with both high
   * - ``dec_data``
     - out
     - 36
     - clk
     - E
     - decision i in [9i+8:9i], symbol code in [1:0], phase in [8:2], decision 0 earliest
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 16
     - ring_clk
     - S
     - control ring words from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 16
     - ring_clk
     - S
     - control ring words to the next node
   * - ``tms``, ``tdi``
     - in
     - 1
     - tck
     - S
     - sampled on the rising edge of tck
   * - ``tdo``, ``tdo_en``
     - out
     - 1
     - tck
     - S
     - launched on the rising edge of tck
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - clk, ring_clk
     - S
     - scan chains, used in shift mode
   * - ``scan_en``
     - in
     - 1
     - clk
     - S
     - scan shift enable, changed within 2 ns after a rising edge of the shift clock
   * - ``test_mode``
     - in
     - 1
     - static
     - S
     - test mode
   * - ``clk``, ``ring_clk``, ``tck``
     - in
     - 1
     -
     - S
     - clocks
   * - ``rst_n``, ``ring_rst_n``, ``trst_n``
     - in
     - 1
     -
     - S
     - resets, active low

A transfer on ``smp_*`` or ``dec_*`` happens in a cycle in which valid and ready are both
high. Valid never waits for ready. Once ``dec_valid`` is high, it and ``dec_data`` hold until
the beat is taken. ``smp_ready`` may rise and fall in any cycle, and ``smp_valid`` and
``smp_data`` need not hold while it is low.

Sample and decision streams
---------------------------

Samples are 8-bit two's complement I and Q at one sample per symbol, from a matched filter
whose output has been whitened so that the channel is causal, with seven taps h0 to h6. The
defaults below fit a raised-cosine pulse of roll-off 0.35 sent at 0.8 of the Nyquist
interval.

A symbol code is two bits: bit 0 is set when the in-phase part is -1, bit 1 when the
quadrature part is -1. The phase of a decision is the 7-bit carrier phase, 2 pi / 128 a step,
with which the winning path rotated that symbol's sample, after the seam alignment of the
specification.

After a reset of the clk domain the first L samples (the lead-in of window 0) are never
decided. The first decision on ``dec_data`` is for stream sample L, and every later decision
follows in stream order with no gap. Stream samples are counted from the first sample taken
after the run bit was applied.

The source must average at most B / max(L + B + T, 421) samples per cycle, which is three samples
per four cycles at the default sizes. Faster input is held off by ``smp_ready``.

Control ring
------------

The ring carries 16-bit words. A packet is two words on consecutive cycles with
``ring_in_valid`` high: a header and a data word.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - [15:14]
     - command
     - 00 write, 01 read, 10 response, 11 reserved
   * - [13:8]
     - hop count
     - number of nodes still to pass
   * - [7:0]
     - register address
     -

A node forwards every packet one ring_clk cycle later. A write or read with a hop count above
zero is forwarded with the hop count less one. A write or read with a hop count of zero is
for this node: the node performs it and forwards the packet as a response, with the same hop
count and address. The response's data word is the data word as received for a write and
the register's value for a read. Responses and reserved packets pass unchanged. A word on
``ring_in_*`` while ``ring_rst_n`` holds the ring node in reset is dropped, and
``ring_out_valid`` is low.

Registers
~~~~~~~~~

Registers are 16 bits. A read of an unused address returns 0 and a write to it, or to a
read-only register, is ignored (the response still echoes the data word).

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ``ID``
     - R
     - 0x5053
     - block identifier
   * - 0x01
     - ``CONTROL``
     - R/W
     - 0
     - see below
   * - 0x02
     - ``LOOP_GAIN``
     - R/W
     - 0x0061
     - [3:0] kp, [7:4] kf, loop-gain shifts
   * - 0x03
     - ``LEAD_IN``
     - R/W
     - 64
     - [9:0] lead-in L
   * - 0x04
     - ``BODY``
     - R/W
     - 384
     - [9:0] body B
   * - 0x05
     - ``TAIL``
     - R/W
     - 64
     - [9:0] tail T
   * - 0x06
     - ``REFUSED``
     - R
     - 0
     - applies refused for illegal sizes, counting up, wrapping
   * - 0x10 + k
     - ``TAP0`` to ``TAP6``
     - R/W
     - see below
     - tap h_k, [7:0] real part, [15:8] imaginary part
   * - 0x20, 0x21
     - ``WINDOWS_LO``, ``_HI``
     - R
     - 0
     - windows whose body has been sent on ``dec_*``
   * - 0x22, 0x23
     - ``SYMBOLS_LO``, ``_HI``
     - R
     - 0
     - decisions sent on ``dec_*``
   * - 0x24, 0x25
     - ``IDLE_LO``, ``_HI``
     - R
     - 0
     - clk cycles with ``smp_ready`` high and ``smp_valid`` low
   * - 0x26, 0x27
     - ``STALL_LO``, ``_HI``
     - R
     - 0
     - clk cycles with ``dec_valid`` high and ``dec_ready`` low

Tap defaults are h0 = 40, h1 = 13, h2 = -8, h3 = 3, h4 = -1, h5 = h6 = 0, all real
(0x0028, 0x000D, 0x00F8, 0x0003, 0x00FF, 0, 0).

The counters count in the clk domain, are 32 bits wide and wrap. They are cleared by ``rst_n``
alone, and kept through an MBIST run.
They are read from a snapshot: the registers at 0x20 to 0x27 show the values at the last
completed snapshot request, copied in one clk cycle. ``IDLE`` counts up to the cycle before the
others.

.. list-table:: ``CONTROL``
   :header-rows: 1

   * - Bit
     - Write 1
     - Read
   * - 0
     - apply: copy the set to the clk side, with bit 1 as the run bit
     - apply in progress
   * - 1
     - run bit of this apply
     - run bit of the last apply that was neither refused nor ignored
   * - 2
     - snapshot: copy the counters from the clk side
     - snapshot in progress
   * - 3
     - clear the error and aborted bits
     - error: an apply was refused for illegal sizes
   * - 4
     -
     - aborted: an apply or snapshot overlapped a reset of the clk domain
   * - 5
     -
     - the clk domain is in reset
   * - 6
     -
     - the detector is running (sizes taken, run bit set)

An apply copies ``LOOP_GAIN``, the sizes and the taps, as they are when the ``CONTROL`` write
arrives, into a holding register, and hands it to the clk side. Writes after that change the
registers, not the apply in flight.

Sizes are legal when L and T are multiples of 4, T is at least 56, B is a multiple of 24 and
at least 72, L + B + T is at most 512 and L + T is at most B. An apply with illegal sizes is
refused at the ring side: it sets the error bit, counts in ``REFUSED`` and goes nowhere, even
when the clk side is already running and would ignore the sizes.

The clk side takes the sizes and the run bit only from the first apply after ``rst_n`` that
has the run bit set. Until then ``smp_ready`` stays low. Every apply changes the taps and the
loop gains, from the next issued trellis step on.

Requests that meet
~~~~~~~~~~~~~~~~~~

- An apply written while an apply is in progress is ignored. The same holds for a snapshot.
  An apply and a snapshot can be in progress together; they use separate handshakes.
- While the clk domain is in reset, as seen from the ring side, a new apply or snapshot waits
  and starts when the reset ends. An apply or snapshot in progress when the ring side sees a
  reset of the clk domain ends with the aborted bit set. Its effect is lost, since the reset
  restores the defaults.
- Each read of a counter register returns its register from the previous or the new snapshot.
  Read a pair or a set after ``CONTROL`` bit 2 has cleared.
- An apply that reaches the clk side while MBIST runs is taken. A first apply with the run bit
  then starts the detector when the run ends.
- An apply written while one is in progress is ignored whatever its sizes, with no error and
  no count in ``REFUSED``. An apply that waits for the end of a clk-domain reset reads as in
  progress.
- A ``CONTROL`` write that clears the error and aborted bits and is itself refused leaves the
  error bit set.
- An aborted snapshot leaves the previous counter values readable.
- ``LOOP_GAIN`` keeps bits [7:0] and the size registers bits [9:0]. The other bits read 0.

TAP
---

The TAP follows the IEEE 1149.1 state machine. ``tms`` and ``tdi`` are sampled on the rising
edge of tck. ``tdo`` and ``tdo_en`` change just after the rising edge, which leaves half of
the period on each side of every TAP port. At chip level the TDO pin must retime ``tdo`` on
the falling edge, as IEEE 1149.1 requires of a device pin (:doc:`integration`). ``tdo_en`` is
high in Shift-IR and Shift-DR. ``tdo`` shows the least significant bit of the selected
register.

The instruction register has 4 bits and captures 0001. Test-Logic-Reset selects IDCODE.
Test-Logic-Reset reached by ``tms`` keeps the TAP's view of MBIST.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - 0010
     - ``IDCODE``
     - 32 bits, 0x15053001: version 1, part 0x5053, manufacturer field 0 (set at chip level)
   * - 1000
     - ``MBIST_CTRL``
     - 1 bit. Capture-DR loads the busy bit. Update-DR with 1 starts a run: busy is set at
       Update-DR, and the run starts after one more rising tck edge
   * - 1001
     - ``MBIST_STATUS``
     - 23 bits, read only, captured in Capture-DR
   * - 1111 and every other code
     - ``BYPASS``
     - 1 bit, captures 0

.. list-table:: ``MBIST_STATUS``
   :header-rows: 1

   * - Bits
     - Field
   * - [0]
     - busy
   * - [1]
     - done: the last run started has ended (a start clears it)
   * - [2]
     - fail: the last run found a fault
   * - [3]
     - aborted: a reset of the clk domain ended the last run
   * - [8:4]
     - first failing macro
   * - [16:9]
     - its row address
   * - [22:17]
     - its data bit

Macros are numbered 0 to 11 for the input buffers of slots 0 to 11, and 12 + n b + i for macro
i of path-memory bank b, with n path-memory macros per bank (:doc:`specification`, Sizes). The
first fault is the one found by the earliest read; among reads in one cycle, the lowest macro
number, then the lowest bit. The macro, address and bit fields are zero when fail is clear.

A run takes 2,568 clk cycles from start to done. A start while busy is ignored. A run that a
reset of the clk domain ends reads busy 0, done 1, aborted 1 and fail 0 with the fields at 0.
If the result of a run and the abort reach the TAP in one tck cycle, the result is shown. A start while the clk
domain is in reset, as seen from the TAP, waits and begins when the reset ends. While a run
lasts, the clk datapath is held in reset: ``smp_ready`` and ``dec_valid`` are low, windows in
flight are lost, and the configuration is kept. At the end the detector starts again with
empty windows, from stream sample 0 and window 0.

Resets
------

Each reset asserts asynchronously at its port and is released in its own domain.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it does alone
   * - ``rst_n``
     - 64 ns
     - Clears the clk domain: windows, buffers' state, decisions, counters, the active
       configuration (to the defaults, not running), and a MBIST run in progress (the TAP
       then reads aborted). The pass-through keeps running. The ring side sees the reset in
       ``CONTROL`` bit 5.
   * - ``ring_rst_n``
     - 32 ns
     - Clears the ring node and its registers to the defaults. The clk side keeps its active
       configuration and keeps running. An apply or snapshot in flight is neither repeated
       nor left hanging.
   * - ``trst_n``
     - 10 ns
     - Puts the TAP in Test-Logic-Reset with IDCODE selected, with or without tck running,
       and clears the TAP's view of MBIST to idle. A run in progress in the clk domain goes on
       to its end, and its result is then shown. A start while that run goes on is answered by
       its result. ``tms`` must be high while ``trst_n`` rises.

``rst_n`` must stay low long enough for the ring side (four ring_clk cycles) and the TAP
(three tck cycles) to see it, hence 64 ns. ``ring_rst_n`` covers three ring_clk cycles of the
reset synchronizer and one more for the handshake registers.

A reset takes effect at the third rising edge of its clock after the port falls. For ``rst_n``
and ``ring_rst_n``, the fifth rising edge after the port rises is the first ordinary edge.
From the edge at which it takes effect, its ports are idle: ``smp_ready`` and ``dec_valid``
low for ``rst_n``, ``ring_out_valid`` low for ``ring_rst_n``, ``tdo_en`` low for ``trst_n``
(at once). A beat taken before that edge is lost with the rest of the state. Ports change only
just after a rising edge of their clock, never at the moment a reset is asserted.

The first cycle after a reset ends is an ordinary cycle. For ``rst_n``, ``smp_ready`` stays
low until an apply with the run bit set has reached the clk side. For ``ring_rst_n``, a packet
that starts in that cycle is handled. For ``trst_n``, the first rising tck edge after release
moves the state machine by ``tms``.
