Own checks on the final layout
==============================

We ran the four checks that the project adds to the sign-off (``make scan-sim``, ``make four-state``,
``make slvt-share`` and ``make clock-report``, from commit 9fb2103) on the final netlist and database in
``build/psp_detector``. That layout has 103,740 standard cells and 24 macros in its netlist, 21,281 scan flops
and 4 lockup latches. Its clock trees give the same insertion delays and skews as those recorded in layout-1,
but we did not establish which commit's flow wrote it. Each check ran on 3 threads. Each was then run on a bad input, and each failed as it should.

Results
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Result
     - Time
   * - ``make scan-sim``
     - PASS, 16 chains of 1,330 to 1,331 flops shift their pattern through in 2,726 cycles
     - 36 s, of which 25 s make the cell models
   * - ``make four-state``
     - PASS, the four control outputs low in 4,001 samples through the joint reset from x and each reset alone
     - 8 s once the models exist
   * - ``make slvt-share``
     - PASS, SLVT is 8.71% of 103,740 standard cells (limit 25%)
     - 1 s
   * - ``make clock-report``
     - PASS, 12 of 12 mode and corner sessions read on extracted wires
     - 3.5 min

Scan shift
----------

The chains are traced in the netlist from each ``scan_in`` port through buffers, delay cells and inverters to
the scan input of the next scan flop or the data input of a lockup latch of any Vt, until the trace reaches the
chain's ``scan_out`` port. The trace fails if a chain forks, loops, ends away from its port, or if a scan flop
lies on no chain. Each chain takes its own pattern: 64 alternating bits, a one walking through 64 zeros and a
zero through 64 ones at the chain's own offset, then random bits from the chain's own seed, for twice the
longest chain plus 64 cycles. The bench holds ``test_mode`` and ``scan_en`` high, as the shift mode's
constraints do, and drives ``clk`` and ``ring_clk`` with one 200 MHz waveform. The simulator runs in four
states from x, so every chain shows x until exactly its length has passed, and each ``scan_out`` is then
compared bit by bit with its pattern delayed by that length and inverted where the chain inverts.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops
     - Lockup latches
     - Inverting
     - Bits compared
     - Mismatches
   * - 0
     - 1,331
     - 1
     - yes
     - 1,395
     - 0
   * - 1, 6, 7
     - 1,330 each
     - 1 each
     - no
     - 1,396 each
     - 0
   * - 2 to 5, 8 to 15
     - 1,330 each
     - none
     - no
     - 1,396 each
     - 0

The bench also ran in Verilator on the same netlist and models and passed, but its build took 12 minutes, so
the target uses the simulator, which builds and runs in 4 seconds.

Reset state
-----------

The bench starts with every input and register at x. After 5 ns it drives ``rst_n``, ``ring_rst_n`` and
``trst_n`` low with all three clocks running at their functional rates, holds them for 200 ns, and releases
them a few nanoseconds apart and off every clock edge. It then applies each reset alone, 300 ns apart:
``rst_n`` for 100 ns, ``ring_rst_n`` for 50 ns and ``trst_n`` for 30 ns, each over its minimum low time. The
control outputs are ``smp_ready`` and ``dec_valid`` (clk), ``ring_out_valid`` (ring_clk) and ``tdo_en`` (tck).
Each is sampled at every falling edge of its clock from the third rising edge after its reset first falls (the
first for ``tdo_en``, which goes low at once) to the end of the run. Since nothing is offered and ``tms`` stays
high, it must be low in every sample, in reset and out of it. ``tdo`` is a data output and is only shown.

.. list-table::
   :header-rows: 1

   * - Output
     - Samples in reset
     - Samples out of reset
     - Wrong
   * - ``smp_ready``
     - 350
     - 1,513
     - 0
   * - ``dec_valid``
     - 350
     - 1,513
     - 0
   * - ``ring_out_valid``
     - 29
     - 167
     - 0
   * - ``tdo_en``
     - 12
     - 67
     - 0

At the end of the run ``tdo``, ``ring_out_data`` and ``pt_out`` are known in every bit. ``dec_data`` is x in
all 36 bits, with no decision offered and ``dec_valid`` low, and ``scan_out`` is x in 11 of 16 bits, whose
chains end on flops that hold no reset value.

SLVT share
----------

.. list-table::
   :header-rows: 1

   * - Flavour
     - Cells
     - Share
   * - RVT
     - 82,541
     - 79.57%
   * - LVT
     - 12,160
     - 11.72%
   * - SLVT
     - 9,039
     - 8.71%

The count reads the netlist, which holds every logic, sequential, clock and tie cell but none of the fill, tap
or decap cells. With those from the final DEF, SLVT is 35,478 of 515,500 cells (6.88%).

Clock trees
-----------

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion over all modes and corners
     - Worst setup skew
   * - clk
     - 191.6 to 397.4 ps
     - 287.6 ps (func, slow)
   * - ring_clk
     - 129.0 to 221.1 ps
     - 45.2 ps (func, slow)
   * - tck
     - 101.9 to 178.4 ps
     - 38.2 ps (func, slow)

The clk skew is the enable check of the BIST clock gate near the root, as layout-1 explains. The report now
fails when the database cannot be read or has no routed wires, when a session fails, when a clock of a mode
has no arrival at its sinks, and when a timed clock is missing from the skew report.

A later layout
--------------

A later layout, built outside this build folder with the reset bypass of one kit cell, was checked the same
way through a folder that links its final netlist and database. All four targets passed.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make scan-sim``
     - PASS, 16 chains of 1,330 to 1,331 flops, 2 lockup latches
   * - ``make four-state``
     - PASS, 4,001 samples
   * - ``make slvt-share``
     - PASS, SLVT is 6.49% of 103,937 standard cells
   * - ``make clock-report``
     - PASS, clk insertion 191.1 to 385.1 ps, setup skew up to 284.1 ps

Failures seen
-------------

.. list-table::
   :header-rows: 1

   * - Target
     - Bad input
     - Result
   * - ``make scan-sim``
     - netlist copy with the scan enable of ``u_sequencer.smp_ready`` tied low
     - FAIL, chain 1: 721 of 1,396 bits differ
   * - ``make scan-sim``
     - netlist copy with the scan input of the same flop tied low
     - FAIL, chain 1 ends after 613 flops away from ``scan_out[1]``
   * - ``scripts/scan_shift.py check``
     - chain 5 listed one flop longer than traced
     - FAIL, 669 of 1,395 bits differ, the pattern appears after 1,330 cycles
   * - ``make four-state``
     - netlist copy with the D input of the ``smp_ready`` flop taken from its own output
     - FAIL, ``smp_ready`` x in all 1,863 of its samples
   * - ``make four-state``
     - time limit of 2 s
     - FAIL, the simulation did not run
   * - ``make slvt-share``
     - netlist copy with the RVT inverters, buffers and AO, OA, NAND and NOR cells renamed to SLVT
     - FAIL, 55.01%
   * - ``make clock-report``
     - database cut off at 1 MB
     - FAIL, the database cannot be read
   * - ``make clock-report``
     - the clock-tree stage's database, which has no routed wires
     - FAIL, no routed wires
   * - ``scripts/clock_report.tcl``
     - a copy of the constraints whose MBIST mode ends in a command that does not exist
     - FAIL, 9 of 12 mode and corner sessions read
   * - ``scripts/clock_report.tcl``
     - a copy of the constraints whose MBIST mode defines tck with no port
     - FAIL, tck has no setup skew in the MBIST mode at any corner
   * - all four
     - a build folder without a final netlist or database
     - FAIL, each naming the missing file

Not done
--------

The clock report's check for a clock without arrivals at its sinks was not provoked: a tck defined with no
port still gave arrivals, and a database with a broken clock network was not made. The four-state bench offers
no traffic, so it does not apply a reset in the middle of a transfer; the unit benches sweep each reset across
the handshakes, in RTL only.
