Fourth whole sign-off: unit regions and a bump grid for each rail
================================================================

We built the layout with ``make final`` on 8 threads from the files of commit c5fa66a. Against run signoff-2
it adds the survivor unit regions of run placement-4 (commit d7129b6), puts each rail's bumps on a 50 um grid
of its own with the VSS grid offset by 25 um (commit f2e1a9e, 15 bumps of each rail in place of 8 VDD and 7
VSS), and runs the bench of commit 94aa9ca, whose handshake sweeps wait on the settling bounds of a transfer.
The netlist is that of the frozen RTL (100,331 cells and 24 macros at synthesis). Floorplan to GDS took 7.4
minutes. The whole sign-off then ran on it with ``make signoff RECORD=1`` from a checkout of that commit,
which wrote ``runs/signoff.csv`` and ran the own checks. It took 87 minutes and ended in SIGNOFF OPEN. A
clean checkout of commit 241468e ran ``.ci/run`` in 31 minutes with exit status 0, and built the same layout
(the same SLVT count and scan chains).

Layout
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Core, die
     - 249.26 x 155.79 um, 253.58 x 160.11 um (frozen)
   * - Cells after the ECO stage
     - 124,314, 25,515 um2, 66% of the core
   * - Routed and extracted timing in the flow
     - setup and hold met, no pin over the slew limit (``ECO nothing to mend``); ``make slack`` on the
       finished database: setup +3.5 ps, hold +9.3 ps in func, capture and mbist, shift setup +377.1 ps
   * - Router violations
     - 0
   * - Placed func WNS before the tree
     - -16.5 ps (run placement-4)
   * - Drop estimate after placement
     - VDD 1.49%, VSS 1.12% (2.00% and 1.94% with the shared bump grid)

Sign-off
--------

::

   PASS  lock, rebuilt, size, placement, structure, design, grid, crossings (16 of 16), equiv,
         coverage, bench (17 of 17), lvs, rtl, macros, power, parasitics, electrical (25 of 25),
         slack (84 of 84), corners, gatesim (24 of 24), ir, routing, mutants, exceptions, clocks,
         constrained, sdc, goals
   OPEN  drc          rule/M4.S.2: 122 markers, on its pending row
   N/A   frozen, antenna, levels, faults, record (16 figures written to runs/signoff.csv)
   figures: setup_slack_ns=0.015488 hold_slack_ns=0.00729 power_mw=258.21
            synth_cells=1.0033e+05 core_area_um2=38833 cell_area_um2=17657

- Setup: +15.5 ps, worst in func at the slow corner from unit 7's ``error_real_s3`` to its
  ``extension_energy`` (stage 4). Hold: +7.3 ps.
- Drop: VDD 1.72% (12.0 mV at the top edge between input buffers 7 and 8, where run signoff-3
  read 2.43%) and VSS 1.52% (10.6 mV at the west end of the path-memory row), against 2.4%, at the
  workload's power of 258.2 mW, with 264 VDD and 288 VSS source points.
- DRC: 122 M4.S.2 markers in the 89 windows drawn, all inside the input buffers' abstract
  between a signal pin and the macro's own M4 supply rail 24 nm east of it, as in runs signoff-2
  and signoff-3. ``make macro-spacing`` passes (no wire end of ours within 40 nm of a rail).
- Mutants: 29 of 30 caught, two more proved equivalent, control 20 of 20. Survivor 12 holds the
  read enable of input buffer 9 on in BIST cycles, which no compare sees.
- Bench: the twelve runs took 43 s together in the bench check, on the machine loaded by the
  sign-off's other checks, over the 40 s that the bench should keep to. On a lightly loaded
  machine they take 27 to 28 s (``tests/run_bench.sh`` on 4 threads).

Own checks
----------

::

   PASS slack: 0 failed (9_finish, every mode)
   PASS floorplan check: 15 passed, 0 failed
   PASS scan-sim: 16 chains of 1387 to 1388 flops (22195 in all, 5 lockup latches) shift their
        pattern through in 2840 cycles
   PASS four-state: smp_ready, dec_valid, ring_out_valid and tdo_en low in 4001 samples through
        the joint reset from x and each reset alone
   PASS slvt-share: SLVT is 6.49% of 114907 standard cells, limit 25%
   PASS clock-report: 12 of 12 mode and corner sessions on extracted wires; clk insertion 205.1
        to 424.3 ps, setup skew up to 283.6 ps (func slow); ring_clk insertion 110.1 to
        190.0 ps, setup skew up to 41.4 ps; tck insertion 56.0 to 105.8 ps, setup skew up to
        34.0 ps
   PASS macro-spacing: 0 wire ends closer than 40 nm to the M4 supply rails of 24 macros

The clk setup skew of 283.6 ps is between the BIST clock gate's enable and its clock, not a skew between
registers. The clk sinks' insertion spreads over 45.0 ps at the slow corner.

Not run
-------

No ECO was needed. We drew no other DRC windows (``--seed``).
