Release run 1.2, on a clean clone of the release commit
=======================================================

We cloned the repository at commit f3e5690 into an empty folder under ``/work``, linked ``build`` to an empty
folder, and ran ``make signoff RECORD=1``. CI on a clean clone of the same commit (run ci-4) ran beside it
from 09:15 to 09:59, during the 1.175 GHz block's sign-off; nothing else ran. The command ended with exit 0
and left the clone clean: the figures that its record checks wrote to ``runs/signoff.csv`` equal the committed
ones.

Timeline of the one command, started at 09:00:57:

.. list-table::
   :header-rows: 1

   * - Step
     - Ended
     - Minutes
   * - Synthesis and layout of both grades, side by side on 8 and 7 threads, to the GDS
     - 09:08:25
     - 7.5
   * - Views of both grades
     - about 09:12
     - 4
   * - Whole sign-off of ``psp_detector`` on 8 threads
     - 11:00:07
     - 108
   * - Own checks of ``psp_detector``
     - 11:06:15
     - 6
   * - Views again, whole sign-off and own checks of ``psp_detector_1250mhz`` on 7 threads
     - 13:09:09
     - 123

248 minutes in all.

Layout
------

Both grades' files equal those of runs release-1.2 and ci-4, and the 1.175 GHz block's equal release 1.1's::

   c7504d1d9ad5b7afe9372a5dc2b8280bce6fe92b6fe83ab5a3ea5d0066edc6e0  psp_detector/final.gds
   be0fe5555e43b326c8877ac4ce7bc12eacce676a53c39beeaa2ba6e9fa7f8bfb  psp_detector/final.def
   1f4677b8c6330129a8662b9a3e95145178add10a0b1bd444ea6b95442a8fcda0  psp_detector_slow.spef
   7c814ebc03c7fcef65fc1828401715ed0fcffd5b72257139d744c6ed91ba8a4a  psp_detector_fast.spef
   0da1fbf71d09ed89582a393cd934aa5a5c2d3487f8797b92503619e3099c78c4  psp_detector_1250mhz/final.gds
   6c15d8e0907a869ad7cef067789c2707e1ca59cb8c0e5361c8d72c330189053d  psp_detector_1250mhz/final.def
   12cee7505cc2a0a06ee7907defb35242c37cce7f005da6dd2ddbd79ff0dd084e  psp_detector_1250mhz_slow.spef
   4409d2a477727f7c37914b60d6308a4018e97cf53fd968dd5da93c7c1a87058a  psp_detector_1250mhz_fast.spef

The 1.175 GHz block
-------------------

::

   PASS  lock, rebuilt (9 of 9), design (14 of 14), size, placement (4 of 4), structure (7 of 7),
         grid (7 of 7), crossings (19 of 19), lvs (7 of 7), equiv (6 of 6), coverage, bench (17 of 17),
         rtl (7 of 7), power (5 of 5), macros (11 of 11), parasitics, electrical (25 of 25), gatesim (24 of 24),
         slack (84 of 84), corners (17 of 17), ir (2 of 2), drc (3 of 3), routing (6 of 6), mutants,
         exceptions, constrained (33 of 33), clocks (44 of 44), sdc (40 of 40), goals, faults (7 of 7)
   N/A   frozen, antenna, levels, record (16 figures were written to runs/signoff.csv, not compared)
   SIGNOFF PASS psp_detector: 30 passed; not applicable: frozen, antenna, levels, record

Setup +37.2 ps (slow), hold +5.8 ps (fast), 199.41 mW, drop VDD 1.98% and VSS 1.87%, 881.32 MBd, mutants
29 of 30 caught (survivor 26, one more proved equivalent), control 20 of 20: the figures of run release-1.2.

Own checks, all passed: slack (flow +30.5 ps and +6.2 ps), floorplan 15 of 15, scan shift (16 chains,
5 lockup latches), four-state, SLVT 13.05% of 114,965 cells, clock report (setup skew up to 281.1 ps), scan
enable (every SE pin; worst hold +22.3 ps fast, worst setup +1,596.1 ps slow), wire ends, view check, macro
power (6.45 to 6.46 and 3.30 to 3.31 mW).

The 1.25 GHz grade
------------------

::

   PASS  lock, rebuilt (10 of 10), size, placement (4 of 4), design (14 of 14), structure (7 of 7),
         grid (7 of 7), crossings (19 of 19), lvs (7 of 7), equiv (6 of 6), bench (17 of 17),
         macros (11 of 11), coverage, rtl (7 of 7), electrical (25 of 25), parasitics, slack (84 of 84),
         corners (17 of 17), power (5 of 5), gatesim (24 of 24), drc (3 of 3), ir (2 of 2),
         routing (6 of 6), mutants, exceptions, constrained (33 of 33), clocks (44 of 44), sdc (40 of 40),
         goals (6 of 6), faults (7 of 7)
   N/A   frozen, antenna, levels, record (16 figures were written to runs/signoff.csv, not compared)
   SIGNOFF PASS psp_detector_1250mhz: 30 passed; not applicable: frozen, antenna, levels, record

Setup +30.7 ps (slow) and hold +2.6 ps (fast), 211.09 mW, drop VDD 2.04% and VSS 2.00%, 937.50 MBd, die
253.58 x 160.11 um (goals 6 of 6), mutants 29 of 30 (survivor 26), control 20 of 20: the figures of run
release-1.2 at 032e2cd.

Own checks, all passed: slack (flow +15.1 ps and +7.3 ps), floorplan 15 of 15, scan shift (16 chains,
4 lockup latches), four-state, SLVT 8.03% of 115,189 cells, clock report (setup skew up to 258.3 ps), scan
enable (worst hold +20.0 ps fast, worst setup +1,345.1 ps slow), wire ends, view check (worst -2.55 ps at
``ring_in_data[9]``, fast setup), macro power (6.86 and 3.50 to 3.51 mW).

Memory
------

The free memory of the machine was sampled every 30 s with the five largest processes. With the 1.175 GHz
sign-off as the only large job (after CI had ended), the machine used up to 28.2 GB, at 10:15. The largest
processes then were the sign-off command's own process (10.5 GB; it held 10 to 10.5 GB from 09:35 to 10:55),
one of the routing check's tile runs (8.8 GB) and three timing runs of 2.7 GB each. Two sign-offs side by side
need two of the command's own processes (21 GB) before any tool runs, and 17.6 GB more whenever their routing
tiles run at the same time; the earlier attempt at that ran out of the machine's 47 GB (run grades-signoff-1).
``make signoff`` therefore still runs the two sign-offs one after the other.
