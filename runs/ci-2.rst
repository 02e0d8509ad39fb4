CI with both grades
===================

``.ci/run`` ran on a clean clone of commit cba4636 with an empty HOME. It built both grades side by side
(``make ci``: a make of its own for each grade, 8 threads for ``psp_detector`` and 7 for
``psp_detector_1250mhz``), while the whole sign-off of the 1.25 GHz grade ran on the same machine on 7 threads.
It ended with exit 0 after 2,456 s (40.9 minutes), inside the 180 minutes that CI allows. CI with one grade
took 39.9 minutes beside the release run of release 1.1 (``runs/release-1.1.rst``).

Each grade's make ran the sign-off's lock, design, bench and mutant checks, the flow from RTL to GDS, the
early check on the placed design, the floorplan check, the slack of the finished layout against its own rows
in ``signoff/pending``, equivalence of the finished netlist with the RTL, and the own checks of the final
netlist and GDS.

.. list-table::
   :header-rows: 1

   * - Check
     - ``psp_detector``
     - ``psp_detector_1250mhz``
   * - Bench (sign-off)
     - 17 of 17, 155 s
     - 17 of 17, 167 s
   * - Mutants (sign-off)
     - 2 of 2
     - 2 of 2
   * - Early check
     - placement, exceptions, constrained 33 of 33, sdc 40 of 40
     - the same
   * - Floorplan check
     - 15 of 15
     - 15 of 15
   * - Flow slack, func setup and hold (ideal clocks, wires estimated from global routes)
     - +30.5 ps, +6.2 ps
     - +4.8 ps, +9.2 ps
   * - Equivalence of the finished netlist
     - equivalent
     - equivalent
   * - SLVT share
     - 13.05%
     - 8.06%
   * - Clock report
     - pass, setup skew up to 281.1 ps
     - pass, setup skew up to 255.6 ps
   * - Scan shift
     - 16 chains, 5 lockup latches
     - 16 chains, 4 lockup latches
   * - Four-state reset, wire ends at the macros' rails
     - pass
     - pass

No pending row was listed for either grade, so neither slack check rested on the other's rows. The scan
enable check is not part of CI, since it reads the views' parasitics, which CI does not build.

The same CI on a clean clone of commit fb7e6a0, in which ``make signoff`` signs the grades off in turn, ended
with exit 0 after 2,679 s (44.7 minutes), beside the whole sign-off of the 1.175 GHz grade.
