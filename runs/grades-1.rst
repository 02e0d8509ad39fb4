Two speed grades from one set of scripts
========================================

Commit b2b6744 gives the clk period to every constraint as ``CLK_PERIOD_PS``, which make takes from the
grade's design description (``design.json`` at 0.851 ns, ``design_1250mhz.json`` at 0.800 ns) and each
sign-off configuration gives to its modes. We built both grades from that commit, each in its own folder:
``psp_detector`` on 8 threads in a clean clone, and ``psp_detector_1250mhz`` on 7 threads, side by side.

The 1.175 GHz block is unchanged
--------------------------------

The clean clone rebuilt ``psp_detector`` from synthesis to GDS and then its views. Every file below equals
release 1.1 byte for byte, so the switch to a period from the environment changed nothing in the released
block.

.. list-table::
   :header-rows: 1

   * - File
     - sha256 (first 16)
     - Release 1.1
   * - Synthesized netlist
     - equal to the release build
     - equal
   * - ``final.gds``
     - c7504d1d9ad5b7af
     - equal
   * - ``final.def``
     - be0fe5555e43b326
     - equal
   * - ``psp_detector_slow.spef``
     - 1f4677b8c6330129
     - equal
   * - ``psp_detector_fast.spef``
     - 7c814ebc03c7fcef
     - equal
   * - LEF, both Liberty models, four mode SDCs, chain table
     - equal to ``views/`` and ``doc/scan_chains.inc``
     - equal

The grade at 800 ps
-------------------

Synthesis at 800 ps gave 100,453 cells (100,355 at 851 ps) and estimated the clock missed by 49 ps, the
latest path ending at ``dec_valid``. The flow then ran unchanged.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - SLVT share
   * - Placement, ideal clocks
     - -44.0
     - -886.6
     - -
     - 5.99%
   * - Clock tree, before repair
     - -62.9
     - -4,289.4
     - -54.3
     - -
   * - Clock tree, after repair
     - 0
     - 0
     - 0
     - 7.69%
   * - Global routes, before repair
     - -80.7
     - -474.6
     - -16.6
     - -
   * - Global routes, after repair
     - 0
     - 0
     - 0
     - 8.06%
   * - Extracted wires (worst clk path +9.9 ps)
     - 0
     - 0
     - 0
     - 8.06%

The placed WNS of -44.0 ps lies 4 ps past 5% of the period. Its worst endpoints are the extension energies
of survivor unit 5 (-44.0 to -35.7 ps) and the imaginary carry of stage 2 (-29.0 ps), the same loop paths
that lead at 851 ps. The repairs after the tree and on global routes closed them with sizing and 9,278 SLVT
cells, and the scripted ECO stage found nothing to mend. The design area is 25,518 um2 (66%) against 25,606
um2 at 851 ps, and the share of SLVT cells stays at 8.06%, below the 13.05% of the 1.175 GHz block, whose
routing repair swapped more cells for free (``runs/slvt-share-1.rst``). The counts come from
``python3 scripts/vt_by_stage.py build/psp_detector_1250mhz build/psp_detector``.

Detailed routing ended with no violation and no antenna fault. The flow's own slack check on the finished
database (``make slack GRADE=psp_detector_1250mhz``) read func setup +4.8 ps and hold +9.2 ps, shift setup
+307.5 ps, and passed with no pending row. Equivalence of the finished netlist with the RTL
(``make equivalence GRADE=psp_detector_1250mhz``, scan_en at 0) ended EQUIVALENT with the 24 macros compared
at their pins.

Pins
----

The abstract written from the grade's final layout equals ``views/psp_detector.lef`` byte for byte, and its
bump sources equal ``flow/power_sources.toml``. The grade's sign-off configuration holds its abstract to the
1.175 GHz one with a ``[[rebuilt]]`` entry. We moved one pin in a copy of the grade's built abstract
(``dec_ready`` up by 48 nm, one M4 track) and ran ``signoff run signoff/psp_detector_1250mhz.toml --only
rebuilt``: it failed on ``views/psp_detector.lef`` and on the grade's own committed abstract, and passed all
10 items on the unmoved copy.
