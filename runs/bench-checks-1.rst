Bench checks for the MBIST accesses and the BIST clock's scan enable
====================================================================

The sign-off's mutant check left two mutants alive in its default draw, and the bench gained a check for
each. Two RTL assertions that fired before the first reset in two-state runs from a random start are now armed
by that reset. The sign-off runs below were made with ``signoff run signoff/psp_detector.toml --only ... --out
build/... -j 4`` on a machine that other work loaded (load average 10 to 15 of 15 cores).

Mutants
-------

The run of the base commit 9b48a83 (``--only design,bench,mutants``) reported::

   PASS  mutants      2 of 2 items passed, 661 s
         note: survivor 12 (all): rtl/sample_ram.sv:63: g_buffer[9].u_buffer.test_enable stuck at 1 in
               'test_select ? test_enable : rd_en', in the logic of g_buffer[9].u_buffer.macro_ren
         note: survivor 26 (all): rtl/clock_gate.sv:9: u_bist_clock.test_enable stuck at 0 at pin SE of
               u_bist_clock.u_cell

Mutant 12 reads input buffer 9 in every cycle of a run, also in the cycles of rows 128 to 255 that a
128-row macro skips, and nothing compares that data. Mutant 26 stops the BIST clock whenever no run is busy,
also in scan shift, which no port shows in RTL, where scan_en drives nothing but that gate.

- Macro accesses. The macro models count the reads and writes at their own pins while the bench asks, and
  report them through the package ``bench_models`` in the bench's files. March C- reads and writes every row
  five times, so a window that holds one whole run must count 640 reads and 640 writes on each input buffer and
  1,280 of each on each path-memory macro. A cycle in which the channel writes an input buffer counts as a
  write alone, since the channel also turns the read port on for its writes. The bench counts the run of both
  ``mbist_fault`` runs, where the detector is never started, and the run from idle in ``mbist``, from the
  cycle in which smp_ready falls to the cycle in which it rises. It also checks that exactly the 24 macros of
  the detector count. The instance paths are those that the bench already uses for fault injection, and they
  are the same in the netlists (``g_buffer[9].u_buffer.u_macro``,
  ``u_path_memory.g_bank[3].g_macro[1].u_ram.u_macro``).
- Scan enable of the BIST clock. The clock-gate model counts, for the bench, the rising edges of clk and those
  that its gated clock passes while the bench holds test_mode and scan_en high. In the scan shift of the
  ``resets`` run (300 clk cycles, the bench's only test-mode scan-enable phase, after which all three resets
  are applied) every edge must pass. The sign-off simulates that gate with the project's model
  (``[sim] models``), so the RTL and the synthesized netlist (cell ``ICGx1_ASAP7_75t_R``) count. The layout
  resized the gate to ``ICGx8DC_ASAP7_75t_SL``, which runs from the kit's model and counts nothing, so on the
  final netlist the bench only notes that no gate counted. There the scan shift check of every chain
  (``make scan-sim``) covers the gate, since the channels' command and compare flops are scan flops on the
  BIST clock.

.. list-table::
   :header-rows: 1

   * - Mutant check
     - All (bar 26 of 30)
     - Control (bar 14 of 20)
     - Survivors
   * - base 9b48a83
     - 28 of 30, 1 more proved equivalent
     - 20 of 20
     - 12, 26
   * - this branch
     - 30 of 30, 1 more proved equivalent
     - 20 of 20
     - none

The draw is the same 30 and 20 mutants (mutant 1 moved from line 478 to 490 of ``rtl/survivor_loop.sv`` with
the lines added above it). Each survivor is now caught by the new check on its own run, which fails as
follows (``build/so_mutants_after/mutants/runs/12.log`` and ``26.log``)::

   mutant 12, test=mbist_fault (second entry):
   ERROR at 3940.977 ns: macro 9 made 1927 reads and 640 writes in a run with the detector never started, March C- over 128 rows gives 640 and 640

   mutant 26, test=resets,seed=10:
   ERROR at 84700.301 ns: with test_mode and scan_en high the BIST clock passed 0 of 300 clk edges

Without a mutant the same runs print ``each of the 24 macros made the reads and writes of one March C- run in a
run with the detector never started`` and ``with test_mode and scan_en high the BIST clock passed all 300 clk
edges``. The macro counts also failed on an MBIST run that never ends (``runs/mbist-timeout-1.rst``).

Assertions before the first reset
---------------------------------

``set_settled`` in ``rtl/survivor_loop.sv`` and the queue check in ``rtl/traceback_engine.sv`` were held off
only while the internal reset was x or high. A two-state random start can leave it low until the reset is
applied. Each now has a simulation-only flag beside it, set once rst has been high, under ``ifndef
SYNTHESIS`` with the assertion. What they assert is unchanged. Synthesis of the whole design at this branch and
at 9b48a83 (``make synth BUILD_DIR=...``, 27 s each) gave byte-identical netlists, and the mutant draw is the
same 30 mutants.

We ran the random-start run of the bench, ``+test=reset_min +seed=11 +verilator+rand+reset+2``, with
``+verilator+seed+1`` to ``+16`` in Verilator, before and after:

.. list-table::
   :header-rows: 1

   * - RTL
     - Seeds passed
     - Failures
   * - 9b48a83
     - 14 of 16
     - seeds 5 and 9: ``[1000] %Error: survivor_loop.sv:175: Assertion failed in psp_detector_tb.dut.u_loop.set_settled``
   * - this branch
     - 16 of 16
     - none

We also ran the other eleven entries of ``design.json`` from the same sixteen random starts, with the bench
programs that the sign-off's bench check had built. At 9b48a83, 22 of the 176 runs failed, all eleven entries
with seeds 5 and 9, each on ``survivor_loop.sv:175`` at 1 ns. On this branch all 176 passed.

Verilator stops on the first failed assertion, so the traceback engine's check was not seen failing in these
runs. Both still fire on their bad inputs after a reset: the survivor loop's unit bench stops on
``set_settled`` for a bad apply and the path memory's unit bench on the queue check for an overflow, and both
unit benches passed (11 of 11 and 24 of 24).

Bench time
----------

The new checks add a count in each macro model's clock process and a short compare at the end of three
windows. We timed the twelve runs with the bench programs that the sign-off's bench check built for the base
commit and for this branch, side by side on the machine at a load average of 5 to 9, in three rounds (sum of
Verilator's CPU time of the runs, as the sign-off counts it):

.. list-table::
   :header-rows: 1

   * - Bench
     - Round 1
     - Round 2
     - Round 3
     - Sign-off's bench check (``--only bench``, one after the other)
   * - base 9b48a83
     - 31.8 s
     - 33.0 s
     - 35.4 s
     - 29.2 s
   * - this branch
     - 31.0 s
     - 30.4 s
     - 34.7 s
     - 31.2 s

The differences lie within the spread of one bench between rounds, so the checks cost no time that we could
measure. Under a load average of 11 to 14 the bench check read 46.5 s (base) and 35.5 s (this branch) inside
the two mutant runs. ``handshakes`` takes 13 to 15 s and ``resets`` 5.5 to 6.6 s of each total. No run was
shortened.

Gate simulation and coverage
----------------------------

With the synthesized and final netlists of a finished layout of the same RTL from an earlier flow, copied into
``build/psp_detector`` (the final netlist has 22,195 scan flops in 16 chains):

::

   PASS  gatesim      24 of 24 items passed, 998 s
         note: simulated by the project's own models: ICGx1_ASAP7_75t_R
   PASS  coverage     3 of 3 items passed, 215 s

Every run passed from three random starts and from all ones on both netlists. The synthesized netlist's runs
printed the full count of 300 BIST clock edges and the final netlist's runs the note that no gate counted.
Coverage read 99.643% of lines (1,674 of 1,680) and 99.504% of branches (602 of 605). The twelve runs also
passed in the four-state simulator (``SIMULATOR=four-state tests/run_bench.sh``, SEED 1), with the same
counts.

The own checks that compile the macro models ran on that final netlist with the package in their file lists:
``make scan-sim`` (16 chains of 1,387 to 1,388 flops shift their pattern through) and ``make four-state``
passed. So did the unit benches that compile the models: memory 24 of 24, sequencer 24 of 24, control 12 of
12.

What was not checked
--------------------

- The macro counts judge only windows that hold one whole run and nothing else. The run in traffic, the run
  started in reset and the runs that a reset cut short are not counted.
- The scan enable of the final netlist's BIST clock gate is not counted by the bench (see above).
- ``tests/unit/control/run.sh`` did not build ``control_tb`` at 9b48a83, since its file list lacked the AND-OR
  cell's model that ``reset_sync`` instantiates. With the model added, its 12 runs pass.
- The random starts were drawn by Verilator alone. The four-state simulator's random two-state start was not
  tried on the whole design.
