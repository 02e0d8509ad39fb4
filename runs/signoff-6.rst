Sixth whole sign-off: the macros as black boxes
===============================================

The layout is that of runs signoff-5 and release-1.0. Commit 3c38ee9 streams the kit's macros as empty cells
under their own names and writes the GDS without time stamps, so we reran only the final stage on the
release layout. Its DEF stayed byte-identical (be0fe555...), and the GDS now has the checksum
c7504d1d... on every write. The renewed limits add no power to the macros, and the pending list was empty.
We then ran ``make signoff RECORD=1`` on 8 threads from a checkout of commit 542791b. It took 113 minutes for
the views and the sign-off and 7 more for the own checks. Two DRC draws of run drc-seeds-2 and a CI run shared the
machine for part of it.

Sign-off
--------

::

   PASS  lock, rebuilt (9 of 9), size, placement, design, structure, bench (17 of 17), coverage, crossings
         (16 of 16), equiv, lvs, rtl, grid, macros (11 of 11), power (5 of 5), gatesim (24 of 24),
         parasitics, electrical (25 of 25), slack (84 of 84), corners (17 of 17), ir (2 of 2), drc, mutants,
         routing (6 of 6), exceptions, constrained (33 of 33), clocks (44 of 44), sdc (40 of 40), goals,
         faults (6 of 6)
   N/A   frozen, antenna, levels, record (16 figures written to runs/signoff.csv)
   SIGNOFF PASS psp_detector: 30 passed; not applicable: frozen, antenna, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run signoff-5
     - Run signoff-6
   * - Verdict
     - SIGNOFF OPEN, 26 passed; open power, ir, drc
     - SIGNOFF PASS, 30 passed
   * - Setup, hold
     - +37.2 ps, +5.8 ps
     - +37.2 ps, +5.8 ps
   * - Power on the workload
     - stopped on the locked macro power of 0.0 mW
     - 199.4 mW, every pin's activity annotated
   * - Drop, VDD and VSS
     - stopped; ``make ir-drop`` read 2.16% and 2.02%
     - 1.98% at (168.1, 154.7) um and 1.87% at (2.5, 16.2) um
   * - Kit DRC, default draw
     - 122 M4.S.2 inside the macros' abstracts
     - no judged marker; the macros taken as their LEF pins
   * - Mutants, control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20; survivor 26
   * - Bench check
     - 30.0 s
     - 47 s (note: over 40 s makes gatesim and mutants slow)
   * - Planted faults
     - none listed then
     - 6 of 6 caught

The notes that say what the checks left out::

   crossings  listed with a reason, and not verified: other/*, other/rst_n, other/trst_n
              structure only: Gray coding, pulse widths and the data's stability are left to the bench
   equiv      compared only with scan_en = 0, test_mode = 0; outputs not compared: scan_out[0] ... and 11 more
   rtl        not a full proof: 160 of 69418 compare points rest on 20000 random cycles
   lvs        black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeregfile_128x64
   power      activity comes from a run without cell delays, so glitch power is left out
   slack      paths that touch fakeram7_256x32, fakeregfile_128x64 are estimates: the timing views are typical only
   drc        the deck ran on 89 of the die's 442 windows; 339215 markers lie in 16 rules that stock blocks
              break too, and are not judged
   constrained  timed by set_max_delay alone, with no port budget: ring_rst_n, rst_n, trst_n

Own checks
----------

::

   slack check: 0 failed (setup +30.5 ps, hold +6.2 ps in func, capture and mbist)
   floorplan check: 15 passed, 0 failed
   PASS scan-sim: 16 chains of 1387 to 1388 flops (22195 in all, 5 lockup latches)
   PASS four-state: smp_ready, dec_valid, ring_out_valid and tdo_en low in 4001 samples
   PASS slvt-share: SLVT is 13.05% of 114965 standard cells, limit 25%
   PASS clock-report: 12 of 12 mode and corner sessions on extracted wires
   PASS macro-spacing: 0 wire ends closer than 40 nm to the M4 supply rails of 24 macros
   PASS view-check (worst difference -4.07 ps at slow setup pt_out[15], tolerance 5.0 ps)
   PASS macro-power: 0 macros below their figure (6.45 to 6.46 and 3.30 to 3.31 mW)

``make ir-drop`` no longer runs, since the sign-off's ir check judges the drop (``runs/power-ir-1.rst``).

Open
----

The bench check read 47 s, over the 40 s that keeps the sign-off's gate simulation and mutant runs short. The
bench is unchanged since release 1.0 (30.1 s), and the CI run beside this one gave no such note. Mutant 26
survives as before (``runs/mutant26-1.rst``).
