Third placement: the survivor loop's stages 2 to 4
==================================================

We placed three RTL versions with ``make place`` and measured them with ``make slack``, all on 4 threads, in
a build folder that held the files of commit 1145b69 with only the loop's RTL replaced. The flow,
constraints and Makefile are those of 1145b69 in all three runs. Timing is setup at the slow corner with scan
flops, 5% derates and 25 ps uncertainty, before clock tree and timing repair. Hold is at the fast corner.

.. list-table::
   :header-rows: 1

   * - RTL
     - Func WNS (ps)
     - Func TNS (ps)
     - Failing clk registers
     - Shift WNS (ps)
     - Hold WNS (ps)
   * - 1145b69 (loop as in placement-2)
     - -152.3
     - -2,353
     - 176
     - +483.3
     - -7.6
   * - c319394
     - -69.5
     - -4,480
     - 212
     - -1,467.8
     - -7.4
   * - 56fa8e7
     - -39.7
     - -480
     - 40
     - -1,505.7
     - -7.4

Capture and MBIST modes gave the same setup WNS and TNS as func in each run. The loop RTL of 1145b69 is
that of placement-2, and a run at commit 5160686 gave -96.2 ps again. The 56 ps between the two
came from changes outside the loop and from where the placer put the units, so a single run of this design
moves by tens of picoseconds.

Changes
-------

- The window-start multiplexer left the units' stage 2. The loop scores a window's first step once, in its
  own copy of stages 2 to 4 fed by ``start_rows_s1``, and at stage 5 survivor 0 takes those energies and
  every survivor takes those phase-detector outputs. The units of survivors 1 to M-1 still start at metric
  4095, which saturates their own metrics. Stage 2 went from -152.3 ps to +7.1 ps (the carry of the low
  bits; the words themselves end at +127.8 ps).
- The sums of stage 3 (error), stage 4 (energy) and stage 10 (frequency) go through Kogge-Stone carry
  networks written in the RTL.
- Stage 3 registers the clamp as flags beside the error's low byte, and stage 4 builds the squares from
  them. The zero test of the low byte, which picks -255 for an error of -256, comes from the 3:2 rows
  instead of the carries.
- Each square is folded (e^2 = u^2 + sign (2u + 1) with u = |e| - sign), its eight rows pair into five
  rows without overlap, and the energy takes five 3:2 levels instead of six. Between two trial runs this
  alone took stage 4 from -52.0 ps to -38.6 ps.
- The metric saturation moved from stage 4 to stage 5.
- Each unit gets its own copy of the stage 2 valid bit. One bit for all units came through a chain of
  six buffers (600 ps) in a trial run.
- The selector registers each compare twice, beside both rank counts. In a trial run the single register
  drove wires to both counts, and stage 7 fell to -168.6 ps.

Endpoints by group
------------------

Worst slack and number of endpoints of the register groups of the loop below +30 ps in the last run
(56fa8e7), and the worst group outside it, from the slack of every clk register::

   -39.7   60  u_path_memory...u_channel.bist_fail_bit   MBIST compare, outside the loop
   -38.6  448  g_unit[*].u_unit.extension_energy         stage 4
   -16.6  384  g_phase[*].u_phase.frequency_s10          stage 10
    -9.5  320  g_unit[*].u_unit.error_imag_s3            stage 3
     1.6   56  start_energy_s4                           stage 4, start copy
     7.1    8  g_unit[*].u_unit.carry_real_s2            stage 2
    10.9   40  start_error_imag_s3                       stage 3, start copy
    16.5  320  g_unit[*].u_unit.error_real_s3            stage 3
    22.0  160  u_selector.rank_s7                        stage 7
    26.8  352  g_unit[*].u_unit.extension_pd             stage 4
    28.1    8  g_unit[*].u_unit.carry_imag_s2            stage 2

Stage 1 ends at +56.9 ps (``start_rows_s1``), stage 5 at +239.7 ps and stage 6 at +98.7 ps. The worst path now starts at the MBIST channel's ``expect_check`` register, which drives the
compare of 32 bits through five inverters added by placement, and ends in the first-fail bit. It was
+47.8 ps in the first run.

Costs
-----

.. list-table::
   :header-rows: 1

   * - RTL
     - Cells (synthesis)
     - Registers
     - Cell area (um2)
     - Core (um)
     - Utilization after placement
   * - 1145b69
     - 90,178
     - 21,365
     - 13,762
     - 243.22 x 152.01
     - 64.9%
   * - 56fa8e7
     - 100,200
     - 22,279
     - 14,843
     - 249.26 x 155.79
     - 64.8%

The floorplan sizes the outline from the cell area, so the core grew by 5.0%. Of the 914 new registers,
496 are the second copy of the compares, 278 the start copy of stages 2 to 4, 128 the wider error codes
and energies of the units and 12 the valid and first-step bits.

Shift mode
----------

Both runs of the new RTL fail setup in shift mode by about 1,500 ps on one port. Scan chain 2 now ends at
``u_config.hold_taps[15]``, a ring_clk register, and the crossing bound of one clk period from
``u_config.hold_*`` to clk also applies to that register's path to ``scan_out[2]``, against the tester's
output delay of 2,000 ps. The chains are stitched in placement order, so any RTL change can move a
``hold_*`` register to a chain end. The constraints need that bound kept off the scan outputs. We made no
change to the constraints.

Not run
-------

We ran no clock tree, routing, equivalence or whole sign-off for these versions. The unit bench of the
survivor loop passed 10 of 10 runs and the bench passed 12 of 12 runs on both new versions. On 56fa8e7 the
sign-off's lock, design and bench checks passed (17 of 17 bench items), and the unit bench passed 11 of 11
runs with a new run whose samples put errors of exactly -256 where they change the order of the kept
extensions, at first steps and at later ones.
