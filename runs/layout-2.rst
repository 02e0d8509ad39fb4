Second layout: power grid, reset bypass and slew repair
=====================================================

We ran ``make final`` on 6 threads in a clean copy of the flow of commit f3e99ab with the RTL of commit
1145b69 (the one-cell reset bypass, before the loop changes of placement-3). RTL to GDS took 9.4 minutes.
The whole sign-off then ran on this layout, configured as ``signoff/psp_detector.toml`` with the file paths
pointing at this build.

What changed
------------

- Power grid: M8 and M9 straps of 2 um at 1 um gaps (a pair every 6 um), M7 pairs every 2 um, macro grids
  with M5 straps at 1.08 um and, over the input buffers, M6 at 2.16 um. The sources are points 2 um apart
  along every M9 strap under each bump's pad.
- The reset synchronizer's test-mode bypass is one AO22 cell.
- ``repair_design`` follows every setup repair, which had hung far loads of the scan enable tree on small
  inverters.
- The finishing stage trims the 852 M4 wire ends that reach the east half of a macro pin lying on the track
  of the macro's own supply rail, so that they end 40 nm from the rail.

Grid comparison
---------------

Before choosing the grid we compared variants on one placed design with the placement stage's drop estimate
(``analyze_power_grid``, 252 mW with the macros at the sign-off's figures). The table is in
``doc/floorplan.rst``; the chosen grid read 1.96% on VDD and 2.39% on VSS. The same estimate on the first
layout's grid read 5.5% and 6.5%, where the sign-off measured 4.9% and 6.3%.

Results
-------

Routed and extracted timing met setup and hold in the flow (``ECO nothing to mend``), with no router
violations and 113,222 cells. The sign-off::

   PASS  size, design, placement, structure, crossings (16 of 16), bench, grid, lvs, coverage, equiv, rtl,
         macros, parasitics, electrical (25 of 25), slack (84 of 84), corners, power, routing, gatesim,
         mutants
   FAIL  ir    drop/VSS: 2.695 % (at most 2.4), 18.9 mV at clkbuf_macro_0 (9.99, 150.66); VDD passed
   FAIL  drc   rule/M4.S.2: 158 markers beside the input buffers' pin edges; stock blocks have none

- Crossings pass with the one-cell bypass: ``rst_n`` reaches only the synchronizer in func mode.
- Electrical passes: no pin over the slew limit.
- The VSS drop peaks in the top-left corner, which held input buffer 0 and is 55 um from the nearest VSS
  bumps, since all four corners of the bump grid are VDD. The next layout centres the input-buffer row.
- The M4.S.2 markers remain after the trimming. Each lies between a signal pin of the macro's abstract and
  the macro's own M4 supply rail 24 nm east of it on the same track: the deck reads the black-box macro's
  pins and rails as drawn M4, and the kit's LEF places them that way. Our wires keep 40 nm from the rails
  (``make macro-spacing``); the rule is listed in ``signoff/pending`` as a limit of the sign-off command.
- The mutant run left survivors 12, 13, 26 and 27 within the bars.
