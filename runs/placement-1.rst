First placement
===============

The first placement of the first synthesis (netlist of commit 670e3d4, NUM_SURVIVORS = 8, 85,354 cells),
through ``flow/floorplan.tcl``, ``flow/pdn.tcl``, ``flow/scan_swap.tcl`` and ``flow/place.tcl`` as of commit
45115c7, with 8 threads, against the functional constraints. It answers the band density of the design review
(R5), the drop on the first placed design (R2) and the congestion of the pass-through row (R15), and it gives
the outline in ``doc/floorplan.rst``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Core, die
     - 237.17 x 148.23 um, 241.49 x 152.55 um
   * - Utilization after placement
     - 64.5% of the core (cells 15,088 um2, macros 7,584 um2)
   * - Bands (north, survivor, south)
     - 42.5%, 60.0%, 48.8%
   * - Setup at the slow corner, ideal clocks, 5% derates
     - WNS -75.3 ps, TNS -2,727 ps (clk group alone: -36.6 ps)
   * - Drop at 115 mW (estimate)
     - VDD 1.72%, VSS 1.83%, limit 2.4%
   * - Scan
     - 16 chains, 1,199 to 1,200 flops (0.08%), 5 lockup latches
   * - Legalization
     - average displacement 0.2 um, largest 8.7 um
   * - Global route
     - no overflow; tightest gcell 121% of what detailed routing can fill, 4.4% of the die above 100%

Track use by band, from ``scripts/congestion_map.py`` on the router's segments (supply straps taken off the
capacity; M2 to M4 over the macros have no capacity and no demand)::

   band                           M2     M3     M4     M5     M6     M7
   south (path-memory row)      4.9%  12.2%  12.9%  12.3%  31.5%  11.4%
   survivor                    11.4%  22.7%  36.5%  17.2%  31.9%  14.2%
   north (input-buffer row)     3.9%   9.4%  13.4%   8.9%  36.6%   8.5%
   hottest tile: 89% of M6 tracks at (45, 125) um

The map (``runs/placement-1-congestion.png``, 5 um tiles, white at full use of the busiest layer) shows the
input-buffer row as the busiest place: over the macros M6 is the only horizontal layer. The pass-through over
the path-memory row leaves M6 there at 32%.

Worst paths
-----------

The worst setup slack is not in the survivor loop. It is the scan chain's crossing from clk to ring_clk,
which the functional constraints time as a clk to ring_clk path::

   Startpoint: scan_lockup_4 (negative level-sensitive latch clocked by clk)
   Endpoint: u_config.u_reset_sync.meta$_DFF_P_ (rising edge-triggered flip-flop clocked by ring_clk)
   31912.5 31912.5   clock clk (fall edge)
   ...
        -75.3   slack (VIOLATED)

The latch passes data only in scan shift, where clk and ring_clk are one 200 MHz waveform; with scan_en low
the flop's SI is never selected. The five lockup latches (``scan_lockup_*``) feed the SI pins of ring_clk
flops and need the same treatment in the functional, capture and MBIST constraints as the other crossings.
This is left to the constraints and is open. The clk group's worst path is stage 3 of the survivor unit
(``u_loop.g_unit[6].u_unit.error_imag_s3[1]``, -36.6 ps) before clock tree and timing repair.

Strap offset
------------

The first grid put the straps' edges, not their centres, 2.5 um from each bump column, so the sign-off source
points fell on a strap's edge. Centring them changed the sign-off sources, not the drop, since the analysis
feeds each bump over its whole 16 um pad: on the same floorplan, VDD went from 1.77% to 1.72% and VSS from
1.79% to 1.83%.

Checks
------

``scripts/check_floorplan.tcl`` passed all 15 checks on this placement. It failed, as it should, on two bad
inputs: a copy of the placed DEF with input buffer 3 mirrored (``macro_orientation`` failed) and the scan
database before placement (the fences and all four scan checks failed)::

   FAIL macro_orientation: pins facing west: {g_buffer\[3\].u_buffer.u_macro MY}
   floorplan check: 14 passed, 1 failed

The sign-off's early run on this placement's DEF passed its tap rule (all 93,424 placed cells within reach of
a tap) and failed on the constraints alone: the scan ports have no input or output delay in the functional,
capture and MBIST modes, and nine exceptions lack a reason::

   PASS  placement    2 of 2 items passed, 41 s
   FAIL  constrained  27 of 33 items passed, 474 s
   FAIL  exceptions   1 of 3 items passed, 472 s

Not run here: clock tree, timing repair, hold, routing and the sign-off's own drop analysis.
