Integration notes
=================

These notes are for the chip team that places ``psp_detector``. The modem carries four
copies, one per carrier, each with its own clocks' branches, resets and ring position.

Placement and neighbours
------------------------

- The matched filter abuts the west edge, where ``smp_*`` and ``pt_in`` enter. Its outputs
  must arrive within 300 ps of the clk edge (380 ps for ``pt_in``).
- The outer decoder sits east, beyond the pass-through's far end. ``dec_*`` leave with
  400 ps for the wire and the decoder's setup, ``pt_out`` with 380 ps.
- ``pt_out`` is ``pt_in`` exactly two clk cycles later, with no reset and no stall. The two
  stages are scanned.
- The ring, TAP, scan ports, clocks and resets are on the south edge.
- Signals use M1 to M7. M8 and M9 belong to the chip's power grid from the bumps.

Clocks and resets
-----------------

- ``clk`` must reach the block at 1.175 GHz, ``ring_clk`` at 125 MHz and ``tck`` at 50 MHz,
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

The grid ends in M8 and M9 straps under the chip's bumps. We assume each rail's bumps on a
50 um grid over the block, the VSS grid offset from the VDD grid by 25 um in x and y (15 bumps
of each rail over this die), and a bump pad of 16 um by 16 um on M9, whose footprint feeds the
straps below it. The sign-off drop figure uses these positions as
sources, and the chip team must confirm them. Static drop adds over the levels of the
hierarchy, so the block's share of the drop limit is agreed with the chip team.

Views
-----

The abstract, the timing models and the SDC of each mode are in ``views/``, and the GDS, netlist and SPEF are
built by ``make views``. :doc:`views` gives what was read from them. Two points need the chip's own
constraints:

- The models' clock-to-output arcs carry no on-chip variation. Derate the block's delays as the chip's own
  cells are derated (5% in the block's SDC).
- ``rst_n``, ``ring_rst_n`` and ``trst_n`` are bounded apart from any clock inside the block (851 ps, 8 ns and
  10 ns in functional use), which a timing model cannot carry. Bound them from their sources at chip level,
  leaving the block the share that :doc:`views` gives.
