First routing: the input buffers' pin edges
==========================================

The first clock tree and routing of the first synthesis (netlist of commit 670e3d4, 85,354 cells), through
``flow/cts.tcl`` and ``flow/route.tcl``, on 8 threads, against the functional constraints. It decided the
global-route layer adjustment, the M5 keep-out over the input buffers' pin edges and the M5 strap offset in
``flow/pdn.tcl``.

Global route
------------

Global routing takes 4 s here, so we judged the layer adjustment there before any detailed route. The router
reports two figures: the gcell edges over the adjusted capacity, and the tightest area against what detailed
routing can fill. The hot spots lie over the input-buffer row, where M5 to M7 are the only layers above the
macros and M6 the only horizontal one.

.. list-table::
   :header-rows: 1

   * - Adjustment
     - Edges over the adjusted capacity
     - Tightest area
     - Share of the die above 100%
   * - none
     - 0
     - 122%
     - 4.6%
   * - M2 0.4, M3 to M7 0.1
     - 0
     - 121%
     - 4.4%
   * - M2 to M5 0.25, M6 0.1, M7 0.25
     - 0
     - 121%
     - 4.5%
   * - M2 to M7 0.2
     - 6
     - 106%
     - 2.3%
   * - M2 to M5 0.25, M6 and M7 0.15
     - 7
     - 107%
     - 2.4%
   * - M2 to M7 0.25
     - 20
     - 103%
     - 0.1%

We kept 0.25 on every signal layer. The edges that it leaves over the adjusted capacity all have free tracks
(GRT-9010), so against the real capacity there is no overflow, and it spreads the demand best. Before repair on
global routes the clk group's worst setup slack was 1.3 ps with no adjustment and 0.9 ps with 0.25, so the
adjustment costs no timing worth counting.

Detailed route faults
---------------------

The first detailed route ended after four rounds with 821 faults, all at the pin edges of input buffers 6, 8, 10
and 11, nearly all on M4::

   Violations left: 389 Metal Spacing on M4, 173 Short on M4, 125 Lef58EolKeepOut on M4, 35 Lef58SpacingEndOfLine on M4, ...
     26 at ( 184.41 128.25 ) - ( 184.56 129.43 ): pins or wires hemmed in by obstructions or supply wires
   [WARNING DRT-9910] 821 violations are left after 4 rounds; this layout does not close.

Each input buffer (fakeregfile_128x64) has 210 signal pins at a 0.144 um pitch on its west edge, each
0.024 um square, and its M4 supply stripes (0.096 um, wide metal with 0.072 um spacing) end 0.048 um inside the
edge between them. A pin can be entered only along its own M4 track from the west. 801 of the 2,463 markers of
the report named VDD or VSS, and nearly all others were nets of those pins.

What we tried, each from the same clock-tree database, with the faults left at the end:

.. list-table::
   :header-rows: 1

   * - Change
     - Faults
   * - none
     - 821
   * - M5 straps moved so that none stands within 3 um west of a pin edge
     - 1,710
   * - the same, with wires allowed off the tracks (``-spread_off_track``)
     - 1,726
   * - the same, with global-route capacity on M2 to M5 halved 3 um west of each pin edge
     - 1,701
   * - the same, with M5 kept out of a strip from 0.45 um west to 0.2 um east of each pin edge
     - 0

The straps were not the cause. Vertical M5 wires over the pin edge, from pins that climbed at once and from
nets passing along the channel, took the room that the neighbouring pins needed to leave on M4. With M5 kept
out of the strip every pin leaves westward on M4 and climbs beyond it, and detailed routing closed in 20 s.

Fix
---

``flow/route.tcl`` creates the M5 keep-out over each input buffer's pin edge before global routing, and
``flow/finish.tcl`` removes it once routing is done. ``flow/pdn.tcl`` now picks the M5 strap offset so that no
strap falls into that strip (it puts the nearest pair over each macro and the next one 3.2 um west of the edge).
The path-memory macros, with 43 inputs on a 42 um edge, routed clean without it.

The moved straps also changed the drop estimate at placement, from 1.72% to 1.51% on VDD and from 1.83% to
1.79% on VSS.

Result
------

.. list-table::
   :header-rows: 1

   * - Stage
     - clk setup, slow corner
     - Hold, fast corner
     - Faults
     - Cells
     - Utilization
   * - Clock tree and repair (estimated wires)
     - +7.7 ps
     - +6.1 ps
     -
     - 103,915
     - 65.0%
   * - Routed, extracted
     - +38.4 ps
     - +5.5 ps
     - 0
     - 106,211
     - 65.4%

The worst setup slack of the design stays at -182 ps on three paths from the scan lockup latches
(``scan_lockup_*``, clocked by clk) to ring_clk flops' SI pins, which the functional constraints still time;
that is a constraints matter and repair cannot mend it. The clock trees of this run and the clock report are in
``runs/layout-1.rst``, which also gives the figures of the next synthesis. ASAP7's LEF has no antenna rules, so
the antenna check found nothing on either run. The router's checker is the only DRC run here.
