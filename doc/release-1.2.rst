Release 1.2
===========

Release 1.2 is cut from commit fe5a088: ``make signoff RECORD=1`` on a clean clone of that commit gave SIGNOFF
PASS for both grades, with every own check of each grade passing (run release-1.2c). The layouts are those of
the first cut from f3e5690 (run release-1.2b), byte for byte. The later commit times the finished layout in
the project's slack check with propagated clocks and extracted wires, plants a fault that only propagated
clocks show, and gives the true reason of the rst_n bound in the constraints and the hand-off SDCs.

Release 1.2 of ``psp_detector`` adds the speed grade ``psp_detector_1250mhz`` at 1.25 GHz (800 ps,
937.5 MBd) beside the 1.175 GHz block of release 1.1, from the same frozen RTL at ``NUM_SURVIVORS`` = 8, the
same constraints and the same scripts, and it times ``scan_en`` in shift mode. The two grades are
pin-compatible: the same outline, pins, pin order, macro places and bump points, and the grade's abstract is
byte-identical to ``views/psp_detector.lef``. The 1.175 GHz block's layout is release 1.1's, byte for byte.
The grade's layout has one setting of its own, a buffer at each clock pin ahead of its clock tree
(:doc:`floorplan`).

That one command synthesized both grades, built both layouts to the GDS side by side (8 and 7 threads) and
wrote their views, then ran the whole sign-off and every own check of the 1.175 GHz block on 8 threads, and
then those of the grade on 7 threads, 198 minutes in all. The two sign-offs run one after the other because
side by side they exceeded the machine's 47 GB (runs grades-signoff-1 and release-1.2b). The pending list is
empty.

Sign-off verdicts
-----------------

::

   psp_detector
   PASS  lock, rebuilt (9 of 9), design (14 of 14), size, placement (4 of 4), structure (7 of 7),
         grid (7 of 7), crossings (19 of 19), lvs (7 of 7), equiv (6 of 6), coverage, bench (17 of 17),
         rtl (7 of 7), power (5 of 5), macros (11 of 11), parasitics, electrical (25 of 25), gatesim (24 of 24),
         slack (84 of 84), corners (17 of 17), ir (2 of 2), drc (3 of 3), routing (6 of 6), mutants,
         exceptions, constrained (33 of 33), clocks (44 of 44), sdc (40 of 40), goals, faults (10 of 10)
   N/A   frozen, antenna, levels, record (16 figures were written to runs/signoff.csv, not compared)
   SIGNOFF PASS psp_detector: 30 passed; not applicable: frozen, antenna, levels, record

   psp_detector_1250mhz
   PASS  lock, rebuilt (10 of 10), size, placement (4 of 4), design (14 of 14), structure (7 of 7),
         grid (7 of 7), crossings (19 of 19), lvs (7 of 7), equiv (6 of 6), bench (17 of 17),
         macros (11 of 11), coverage, rtl (7 of 7), electrical (25 of 25), parasitics, slack (84 of 84),
         corners (17 of 17), power (5 of 5), gatesim (24 of 24), drc (3 of 3), ir (2 of 2),
         routing (6 of 6), mutants, exceptions, constrained (33 of 33), clocks (44 of 44), sdc (40 of 40),
         goals (6 of 6), faults (10 of 10)
   N/A   frozen, antenna, levels, record (16 figures were written to runs/signoff.csv, not compared)
   SIGNOFF PASS psp_detector_1250mhz: 30 passed; not applicable: frozen, antenna, levels, record

Every own check of both grades passed. The record check wrote each grade's figures to ``runs/signoff.csv``,
and they equal the committed ones, which the earlier release run of 2ad7508 and the grade's sign-off at
032e2cd had written (run release-1.2), and which runs release-1.2b and release-1.2c wrote again. The sign-off's notes say what its checks leave out (crossings by
structure only, equivalence with the scan inputs at 0, LVS by tracing with the macros as their LEF pins, a
sample of DRC windows, power from a zero-delay run); the README lists them with the closed items.

Targets of ``psp_detector`` (1.175 GHz)
---------------------------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Figure
     - Source
   * - Throughput
     - at least 881 MBd
     - 881.32 MBd
     - sign-off bench and goals
   * - Setup, four modes, slow corner, 5% OCV
     - slack at least 0
     - +37.2 ps
     - sign-off slack
   * - Hold, four modes, fast corner
     - slack at least 0
     - +5.8 ps
     - sign-off slack
   * - Power on the workload
     - none set
     - 199.41 mW, every pin's activity annotated
     - sign-off power
   * - Static drop at the workload's power
     - at most 2.4% a rail
     - VDD 1.98%, VSS 1.87%
     - sign-off ir
   * - Macro power on the workload
     - at least 3.0 mW (input buffer), 2.0 mW (path memory)
     - 6.45 to 6.46 and 3.30 to 3.31 mW
     - ``make macro-power``
   * - Die area
     - at most 40,602 um2
     - 40,601 um2
     - sign-off goals
   * - SLVT share
     - at most 25%
     - 13.05% of 114,965 cells
     - ``make slvt-share``
   * - Kit DRC
     - no class beyond a stock block's
     - no judged marker
     - sign-off drc
   * - Router DRC, LVS, antennas
     - none
     - 0 router markers, LVS clean with the macros as black boxes; the kit has no antenna rules
     - sign-off routing and lvs
   * - Scan
     - 16 chains within 2%
     - 16 chains of 1,387 to 1,388 flops, 5 lockup latches
     - ``make scan-sim``
   * - ``scan_en`` to every SE pin, shift mode
     - slack at least 0
     - 22,195 flops and 1 clock gate timed; hold +22.3 ps (fast), setup +1,596.1 ps (slow)
     - ``make scan-enable``; sign-off slack
   * - Mutants
     - 85% of 30, 70% of 20 control
     - 30 of 30 caught, 26 and 27 proved equivalent, control 20 of 20
     - sign-off mutants
   * - Port slacks through the views
     - within 5 ps of the flat layout
     - 4.07 ps at most (``pt_out[15]`` setup, slow)
     - ``make view-check``

Targets of ``psp_detector_1250mhz`` (1.25 GHz)
----------------------------------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Figure
     - Source
   * - Throughput
     - at least 937 MBd
     - 937.50 MBd
     - sign-off bench and goals
   * - Setup, four modes, slow corner, 5% OCV
     - slack at least 0
     - +30.7 ps
     - sign-off slack
   * - Hold, four modes, fast corner
     - slack at least 0
     - +2.6 ps (``scan_in[0]`` to the first flop of chain 0)
     - sign-off slack
   * - Placed WNS before the tree, slow corner
     - about 5% of the period (-40 ps)
     - -44.0 ps (5.5%), run grades-1
     - flow
   * - Power on the workload
     - none set
     - 211.09 mW, every pin's activity annotated
     - sign-off power
   * - Static drop at the workload's power
     - at most 2.4% a rail
     - VDD 2.04%, VSS 2.00%
     - sign-off ir
   * - Macro power on the workload
     - at least 3.0 mW (input buffer), 2.0 mW (path memory)
     - 6.86 and 3.50 to 3.51 mW
     - ``make macro-power``
   * - Die
     - the 1.175 GHz outline (width and height)
     - 253.58 x 160.11 um, 40,601 um2; abstract byte-identical to ``views/psp_detector.lef``
     - sign-off goals (6 of 6) and rebuilt
   * - SLVT share
     - at most 25%
     - 8.03% of 115,189 cells
     - ``make slvt-share``
   * - Kit DRC
     - no class beyond a stock block's
     - no judged marker
     - sign-off drc
   * - Router DRC, LVS, antennas
     - none
     - 0 router markers, LVS clean with the macros as black boxes; the kit has no antenna rules
     - sign-off routing and lvs
   * - Scan
     - 16 chains within 2%
     - 16 chains of 1,387 to 1,388 flops, 4 lockup latches
     - ``make scan-sim``
   * - ``scan_en`` to every SE pin, shift mode
     - slack at least 0
     - 22,195 flops and 1 clock gate timed; hold +20.0 ps (fast), setup +1,345.1 ps (slow)
     - ``make scan-enable``; sign-off slack
   * - Mutants
     - 85% of 30, 70% of 20 control
     - 30 of 30 caught, 26 and 27 proved equivalent, control 20 of 20
     - sign-off mutants
   * - Port slacks through the views
     - within 5 ps of the flat layout
     - 2.55 ps at most (``ring_in_data[9]`` setup, fast)
     - ``make view-check``

Deliverables
------------

``make views`` builds, for each grade in ``build/GRADE/views``, the GDS, the abstract LEF, the Liberty models
at the slow and fast corners, the final netlist, the SPEF at both corners, the SDC of each mode and the scan
description. The LEF, both Liberty models and the four SDCs of each grade are also committed in ``views/``,
and each sign-off holds them to the rebuilt ones. In the GDS the macros ``fakeregfile_128x64`` and
``fakeram7_256x32`` are empty cells, and the chip's GDS merge must bring in their layout under those names.
The release run's files have these SHA-256 checksums:

.. list-table::
   :header-rows: 1

   * - Grade
     - File
     - SHA-256
   * - ``psp_detector``
     - ``psp_detector.gds``
     - ``c7504d1d9ad5b7afe9372a5dc2b8280bce6fe92b6fe83ab5a3ea5d0066edc6e0``
   * - ``psp_detector``
     - ``final.def``
     - ``be0fe5555e43b326c8877ac4ce7bc12eacce676a53c39beeaa2ba6e9fa7f8bfb``
   * - ``psp_detector``
     - ``psp_detector_slow.spef``
     - ``1f4677b8c6330129a8662b9a3e95145178add10a0b1bd444ea6b95442a8fcda0``
   * - ``psp_detector``
     - ``psp_detector_fast.spef``
     - ``7c814ebc03c7fcef65fc1828401715ed0fcffd5b72257139d744c6ed91ba8a4a``
   * - ``psp_detector_1250mhz``
     - ``psp_detector_1250mhz.gds``
     - ``0da1fbf71d09ed89582a393cd934aa5a5c2d3487f8797b92503619e3099c78c4``
   * - ``psp_detector_1250mhz``
     - ``final.def``
     - ``6c15d8e0907a869ad7cef067789c2707e1ca59cb8c0e5361c8d72c330189053d``
   * - ``psp_detector_1250mhz``
     - ``psp_detector_1250mhz_slow.spef``
     - ``12cee7505cc2a0a06ee7907defb35242c37cce7f005da6dd2ddbd79ff0dd084e``
   * - ``psp_detector_1250mhz``
     - ``psp_detector_1250mhz_fast.spef``
     - ``4409d2a477727f7c37914b60d6308a4018e97cf53fd968dd5da93c7c1a87058a``

The 1.175 GHz files keep the checksums of release 1.1. The grade's GDS and DEF were the same in the working
checkout (run clock-ports-1), in CI's clean clones (runs ci-3 to ci-6) and in the three release runs, and its
SPEF files the same in the working checkout and the three release runs (release-1.2, release-1.2b and
release-1.2c).

Known limits
------------

The README's open list applies to this release: mutant 26, which no port shows and which the sign-off
proved equivalent only in run release-1.2c, the four-state setting of the survivor units, what the timing
models cannot carry, the static-only drop analysis, the macro power check without a planted fault, and the
two sign-offs running one after the other rather than side by side.
