Hand-off views
==============

The chip team places ``psp_detector`` as a hard block from its views. ``make views`` writes them from the
final layout into ``build/psp_detector/views``, and the interface views, which a chip team reads and which are
small, are also kept in ``views/``. Every figure below comes from run views-1 (``runs/views-1.rst``) on the
final layout whose netlist has the SHA-256 7c3b8d12.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Kept in ``views/``
   * - Layout, with the 24 macros as empty cells
     - ``psp_detector.gds``
     - no (178 MB)
   * - Abstract
     - ``psp_detector.lef``
     - yes
   * - Timing models, slow and fast corner
     - ``psp_detector_slow.lib``, ``psp_detector_fast.lib``
     - yes
   * - Final netlist, without fillers and taps
     - ``psp_detector.v``
     - no (15 MB)
   * - Parasitics, slow and fast corner
     - ``psp_detector_slow.spef``, ``psp_detector_fast.spef``
     - no (185 MB each)
   * - Constraints of each mode
     - ``psp_detector.func.sdc``, ``.shift.sdc``, ``.capture.sdc``, ``.mbist.sdc``
     - yes

How they are made
-----------------

``flow/views.tcl`` runs once for each corner and then once for each mode, each time in a session of its own.
A corner session reads only that corner's Liberty and the final database, extracts the wires, writes the SPEF
and reads it back, and writes the timing model from the functional constraints without their
``set_driving_cell`` line. With both corners loaded the fast model would take the slow clock-to-output, and a
driving cell on the clock input would be counted into every arc. The slow session also writes the abstract.
The GDS is the flow's final GDS. The kit has no layout for the macros, so each is an empty cell under its
own name (``fakeregfile_128x64``, ``fakeram7_256x32``) placed where the DEF puts it, and the integrator merges
the macro's layout into that cell. The GDS carries no time stamps, so the same database always gives the same
bytes. The extraction rules of the kit have a single model, so both SPEF files carry the same
resistance and capacitance.

A mode session writes that mode's SDC as one file that reads without the repository. The project's
constraints count each port budget from the clock's mean arrival at the registers, which the sign-off's
helper finds in the timer. The mode session finds the register nearest that mean at both corners and names
it as the reference pin, and the clocks are propagated.

Every view starts with one fixed line saying that ``make views`` generated it, in place of the writer's own
line with its version. The sign-off's rebuilt check holds each file in ``views/`` to the one just built, the
Liberty figures within 1% or 0.5 ps and the other files exactly, and ``make signoff`` builds the views first.
After a new layout, ``make views update-views`` renews the copies, which are then committed with it.
``make views`` took 3 minutes 5 seconds on 4 threads.

Abstract
--------

The abstract is a block of 253.584 x 160.11 um, the die. Each signal pin is one rectangle on the die edge.

.. list-table::
   :header-rows: 1

   * - Ports
     - Pins
     - Edge
     - Layer
     - Pin size (um)
     - Span along the edge (um)
   * - ``smp_*``
     - 66
     - west
     - M4
     - 0.084 x 0.024
     - y 108.43 to 120.94
   * - ``pt_in``
     - 256
     - west
     - M6
     - 0.070 x 0.032
     - y 6.78 to 39.46
   * - ``dec_*``
     - 38
     - east
     - M4
     - 0.084 x 0.024
     - y 113.81 to 120.94
   * - ``pt_out``
     - 256
     - east
     - M6
     - 0.070 x 0.032
     - y 6.78 to 39.46
   * - ring, TAP, scan, ``scan_en``, ``test_mode``, clocks, resets
     - 78
     - south
     - M5
     - 0.024 x 0.084
     - x 110.64 to 140.23

These are the edges and layers of :doc:`floorplan` and :doc:`interface`, pin for pin. M1 to M8 and the
threshold-voltage layers are obstructed over the whole die, so the chip's router may not cross the block
below M9. The signal pins lie inside that obstruction at the edge, as the writer draws them, and are reached
from outside the die.

VDD and VSS are pins on M9 only: 41 straps of each rail, 2 um wide, every 6 um, from y = 2.151 to 157.959 um.
M9 is not obstructed, since it holds nothing else. Every source point of ``flow/power_sources.toml`` (264 for
VDD, 288 for VSS, along the straps under the 16 um bump pads of :doc:`integration`) lies on a pin of its
own rail. The block's M8 straps are not pins, and the chip reaches the grid only through the bumps on M9.

The abstract has no antenna figures. The chip's router does not see the gate area behind an input pin, so a
long wire of the chip into the block is not repaired for antennas, and the chip's GDS check must catch it.

Timing models
-------------

Each model is one cell, ``psp_detector``, in ps, fF and V, at SS 0.63 V 100 C (slow) and FF 0.77 V 0 C
(fast). Both are written from the functional mode, so ``test_mode`` and ``scan_en`` are held at 0 and have
no arcs, and ``scan_in`` has only hold arcs. ``scan_out`` has clock-to-output arcs from ``clk`` (11 chains)
or ``ring_clk`` (5 chains), which the functional SDC times for hold only. The shift mode's timing of the scan
ports is in its SDC, not in a model.

.. list-table:: Clock pins
   :header-rows: 1

   * - Pin
     - Corner
     - Minimum period (ps)
     - Clock tree path, min to max (ps, at 0 slew, rising)
     - Minimum pulse width (ps)
     - Capacitance (fF)
   * - ``clk``
     - slow
     - 822.7
     - 307.5 to 363.0
     - 140.4
     - 12.89
   * - ``ring_clk``
     - slow
     - 1,458.9
     - 153.0 to 167.8
     - 92.3
     - 2.68
   * - ``tck``
     - slow
     - 821.4
     - 68.9 to 75.6
     - 65.7
     - 6.84
   * - ``clk``
     - fast
     - 493.5
     - 173.6 to 210.8
     - 67.1
     - 13.32
   * - ``ring_clk``
     - fast
     - 715.3
     - 93.9 to 104.0
     - 48.7
     - 3.10
   * - ``tck``
     - fast
     - 408.5
     - 40.9 to 45.7
     - 36.5
     - 7.27

Every other data input has setup and hold arcs to the clock of its interface table in :doc:`interface`, and
every output a late and an early clock-to-output arc (the early one is marked with an ``sdf_cond``). The setup and
hold arcs already carry the 5% on-chip variation of the SDC. The clock-to-output arcs do not, so the chip must
derate the model's delays as it derates its own cells. With the SDC's derates set on the model, its port
slacks equal the flat run's (below).

Note these limits of the models:

- ``rst_n``, ``ring_rst_n`` and ``trst_n`` are bounded in the SDC by ``set_max_delay -ignore_clock_latency``
  (851 ps, 8 ns and 10 ns in the functional mode). The model gives them a setup arc to their clock that
  subtracts the capture latency, which the bound leaves out. Timed through the model they read 44 to 418 ps
  better than flat (table below). The chip must carry these bounds as its own constraints to the block's
  pins, using the flat slack below for the part inside the block.
- The ``area`` of the cell is 25,178 um2 at the slow corner, the area of its cells and macros, not the die
  area of 40,602 um2.
- An input pin's capacitance is its whole port net, cells and wire, in one lump. Flat, the wire's resistance
  hides part of that capacitance from the driver outside, so an input whose first cell lies far from the pin
  arrives later through the model. With the SDC's driving cell at the slow corner, ``clk`` (68.4 um to its
  first buffer) arrives 2.8 ps late. In the 1.25 GHz grade's first layout ``ring_clk`` (98.6 um) arrived
  4.5 ps late (run views-2); the grade's flow now puts a buffer at each clock pin, ahead of the tree's root
  (run clock-ports-1).

Port budgets
------------

The port budgets of :doc:`integration` count from the clock's mean arrival at the registers of the block.
The functional SDC names these reference registers:

.. list-table::
   :header-rows: 1

   * - Clock
     - Reference register (clock pin)
     - Arrival, slow (ps, early to late)
     - Arrival, fast (ps)
   * - ``clk``
     - ``u_loop.g_unit[1].u_unit.reference_s2[38]$_DFF_P_``
     - 337.3 to 392.0
     - 184.4 to 213.3
   * - ``ring_clk``
     - ``u_config.snapshot_stall[3]$_DFFE_PP_``
     - 157.5 to 187.2
     - 96.0 to 112.5
   * - ``tck``
     - ``u_tap.dr_shift[25]$_DFFE_PN0P_``
     - 88.7 to 104.8
     - 48.9 to 57.4

A chip that clocks its own launching and capturing registers at that arrival meets each budget when the slack
below is positive. The flat figure is the final database with its SPEF and the functional SDC. The figure
through the views is the flat one plus the difference that ``make view-check`` measures between the two at
that port, with the budgets counted from the clock pins (next section). Each line is the worst port of its
group. Setup is at the slow corner and hold at the fast one.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget (ps)
     - Setup slack flat
     - through the views
     - Hold slack flat
     - through the views
   * - ``smp_valid``
     - 300 in
     - 53.6
     - 56.3
     - 20.8
     - 17.8
   * - ``smp_data``
     - 300 in
     - 213.2
     - 215.9
     - 18.7
     - 15.8
   * - ``smp_ready``
     - 300 out
     - 221.7
     - 217.7
     - 77.7
     - 80.1
   * - ``pt_in``
     - 380 in
     - 99.8
     - 102.5
     - 16.8
     - 13.8
   * - ``pt_out``
     - 380 out
     - 87.4
     - 83.9
     - 58.3
     - 60.6
   * - ``dec_ready``
     - 400 in
     - 41.2
     - 43.8
     - 33.8
     - 30.9
   * - ``dec_valid``
     - 400 out
     - 146.2
     - 142.6
     - 59.7
     - 62.1
   * - ``dec_data``
     - 400 out
     - 172.4
     - 168.5
     - 43.5
     - 46.0
   * - ``ring_in_valid``
     - 4,000 in
     - 3,195.5
     - 3,193.2
     - 35.9
     - 37.9
   * - ``ring_in_data``
     - 4,000 in
     - 3,274.0
     - 3,274.3
     - 41.7
     - 41.5
   * - ``ring_out_valid``
     - 4,000 out
     - 3,674.6
     - 3,673.7
     - 102.7
     - 102.9
   * - ``ring_out_data``
     - 4,000 out
     - 3,581.8
     - 3,580.8
     - 110.3
     - 110.5
   * - ``tms``
     - 10,000 in
     - 9,605.5
     - 9,606.6
     - 8.9
     - 7.8
   * - ``tdi``
     - 10,000 in
     - 9,707.3
     - 9,708.4
     - 7.9
     - 6.8
   * - ``tdo``
     - 10,000 out
     - 9,768.1
     - 9,766.3
     - 69.8
     - 70.7
   * - ``tdo_en``
     - 10,000 out
     - 9,779.4
     - 9,777.7
     - 66.3
     - 67.2
   * - ``scan_in``
     - 2,000 in (shift)
     - not timed in func
     -
     - 34.6
     - 31.6
   * - ``scan_out``
     - 2,000 out (shift)
     - not timed in func
     -
     - 31.2
     - 31.3

The bounded inputs, flat and through the model, are these (setup slack in ps, no hold check):

.. list-table::
   :header-rows: 1

   * - Port
     - Bound (ps)
     - Slow, flat
     - Slow, through the model
     - Fast, flat
     - Fast, through the model
   * - ``rst_n``
     - 851
     - 752.7
     - 1,167.1
     - 800.6
     - 1,028.9
   * - ``ring_rst_n``
     - 8,000
     - 7,945.0
     - 8,154.6
     - 7,974.4
     - 8,095.2
   * - ``trst_n``
     - 10,000
     - 9,703.5
     - 9,780.3
     - 9,849.5
     - 9,893.6

Constraints
-----------

Each mode's SDC was read alone on the final database with the slow SPEF, with no warning.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``, ``ring_clk``, ``tck`` (ps)
     - ``test_mode``, ``scan_en``
     - Port budgets
     - Setup, slow (ps)
     - Hold, slow (ps)
   * - func
     - 851, 8,000, 20,000
     - 0, 0
     - as above
     - 28.3
     - 16.5
   * - shift
     - 5,000, 5,000 (one waveform), 20,000
     - 1, 1
     - 2 ns on every clk and ring_clk port, TAP as above
     - 360.8
     - 16.5
   * - capture
     - 851, 8,000, 20,000
     - 1, 0
     - as above, resets bounded at 5 ns
     - 28.3
     - 16.5
   * - mbist
     - 851, 8,000, 20,000
     - 0, 0
     - as above
     - 28.3
     - 16.5

The SDCs name cells and pins of the flat netlist (the reference registers, the synchronizers, the holding
registers and the lockup latches), so they serve the block with its netlist and SPEF, not a top that holds
the block as a model. Hold at the fast corner is the sign-off's figure and is not read here.

View check
----------

``make view-check`` (``scripts/view_check.py`` and ``scripts/view_check.tcl``) reads the views as a chip
team would, each side in a session of its own, at both corners:

- flat: the final database, its SPEF and the functional SDC, once as it is and once with every port budget
  counted from the clock pin in place of the reference register;
- views: the abstract and the timing model as the only cell of a wrapper whose ports pass straight through,
  with the same SDC counted from the clock pins, less the lines that name the block's cells, pins or library
  cells;
- each mode's SDC alone on the final database at the slow corner, with its clocks held to those of its source
  in ``constraints/``.

It fails when a port's setup or hold slack through the views differs from the flat one by more than 5 ps,
when a port is timed on one side only, when a port other than ``scan_en`` and ``test_mode`` is not timed,
when the netlist, the abstract and the models differ in their ports, when a pin is off its edge or layer,
when M1 to M7 are not obstructed over the die or M9 is, when a bump point misses its rail's pins, and when an
SDC reads with a warning or other clocks. The three bounded inputs are listed and left out of the tolerance.

The check compared 1,340 setup and hold slacks at each corner. The worst difference in views-1 was 4.07 ps
(``pt_out[15]`` setup, slow), where the views are pessimistic. Where they are optimistic they err by at most
2.74 ps (``dec_ready`` setup, fast). The ports of one interface differ by nearly the same amount, 2 to 4 ps,
with inputs and outputs on opposite sides. Run views-2 traced this to the lumped pin capacitance of the clock
inputs (limits above). With no driving cell on the clocks, every port but a few ring inputs with long port
nets of their own is within 0.85 ps. The tolerance of 5 ps, a fifth of the setup uncertainty, covers the
block with about 1 ps to spare. The check took 38 seconds on 4 threads after ``make views``. It is one of
the own checks of ``make signoff``, and not of ``make ci``, which does not build the views.

The 1.25 GHz grade's first layout failed the check. Its ``ring_clk`` root buffer lay 98.6 um from the pin,
against 3.9 um in the block, so the model's pin carried 14.36 fF in place of 2.68 fF. The ring ports but
``ring_in_data[9]`` were 3.3 to 5.1 ps off the flat run, the worst -5.12 ps at ``ring_out_data[4]`` (setup,
slow), and 16 ports exceeded the tolerance (run views-2). The grade's tree step now puts a buffer at each
clock pin (``clkbuf_port_clk``, ``clkbuf_port_ring_clk``, ``clkbuf_port_tck``) ahead of the builder's root,
so that each clock's port net ends at the pin. On that layout the grade passes: the ``ring_out`` ports are
within 0.93 ps, ``pt_out`` within 1.43 ps, and the worst difference is -2.55 ps at ``ring_in_data[9]``
(setup, fast), whose own port net is long (run clock-ports-1). The 1.175 GHz block's layout is frozen as
released and has no such buffers.

The check was seen to fail three times on bad input: with the fast model in place of the slow one (1,308
faults, worst 348.6 ps, the project's ``[[fault]]`` entry), with a pin moved 1 um inside and the M4
obstruction removed from the abstract (2 faults), and with the slow model of the earlier script, written
before the SPEF was read (1,328 faults, worst 410.7 ps).
