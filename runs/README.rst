Runs
====

One line for each layout or synthesis run that decided something. Slack is setup at the slow
corner in func mode with 5% derates, hold at the fast corner; a dash is a figure that the run
did not produce. Flow figures marked ideal clocks come from the slack check before run
flow-slack-1, which timed the last stage database with ideal clocks and wires estimated from the
global routes. The record of each run is the .rst file of its name.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2, cells)
   * - floorplan-trial
     - 45115c7
     - placement (throw-away netlist)
     - -69
     - -
     - -
     - -
     - -
     - 95,541
     - 12,787
   * - synthesis-1
     - 670e3d4
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 85,354
     - 12,641
   * - placement-1
     - 45115c7
     - placement, scan stitched
     - -75.3
     - -2,727
     - -
     - 0
     - -
     - 85,354 + scan
     - 15,088
   * - placement-2
     - 99f3199
     - placement, scan stitched
     - -96.2
     - -3,020
     - -
     - -
     - -
     - -
     - -
   * - placement-3
     - 56fa8e7 (flow 1145b69)
     - placement, scan stitched
     - -39.7
     - -480
     - -7.4
     - -
     - -
     - 100,200
     - 14,843
   * - layout-1
     - c95cfc2 (flow 360ed35)
     - routed, extracted, GDS
     - +10.0
     - 0
     - +6.9
     - 0
     - 0
     - 112,599
     - -
   * - signoff-1
     - 3c02c0d (layout of an earlier netlist, see its record)
     - whole sign-off
     - slack passed
     - -
     - slack passed
     - -
     - 164 (M4.S.2)
     - -
     - -
   * - own-checks-1
     - 9fb2103 (the final layout then in the build folder, see its record)
     - scan shift, four-state reset, SLVT share, clock report
     - -
     - -
     - -
     - -
     - -
     - 103,740
     - -
   * - layout-2
     - 1145b69 (flow f3e99ab)
     - routed, extracted, GDS, whole sign-off
     - met
     - 0
     - met
     - 0
     - 158 (M4.S.2)
     - 113,222
     - 24,233
   * - signoff-2
     - db08ac3
     - routed, extracted, GDS, whole sign-off (release layout)
     - +33.6
     - 0
     - +6.0
     - 0
     - 112 (M4.S.2, inside the input buffers' abstract)
     - 123,173
     - 25,455
   * - placement-4
     - d7129b6 (netlist of db08ac3)
     - placement, scan stitched
     - -16.5
     - -94
     - -6.7
     - -
     - -
     - 100,331
     - 14,843
   * - signoff-3
     - d7129b6
     - routed, extracted, GDS, sign-off stopped after the drop check
     - +37.2
     - 0
     - +5.8
     - 0
     - 122 (M4.S.2, inside the input buffers' abstract)
     - 124,372
     - 25,606
   * - signoff-4
     - c5fa66a
     - routed, extracted, GDS, whole sign-off (release layout)
     - +15.5
     - 0
     - +7.3
     - 0
     - 122 (M4.S.2, inside both macros' abstracts, see drc-seeds-1)
     - 124,314
     - 25,515
   * - scan-description-1
     - b82c3f3 (layouts of signoff-4 and a later flow of the same RTL, see its record)
     - scan description, shift check against it, TAP and BIST runs
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - faults-1
     - b01052b (release layout of signoff-4)
     - planted faults of the own checks: four-state, SLVT share, clock report, macro spacing
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - signoff-5
     - 27dd869 (flow), c063c95 (sign-off)
     - routed, extracted, GDS, whole sign-off on one shared bump array
     - +37.2
     - 0
     - +5.8
     - 0
     - 122 (M4.S.2, inside both macros' abstracts)
     - 114,965 standard cells
     - 25,606
   * - drc-seeds-1
     - 27dd869 (layout of signoff-5)
     - kit DRC on four more draws of windows
     - -
     - -
     - -
     - -
     - 256, 124, 138, 166 (M4.S.2, inside both macros' abstracts)
     - -
     - -
   * - mbist-timeout-1
     - 10fc43c (bench), RTL copy with an MBIST run that never ends
     - bench only: MBIST runs fail on their time-outs
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - bench-checks-1
     - 10fc43c
     - bench, mutants, coverage, gate simulation (layout of signoff-4)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - release-1.0
     - 4321cd2 (clean clone)
     - synthesis to GDS, views, whole sign-off with the own checks and planted faults
     - +37.2
     - 0
     - +5.8
     - 0
     - 122 (M4.S.2, inside both macros' abstracts)
     - 114,965 standard cells
     - 25,606
   * - power-ir-1
     - 3c38ee9 (sign-off), layout of release-1.0
     - sign-off power and ir under the renewed limits: 199.4 mW, drop VDD 1.98%, VSS 1.87%
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - slvt-share-1
     - c5fa66a and 27dd869 (layouts of signoff-4 and signoff-5), reruns with the flow of 27dd869
     - SLVT count after each stage, clock tree and routing repair rerun on both databases and on mixes
     - -
     - -
     - -
     - -
     - -
     - 114,907 and 114,965 standard cells
     - -
   * - mutant26-1
     - 3c38ee9 and 802dc41, RTL copies with the BIST clock gate's pins tied
     - bench, mutants: mutant 26 shows at no port, 29 of 30 and 20 of 20 caught
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - drc-seeds-2
     - 3c38ee9 (GDS with the macros as black boxes), layout of release-1.0
     - kit DRC on the default draw and seeds 1 to 4, LVS, routing
     - -
     - -
     - -
     - -
     - 0 judged in every draw
     - -
     - -
   * - signoff-6
     - 542791b (flow and sign-off)
     - final stage rerun (GDS with the macros as black boxes), whole sign-off: SIGNOFF PASS
     - +37.2
     - 0
     - +5.8
     - 0
     - 0 judged
     - 114,965 standard cells
     - 25,606
   * - faults-2
     - b1d5d29 with a trial fault entry, layout of release-1.0
     - sign-off faults alone: the trial macro power fault could not run (report missing in the copy)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - release-1.1
     - b1d5d29 (clean clone)
     - synthesis to GDS, views, whole sign-off with the own checks and planted faults: SIGNOFF PASS
     - +37.2
     - 0
     - +5.8
     - 0
     - 0 judged
     - 114,965 standard cells
     - 25,606
   * - bench-time-2
     - d7a6f29 (bench of release 1.1)
     - sign-off bench check alone on an idle machine: 28.3 s
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - scan-enable-1
     - 08f1f4f (layout of release-1.1)
     - sign-off timing group alone, with scan_en timed in shift mode: 8 of 8 checks passed
     - +37.2
     - -
     - +5.8
     - -
     - -
     - -
     - -
   * - views-2
     - cba4636 (layouts of grades-1)
     - view check of both grades: the 1.25 GHz grade fails by 5.12 ps on ``ring_out`` (its ``ring_clk`` root lies 98.6 um from the pin), the block passes at 4.07 ps
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - grades-1
     - b2b6744 (both grades)
     - 1.175 GHz block rebuilt to views, byte-identical to release 1.1; 1.25 GHz grade synthesis to views at 800 ps
     - +9.9 (flow, 800 ps)
     - 0
     - 0
     - 0
     - 0 router
     - 115,066 standard cells
     - 25,518
   * - ci-2
     - cba4636 (clean clone)
     - ``.ci/run`` with both grades side by side: exit 0 in 40.9 minutes
     - +30.5 and +4.8 (flow check, ideal clocks)
     - -
     - +6.2 and +9.2 (flow check, ideal clocks)
     - -
     - -
     - -
     - -
   * - grades-signoff-1
     - cba4636 (clean clone, both grades)
     - whole sign-off of the 1.25 GHz grade: 29 passed, faults 6 of 7 (the view check's fault, pending); own checks but the view check pass
     - +17.5 (800 ps)
     - 0
     - +6.8
     - 0
     - 0 judged
     - 115,066 standard cells
     - 17,661 (sign-off cell area)
   * - clock-ports-1
     - 0895245 (both grades)
     - 1.25 GHz grade to views with a buffer at each clock pin; view check passes (-2.55 ps); 1.175 GHz block rebuilt byte-identical to release 1.1
     - +15.1 (flow check, ideal clocks, 800 ps)
     - 0
     - +7.3 (flow check, ideal clocks)
     - 0
     - 0 router
     - 115,189 standard cells
     - 25,550
   * - ci-3
     - b8a0dbb (clean clone)
     - ``.ci/run`` with both grades side by side: exit 0 in 46.0 minutes, beside a whole sign-off
     - +30.5 and +15.1 (flow check, ideal clocks)
     - -
     - +6.2 and +7.3 (flow check, ideal clocks)
     - -
     - -
     - -
     - -
   * - release-1.2
     - 2ad7508 (clean clone, both grades); grade's fault entry mended in 032e2cd
     - ``make signoff RECORD=1``: 1.175 GHz block SIGNOFF PASS (30 passed); grade 29 passed, faults 6 of 7 (the entry's file list); at 032e2cd in the same clone the grade SIGNOFF PASS (30 passed); every own check of both passes
     - +37.2 and +30.7
     - 0
     - +5.8 and +2.6
     - 0
     - 0 judged
     - 114,965 and 115,189 standard cells
     - 17,748 and 17,693 (sign-off cell area)
   * - ci-4
     - f3e5690 (clean clone)
     - ``.ci/run`` with both grades side by side: exit 0 in 43.2 minutes, beside a whole sign-off
     - +30.5 and +15.1 (flow check, ideal clocks)
     - -
     - +6.2 and +7.3 (flow check, ideal clocks)
     - -
     - -
     - -
     - -
   * - release-1.2b
     - f3e5690 (clean clone, both grades)
     - ``make signoff RECORD=1``: SIGNOFF PASS for both grades (30 passed each, faults 7 of 7 each), every own check of both passes, 248 minutes; release 1.2 cut
     - +37.2 and +30.7
     - 0
     - +5.8 and +2.6
     - 0
     - 0 judged
     - 114,965 and 115,189 standard cells
     - 17,748 and 17,693 (sign-off cell area)
   * - faults-3
     - 6787e49 (the release layouts)
     - sign-off faults alone: 9 of 9 in both grades, with the new slack and floorplan entries
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - ci-5
     - 3ea06cd (clean clone)
     - ``.ci/run`` with both grades side by side: exit 0 in 33.2 minutes, alone
     - +30.5 and +15.1 (flow check, ideal clocks)
     - -
     - +6.2 and +7.3 (flow check, ideal clocks)
     - -
     - -
     - -
     - -
   * - model-offset-sign-1
     - e3902b3 (reference model, scratch script)
     - reference model at -0.1 and +0.1 degree per symbol, 7 dB and no noise: every seam joined after alignment at both signs, one quadrant per window at -0.1
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - flow-slack-1
     - 4f69ec2 and fe5a088 (flow rebuilt from synthesis, layouts equal to release 1.2's)
     - slack check on the final database with propagated clocks and extracted wires, all four modes; a delay cell planted ahead of a capture clock pin fails it on hold (-63.1 and -61.1)
     - +29.4 and +21.7 (flow check)
     - -
     - +6.0 and +0.9 (flow check)
     - -
     - -
     - -
     - -
   * - ci-6
     - 94c8d58 (clean clone)
     - ``.ci/run`` with both grades side by side: exit 0 in 31.6 minutes, beside a whole sign-off; slack check on propagated clocks and extracted wires
     - +29.4 and +21.7 (flow check)
     - -
     - +6.0 and +0.9 (flow check)
     - -
     - -
     - -
     - -
   * - release-1.2c
     - fe5a088 (clean clone, both grades)
     - ``make signoff RECORD=1``: SIGNOFF PASS for both grades (30 passed each, faults 10 of 10 each, mutants 30 of 30 with 26 proved equivalent), every own check of both passes, 198 minutes; layouts equal release 1.2's; release 1.2 cut again
     - +37.2 and +30.7
     - 0
     - +5.8 and +2.6
     - 0
     - 0 judged
     - 114,965 and 115,189 standard cells
     - 17,748 and 17,693 (sign-off cell area)
