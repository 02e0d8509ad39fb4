Release 1.0
===========

Release 1.0 of ``psp_detector`` is cut from commit 4321cd2. It holds the frozen RTL at
``NUM_SURVIVORS`` = 8, the flow that builds its layout in ASAP7, the hand-off views in ``views/``, the test
notes (:doc:`test`), the integration notes (:doc:`integration`) and the sign-off configuration. The figures
below come from ``make signoff`` on a clean clone of that commit (run release-1.0), which built the layout
from the committed files on 8 threads and ran the whole sign-off and the project's own checks on it.

Sign-off verdict
----------------

::

   PASS  lock, rebuilt (9 of 9), size, placement, design, structure, bench (17 of 17), coverage, equiv,
         crossings (16 of 16), grid, rtl, lvs, macros, gatesim (24 of 24), parasitics, electrical (25 of 25),
         slack (84 of 84), corners, routing, mutants, exceptions, constrained, clocks, sdc, goals,
         faults (6 of 6), record (17 of 17)
   OPEN  power        run error power.macro_mw: fakeregfile_128x64 must be a macro of the layout, with a
                      power above zero
   OPEN  ir           the same error
   OPEN  drc          rule/M4.S.2: 122 markers, on its pending row
   N/A   frozen, antenna, levels
   SIGNOFF OPEN psp_detector (not signed off): 28 passed; open: power, ir, drc; not applicable: frozen,
         antenna, levels

The sign-off is open, not passed. Three checks are open, each on a row of ``signoff/pending`` whose reason
names a limit of the sign-off command:

- power and ir. The locked limits add 0.0 mW to each macro's own Liberty power, as the requirement intends,
  since the Liberty power of every macro is already above the requirement's figure. The sign-off command
  1.6d runs the workload and writes each instance's power, and then stops both checks because it wants
  that figure above zero. It gives no power figure and no drop figure. ``make macro-power`` and
  ``make ir-drop`` stand in, reading the sign-off's instance report.
- drc. The deck finds M4.S.2 markers inside both macros' own abstracts, where each signal pin of the kit's
  LEF stands 24 nm from the macro's M4 supply rail on the same track. No wiring of ours changes them.
  ``make macro-spacing`` checks our own wire ends against those rails in its place.

A run with ``--release`` applies the release bars, under which an open item fails, so with these three
rows it would end in SIGNOFF FAIL. We did not run it for this release.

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
   * - Static drop at the workload's power
     - at most 2.4% a rail
     - VDD 2.16%, VSS 2.02% at 199.4 mW
     - ``make ir-drop`` (run signoff-5, same layout); the sign-off's check could not run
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
     - 122 M4.S.2 markers inside the macros' abstracts
     - sign-off drc (open), runs/drc-seeds-1.rst
   * - Router DRC, LVS, antennas
     - none
     - 0 router markers, LVS clean; the kit has no antenna rules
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

``make views`` builds the GDS with the macros, the abstract LEF, the Liberty models at the slow and fast
corners, the final netlist, the SPEF at both corners, the SDC of each mode and the scan description. The
LEF, both Liberty models and the four SDCs are also committed in ``views/``. The GDS, DEF and SPEF of the
release run have these SHA-256 checksums:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``psp_detector.gds``
     - ``40f72372554d072392241b9e24944d596dea7e3941b2bb2009f218eb1d43e5fe``
   * - ``final.def``
     - ``be0fe5555e43b326c8877ac4ce7bc12eacce676a53c39beeaa2ba6e9fa7f8bfb``
   * - ``psp_detector_slow.spef``
     - ``1f4677b8c6330129a8662b9a3e95145178add10a0b1bd444ea6b95442a8fcda0``
   * - ``psp_detector_fast.spef``
     - ``7c814ebc03c7fcef65fc1828401715ed0fcffd5b72257139d744c6ed91ba8a4a``

The DEF and both SPEF files were byte-identical in runs signoff-5 and release-1.0. The GDS records the time
at which each of its cells was written, so its checksum changes with every build; the two builds differed
in those records alone (1,860 bytes).

Known limits
------------

The README's open list applies to this release: the power, ir and drc rows above, mutants that the
sign-off's bench cannot see, the four-state setting of the survivor units, the untimed change of
``scan_en`` and what the timing models cannot carry.
