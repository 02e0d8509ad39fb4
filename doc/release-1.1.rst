Release 1.1
===========

Release 1.1 of ``psp_detector`` is cut from commit b1d5d29. It holds the frozen RTL at ``NUM_SURVIVORS`` = 8,
the flow that builds its layout in ASAP7, the hand-off views in ``views/``, the test notes (:doc:`test`), the
integration notes (:doc:`integration`) and the sign-off configuration with an empty pending list. The layout
is the one of release 1.0. The GDS now holds the 24 kit macros as empty cells under their own names and
carries no time stamps. The figures below come from ``make signoff`` on a clean clone of that commit (run
release-1.1), which built the layout from the committed files on 8 threads and ran the whole sign-off and the
project's own checks on it.

Sign-off verdict
----------------

::

   PASS  lock, rebuilt (9 of 9), size, design, structure (7 of 7), placement, bench (17 of 17), coverage,
         crossings (16 of 16), equiv, lvs (7 of 7), rtl, grid, parasitics, electrical (25 of 25),
         slack (84 of 84), corners (17 of 17), macros (11 of 11), power (5 of 5), gatesim (24 of 24), drc,
         ir (2 of 2), mutants, routing (6 of 6), exceptions, constrained (33 of 33), clocks (44 of 44),
         sdc (40 of 40), goals, faults (6 of 6), record (18 of 18)
   N/A   frozen, antenna, levels
   SIGNOFF PASS psp_detector: 31 passed; not applicable: frozen, antenna, levels

Every check passed with an empty pending list, and every own check passed, so release 1.1 is signed off.
The sign-off's notes say what its checks leave out (crossings by structure only, equivalence with the scan
inputs at 0, LVS by tracing with the macros as their LEF pins, a sample of DRC windows, power from a
zero-delay run); the README lists them with the closed items.

Targets
-------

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
     - 199.4 mW, every pin's activity annotated
     - sign-off power
   * - Static drop at the workload's power
     - at most 2.4% a rail
     - VDD 1.98%, VSS 1.87%
     - sign-off ir
   * - Macro power on the workload
     - at least 3.0 mW (input buffer), 2.0 mW (path memory)
     - 6.45 and 3.30 mW
     - ``make macro-power``
   * - Die area
     - at most 40,602 um2
     - 40,601 um2
     - sign-off goals
   * - SLVT share
     - at most 25%
     - 13.05%
     - ``make slvt-share``
   * - Kit DRC
     - no class beyond a stock block's
     - no judged marker (default draw; four more in run drc-seeds-2)
     - sign-off drc
   * - Router DRC, LVS, antennas
     - none
     - 0 router markers, LVS clean with the macros as black boxes; the kit has no antenna rules
     - sign-off routing and lvs
   * - Scan
     - 16 chains within 2%
     - 16 chains of 1,387 to 1,388 flops, 5 lockup latches
     - ``make scan-sim``
   * - Mutants
     - 85% of 30, 70% of 20 control
     - 29 of 30 caught, one more proved equivalent, control 20 of 20
     - sign-off mutants
   * - Port slacks through the views
     - within 5 ps of the flat layout
     - 4.07 ps at most (pt_out[15] setup, slow)
     - ``make view-check``

Deliverables
------------

``make views`` builds the GDS, the abstract LEF, the Liberty models at the slow and fast corners, the final
netlist, the SPEF at both corners, the SDC of each mode and the scan description. The LEF, both Liberty
models and the four SDCs are also committed in ``views/``. In the GDS the macros ``fakeregfile_128x64`` and
``fakeram7_256x32`` are empty cells, and the chip's GDS merge must bring in their layout under those names.
The release run's files have these SHA-256 checksums:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``psp_detector.gds``
     - ``c7504d1d9ad5b7afe9372a5dc2b8280bce6fe92b6fe83ab5a3ea5d0066edc6e0``
   * - ``final.def``
     - ``be0fe5555e43b326c8877ac4ce7bc12eacce676a53c39beeaa2ba6e9fa7f8bfb``
   * - ``psp_detector_slow.spef``
     - ``1f4677b8c6330129a8662b9a3e95145178add10a0b1bd444ea6b95442a8fcda0``
   * - ``psp_detector_fast.spef``
     - ``7c814ebc03c7fcef65fc1828401715ed0fcffd5b72257139d744c6ed91ba8a4a``

The GDS is written without time stamps. It had these same bytes in three builds: the stream of run
drc-seeds-2, the build of run signoff-6 and the release run. The DEF and both SPEF files equal those of
release 1.0 and of runs signoff-5 and signoff-6, so the layout itself has not changed since release 1.0.

Known limits
------------

The README's open list applies to this release: mutant 26, which no port shows, the bench's run time in a loaded
whole run (46 s, 28.3 s alone), the four-state setting of the survivor units, the untimed change of ``scan_en``, what
the timing models cannot carry, and the static-only drop analysis.
