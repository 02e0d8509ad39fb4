CI at the release commit
========================

``.ci/run`` ran on a clean clone of commit f3e5690 with an empty HOME, beside the release run
(``runs/release-1.2b.rst``), which was then in the 1.175 GHz block's sign-off on 8 threads. It built both
grades side by side (8 and 7 threads) and ended with exit 0 after 2,594 s (43.2 minutes), inside the 180
minutes that CI allows.

.. list-table::
   :header-rows: 1

   * - Check
     - ``psp_detector``
     - ``psp_detector_1250mhz``
   * - Design, bench and mutants (sign-off)
     - 14 of 14, 17 of 17, 2 of 2
     - 14 of 14, 17 of 17 (187 s), 2 of 2
   * - Early check
     - placement 2 of 2, exceptions, constrained 33 of 33, sdc 40 of 40
     - the same
   * - Floorplan check
     - 15 of 15
     - 15 of 15
   * - Flow slack, func setup and hold (ideal clocks, wires estimated from global routes)
     - +30.5 ps, +6.2 ps
     - +15.1 ps, +7.3 ps
   * - Equivalence of the finished netlist
     - equivalent
     - equivalent
   * - SLVT share
     - 13.05% of 114,965 cells
     - 8.03% of 115,189 cells
   * - Clock report
     - pass, setup skew up to 281.1 ps
     - pass, setup skew up to 258.3 ps
   * - Scan shift
     - 16 chains, 5 lockup latches
     - 16 chains, 4 lockup latches
   * - Four-state reset, wire ends at the macros' rails
     - pass
     - pass

The clone's final files equal those of runs ci-3 and release-1.2: GDS c7504d1d... and DEF be0fe555... for
the 1.175 GHz block (release 1.1's), GDS 0da1fbf7... and DEF 6c15d8e0... for the grade. The pending list is
empty, so neither slack check rested on a pending row.
