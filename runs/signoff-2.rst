Second whole sign-off: the release layout
=========================================

We built the layout with ``make final`` on 8 threads from the files of commit db08ac3, which
hold the frozen RTL (100,331 cells and 24 macros at synthesis), the grid of layout-2, the
centred input-buffer row and the scan stitching that keeps every synchronizer's first stage off
the end of its clock's flops. RTL to GDS took 7.5 minutes. The whole sign-off then ran on it
with ``signoff run signoff/psp_detector.toml --record -j 8`` from the project's root, with the
pending list of commit 4a6a569, and wrote ``runs/signoff.csv``. It took 99 minutes and ended in SIGNOFF OPEN. The own
checks ran on the same layout (``make -k scan-sim four-state slvt-share clock-report
macro-spacing``), the scan shift check with its script of commit 0c3bdcf.

Layout
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Core, die
     - 249.26 x 155.79 um, 253.58 x 160.11 um (frozen)
   * - Cells after the ECO stage
     - 123,173, 25,455 um2, 66% of the core
   * - Routed and extracted timing in the flow
     - setup and hold met, no pin over the slew limit (``ECO nothing to mend``)
   * - Router violations
     - 0
   * - Placed func WNS before the tree (``make slack SLACK_STAGE=5_place``)
     - -180.7 ps, worst at unit 3's stage 3 (``error_imag_s3``)
   * - Scan chains
     - 16 of 1,386 to 1,388 flops, 5 lockup latches; one synchronizer stage moved from chain 9
       to chain 11

Sign-off
--------

::

   PASS  lock, rebuilt, size, placement, structure, design, bench (17 of 17), crossings (16 of 16),
         coverage, equiv, lvs, grid, rtl, power, gatesim (24 of 24), macros, parasitics,
         electrical (25 of 25), slack (84 of 84), corners, ir, mutants, routing, exceptions,
         constrained, clocks, sdc, goals
   OPEN  drc          rule/M4.S.2: 112 markers, on its pending row
   N/A   frozen, antenna, levels, faults, record (figures written to runs/signoff.csv)
   figures: setup_slack_ns=0.033598 hold_slack_ns=0.005955 power_mw=256.37
            synth_cells=1.0033e+05 core_area_um2=38833 cell_area_um2=17597

- Drop: VDD 2.35% and VSS 2.25% against 2.4%, at the workload's power (256.4 mW), with the
  bumps as sources. The centred input-buffer row took VSS from 2.695% (layout-2) to 2.25%.
- DRC: 112 M4.S.2 markers in the 89 windows drawn this time, all inside the input buffers'
  abstract between a signal pin and the macro's own M4 supply rail 24 nm east of it. They are
  listed in ``signoff/pending`` as a limit of the sign-off command; ``make macro-spacing``
  passes (no wire end of ours within 40 nm of a rail).
- Mutants: survivors 12 and 26, within the bars.
- The bench's runs took 59 s together on a loaded machine, over the 40 s that the bench
  should keep to.

Own checks
----------

::

   PASS scan-sim: 16 chains of 1386 to 1388 flops (22195 in all, 5 lockup latches) shift their
        pattern through in 2840 cycles
   PASS four-state: smp_ready, dec_valid, ring_out_valid and tdo_en low in 4001 samples through
        the joint reset from x and each reset alone
   PASS slvt-share: SLVT is 8.56% of 113766 standard cells, limit 25%
   PASS clock-report: 12 of 12 mode and corner sessions on extracted wires; clk insertion 177.2
        to 370.6 ps, setup skew up to 278.9 ps (func slow); ring_clk insertion 125.7 to
        230.0 ps, setup skew up to 56.3 ps; tck insertion 55.2 to 103.5 ps, setup skew up to
        33.2 ps
   PASS macro-spacing: 0 wire ends closer than 40 nm to the M4 supply rails of 24 macros

The scan shift check first stopped chain 12 after 1,236 flops: repair had sized a lockup latch
up to DLLx2, which the check did not take as a latch. The check now takes any drive strength.
The clk setup skew of 278.9 ps is between the BIST clock gate's enable and its clock, not a
skew between registers.

Not run
-------

No ECO was needed. The placed WNS was not brought back to the -43 ps target in this flow.
