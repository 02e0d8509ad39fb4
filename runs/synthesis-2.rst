Synthesis through placement, equivalence and early sign-off
===========================================================

This run takes commit 071e8c1 from the RTL to placement with the Makefile, proves the placed netlist against
the RTL and runs the sign-off's early checks of the constraints on the placed layout. It also repeats the
synthesis figures of the first run after the survivor loop's rework.

Commands, in a clean export of the commit (``git archive 071e8c1``)::

   make
   make equivalence
   make early
   make synth-report

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Commit
     - Cells
     - Registers
     - SLVT share
     - Worst flop setup, no wires
   * - 670e3d4 (first run)
     - 85,354
     - 19,269
     - 12.1%
     - +29.6 ps
   * - 071e8c1
     - 89,257
     - 21,365
     - 9.1%
     - +0.6 ps

The reworked loop added 2,096 registers and 3,900 cells, and the design now stands 9% over the plan's 82,000.
The worst flop path is still the one from ``dec_ready``, now with nothing left before wires::

   u_output.pending[3]$_DFF_P_/D      816.96  816.39    0.58 (MET)
   u_output.queue_count[3]$_DFF_P_/D  797.82  792.82    4.99 (MET)
   u_output.pending[2]$_DFF_P_/D      816.96  804.15   12.81 (MET)
   u_loop.start_rows_s1[81]$_DFF_P_/D 794.18  708.41   85.77 (MET)

Layout stages
-------------

``make`` ran synthesis, floorplan, power grid, scan flop swap and placement in 2 minutes, each stage from the
last one's database in the build folder. The placed design has 99,061 cells at 64.7% utilization. On the
export of 670e3d4 we checked the content stamps: a second ``make`` redid nothing, nor did it after every source
was touched without a change, and after a comment line was added to ``flow/pdn.tcl`` only the power grid stage
ran again, since its database came out the same and the later stages' stamps did not change.

Equivalence
-----------

``make equivalence`` proved the placed netlist, scan chains stitched, against the RTL in one minute, with
``scan_en`` held at 0 and the scan outputs left out of both::

   Verdict: EQUIVALENT (exit 0)

The reference holds constant x values where the RTL's priority chains leave a case with no arm, so the job
lets an x of the RTL take any value (``golden_x: dont_care``). Registers are matched freely, not one to one.

Early sign-off
--------------

``make early`` judged the four modes' constraints and the taps on the placed DEF::

   PASS  placement    2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  33 of 33 items passed
           note: timed by set_max_delay alone, with no port budget: ring_rst_n, rst_n, trst_n
   PASS  sdc          40 of 40 items passed
   figures: timed_endpoints=1.7655e+05 exceptions=36 excepted_endpoints=13744 max_delays_ns=23.851
   SIGNOFF PARTIAL psp_detector (not signed off)

Two earlier rounds on the first placement failed and were mended in the constraints. A bounded reset had a
two-word reason, which the check does not count as one. The scan ports had only false paths in the
functional, capture and MBIST modes: a port without a delay is no path end, so those false paths matched
nothing and the ports counted as unconstrained. They now keep the shift mode's 2 ns budget in every mode,
with setup-only false paths, so their hold checks stay.

Of the 13,744 excepted endpoints, most are synchronous resets that ``rst_n`` reaches through the test-mode
bypass of its reset synchronizer. Synthesis merges that multiplexer into the reset logic, where case analysis
on ``test_mode`` cannot cut it, so in the functional modes these paths fall under the port's one-period bound
instead of being cut.

Not checked here
----------------

This run has no clock tree, routing or extracted timing. The early run left out lock (no locked folder in the
export) and every check after placement.
