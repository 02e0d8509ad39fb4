Release run 1.2, again on a clean clone after the slack check's change
======================================================================

We cloned the repository at commit fe5a088 into an empty folder under ``/work``, linked ``build`` to an empty
folder, and ran ``make signoff RECORD=1``. That commit reads every mode SDC with the clock trees' state taken
from the database, times the finished layout in the slack check with propagated clocks and extracted wires,
plants a delay cell ahead of a capture clock pin as the check's fault, gives the true reason for the rst_n
bound and renews the hand-off SDCs (run flow-slack-1). CI on a clean clone of 94c8d58 (run ci-6) ran beside
it from 23:50 to 00:22; nothing else ran. The command ended with exit 0 and left the clone clean: the figures
that its record checks wrote to ``runs/signoff.csv`` equal the committed ones.

Timeline of the one command, started at 23:48:50:

.. list-table::
   :header-rows: 1

   * - Step
     - Ended
     - Minutes
   * - Synthesis and layout of both grades, side by side on 8 and 7 threads, to the GDS
     - 23:56:08
     - 7.3
   * - Views of both grades
     - about 00:00
     - 4
   * - Whole sign-off of ``psp_detector`` on 8 threads
     - 01:22:45
     - 83
   * - Own checks of ``psp_detector``
     - 01:28:44
     - 6
   * - Views again, whole sign-off and own checks of ``psp_detector_1250mhz`` on 7 threads
     - 03:07:02
     - 98

198.2 minutes in all (11,892 s), against 248 in run release-1.2b.

Layout
------

The flow was rebuilt from synthesis with the new scripts, and every file equals release 1.2's (runs
release-1.2b and ci-6)::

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

   PASS  lock, rebuilt (9 of 9), design (14 of 14), size, structure (7 of 7), placement (4 of 4),
         bench (17 of 17), grid (7 of 7), coverage, crossings (19 of 19), equiv (6 of 6), rtl (7 of 7),
         lvs (7 of 7), macros (11 of 11), power (5 of 5), gatesim (24 of 24), parasitics,
         electrical (25 of 25), slack (84 of 84), corners (17 of 17), drc (3 of 3), ir (2 of 2), mutants,
         routing (6 of 6), exceptions, clocks (44 of 44), constrained (33 of 33), sdc (40 of 40), goals,
         faults (10 of 10)
   N/A   frozen, antenna, levels, record (16 figures were written to runs/signoff.csv, not compared)
   SIGNOFF PASS psp_detector: 30 passed; not applicable: frozen, antenna, levels, record

Setup +37.2 ps (slow), hold +5.8 ps (fast), 199.41 mW, drop VDD 1.98% and VSS 1.87%, 881.32 MBd: the
figures of run release-1.2b. Mutants 30 of 30 caught, two proved equivalent (26 and 27), control 20 of 20.
Mutant 26, the BIST clock gate's test enable held at 0, had survived in the earlier release runs, where the
sign-off's proof of it gave no answer in time; here it was proved equivalent.

Own checks, all passed: slack (+29.4 ps and +6.0 ps, propagated clocks on extracted wires), floorplan 15 of
15, scan shift (16 chains, 5 lockup latches), four-state, SLVT 13.05% of 114,965 cells, clock report (setup
skew up to 281.1 ps), scan enable (worst hold +22.3 ps fast, worst setup +1,596.1 ps slow), wire ends, view
check (worst -4.07 ps at ``pt_out[15]``, slow setup), macro power (6.45 to 6.46 and 3.30 to 3.31 mW).

The 1.25 GHz grade
------------------

::

   PASS  lock, rebuilt (10 of 10), size, design (14 of 14), placement (4 of 4), structure (7 of 7),
         crossings (19 of 19), coverage, grid (7 of 7), lvs (7 of 7), bench (17 of 17), equiv (6 of 6),
         rtl (7 of 7), power (5 of 5), macros (11 of 11), parasitics, electrical (25 of 25), slack (84 of 84),
         corners (17 of 17), gatesim (24 of 24), ir (2 of 2), drc (3 of 3), routing (6 of 6), mutants,
         exceptions, clocks (44 of 44), constrained (33 of 33), sdc (40 of 40), goals (6 of 6),
         faults (10 of 10)
   N/A   frozen, antenna, levels, record (16 figures were written to runs/signoff.csv, not compared)
   SIGNOFF PASS psp_detector_1250mhz: 30 passed; not applicable: frozen, antenna, levels, record

Setup +30.7 ps (slow) and hold +2.6 ps (fast), 211.09 mW, drop VDD 2.04% and VSS 2.00%, 937.50 MBd, die
253.58 x 160.11 um (goals 6 of 6): the figures of run release-1.2b. Mutants 30 of 30 caught, 26 and 27
proved equivalent, control 20 of 20.

Own checks, all passed: slack (+21.7 ps and +0.9 ps), floorplan 15 of 15, scan shift (16 chains, 4 lockup
latches), four-state, SLVT 8.03% of 115,189 cells, clock report (setup skew up to 258.3 ps), scan enable
(worst hold +20.0 ps fast, worst setup +1,345.1 ps slow), wire ends, view check (worst -2.55 ps at
``ring_in_data[9]``, fast setup), macro power (6.86 and 3.50 to 3.51 mW).

Memory
------

The machine's used memory was sampled every 30 s. With CI beside the block's sign-off it reached 33.0 GB at
00:11; after CI had ended, the largest figure was 27.8 GB, at 02:23 in the grade's sign-off. The sign-offs
still run one after the other, for the reason given in run release-1.2b.
