Whole sign-off of both grades
=============================

We cloned commit a1634bd into a checkout of its own and ran ``make signoff RECORD=1``, which builds both
grades side by side and then runs each grade's sign-off and own checks. Three attempts followed, and the
record below comes from the third.

- a1634bd: under make's ``-j 2`` the scan description of each grade started before its final layout existed
  and stopped. Commit 6e575c3 makes the views wait for the layout.
- 6e575c3: both layouts were built (the 1.175 GHz GDS and DEF equal release 1.1's, the grade's equal run
  grades-1's), and both sign-offs started while CI ran beside them. Ten minutes in the machine ran out of
  memory and killed both sign-off processes (7.5 GB each). The crossings check had already failed in the grade
  on shift mode. Freeing ``scan_en`` (run scan-enable-1) opens shift mode to the crossing search, which
  found 1,370 crossings from ``rst_n`` and ``ring_rst_n`` taken as data and from the chains' last flops to
  ``scan_out``, with no entry for shift. Commit cba4636 lists both for shift with their reasons.
- cba4636: pulled into the same checkout, whose stamps kept both layouts. ``make signoff-psp_detector_1250mhz
  RECORD=1`` ran first, beside CI (run ci-2), and ``make signoff-psp_detector RECORD=1`` started once CI had
  ended. With the two sign-offs alone, free memory fell to 3 GB during the grade's routing check, and 37
  minutes in the kernel killed the 1.175 GHz sign-off process (12.7 GB), after lock, rebuilt (9 of 9), size,
  design, placement, structure, grid, bench, coverage, equiv and crossings (19 of 19) had passed. The grade's
  sign-off ran to its end. ``make signoff`` now signs off one grade after the other.

The 1.25 GHz grade
------------------

The sign-off ran for 118 minutes on 7 threads and wrote the grade's figures to ``runs/signoff.csv``::

   PASS  lock, rebuilt (10 of 10), size, structure (7 of 7), design (14 of 14), placement, grid (7 of 7),
         crossings (19 of 19), bench (17 of 17), equiv (6 of 6), coverage, lvs (7 of 7), rtl (7 of 7),
         power (5 of 5), parasitics, electrical (25 of 25), slack (84 of 84), corners (17 of 17),
         macros (11 of 11), ir (2 of 2), gatesim (24 of 24), drc (3 of 3), routing (6 of 6), mutants,
         exceptions, constrained (33 of 33), clocks (44 of 44), sdc (40 of 40), goals (6 of 6)
   ERROR faults       6 of 7 items passed
         error fast_model_as_slow: the command fails without the fault
   N/A   frozen, antenna, levels, record (16 figures were written to runs/signoff.csv, not compared)
   SIGNOFF FAIL psp_detector_1250mhz (not signed off): 29 passed; failed: faults

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.25 GHz grade
     - Release 1.1 (1.175 GHz)
   * - Period
     - 0.800 ns
     - 0.851 ns
   * - Throughput on the workload
     - 937.50 MBd
     - 881.32 MBd
   * - Setup, worst of four modes, slow corner
     - +17.5 ps
     - +37.2 ps
   * - Hold, worst of four modes, fast corner
     - +6.8 ps
     - +5.8 ps
   * - Power on the workload
     - 210.9 mW
     - 199.4 mW
   * - Static drop, VDD and VSS
     - 2.04%, 2.00%
     - 1.98%, 1.87%
   * - Timed endpoints, exceptions
     - 206,060, 37
     - 183,864, 38
   * - Die, core, cell area
     - 40,601, 38,833, 17,661 um2
     - 40,601, 38,833 um2 and the cells of release 1.1

The timed endpoints include the 22,196 SE pins that shift mode now times from ``scan_en``, and the exceptions
lose the case analysis that held it. The one failed item is the planted fault of the view check. That check
already fails on the grade's clean layout (run views-2), so the fault has no passing check to break. The
row ``psp_detector_1250mhz:faults:fast_model_as_slow`` in ``signoff/pending`` lists it with that reason, which
makes the grade's verdict OPEN. The grade is not signed off while its view check misses.

Own checks of the grade, on its final layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Slack of the finished layout
     - pass, func setup +4.8 ps and hold +9.2 ps
   * - Floorplan
     - 15 of 15
   * - Scan shift
     - pass, 16 chains of 1,387 to 1,388 flops, 4 lockup latches
   * - Four-state reset
     - pass
   * - SLVT share
     - pass, 8.06%
   * - Clock report
     - pass, clk insertion 186.7 to 391.8 ps, setup skew up to 255.6 ps (the BIST gate's enable check)
   * - Scan enable
     - pass, 22,195 flops and 1 gate, hold +16.2 ps (fast), setup +1,353.0 ps (slow)
   * - Wire ends at the macros' rails
     - pass
   * - View check
     - **fail**, ``ring_out_data[4]`` 5.12 ps off flat against 5 ps (run views-2)
   * - Macro power
     - pass, input buffers 6.86 mW, path memory 3.50 to 3.51 mW

The grade's macros draw more than at 1.175 GHz (6.45 and 3.30 mW), since their Liberty power counts
each access at the faster clock.

The 1.175 GHz grade
-------------------

After the two killed attempts, ``make signoff-psp_detector RECORD=1`` ran alone in the same checkout at
cba4636, beside CI on a clean clone of fb7e6a0 (run ci-2), and wrote the block's figures to
``runs/signoff.csv``::

   PASS  lock, rebuilt (9 of 9), size, design (14 of 14), placement, structure (7 of 7), grid (7 of 7),
         bench (17 of 17), coverage, equiv (6 of 6), crossings (19 of 19), lvs (7 of 7), rtl (7 of 7),
         gatesim (24 of 24), macros (11 of 11), parasitics, electrical (25 of 25), slack (84 of 84),
         corners (17 of 17), power (5 of 5), drc (3 of 3), mutants, ir (2 of 2), routing (6 of 6),
         exceptions, constrained (33 of 33), clocks (44 of 44), sdc (40 of 40), goals, faults (7 of 7)
   N/A   frozen, antenna, levels, record (16 figures were written to runs/signoff.csv, not compared)
   SIGNOFF PASS psp_detector: 30 passed

Setup (+37.2 ps), hold (+5.8 ps), power (199.41 mW) and 881.32 MBd equal release 1.1's. The timed endpoints
rise from 183,864 to 206,060 with the SE pins, and the exceptions fall from 38 to 37. The planted fault of
the scan enable check is the seventh fault, and it was caught. Every own check then passed (make
exit 0 after 7,168 s): slack, floorplan, scan shift (5 lockup latches), four-state, SLVT 13.05%, clock
report, scan enable, wire ends, view check and macro power.
