Release run 1.2
===============

We cloned the repository at commit 2ad7508 into an empty folder under ``/work``, linked ``build`` to an
empty folder, and ran ``make signoff RECORD=1``. CI (run ci-3) and a partial sign-off of the grade in the
working checkout (slack, power and ir, 2 threads) ran beside it for part of the time.

Timeline of the one command, started at 02:03:50:

.. list-table::
   :header-rows: 1

   * - Step
     - Ended
     - Minutes
   * - Synthesis and layout of both grades, side by side on 8 and 7 threads, to the GDS
     - 02:12:38
     - 9
   * - Views of both grades
     - 02:17:26
     - 5
   * - Whole sign-off of ``psp_detector`` on 8 threads
     - 04:12:06
     - 115
   * - Own checks of ``psp_detector``
     - 04:18:37
     - 6
   * - Whole sign-off and own checks of ``psp_detector_1250mhz`` on 7 threads
     - 06:15
     - 117

Layout
------

Both grades' files equal those of the working checkout (runs clock-ports-1 and ci-3), and the 1.175 GHz
block's equal release 1.1's::

   c7504d1d9ad5b7afe9372a5dc2b8280bce6fe92b6fe83ab5a3ea5d0066edc6e0  psp_detector/final.gds
   be0fe5555e43b326c8877ac4ce7bc12eacce676a53c39beeaa2ba6e9fa7f8bfb  psp_detector/final.def
   1f4677b8c6330129a8662b9a3e95145178add10a0b1bd444ea6b95442a8fcda0  psp_detector_slow.spef
   7c814ebc03c7fcef65fc1828401715ed0fcffd5b72257139d744c6ed91ba8a4a  psp_detector_fast.spef
   0da1fbf71d09ed89582a393cd934aa5a5c2d3487f8797b92503619e3099c78c4  psp_detector_1250mhz/final.gds
   6c15d8e0907a869ad7cef067789c2707e1ca59cb8c0e5361c8d72c330189053d  psp_detector_1250mhz/final.def
   12cee7505cc2a0a06ee7907defb35242c37cce7f005da6dd2ddbd79ff0dd084e  psp_detector_1250mhz_slow.spef
   4409d2a477727f7c37914b60d6308a4018e97cf53fd968dd5da93c7c1a87058a  psp_detector_1250mhz_fast.spef

The grade's abstract equals ``views/psp_detector.lef`` byte for byte.

The 1.175 GHz block
-------------------

::

   PASS  lock, rebuilt (9 of 9), design (14 of 14), size, placement (4 of 4), structure (7 of 7),
         grid (7 of 7), crossings (19 of 19), lvs (7 of 7), equiv (6 of 6), coverage, bench (17 of 17),
         rtl (7 of 7), power (5 of 5), parasitics, electrical (25 of 25), slack (84 of 84),
         corners (17 of 17), macros (11 of 11), gatesim (24 of 24), drc (3 of 3), ir (2 of 2), mutants,
         routing (6 of 6), exceptions, clocks (44 of 44), constrained (33 of 33), sdc (40 of 40), goals,
         faults (7 of 7)
   N/A   frozen, antenna, levels, record (16 figures were written to runs/signoff.csv, not compared)
   SIGNOFF PASS psp_detector: 30 passed; not applicable: frozen, antenna, levels, record

The 16 figures it wrote equal those of run grades-signoff-1: setup +37.2 ps, hold +5.8 ps, 199.406 mW,
881.32 MBd, 206,060 timed endpoints, 37 exceptions. Drop VDD 1.98% and VSS 1.87%; mutants 29 of 30 caught
(survivor 26, one more proved equivalent), control 20 of 20.

Own checks, all passed: slack (flow +30.5 ps and +6.2 ps), floorplan 15 of 15, scan shift (16 chains,
5 lockup latches), four-state, SLVT 13.05%, clock report, scan enable (every SE pin; worst hold +22.3 ps
fast, worst setup +1,596.1 ps slow), wire ends, view check (-4.07 ps at ``pt_out[15]``), macro power
(6.45 to 6.46 and 3.30 to 3.31 mW).

The 1.25 GHz grade
------------------

::

   PASS  lock, rebuilt (10 of 10), size, placement (4 of 4), design (14 of 14), structure (7 of 7),
         grid (7 of 7), bench (17 of 17), equiv (6 of 6), rtl (7 of 7), coverage, crossings (19 of 19),
         lvs (7 of 7), macros (11 of 11), power (5 of 5), parasitics, electrical (25 of 25),
         slack (84 of 84), corners (17 of 17), gatesim (24 of 24), ir (2 of 2), drc (3 of 3),
         routing (6 of 6), mutants, exceptions, constrained (33 of 33), clocks (44 of 44), sdc (40 of 40),
         goals (6 of 6)
   ERROR faults       6 of 7 items passed
         error fast_model_as_slow: the command fails without the fault: make[2]: *** [Makefile:469:
         view-check] Error 1
   N/A   frozen, antenna, levels, record (16 figures were written to runs/signoff.csv, not compared)
   SIGNOFF FAIL psp_detector_1250mhz (not signed off): 29 passed; failed: faults

Figures written: setup +30.7 ps, hold +2.6 ps (``scan_in[0]`` to the first flop of chain 0, fast), power
211.09 mW, 937.50 MBd, cell area 17,692.6 um2.

The grade's own checks all passed: slack (flow +15.1 ps and +7.3 ps), floorplan 15 of 15, scan shift
(16 chains, 4 lockup latches), four-state, SLVT 8.03%, clock report, scan enable, wire ends, view check
(-2.55 ps at ``ring_in_data[9]``), macro power (6.86 and 3.50 to 3.51 mW).

Cause of the failed fault
-------------------------

The sign-off runs each planted fault's command first on a clean copy of the project, which lacks built files
over 1 MB unless the entry's ``needs`` names them. The grade's ``fast_model_as_slow`` entry named the
1.175 GHz block's view files (``psp_detector.v``, ``psp_detector.lef``, ``psp_detector_slow.spef``,
``psp_detector_fast.spef``) in the grade's folder, where the grade writes them under its own name. The view
check on the clean copy then found no netlist and stopped, so the fault was not judged. The wrong names were
hidden until now, since the grade's view check failed on its own layout (run views-2) and that item stood in
``signoff/pending``.

Commit 032e2cd names the grade's own files. ``signoff run signoff/psp_detector_1250mhz.toml --only faults``
on the same layout in the working checkout then passed 7 of 7 in 415 s, with the planted fast model caught.

The grade again, at 032e2cd
---------------------------

In the release clone, after ``git pull`` of 032e2cd, ``make signoff-psp_detector_1250mhz RECORD=1`` ran from
06:22 to 08:21 (118 minutes) on 7 threads. It wrote the views again (the sign-off's rebuilt check found them
equal to ``views/``) and ran the grade's whole sign-off and own checks on the layout that the clone had built
at 2ad7508. It ended with exit 0::

   PASS  lock, rebuilt (10 of 10), size, placement (4 of 4), design (14 of 14), structure (7 of 7),
         grid (7 of 7), bench (17 of 17), equiv (6 of 6), rtl (7 of 7), coverage, crossings (19 of 19),
         lvs (7 of 7), macros (11 of 11), power (5 of 5), parasitics, electrical (25 of 25),
         slack (84 of 84), corners (17 of 17), gatesim (24 of 24), ir (2 of 2), drc (3 of 3),
         mutants, routing (6 of 6), exceptions, constrained (33 of 33), clocks (44 of 44), sdc (40 of 40),
         goals (6 of 6), faults (7 of 7)
   N/A   frozen, antenna, levels, record (16 figures were written to runs/signoff.csv, not compared)
   SIGNOFF PASS psp_detector_1250mhz: 30 passed; not applicable: frozen, antenna, levels, record

- Setup +30.7 ps (func, slow) and hold +2.6 ps (``scan_in[0]`` to the first flop of chain 0, fast), both the
  same as at 2ad7508. Power 211.09 mW at 100% of 467,636 pins annotated; drop VDD 2.04% and VSS 2.00%.
- 937.50 MBd; die 253.58 x 160.11 um (goals 6 of 6); 0 router violations.
- Mutants 29 of 30 caught (survivor 26, one more proved equivalent), control 20 of 20.
- Faults 7 of 7, the planted fast model among them.
- Own checks all passed: slack, floorplan 15 of 15, scan shift (4 lockup latches), four-state, SLVT 8.03%,
  clock report (258.3 ps), scan enable, wire ends, view check (-2.55 ps), macro power (6.86 and 3.50 to
  3.51 mW).

``runs/signoff.csv`` holds the grade's figures of this run: against run grades-signoff-1, setup rose from
+17.5 to +30.7 ps, hold fell from +6.8 to +2.6 ps, power rose from 210.94 to 211.09 mW and cell area from
17,660.5 to 17,692.6 um2, all from the clock port buffers' layout.

The free memory of the machine was sampled every 30 s during this sign-off: the machine used up to 28.1 GB
with the grade's sign-off as the only large job, 60% of the 47 GB. Two such runs side by side would not fit,
which is why ``make signoff`` runs them in turn.

What this run does not show
---------------------------

Both grades have SIGNOFF PASS with every own check passing, but not from one command on one clean clone:
``make signoff`` has not run on a clean clone of 032e2cd, which the release asks for. The grade's sign-off at
that commit ran in the clone of 2ad7508 after a pull, on the layouts and views that the clone had built.
Commit 032e2cd changes only the grade's sign-off configuration, which no layout or view step reads.
