Design review
=============

The plan was reviewed twice before design work, and the plan of the 1.25 GHz grade once more with release 1.1, by readers who had no part in it, each
working concrete cases through it. This table keeps every finding, its fix and the test or
run that covers it. Status gives what has been run so far; the README gives the commit.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - critical
     - A compare-and-swap level with its payload takes about 300 ps at SS and a stage holds
       about 600 ps, so a merge network of 11 to 14 levels cannot fit the 12-cycle loop.
     - Rank selector (pairwise compares, rank counts, one-hot select that is also the
       parent crossbar), 12-bit saturated metrics, transport stages to and from it.
     - Slow-corner timing of every loop stage at the first placement (runs/) and with the
       survivor unit regions (runs/placement-4.rst, worst -16.5 ps); bench
       decisions bit-exact against the model, whose selection keeps exactly the best M
       with ties to the lower index.
   * - R2
     - critical
     - About 115 mW in 30,000 um2 is near 4 W/mm2, and a grid scaled from the ones measured
       on this machine reads 3.1 to 6.4% against 2.4%.
     - Grid designed for the density from the first floorplan: M7, M8 and M9 straps up to
       2 um, sources over each bump's pad, drop analysed on the first placed design.
     - Drop estimates on placed designs (runs/layout-2.rst, the floorplan notes); the
       sign-off's ``ir`` check on the shared 50 um array at 199.4 mW: VDD 1.98%, VSS 1.87%
       against 2.4% (runs power-ir-1 and signoff-6).
   * - R3
     - major
     - A falling-edge TDO leaves 0 ns inside the block against a 10 ns output delay.
     - ``tdo`` and ``tdo_en`` launch on the rising edge; the chip's TDO pin retimes on the
       falling edge (:doc:`integration`).
     - Sign-off slack in every mode at both corners in run signoff-4 (84 of 84 items pass,
       the tck group with ``tdo`` and ``tdo_en`` among them); the bench's TAP run checks that
       TDO changes only after rising edges.
   * - R4
     - major
     - Unit estimates plus hold buffers and speed mapping pass 110,000 cells and 25% SLVT.
     - ``NUM_SURVIVORS`` set from the first synthesis, HB cells for hold, reserve stages
       before SLVT.
     - Cells by unit at the first synthesis (runs/); SLVT share on every layout.
   * - R5
     - major
     - Each input buffer's pin channel must hold about 102 um2 of logic, too much at 6 um.
     - Channels of about 9 um; the sequencer sits in the logic band under slot 0.
     - Utilization by region and the congestion map at the first placement (runs/).
   * - R6
     - major
     - A tail of 32 or a body of 400 leaves decisions undone and ``smp_ready`` low for
       ever, and sizes that change only with no window in flight never change.
     - Legal sizes listed, sizes from the first apply with the run bit, illegal applies
       refused with an error bit.
     - Bench run ``geometry``: a non-default legal geometry and an illegal apply.
   * - R7
     - major
     - A reset of one side alone after an odd number of toggle transfers replays the last
       transfer (a second MBIST run in traffic).
     - Four-phase level handshakes; the receiver acts on a rising edge of the synchronized
       request and follows the request while in reset.
     - Bench run ``resets``: each reset alone after completed transfers and in each cycle of
       a handshake.
   * - R8
     - major
     - A TAP on synchronous reset is not reset by ``trst_n`` with tck stopped, and
       ``smp_ready`` stays high for a cycle after ``rst_n`` falls.
     - TAP flops reset asynchronously by ``trst_n``; ports gated by the synchronized reset.
     - Bench run ``resets``: ``trst_n`` with tck stopped; ``rst_n`` in each cycle of a
       transfer.
   * - R9
     - major
     - An MBIST start in traffic drops about 480 beats and sends up to 4,608 wrong
       decisions.
     - The clk datapath is held in reset while MBIST runs and starts again at the end.
     - Bench run ``mbist``: a run started in mid-traffic.
   * - R10
     - minor
     - A merge network at 9 survivors needs six stages.
     - Removed by R1: the rank selector has three stages from 5 to 9 survivors.
     - Synthesis of the selector at 5 and 9 survivors (runs/).
   * - R11
     - minor
     - A set switched between two issues gives about 11 steps a mix of old and new values.
     - The set index travels down the loop with each step.
     - Bench run ``apply``: an apply in mid-traffic against the model's set-change rule.
   * - R12
     - major
     - Slot s hands its final phase to window k + 12, 4,097 symbols later, so neighbouring
       windows can lock in different quadrants.
     - Each window starts from its predecessor's state (see C1 for the form now used).
     - Model runs of the seams at the lowest Es/N0 and largest frequency offset
       (model/README.rst); the bench compares every seam with the model.
   * - R13
     - minor
     - A bubble that still wrote path memory or advanced pointers would corrupt a traceback.
     - A bubble writes nothing and advances no count.
     - Bench run ``stalls``: random ``smp_valid`` gaps.
   * - R14
     - major
     - BIST first-fail logic is about 1.0 ns and BIST writes to far macros about 650 ps.
     - A channel of registers beside each macro; pipelined first-fail priority.
     - Sign-off slack in mbist mode at both corners in run signoff-4 (passed).
   * - R15
     - major
     - Over the input-buffer row only M6 runs east-west, with about 450 free tracks, too few
       for the pass-through and the buffer buses.
     - Pass-through over the path-memory row; the sample read mux is a chain along the row.
     - Congestion map at global route (runs/); the floorplan check holds the bus's layers.
   * - R16
     - minor
     - The first L undecided symbols, the decision order and the stored phase were not
       stated.
     - Stated in :doc:`interface` and :doc:`specification`.
     - Bench run ``resets``: the first decided symbol after each reset is stream sample L.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C1
     - major
     - At full rate window 1 starts when window 0 has done only 42 steps, so its start phase
       is projected about 342 symbols with a young frequency estimate and can land in
       another quadrant; input bursts change the step count, so the same samples can give
       different decisions.
     - The hand-over is taken at window step 32, and a window waits for it, so decisions
       depend on the samples alone. The decision output aligns each seam to the nearest
       quadrant of the previous window's last phase.
     - Bench runs ``workload`` and ``stalls`` (same decisions with and without stalls, every
       seam against the model); model seam report.
   * - C2
     - major
     - The asynchronous assertion of ``rst_n`` reaches ``dec_valid``, ``smp_ready``,
       ``ring_out_valid`` and thousands of synchronous-reset D pins in mid-cycle.
     - Two plain flops after each reset synchronizer; only their output resets logic and
       gates ports, so ports change only after a clock edge.
     - Bench run ``resets`` (ports idle from the third edge); sign-off ``crossings`` with
       the reset scheme.
   * - C3
     - major
     - A clk-domain reset acknowledges an apply or MBIST start and discards it, and an MBIST
       run cut by ``rst_n`` never reports done.
     - The clk domain's reset state is synchronized to the ring and TAP sides; new requests
       wait for its end, and one in flight ends with an aborted bit.
     - Bench run ``resets``: ``rst_n`` in each cycle of the apply and MBIST handshakes.
   * - C4
     - major
     - Two offset 50 um bump grids give each rail twice the bumps that a 50 um array allows.
     - VDD and VSS bumps alternate on one 50 um grid, and sign-off feeds each rail there.
     - Drop estimate after placement, and the sign-off's ``ir`` check on one 50 um array (8 VDD,
       7 VSS bumps) in runs power-ir-1 and signoff-6: VDD 1.98%, VSS 1.87%, with drop maps in the
       floorplan notes.
   * - C5
     - major
     - A release synchronizer on ``trst_n`` makes the TAP miss the first two TMS values
       after release and puts the chain out of step.
     - TAP flops take ``trst_n`` directly; ``tms`` is high while ``trst_n`` rises.
     - Bench run ``tap``: a TMS sequence that starts on the first edge after release.
   * - P1
     - major
     - The limits added 3.0 and 2.0 mW to each macro's own Liberty power (6.45 and 3.30 mW at
       full rate), so runs signoff-1 to signoff-4 judged the drop at 252 to 258 mW.
     - The limits add nothing to the Liberty power, which is above the requirement's figure
       for every macro at full rate.
     - ``make macro-power`` on the sign-off's instance report in run signoff-5: every input
       buffer 6.45 mW, every path-memory macro 3.30 mW.
   * - P2
     - major
     - The limits of P1 set the added macro power to 0.0 mW, which the power check refused
       after the workload, so neither the sign-off's power nor its ir check ran on release 1.0.
     - The key is left out of the limits, so the sign-off analyses each macro at its Liberty
       power (6.45 and 3.30 mW on the workload); ``make macro-power`` holds each macro to the
       specification's 3.0 and 2.0 mW. The stand-in ``make ir-drop`` is retired.
     - Sign-off ``power`` and ``ir`` in runs power-ir-1, signoff-6 and release-1.1: 199.4 mW, VDD 1.98%,
       VSS 1.87%; their pending rows removed.
   * - D1
     - major
     - The GDS stream wrote each macro's LEF pins into its cell, so the sign-off read the kit's
       macros as drawn layout and the 24 nm pin-to-rail gaps inside their abstracts counted as
       the block's M4.S.2 markers.
     - The macros are streamed as empty cells of their names, for the integrator's merge, and
       the GDS carries no time stamps.
     - Sign-off ``drc`` on the default draw and four more seeds with no judged marker, ``lvs``
       and ``routing`` (run drc-seeds-2), the whole runs signoff-6 and release-1.1; the drc pending
       row removed.

Review of the 1.25 GHz grade and of release 1.1
-----------------------------------------------

The plan for the 1.25 GHz grade, with both limits files and the project at release 1.1, was read for
failures against the budgets, at the limits and across mode changes. S1 comes from reading release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G1
     - major
     - Bench, gate simulation, power workload and throughput take clk's period from one design description.
       At 0.851 ns the grade's workload reads 881 MBd against its 937 MBd goal; at 0.800 ns the released
       block's power, record and throughput fail. The view check and the scan description read the period
       as SDC text, and the integration notes bound ``rst_n`` at 851 ps.
     - Each grade has its own design description, named by its own sign-off configuration. The period is
       set there once and reaches every constraint as ``CLK_PERIOD_PS``. The view check, the scan
       description and the views write it in, and the integration notes give the bound by grade.
     - The grade's bench ran at 0.800 ns and read 937.50 MBd, its power workload 211 mW (run
       grades-signoff-1); the released block's description stays at 0.851 ns and its layout and views
       rebuilt byte for byte (run grades-1).
   * - G2
     - major
     - The stage budget at 800 ps was scaled from 600 ps and its start taken from the sign-off's slack, not
       the flow's. The port budgets are absolute, so ``dec_ready`` goes to about -10 ps and ``smp_valid`` to
       +3 ps.
     - Budget worked out at about 550 ps in the specification (Loop pipeline, Budget at 800 ps), with the
       port and macro paths.
     - Placed WNS -44.0 ps at 800 ps, closed by the repairs (run grades-1), sign-off setup +17.5 ps (run
       grades-signoff-1) and +30.7 ps on the layout with clock port buffers (runs release-1.2 and
       release-1.2b). In that
       layout's view check ``dec_ready`` has +40.6 ps and ``smp_valid`` +77.3 ps of setup slack within
       their budgets at the slow corner (flat; run clock-ports-1).
   * - G3
     - minor
     - The project's own slack rows are keyed by mode alone, so a miss listed for the grade would excuse
       the released block in CI.
     - ``make slack`` keys its rows by grade (``flow_slack_setup_func_psp_detector_1250mhz``); sign-off rows
       use the full configuration name.
     - CI's slack check of each grade (run ci-2); ``signoff/pending`` is empty.
   * - G4
     - minor
     - One full-size flow already took CI 30 to 40 minutes, and a second was not planned.
     - Both grades' flows and checks run side by side in CI, on 8 and 7 threads.
     - Both grades' CI in 40.9 minutes, beside a whole sign-off (run ci-2), in 46.0 minutes on commit
       b8a0dbb, beside the release run (run ci-3), in 43.2 minutes on the release commit f3e5690, beside
       the release run (run ci-4), and in 33.2 minutes alone on 3ea06cd (run ci-5).
   * - G5
     - minor
     - Pin compatibility rested on the die area alone, which a wrong outline or reordered pins would pass.
     - Goals on the die's width and height in the grade's limits, and the grade's built abstract held to
       ``views/psp_detector.lef`` by a ``[[rebuilt]]`` entry.
     - The abstracts were equal byte for byte, and a pin moved by one track failed the entry (run grades-1);
       the grade's ``rebuilt`` check 10 of 10 in runs grades-signoff-1, release-1.2 and release-1.2b.
   * - S1
     - major
     - No mode timed ``scan_en``: both test modes held it constant, so its tree to the SE pins of 22,195 scan
       flops and the clock gate's test enable was never timed.
     - The shift mode leaves ``scan_en`` free with the tester's 2 ns budget, as for ``scan_in``. No
       exception was needed. ``make scan-enable`` fails unless every SE pin has a setup and a hold path from
       the port at both corners.
     - Release 1.1 layout: 22,196 pins timed, worst hold +19.6 ps (fast), setup +1,645.9 ps (run
       scan-enable-1). 1.25 GHz grade: every SE pin timed, hold +16.2 ps at the fast corner (``make scan-enable``),
       and the crossings that shift mode now opens listed (crossings 19 of 19, run grades-signoff-1). Both
       grades' sign-offs time these paths in runs release-1.2 and release-1.2b, where ``make scan-enable``
       gives hold +22.3 ps and +20.0 ps.
   * - M1
     - minor
     - The clock report printed a clk setup skew of 281.1 ps beside a sink spread of 44.5 ps, with no pins
       named.
     - The pair and the cause are named in the clocking notes of the floorplan.
     - Run scan-enable-1 (the BIST clock gate's enable check, from ``u_mbist.busy`` to the gate's clock pin);
       the grade's 255.6 ps (run grades-signoff-1) and 258.3 ps on its layout with clock port buffers (run
       clock-ports-1) come from the same pair.
   * - M2
     - minor
     - A run record named this machine's build folders by absolute path.
     - Named relative to the repository.
     - ``runs/slvt-share-1.rst``
