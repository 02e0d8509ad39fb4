Integration notes
=================

These notes are for the chip team that places ``psp_detector``. The modem carries four
copies, one per carrier, each with its own clocks' branches, resets and ring position.

Speed grades
------------

The block comes in two grades, built from the same RTL, constraints and scripts, which differ in the clk
period that the layout was closed and signed off at, and in one layout setting: the faster grade has a
buffer at each clock pin ahead of its clock tree, so that each clock's port net ends beside its pin and its
timing model's clock pins carry little wire (:doc:`views`). In the released grade the root buffers of
``clk`` and ``tck`` lie 68 and 41 um from their pins.

.. list-table::
   :header-rows: 1

   * - Grade
     - clk
     - Decisions
     - Views
   * - ``psp_detector``
     - 1.175 GHz (851 ps)
     - 881 MBd
     - ``views/psp_detector*``
   * - ``psp_detector_1250mhz``
     - 1.25 GHz (800 ps)
     - 937.5 MBd
     - ``views/psp_detector_1250mhz*``

Both grades are the cell ``psp_detector`` and are pin-compatible: the same outline (253.584 x 160.110 um),
pin shapes, pin order, macro places and bump points. The faster grade's abstract equals
``views/psp_detector.lef`` byte for byte, which its sign-off checks, so the chip can take either grade
without a change to its floorplan or routing. The grades differ in their timing models, SDCs, netlists and
layouts inside the outline, in power and in the drop, as the sections below give.

Placement and neighbours
------------------------

- The matched filter abuts the west edge, where ``smp_*`` and ``pt_in`` enter. The east edge
  faces the outer decoder, beyond the pass-through's far end.
- The ring, TAP, scan ports, clocks and resets are on the south edge.
- Signals use M1 to M7. M8 and M9 carry only the power grid from the bumps.
- ``pt_out`` is ``pt_in`` exactly two clk cycles later, with no reset and no stall. The two
  stages are scanned.

Port budgets
------------

Each budget is the part of the period that the block leaves outside itself, for the wire and
the neighbour's own logic, measured from the clk edge at the mean arrival of the block's port
registers. Hold is checked against an outside delay of 0.
The budgets outside the block are the same for both grades, so the faster grade keeps 51 ps less inside.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block
     - Left inside the block
   * - ``smp_valid``, ``smp_data`` in, ``smp_ready`` out
     - clk
     - 300 ps
     - 551 ps (500 ps at 800 ps)
   * - ``pt_in`` in, ``pt_out`` out
     - clk
     - 380 ps
     - 471 ps (420 ps at 800 ps)
   * - ``dec_ready`` in, ``dec_valid``, ``dec_data`` out
     - clk
     - 400 ps
     - 451 ps (400 ps at 800 ps)
   * - ``ring_in_*`` in, ``ring_out_*`` out
     - ring_clk
     - 4 ns
     - 4 ns
   * - ``tms``, ``tdi`` in, ``tdo``, ``tdo_en`` out
     - tck
     - 10 ns
     - 10 ns
   * - ``scan_in`` in, ``scan_out`` out (shift mode)
     - clk, ring_clk
     - 2 ns
     - 3 ns

``doc/views.rst`` gives each port's slack in the block's timing models.

Clocks and resets
-----------------

- ``clk`` must reach the block at 1.175 GHz (1.25 GHz for ``psp_detector_1250mhz``), ``ring_clk`` at 125 MHz and ``tck`` at 50 MHz,
  unrelated to each other. In scan shift the tester drives ``clk`` and ``ring_clk`` from one
  200 MHz waveform.
- The minimum reset lengths are 64 ns for ``rst_n``, 32 ns for ``ring_rst_n`` and 10 ns for
  ``trst_n``, with ``tms`` high while ``trst_n`` rises. Each reset may be asserted alone.
- After ``rst_n`` the detector idles until an apply with the run bit arrives over the ring.

JTAG
----

``tdo`` and ``tdo_en`` are launched on the rising edge of ``tck``, which gives 10 ns inside the
block and 10 ns outside. IEEE 1149.1 wants a device's TDO pin to change on the falling edge,
so the chip's TDO pin logic must retime ``tdo`` and ``tdo_en`` with a falling-edge flop before
the pad. The IDCODE's manufacturer field is zero and is set at chip level. The block's TAP
joins the chip-level chain as one more device with a 4-bit instruction register.

Power
-----

The grid ends in M8 and M9 straps under the chip's bumps. We assume one 50 um bump array over
the block, shared by both rails, with VDD and VSS alternating like a checkerboard, and a bump
pad of 16 um by 16 um on M9 whose footprint feeds the straps below it. The array is centred on
the die, so the block needs the chip's array to fall on these points:

.. list-table::
   :header-rows: 1

   * - y (um)
     - x = 26.792
     - 76.792
     - 126.792
     - 176.792
     - 226.792
   * - 130.055
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 80.055
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 30.055
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD

The block's own static drop is limited to 2.4% of 0.7 V at the workload's power (3% at 1.25
times that power). At the workload's 199.4 mW the sign-off's drop check reads VDD 1.98% and VSS
1.87% with these bumps (run power-ir-1). The 1.25 GHz grade draws 211.09 mW on the same workload and
reads VDD 2.04% and VSS 2.00% with the same bumps (run release-1.2; 210.9 mW on its first layout, run
grades-signoff-1). Static drop adds over the levels of the hierarchy,
so the chip's grid, bumps and package must keep their share within the chip's limit less the
block's 2.4%.

The chip team must confirm:

- the bump positions above and the 16 um pad, or give theirs, since the drop figure depends on
  them;
- the drop budget left to the block;
- the clock and reset timing above, and the four copies' placement with one carrier each;
- the falling-edge retiming of ``tdo`` and ``tdo_en`` at the chip's TDO pin.

Views
-----

The abstract, the timing models and the SDC of each mode are in ``views/``, and the GDS, netlist and SPEF are
built by ``make views``. In the GDS the 24 macros are empty cells named ``fakeregfile_128x64`` and
``fakeram7_256x32``, so the chip's GDS merge must bring in their layout under those names. The block's own
DRC and LVS take them as black boxes with their LEF pins. :doc:`views` gives what was read from them. Two points need the chip's own
constraints:

- The models' clock-to-output arcs carry no on-chip variation. Derate the block's delays as the chip's own
  cells are derated (5% in the block's SDC).
- ``rst_n``, ``ring_rst_n`` and ``trst_n`` are bounded apart from any clock inside the block (one clk period,
  851 ps or 800 ps by grade, 8 ns and 10 ns in functional use), which a timing model cannot carry. Bound them from their sources at chip level,
  leaving the block the share that :doc:`views` gives.
