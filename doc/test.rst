Test hand-off
=============

``psp_detector`` is tested in three ways. Full scan covers every clk and ring_clk flop, a March C- memory
BIST covers the 24 SRAM macros, and an IEEE 1149.1 TAP starts the BIST and reads its result. These notes
give the chip's test engineers what they need to apply scan patterns and run the BIST. The ports and
registers are specified in :doc:`interface`, and the test features in :doc:`specification` (Test).

Scan chains
-----------

The 22,195 scan flops form 16 chains, stitched in placement order (layout of run scan-description-1). Every
scan flop is an SDFH cell, which captures on the rising edge and has only an inverted output, so the value
stored in a chain alternates in sense from flop to flop. Where a chain passes from clk flops to ring_clk
flops, a lockup latch clocked by the last clk flop's clock and open while that clock is low holds the bit
for half a period. The table is written with the scan description from the final layout (below), and the
sign-off holds it equal to the one rebuilt from the layout it judges.

.. include:: scan_chains.inc

The 1.25 GHz grade has its own layout and so its own stitching, with the same 16 chains, flops and ports:

.. include:: scan_chains_1250mhz.inc

A bit applied to ``scan_in[k]`` before rising edge n shows at ``scan_out[k]`` before edge n + L, where L is
the chain's length, inverted where the table says so. A whole load therefore takes 1,388 shift cycles.

Not scanned are the 80 tck flops of the TAP and the first two stages of the two reset synchronizers, 84
flops in all. They have asynchronous clears or sets, which no ASAP7 scan flop has. The SRAM macros are
outside the chains and are tested by the BIST.

Scan description
----------------

``make scan-description`` reads the final database and writes ``build/psp_detector/views/psp_detector.scan``,
and ``make views`` builds it with the other hand-off views. It is a JSON file that lists every chain with its
ports and every element in shift order, and states the protocol of the two test modes.

.. list-table::
   :header-rows: 1

   * - Key
     - Contents
   * - ``shift``, ``capture``
     - each mode's constraints file, its clocks (port, period, rising and falling edge in ps) and the ports
       held constant in the mode, among them ``scan_en`` at 1 in shift, which the shift constraints time
       from its port but the tester holds through a load
   * - ``held``
     - ports held in both modes: ``test_mode`` 1, ``trst_n`` 0, ``tms`` 1
   * - ``held_in_shift``
     - ports held during a load: ``rst_n`` 1, ``ring_rst_n`` 1
   * - ``chains``
     - for each chain: ``chain``, ``scan_in``, ``scan_out``, ``length`` (flops), ``lockups``, ``inverted``
       (1 where ``scan_out`` shows the complement of the bit applied L cycles earlier), ``clocks`` in
       shift order, and ``elements``
   * - ``elements``
     - in shift order from ``scan_in``: ``kind`` (``flop`` or ``lockup``), ``position`` (1 next to
       ``scan_in``; a lockup latch carries the position of the flop before it), ``instance`` (name in the
       final netlist), ``cell``, ``clock`` (the port that clocks it), ``edge`` of a flop or ``open`` phase
       of a latch, and ``polarity``

The polarity relates an element's stored value to the bit that was shifted in. After a load, the flop at
position p stores the bit applied to ``scan_in`` in the p-th cycle from the end of the load, exclusive-or its
polarity. Its QN pin shows the complement of the stored value. The same figures follow from tracing the
chains in the netlist through the buffers and inverters that repair left on them.

We do not commit the description. It has 22,307 lines, and its order follows the placement, so every new
layout rewrites most of them, and no reviewer can check such a list by reading it. It is rebuilt from the
database in 2 s, and ``make scan-sim`` proves it against the final netlist. What a reviewer can use is the
chain tables above, which are committed as ``doc/scan_chains.inc`` and ``doc/scan_chains_1250mhz.inc`` and held to
the rebuilt ones by each grade's sign-off.

Scan protocol
-------------

The block enters test mode with ``test_mode`` high, which it keeps through loads and captures. Test mode
bypasses the reset synchronizers, so ``rst_n`` and ``ring_rst_n`` drive the synchronous resets of their
domains directly, and it lets ``scan_en`` open the BIST clock gate during a load.

.. list-table::
   :header-rows: 1

   * - Port
     - Load and unload (shift mode)
     - Capture (capture mode)
   * - ``test_mode``
     - 1
     - 1
   * - ``scan_en``
     - 1
     - 0
   * - ``clk``
     - 200 MHz, rising at 0 and falling at 2.5 ns, one waveform with ``ring_clk``
     - capture pulses at 1.175 GHz (0.851 ns apart), or 1.25 GHz (0.800 ns) for the faster grade
   * - ``ring_clk``
     - the same waveform as ``clk``
     - capture pulses at 125 MHz (8 ns apart)
   * - ``scan_in``
     - changes within 2 ns after a rising edge
     - not used
   * - ``scan_out``
     - changes after a rising edge, is read in the last 2 ns before the next one
     - not used
   * - ``rst_n``, ``ring_rst_n``
     - 1
     - from the pattern, steady from one shift period (5 ns) before the first capture pulse
   * - ``trst_n``, ``tms``
     - 0, 1
     - 0, 1
   * - ``tck``
     - free or stopped
     - free or stopped
   * - other inputs
     - any
     - from the pattern, within the budgets of the functional mode

The scan ports keep 2 ns on the tester's side of the 5 ns shift period. The shift constraints time
``scan_in`` to the first flop, every chain link and lockup latch, and the last flop to ``scan_out`` with
that budget, and the capture constraints time every clk and ring_clk path at its functional rate. They time
the paths between the two clocks only as the crossings that the functional mode lists (synchronizers and
held data), so a capture that pulses both clocks must not count on a value that crosses between them in the
same capture. Pulsing one of the two clocks in each capture avoids this.

``scan_en`` changes within 2 ns after a rising edge, like ``scan_in``, and the next edge of either clock
comes no sooner than one shift period (5 ns) after that edge. The first capture pulse therefore follows the
last shift edge by at least 5 ns, and the first shift edge follows the last capture pulse by as much. The
shift constraints time ``scan_en`` with this budget from its port to the SE pin of every scan flop and of
the BIST clock gate, for setup and hold. In the sign-off of run scan-enable-1 the worst setup slack of
these 22,196 pins is +1,645.9 ps (slow corner) and the worst hold slack +19.6 ps (fast corner), so a
change settles at every pin before that next edge and leaves what the flops take at the edge before it
undisturbed.

Holding ``trst_n`` low keeps the TAP in Test-Logic-Reset, so every tck flop, and each signal that the TAP
sends into the clk domain, holds its reset value during a pattern. The reset synchronizers' first stages are
cleared while their reset port is low and fill with ones on their clock once it is high. The scanned stage
after them captures what they hold, so a pattern must count them as two flops that are not scanned.

Shift check
-----------

``make scan-sim`` simulates the final netlist, with cell models made from the kit's Liberty, against the
scan description. It first checks that the netlist holds exactly the scan flops that the description
lists. The testbench (``tb/scan_shift_tb.sv``) holds the ports as in the shift column above and drives
``clk`` and ``ring_clk`` with one 200 MHz waveform from x. It then applies:

- two chain lengths plus 64 cycles of each chain's own pattern (alternating bits, a walking one and a walking
  zero, random bits), compared bit by bit at ``scan_out`` after the listed length and inversion;
- eleven loads of one chain length each, after which every flop holds one bit of its listed position,
  exclusive-or its polarity, read inside the netlist by name after each load, so that a flop in the wrong
  place, a wrong polarity or a wrong name fails;
- one pulse of ``clk`` alone and one of ``ring_clk`` alone after the last load, which leaves the chain bits
  alternating, so that every flop must change on its own clock's pulse and hold on the other's.

The edge of each flop is read from its cell, and the simulation does not check it apart from that.

Memory BIST through the TAP
---------------------------

The BIST runs March C- with solid backgrounds on all 24 macros in parallel at clk speed, each over its own
128 or 256 rows. It runs in the functional setting: ``test_mode`` and ``scan_en`` low, ``clk`` at
1.175 GHz, ``rst_n`` and ``trst_n`` high. A start while ``rst_n`` holds the clk domain waits for the reset
to end, and while a run lasts the clk datapath is held in reset.

.. list-table::
   :header-rows: 1

   * - Instruction register
     - Value
   * - Length
     - 4 bits, captures 0001
   * - After Test-Logic-Reset
     - ``IDCODE``
   * - ``IDCODE`` (0010)
     - 32 bits, 0x15053001: version 1, part 0x5053, manufacturer field 0, set at chip level
   * - ``MBIST_CTRL`` (1000)
     - 1 bit. Capture-DR loads busy, Update-DR with 1 starts a run: busy is set at Update-DR, and the
       run starts after one more rising ``tck`` edge
   * - ``MBIST_STATUS`` (1001)
     - 23 bits, read only, captured in Capture-DR
   * - ``BYPASS`` (1111 and every other code)
     - 1 bit, captures 0

.. list-table:: ``MBIST_STATUS``, first bit out is bit 0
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
     - first failing macro: 0 to 11 for the input buffers of slots 0 to 11, 12 + n b + i for macro i of
       path-memory bank b, with n path-memory macros per bank (:doc:`specification`, Sizes)
   * - [16:9]
     - its row address
   * - [22:17]
     - its data bit

Registers shift least significant bit first, ``tms`` and ``tdi`` are applied for the rising edge of
``tck``, and ``tdo`` is read before the next rising edge. The sequence is:

#. Reset the TAP, with ``trst_n`` low for at least 10 ns (``tms`` high while it rises) or five ``tck``
   cycles with ``tms`` high, then ``tms`` low to reach Run-Test/Idle.
#. Load ``MBIST_CTRL``: ``tms`` 1, 1, 0, 0 to Shift-IR, shift 0, 0, 0, 1 with ``tms`` high on the last bit,
   then ``tms`` 1, 0 through Update-IR to Run-Test/Idle. ``tdo`` shows the captured 1, 0, 0, 0.
#. Start: ``tms`` 1, 0, 0 to Shift-DR, shift a single 1 with ``tms`` high, then ``tms`` 1, 0. Busy is set at
   Update-DR, and the run starts after one more rising ``tck`` edge.
#. Load ``MBIST_STATUS`` (shift 1, 0, 0, 1) as in step 2.
#. Poll: scan the 23-bit register (``tms`` 1, 0, 0, 22 bits with ``tms`` low and the last with ``tms``
   high, then 1, 0) until busy is 0 and done is 1. Each scan captures the status anew.
#. Read the result from the last scan: fail 0 is a pass. With fail 1, the macro, row and bit fields name the
   first fault. Aborted 1 means that ``rst_n`` ended the run, and the run must be repeated.

The first fault is the one found by the earliest read, and among reads in one cycle the one of the lowest
macro number, then of the lowest bit. The macro, row and bit fields are zero when fail is clear. A start
while busy is ignored.

A run takes 2,568 clk cycles from start to done, 2.19 us at 1.175 GHz, which is 110 ``tck`` cycles at
50 MHz. The start and the result each cross between ``tck`` and clk through a four-phase handshake, which
adds a few ``tck`` cycles. In ``bash tests/unit/tap/run.sh`` (run scan-description-1), which starts a run by
the sequence above and then polls back to back, the TAP held done 115 ``tck`` cycles after Update-DR, and
the fifth poll read the pass (0x000002). A poll scan takes 28 ``tck`` cycles from Run-Test/Idle back to it.

``tdo`` and ``tdo_en`` are launched on the rising edge of ``tck``, which leaves half the period (10 ns) on
each side of every TAP port. ``tdo_en`` is high in Shift-IR and Shift-DR. IEEE 1149.1 wants a device's TDO to
change on the falling edge, so the chip's TDO pin must retime ``tdo`` and ``tdo_en`` in a flop on the falling
edge of ``tck`` before the pad (:doc:`integration`). The block's TAP joins the chip's chain as one more device
with a 4-bit instruction register.

Example runs
------------

The bench (``tb/psp_detector_tb.sv``) carries the sequences above in its TAP and BIST runs, which
``design.json`` lists and ``bash tests/run_bench.sh 'test=tap\|test=mbist'`` runs alone. All four passed on
the RTL in run scan-description-1 (1.9 s, 4.3 s, 0.4 s and 0.4 s), and the sign-off's gate simulation runs
them on the synthesized and final netlists (run signoff-4).

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``+test=tap +seed=6``
     - the captured 0001 and the length and capture value of every one of the 16 instruction codes,
       ``IDCODE`` after Test-Logic-Reset, after five cycles of ``tms`` high and after ``trst_n`` with ``tck``
       running or stopped, a scan through Pause-DR, and 500 random ``tms`` steps against a model of the
       state machine, with ``tdo`` and ``tdo_en`` compared in every cycle and required to change only at a
       rising ``tck`` edge
   * - ``+test=mbist +seed=7`` with a stuck-at-1 cell at row 255, bit 29 of macro 22
     - a start during ``rst_n``, a start in traffic, a second start while busy, ``rst_n`` during a run
       (aborted), a run from idle that holds ``smp_ready`` low for exactly 2,570 clk cycles (the run and two cycles of
       restart), and the fault reported after every completed run
   * - ``+test=mbist_fault``, two runs with two stuck-at cells each
     - the first-fault order across macros, rows and bits
