Sign-off power and drop under the renewed limits
================================================

The renewed limits add no power to the macros, so the sign-off analyses each macro at its own Liberty power.
We ran its two checks on the release layout (run release-1.0, the layout of run signoff-5, flow of commit
27dd869) with four cores, beside the DRC draws of run drc-seeds-2::

   signoff run signoff/psp_detector.toml --only power,ir --out build/signoff/power-ir-2 -j 4

Both passed, in 22 and 33 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Activity
     - 100% of 466,851 pins annotated (at least 95%), from the workload run without cell delays, so glitch
       power is left out
   * - Total power, workload, mode func, corner TT
     - 199.4 mW: internal 163.0, switching 33.1, leakage 3.3 mW; clock 11.8, registers 43.2, logic 27.3,
       macros 117.1 mW
   * - VDD drop
     - 1.98% (13.9 mV), limit 2.4%, at clkbuf_macro_8 (168.1, 154.7) um
   * - VSS drop
     - 1.87% (13.1 mV), limit 2.4%, at input10456 (2.5, 16.2) um

The sign-off notes that the macros' power is only what Liberty states, so power and drop are estimates, and
that nothing failed under the pending rows psp_detector:power and psp_detector:ir. We removed both rows.
``make macro-power`` reads the same instance report and still holds each macro to the figure that the
specification assumes (input buffers 6.45 mW against 3.0, path-memory macros 3.30 mW against 2.0).

Where the drop is
-----------------

``make drop-maps`` draws both rails from the check's node voltages (``doc/images/drop_VDD.png`` and
``drop_VSS.png``). The worst VDD point lies on the top edge over the input buffers, at the clock buffer
between buffers 8 and 9, 48.0 um from the VDD bump at (126.8, 130.1) um. The input buffers draw about twice
the block's average density and the top row of the checkerboard puts a VSS bump above them at
x = 176.8 um. The worst VSS point is the die's south-west corner, 68.3 um from the VSS bump at (26.8, 80.1) um,
since the corner bumps of the array are VDD. Both leave 0.4 to 0.5 points of the limit.

The stand-in against the sign-off
---------------------------------

Until now ``make ir-drop`` stood in for the sign-off's ir check. It solved the same grid with OpenROAD's
analysis on the sign-off's instance power, with the platform's wire resistances (and figures of our own for
M8 and M9) and its own bump sources. The sign-off sets a sheet resistance of its own on every layer and via,
and feeds each bump through 2 um squares along the M9 straps under the pad. Run signoff-5 gave it the same layout and the same 199.4 mW, so the two can be compared point by
point over all 554,314 supply terminals:

.. list-table::
   :header-rows: 1

   * - Rail
     - Sign-off, worst
     - Stand-in, worst
     - Stand-in at the sign-off's worst point
     - Stand-in over sign-off, median of the points over 0.5%
     - Mean drop, sign-off and stand-in
   * - VDD
     - 1.98% at (167.9, 154.7) um
     - 2.16% at (185.3, 155.2) um
     - 2.06%
     - 0.93 (0.83 to 1.48)
     - 0.63%, 0.60%
   * - VSS
     - 1.87% at (2.4, 16.2) um
     - 2.02% at (241.7, 10.3) um
     - 1.92%
     - 0.92 (0.62 to 1.36)
     - 0.75%, 0.70%

The stand-in's worst figure was 9% (VDD) and 8% (VSS) above the sign-off's, but it was not conservative
everywhere. Over most of the die it read 7 to 8% lower, and its worst points lay elsewhere, 17 um east on
the top edge and at the opposite corner for VSS. We did not separate how much of the difference comes from the
resistances and how much from the sources. The "about a third higher" of run signoff-5 came
from the layout of run signoff-4, where the two ran at different powers (198.2 against 258.2 mW) with
different shares in the macros, so it did not carry over. ``make ir-drop`` has been taken out of
``make signoff``; the drop estimate that the flow makes after placement stays as a design aid.

Not checked
-----------

The drop is static. Neither the sign-off nor the flow analyses dynamic drop or the macros' own grids, whose
power is Liberty's clock-pin energy alone.
