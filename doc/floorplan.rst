Floorplan, clocking and power grid
==================================

The block is a rectangle of 1.6 to 1, long from west to east, with the twelve input buffers in a row along
the north edge and the twelve path-memory macros in a row along the south edge. The survivor units, the
selector and the crossbar fill the band between the rows. Samples enter on the west edge beside buffer slot 0,
decisions leave on the east edge, and the pass-through bus crosses at the height of the path-memory row. Ring,
TAP, scan, clocks and resets come in through a gap in the middle of the south row. The scripts are
``flow/floorplan.tcl``, ``flow/pdn.tcl``, ``flow/scan_swap.tcl``, ``flow/place.tcl`` and
``flow/scan_stitch.tcl``, with their settings in ``flow/settings.tcl``. They find the macros by master name
and generate index, and the ports by name.

.. figure:: images/placement.png
   :width: 100%

   Placed design of the release netlist (run placement-4): input buffers at the top, path memory at the
   bottom, the two pass-through fences above the path-memory row, the survivor units in two rows of four on
   both sides of the central column, and the free hold-buffer strips beside each macro's pin edge.

The outline was fixed at RTL freeze from the netlist that runs signoff-2 and signoff-4 share. The
utilization figures by band further down come from the placement of that netlist with the survivor unit
regions (``runs/placement-4.rst``).

Outline
-------

The core was sized for 62% utilization of the synthesized cells, their growth from the scan swap and the
macros, and is fixed since the RTL freeze (``frozen_core_rows`` and ``frozen_core_sites`` in
``flow/settings.tcl``). The scan flop (SDFHx1, 0.365 um2) is 0.073 um2 larger than the plain flop (DFFHQNx1, 0.292 um2), and
the floorplan counts that growth before the swap happens.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Synthesized cells (100,331 cells)
     - 14,843 um2
   * - Scan growth
     - 1,618 um2
   * - Macros (12 x 8.36 x 33.6 plus 12 x 8.36 x 42.0)
     - 7,584 um2
   * - Core at 62%
     - 38,833 um2, 249.26 x 155.79 um (577 rows of 0.27 um, 4,616 sites of 0.054 um)
   * - Core margin
     - 2.16 um on every side
   * - Die
     - 253.58 x 160.11 um

The core width is the square root of 1.6 times the area, rounded to whole sites, and the height is rounded to
whole rows. The margin of 2.16 um is the macros' placement step (below), so the path-memory row stands flush on
the core's south edge.

Macro rows
----------

Every macro keeps its pins on its west edge (orientation R0). A macro origin on a multiple of 2.16 um lies on
a row boundary (0.27 um) and puts the macro's M4 pins on the M4 tracks (0.048 um), since 2.16 um is the least
common multiple of the two.

.. list-table::
   :header-rows: 1

   * - Row
     - Macro
     - Pin channel
     - Pitch
     - Width
   * - North, input buffers, slot 0 at the west
     - fakeregfile_128x64, 8.36 x 33.6 um
     - 9.0 um west of each macro
     - 17.388 um (322 sites)
     - 208.7 um of 249.3 um
   * - South, path memory, banks 0 and 1 west, 2 and 3 east
     - fakeram7_256x32, 8.36 x 42.0 um
     - 6.0 um west of each macro
     - 14.364 um (266 sites), 43.09 um a bank
     - 172.4 um, with a 76.9 um gap between banks 1 and 2

An input buffer's channel holds about 102 um2 of hold buffers, BIST multiplexers, write multiplexers and
compare logic (design review R5), a third of its 302 um2. A path-memory macro has 43 inputs against the input
buffer's 146, so its channel is narrower. The input-buffer row stands in the middle of the core, with about
17 um free at either end, so that the two top corners, the points farthest from the VSS bumps, hold logic and
not the macros (see the power grid below). The east end takes the decision output and its read multiplexer.

Each macro has a halo of 0.54 um (two rows) in which no rows are made. Beside each pin edge a strip of 2.0 um
(input buffers) or 1.0 um (path memory) is a placement blockage through global and detailed placement, and
placement then removes it. The hold buffers that the macro inputs need after the clock tree (about 50 ps at
every corner) then find room right at the pins: a 2.0 um strip has room for about 1,100 of the smallest delay
cells (HB1xp67), several for each of the macro's 146 inputs.
A partial blockage over the whole channel was tried first and failed (``runs/floorplan-trial.rst``).

Pins
----

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Pitch
     - Place
   * - ``smp_*`` (66)
     - west
     - M4
     - 0.192 um
     - 12.7 um ending 2 um under the input-buffer row, beside slot 0 and the sequencer
   * - ``pt_in`` (256)
     - west
     - M6
     - 0.128 um
     - 32.8 um centred on the path-memory row's height
   * - ``dec_*`` (38)
     - east
     - M4
     - 0.192 um
     - 7.3 um ending 2 um under the input-buffer row
   * - ``pt_out`` (256)
     - east
     - M6
     - 0.128 um
     - the same heights as ``pt_in``, bit for bit
   * - ring, TAP, clocks, resets, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out`` (78)
     - south
     - M5
     - 0.384 um
     - 30 um in the gap of the path-memory row, ``clk`` at its middle

The pass-through bus runs on M6 over the path-memory row, where the router counts 32% of the M6 tracks in use,
against 37% over the input-buffer row, where M6 is the only horizontal layer above the macros (R15).

Pass-through fences
-------------------

The two stages of ``passthrough_pipe`` are found by connection: stage 1 is the 256 registers fed by
``pt_in``, stage 2 the 256 that drive ``pt_out``. Each stage is an exclusive region (a fence) of
6.86 x 27.27 um, sized for its scan flops at 50% so that the inverters behind them fit too. The fences stand
just above the path-memory row, stage 1 centred at a third of the core width (x = 85.24 um) and stage 2 at two
thirds (x = 168.35 um), so each stage's wires run about 85 um.

Survivor unit regions
---------------------

The survivor units stand in two rows of four between the macro rows, around the central column that holds the
selector. During global placement each unit has an exclusive region: units 0 and 1 west of the stage-1 fence
and units 2 and 3 east of the stage-2 fence in the upper row, which hangs from the top of the band, and units
4 to 7 in the same columns in the lower row, which stands on the bottom of the band. A unit's region holds its
registers, the registers of its phase update, and every cell whose fan-in cone reaches only those registers,
which takes in its slice of the crossbar. That is about 5,250 cells and 835 um2 a unit.

Each region is 39.8 um wide and as tall as 58% density needs (36.2 um), so that the channel between the rows
and the central column keep room for the loop's shared logic and the selector. The regions are removed after
global placement, so that repair, clock and hold buffers may stand anywhere.

Without the regions the placer is free to split a unit. In the run before them it put one unit's stage-2
registers above the path-memory row and its stage-3 registers in the north-west corner, so that the stage-3
path crossed the die and missed by 180.7 ps. With the regions the worst unit register's standard deviation
of position is 12 um, and the worst placed slack is -16.5 ps (run placement-4).

Taps
----

TAPCELL_ASAP7_75t_R is placed every 25 um in each row and at both ends of every row piece, so each cell lies
within the kit's 30 um of a tap. The short rows of the pin channels get their taps from the end caps.

Clocking
--------

``clk``, ``ring_clk`` and ``tck`` enter at the middle of the south gap, ``clk`` at its centre, so the clk
tree starts halfway between the two banks, and the input buffers along the north edge are its farthest
macro leaves.
The first synthesis has 18,564 clk flops, 621 ring_clk flops and the TAP's tck flops with their asynchronous
clear. The macros' clock pins sit at the top of their west edges, in the pin channels.

The BIST clock gate (``u_bist_clock.u_cell``) hangs two buffers below the clk port, under the root buffer,
and the tree of the flops that it gates is built below it. Its own clock pin is therefore about 270 ps
ahead of the registers at the slow corner. The clock report gives clk a setup skew of 281.1 ps in func mode
(run scan-enable-1), against a spread of 44.5 ps over the registers and macros. The figure is not a skew
between two registers. The timer reports the worst pair of every timed check, and here that is the gate's
enable check, from the clock pin of ``u_mbist.busy`` (391.3 ps, late) to the gate's own clock pin
(124.8 ps, early). The 5% derate adds about 25 ps of it and the setup uncertainty 25 ps, and the common
path returns 10.4 ps. No macro clock pin takes part. The enable check itself passes with +350.0 ps in func
mode at the slow corner in the sign-off of the same run.

The 1.25 GHz grade's clock report gives 258.3 ps for the same pair: ``u_mbist.busy`` at 372.0 ps less the
gate's clock pin at 126.8 ps, plus 25 ps of uncertainty, less 11.9 ps of common path (func, slow, own checks
of the grade's layout with clock port buffers, run clock-ports-1; 255.6 ps on its first layout, run
grades-signoff-1).

Scan
----

Every plain flop of clk and ring_clk (DFFHQN) is replaced by the scan flop of the same drive and Vt (SDFH)
after the floorplan, with SE on ``scan_en``. The TAP's flops and the first two stages of the reset
synchronizers have asynchronous clears, use DFFASRHQN, and stay unscanned.

After the first global placement the scan flops are cut into 16 vertical strips of equal count, west to east,
chain i in strip i, so that the chains' ports in the south gap keep their order. Within a strip each clock's
flops are walked up and down in an even number of columns about 7 um wide, so each chain starts and ends near
the south edge, and a DLLx1 lockup latch, clocked by the clock of the flop before it, goes wherever the chain
changes clock. A chain never ends on a synchronizer's first stage. ``scan_en`` drives 38 buffers (BUFx8),
each driving up to 16 leaf buffers (BUFx4f) of up to 32 flops.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops
     - Longest
     - Shortest
     - Lockup latches
   * - 16
     - 19,185
     - 1,200
     - 1,199 (0.08% shorter)
     - 5, in chains 0 to 4 (clk to ring_clk)

Power grid
----------

The grid is drawn from M1 to M9. M8 and M9 carry only power and take the current from the bumps. The sign-off
counts each macro's own Liberty power at full rate (6.45 mW for an input buffer, 3.30 mW for a path-memory
macro, both above the specification's 3.0 and 2.0 mW) and the logic's power on the workload. Runs signoff-1 to
signoff-4 added the specification's figures on top, and judged the drop at 252 to 258 mW. The workload now
draws 199.4 mW (run signoff-5), of which 117 mW is in the 24 macros. The input-buffer row draws about twice
the block's average power density.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch of a VDD and VSS pair
     - Use
   * - M1, M2
     - horizontal
     - 0.018 um
     - 0.54 um (every row edge)
     - cell rails
   * - M5
     - vertical
     - 0.12 um, 0.216 um over the macros
     - 4.32 um, 1.08 um over the macros
     - rails to straps, and the macros' M4 supply pins below
   * - M6
     - horizontal
     - 0.288 um
     - 4.32 um, 2.16 um over the input buffers
     -
   * - M7
     - vertical
     - 0.544 um
     - 2.0 um
     - 54% of the M7 tracks
   * - M8
     - horizontal
     - 2.0 um
     - 6.0 um, VDD and VSS 1 um apart
     - two thirds of the layer
   * - M9
     - vertical
     - 2.0 um
     - 6.0 um, VDD and VSS 1 um apart
     - two thirds of the layer

M8 and M9 straps are at the kit's widest (2 um) and closest (1 um, the spacing of long wide wires), since no
signal uses those layers. The macros have grids of their own: M5 straps at 1.08 um cross every M4 supply rail
of a macro, and over the input buffers M6 straps at twice the core's density take that current up to M7. Over
the path memory M6 keeps the core's pitch, since the pass-through runs on M6 there. The macro grids reach the
macros' edges in y, so that the rails of the rows next to a macro keep their vias. The vias between M6 and M7
are cut at a 0.078 um pitch and those between M8 and M9 at 0.114 um, since the default arrays break the kit's
cut spacing.

The bumps stand on one 50 um array centred on the die, 5 columns by 3 rows, shared by both rails: VDD and VSS
alternate like a checkerboard, so neighbouring bumps are 50 um apart, and VDD has 8 bumps and VSS 7. Each
bump's pad (16 um, an assumption stated in :doc:`integration`) covers two or three M9 straps of its own net.
``flow/pdn.tcl`` finds those straps in the database and writes points 2 um apart along each of them inside the
pad as the sign-off's power sources (``flow/power_sources.toml``, which also lists each bump's centre) and as the
sources of the drop estimate after placement.

Run signoff-4 put each rail on a 50 um grid of its own, the VSS grid offset by 25 um, which stood bumps 25 to
35 um apart and gave each rail twice the bumps that a 50 um array allows. That layout read VDD 1.72% and VSS
1.52% at 258 mW; it is not the block's bump array.

Expected drop
-------------

The drop limit is 2.4% at the workload's power (3% at 1.25 times the power, since static drop scales with
current), 16.8 mV at 0.7 V. The placement stage estimates it with ``analyze_power_grid``, each macro at its
Liberty power (6.45 and 3.30 mW) and 75 mW of logic spread over the cells by area, 192 mW in all, and
``scripts/drop_map.py`` draws the map of each rail with the bumps and gives the worst point. Up to run
signoff-4 the estimate counted the sign-off's earlier figures (9.45 and 5.30 mW a macro, 252 mW in all). With the
grid of the first layout (M8 and M9 straps 2 um wide at a 10 um pitch, M7 pairs every 5 um, no macro grids)
and five source points a bump, the estimate read 5.5% on VDD and 6.5% on VSS, near the 4.9% and 6.3% that the
sign-off measured on that layout. We then compared grids on one placed design (run layout-2), all with the
earlier bump grid shared by both rails:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - M8, M9 at 6 um, M7 every 5 um, sources along every strap under the pads
     - 2.91%
     - 3.74%
   * - and M7 every 2.5 um
     - 2.68%
     - 3.31%
   * - and the macro grids
     - 2.04%
     - 2.54%
   * - and M7 every 2 um (the grid above)
     - 1.96%
     - 2.39%
   * - the grid above, with the macros at the specification's 3.0 and 2.0 mW (135 mW)
     - 0.95%
     - 1.04%

Those grids were compared at 252 mW. At the present power the estimate on the placement of the release flow
reads 1.50% on VDD and 1.44% on VSS with the shared array (192 mW). The estimate spreads the logic's power
by area. The sign-off's ir check solves the grid of the final layout with each instance's power from the
workload (run power-ir-1, on the release layout) and reads VDD 1.98% and VSS 1.87% at 199.4 mW:

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop
     - Place
     - Nearest bump of the rail
   * - VDD
     - 1.98% (13.9 mV)
     - (168.1, 154.7) um, top edge between input buffers 8 and 9
     - 48.0 um, at (126.8, 130.1) um
   * - VSS
     - 1.87% (13.1 mV)
     - (2.5, 16.2) um, south-west corner of the die
     - 68.3 um, at (26.8, 80.1) um

Both worst points lie where the checkerboard leaves the rail's bumps farthest away. The array's corner bumps
are VDD, so the die's corners are farthest from VSS, and the input-buffer row along the top edge draws the
most, under a VSS bump of the top row and between two VDD bumps 100 um apart. The maps show the worst drop in each 1 um tile, blue at none and red
at the 2.4% limit, with the rail's bumps as white squares, the other rail's as black squares and the worst
point as a cross. The macros themselves have few supply terminals and show dark.

.. figure:: images/drop_VDD.png

   VDD drop in run power-ir-1 (the sign-off's node voltages, ``make drop-maps``).

.. figure:: images/drop_VSS.png

   VSS drop in run power-ir-1 (the sign-off's node voltages, ``make drop-maps``).

Placement
---------

Global placement is timing-driven at the 0.851 ns clock with a target density of 0.62 and the survivor unit
regions, followed by the scan stitching, ``repair_design`` and detailed placement.

.. list-table::
   :header-rows: 1

   * - Band
     - y
     - Cells
     - Room beside the macros
     - Utilization
   * - North (input buffers)
     - 123.1 to 157.9 um
     - 2,452 um2
     - 5,311 um2
     - 46.2%
   * - Survivor band
     - 44.2 to 123.1 um
     - 11,820 um2
     - 19,682 um2
     - 60.1%
   * - South (path memory)
     - 2.2 to 44.2 um
     - 3,323 um2
     - 6,256 um2
     - 53.1%

The survivor band stays under the 65% at which the plan would revise the macro arrangement (R5). Overall
utilization after placement is 64.9% of the core, macros and taps included.

The 1.25 GHz grade
------------------

The grade keeps the outline, the rows, the macro places, the pins, the grid and the bump points, and redoes
synthesis, placement, the tree, repair and routing at 800 ps with the same scripts. Its placed WNS was
-44.0 ps at 800 ps (-16.5 ps for the released block at 851 ps), on the extension energies of survivor unit 5,
and the repairs after the tree and on global routes closed it with 8.06% SLVT (run grades-1).

One layout setting is the grade's own. The tree builder placed the grade's ``ring_clk`` root 98.6 um from
its pin, which the timing models cannot follow (:doc:`views`, run views-2). In the grade the tree step
therefore puts a buffer (BUFx24) at each clock pin, ahead of the builder's root, so that each clock's port
net ends beside its pin. The released block's layout is frozen and has none. With the buffers the grade's
flow ends with setup +15.1 ps and hold +7.3 ps on the finished layout and 8.03% SLVT of 115,189 cells, and
its view check passes (run clock-ports-1).

.. figure:: images/routed_1250mhz.png
   :width: 100%

   Routed layout of the 1.25 GHz grade (run clock-ports-1, ``make picture GRADE=psp_detector_1250mhz``).

Checks
------

``scripts/check_floorplan.tcl`` holds a placed database (or DEF) and the flow's settings to the outline,
utilization, macro rows and orientation, keep-outs, pin edges and layers, the pass-through fences, the
routing layers against the limits file, the chain count and balance and the lockup latches.
``scripts/scan_report.tcl`` lists the chains, and ``scripts/congestion_map.py`` maps the global router's track
use by band and layer.
