Fifth whole sign-off: one shared bump array and the renewed limits
==================================================================

We built the layout with ``make final`` on 8 threads from the flow of commit 27dd869, which puts both rails
back on one 50 um bump array, VDD and VSS alternating (8 VDD and 7 VSS bumps), in place of the two offset
grids of run signoff-4. The netlist is that of the frozen RTL (100,331 cells and 24 macros at synthesis), and
synthesis, floorplan and placement were unchanged: the placed design is byte-identical to that of run
signoff-4, since the bumps only move the sources and the M8 and M9 straps keep their places. The whole
sign-off then ran with ``make signoff RECORD=1`` from a checkout of commit c063c95, under the renewed limits,
which add no power to the macros' Liberty power and hold the die to at most 40,602 um2. It took 87 minutes,
wrote ``runs/signoff.csv`` and ended in SIGNOFF OPEN. Three other jobs ran on the machine meanwhile.

Layout
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Core, die
     - 249.26 x 155.79 um, 253.58 x 160.11 um (frozen), 40,601 um2
   * - Cells after the ECO stage
     - 25,606 um2, 66% of the core
   * - Routed and extracted timing in the flow
     - ``ECO nothing to mend``; ``make slack`` on the finished database, with ideal clocks and wires estimated from
       the global routes: setup +30.5 ps, hold +6.2 ps in
       func, capture and mbist, shift setup +353.9 ps
   * - Router violations
     - 0
   * - Drop estimate after placement (192 mW, logic spread by area)
     - VDD 1.50% at the top edge between input buffers 8 and 9, 49.7 um from the nearest VDD bump;
       VSS 1.44% at the top edge between input buffers 10 and 11, 51.8 um from the nearest VSS bump

Sign-off
--------

::

   PASS  lock, rebuilt, design, size, placement, structure, crossings (16 of 16), equiv, bench (17 of 17),
         coverage, grid, lvs, rtl, macros, parasitics, electrical (25 of 25), slack (84 of 84), corners,
         gatesim (24 of 24), routing, mutants, exceptions, clocks, constrained, sdc, goals
   OPEN  power        run error power.macro_mw: fakeregfile_128x64 must be a macro of the layout, with a
                      power above zero
   OPEN  ir           the same error
   OPEN  drc          rule/M4.S.2: 122 markers, on its pending row
   N/A   frozen, antenna, levels, faults, record (15 figures written to runs/signoff.csv)
   SIGNOFF OPEN psp_detector (not signed off): 26 passed; open: power, ir, drc

- Setup +37.2 ps (func, capture and mbist at the slow corner), hold +5.8 ps (fast corner), against +15.5
  and +7.3 ps in run signoff-4 on the same placement. The bump sources do not touch timing; the routing
  around the moved M9 and M8 vias differs.
- Goals: die area 40,601 um2 (at most 40,602), throughput 881.32 MBd (at least 881).
- Bench: the twelve runs took 30.0 s together in the bench check (``rtl_simulation_s``), with the load
  average near 14 on 15 cores.
- Mutants 29 of 30 (two more proved equivalent), control 20 of 20; survivor 12 is the read enable of input
  buffer 9 held on in BIST cycles. This run has the bench of commit c063c95, which does not yet count the
  macros' reads and writes (run bench-checks-1).

Power and drop
--------------

The renewed limits add 0.0 mW to each macro. The sign-off ran the workload on the final netlist and wrote
each instance's power to ``power/instances.tsv``, and then stopped both checks on that figure, which it wants
above zero. The error is the sign-off's own (``signoff/pending``, rows power and ir). Two own checks read its
instance report in their place:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make macro-power``
     - 12 input buffers 6.45 to 6.46 mW (77.5 mW, each at least 3.0 mW), 12 path-memory macros 3.30 to
       3.31 mW (39.6 mW, each at least 2.0 mW), none below its figure
   * - ``make ir-drop`` at 199.4 mW
     - VDD 2.16% (15.1 mV) at (185.3, 155.2) um, the top edge between input buffers 8 and 9, 48.6 um from
       the nearest VDD bump at (226.8, 130.1) um; VSS 2.02% (14.2 mV) at (241.7, 10.3) um, the east end of
       the path-memory row, 67.9 um from the nearest VSS bump at (176.8, 30.1) um; limit 2.4%

``make ir-drop`` solves each rail with OpenROAD's grid analysis, the sign-off's instance power and the bump
sources of ``flow/power_sources.toml``, with the flow's own layer resistances. On the layout of run signoff-4
with that run's instance report (198.2 mW, before the macro figures were added) it reads VDD 1.74% and VSS
1.38%. The sign-off read 1.72% and 1.52% there at 258.2 mW, so at equal power the own check reads about a
third higher than the sign-off did, and we take its figure as the block's drop. It fails at 299 mW (the
report scaled by 1.5): VDD 3.24%, VSS 3.04%. ``make macro-power`` fails on a report with input buffer 9 at
2.0 mW.

Both worst points are where the checkerboard leaves a rail's bumps farthest away. The corner bumps of the
array are VDD, so the die's corners are 68 um from a VSS bump. The worst VDD point lies on the top edge over
the input buffers, which draw about twice the block's average density, midway between two VDD bumps 100 um
apart. The maps are in the floorplan notes.

Own checks
----------

::

   PASS scan-sim: 16 chains of 1387 to 1388 flops (22195 in all, 5 lockup latches)
   PASS four-state: smp_ready, dec_valid, ring_out_valid and tdo_en low in 4001 samples
   PASS slvt-share: SLVT is 13.05% of 114965 standard cells, limit 25%
   PASS clock-report: 12 of 12 mode and corner sessions; clk insertion 204.9 to 423.7 ps
   PASS macro-spacing: 0 wire ends closer than 40 nm to the M4 supply rails of 24 macros
   PASS macro-power: 0 macros below their figure
   PASS ir-drop: VDD 2.16% against 2.4%
   PASS ir-drop: VSS 2.02% against 2.4%

``make slack`` and ``make check-floorplan`` passed too. The SLVT share rose from 6.49% to 13.05% against run
signoff-4; we have not looked into which repair made the difference.

Not run
-------

The planted faults: this checkout lists none (``faults`` N/A). The hand-off views of ``views/`` and their
check came with later commits.
