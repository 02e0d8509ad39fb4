SLVT share of runs signoff-4 and signoff-5
==========================================

Run signoff-4 (flow of commit c5fa66a) ended with 6.49% SLVT and run signoff-5 (flow of commit 27dd869) with
13.05%, on the same placement. We read both layouts where their runs had left them, without rebuilding
anything there. ``scripts/vt_by_stage.py`` counted the standard cells of each flavour in every stage DEF,
leaving out taps, fillers and decaps as the written netlist does, so that its last row equals
``make slvt-share``. We diffed the stage logs, and then reran parts of the flow of commit 27dd869 in a
scratch folder on 2 threads, on copies of the stage databases of both layouts and on mixes of the two. The
clock tree stage and the global routing and repair of the routing stage took 3 to 5 minutes each.

Cause
-----

The share rises in the routing stage, in the setup repair on global routes (``repair_timing -setup`` in
``flow/route.tcl``). Before detailed routing that repair first sizes all cells together for slack and area,
also on paths that meet. A change of threshold voltage costs it nothing there, because the three flavours
share their footprints and the flow puts no price on leakage. In run signoff-4 it resized 7,511 cells,
changed the flavour of 4,691 and took 1,857 of them to SLVT. In run signoff-5 it resized 13,796 cells,
changed the flavour of 10,658 and took 9,516 to SLVT (4,632 from RVT and 4,884 from LVT). Its first pass
there ended 21.6 ps past the target and its closing pass, which gave slack back in signoff-4, was undone.
The layout therefore kept 24.8 ps of setup slack on global routes where signoff-4 kept 9.1 ps, and +37.2 ps
where signoff-4 had +15.5 ps at sign-off. On the extracted wires of the routed database, none of those 9,516
cells lies on a path with less than 50 ps of setup slack at the slow corner, and 9,258 lie on paths with more
than 100 ps.

The two runs came to that repair with different netlists, although their placement was the same. Up to
``5_place`` both layouts hold the same cells at the same places, and differ only in the supply grid. The
shared array of 27dd869 starts at the bump at (26.792, 30.055) um, where the two offset grids started at
(14.292, 17.555) um. The M8 and M9 straps follow the first bump, so they moved by 0.5 um, and the ends of
the M7 straps and the M7 to M8 vias moved with them. The router then finds 355,002 M7 tracks instead of 355,761, and
the congestion route at the end of the placement stage gives a slightly different map. The layout tool keeps
that map in the placed database, and the setup repair after the clock tree reads it (``tools/README.rst``,
section Repair and the congestion map). That repair started from the same tree and the same timing in both
runs (WNS -44.6 ps at 58 endpoints), made the same first sizing pass, and parted from its second pass on. The
clock tree stage left 5,830 SLVT cells in signoff-4 and 5,555 in signoff-5, with 34 cells more in the latter.

The reruns bear this out. The tool repeated the clock tree stage of both runs exactly, with the same cells,
nets and places, on 2 threads where the runs had 8. With the congestion map of the other run put into a
placed database, that stage gave the other run's cells and masters exactly. Only the cells that the repair
moves off the most sagging supply rails stood elsewhere, since those moves follow the grid itself. The
routing repair then magnifies a small change of its input. On the clock tree result of signoff-5 with the
grid of signoff-4 it still took the share to 13.35%, and on that of signoff-4 with the grid of signoff-5 it
took it to 8.49%.

In short, the grid of commit 27dd869 changed the congestion map kept with the placement, the repair after
the clock tree read that map and left a slightly different netlist, and the all-cell sizing of the repair
on global routes, which swaps flavours for free, turned the difference into 7,551 more SLVT cells.

Counts by stage
---------------

``python3 scripts/vt_by_stage.py build-signoff-4/psp_detector build/psp_detector``, with the build folder of run signoff-4 linked as ``build-signoff-4`` beside ``build``, which held run signoff-5;
standard cells without taps, fillers and decaps. Synthesis to scan swap, and 7_route to final, give the same
counts.

.. list-table::
   :header-rows: 1

   * - After
     - signoff-4 RVT
     - LVT
     - SLVT
     - signoff-5 RVT
     - LVT
     - SLVT
   * - synthesis, floorplan, grid, scan swap
     - 81,092
     - 10,248
     - 8,991 (8.96%)
     - 81,092
     - 10,248
     - 8,991 (8.96%)
   * - placement (5_place)
     - 92,722
     - 13,941
     - 4,756 (4.27%)
     - 92,722
     - 13,941
     - 4,756 (4.27%)
   * - clock tree and its repair (6_cts)
     - 90,293
     - 16,008
     - 5,830 (5.20%)
     - 91,447
     - 15,163
     - 5,555 (4.95%)
   * - routing and its repair (7_route), ECO, finish, final
     - 90,842
     - 16,613
     - 7,452 (6.49%)
     - 87,264
     - 12,698
     - 15,003 (13.05%)

The script reports ``cells first differ after 6_cts``.

Reruns
------

All on copies of the databases in a scratch folder, with the flow scripts of commit 27dd869. The routing
reruns stop after the repair on global routes, before detailed routing.

.. list-table::
   :header-rows: 1

   * - Stage
     - Database
     - Result
   * - clock tree
     - signoff-4's 5_place
     - cells, nets and places of signoff-4's 6_cts
   * - clock tree
     - signoff-5's 5_place
     - cells, nets and places of signoff-5's 6_cts
   * - clock tree
     - signoff-4's 5_place with signoff-5's congestion map
     - cells and masters of signoff-5's 6_cts, 103 places differ
   * - clock tree
     - signoff-5's 5_place with signoff-4's congestion map
     - cells and masters of signoff-4's 6_cts, 154 places differ
   * - routing repair
     - signoff-4's 6_cts
     - 4,691 flavour changes, SLVT 7,452 (6.49%), as signoff-4
   * - routing repair
     - signoff-5's 6_cts
     - 10,658 flavour changes, SLVT 15,003 (13.05%), as signoff-5
   * - routing repair
     - cells of signoff-5's 6_cts on signoff-4's grid
     - 10,929 flavour changes, SLVT 15,338 (13.35%)
   * - routing repair
     - cells of signoff-4's 6_cts on signoff-5's grid
     - 7,323 flavour changes, SLVT 9,751 (8.49%)

Lines from the logs
-------------------

Setup repair on global routes in ``7_route.log``, signoff-4 then signoff-5::

   wns max -45.36
   [INFO RSZ-0094] Found 18 endpoints with setup violations.
   [INFO RSZ-0051] Resized 7511 instances: 1806 up, 0 up match, 1014 down, 4691 VT

   wns max -25.62
   [INFO RSZ-0094] Found 13 endpoints with setup violations.
   [INFO RSZ-0051] Resized 13796 instances: 3018 up, 0 up match, 120 down, 10658 VT

The worst ends after that repair were ``u_loop.start_energy_s4[25]`` at +9.04 ps in signoff-4 and
``u_loop.start_energy_s4[39]`` at +24.76 ps in signoff-5. The next ones were the survivor units'
``extension_energy`` registers in signoff-4, and more ``start_energy_s4`` bits and ``u_output.pending`` in
signoff-5. The routes of the two layouts in ``5_place.log``::

   M7         Vertical       355761        355761          0.00%
   M7         Vertical       355002        355002          0.00%

SLVT cells and slack
--------------------

Setup slack at the slow corner of each SLVT cell's worst output, on wires extracted from the routed database
of each run, with the SLVT cells in place. The cells taken to SLVT in the routing stage are split from those
that were SLVT before it.

.. list-table::
   :header-rows: 1

   * - Cells
     - Under 25 ps
     - 25 to 50 ps
     - 50 to 100 ps
     - 100 to 200 ps
     - Over 200 ps
     - Median
   * - signoff-4, taken to SLVT in routing (1,857)
     - 94
     - 257
     - 186
     - 634
     - 686
     - 163 ps
   * - signoff-4, SLVT before (5,579)
     - 469
     - 1,384
     - 1,383
     - 1,884
     - 459
     - 76 ps
   * - signoff-5, taken to SLVT in routing (9,516)
     - 0
     - 0
     - 258
     - 4,994
     - 4,264
     - 190 ps
   * - signoff-5, SLVT before (5,480)
     - 0
     - 88
     - 959
     - 3,618
     - 815
     - 141 ps

The leakage of the standard cells, by the Liberty tables at the typical corner averaged over their states, is
0.072 mW in signoff-4 (0.054 mW of it SLVT) and 0.139 mW in signoff-5 (0.123 mW SLVT). The sign-off's
instance report of signoff-4 gives 0.112 mW for its standard cells, of 3.2 mW of leakage in all and 258 mW of
power.

Not checked
-----------

- Why the first sizing pass of signoff-5 went 21.6 ps past the target, and why its closing pass was undone,
  lies inside the tool. We know the congestion map's part from the exchange of maps alone.
- The routing reruns on mixed databases also carry the other run's places of the 103 or 154 cells that the
  clock tree repair moved off sagging rails, so they do not part the grid from those moves.
- The slack table is read with the SLVT cells in place. What slack those cells would have as RVT or LVT was
  not measured.
- The reruns did no detailed routing and no sign-off. The sign-off's instance report of signoff-5 was no
  longer in its build folder, so its leakage comes from the Liberty figures only.
- Run signoff-3 had the same shared array and the same cell count, cell area and slacks as signoff-5
  (124,372 cells, 25,606 um2, +37.2 and +5.8 ps). Its database is gone, so we could not count its SLVT cells.
- Nothing was tried to recover the leakage, such as keeping the flavours in the all-cell sizing or pricing
  leakage there.

``scripts/vt_by_stage.py`` was seen to fail on four bad inputs, each with exit status 1: a folder without
``7_route.def``, a ``7_route.def`` cut off inside its component list, one whose component list is empty,
and one with a component line missing (``lists 124313 components where its COMPONENTS line declares
124314``).
