Release run 1.1
===============

We cloned the repository at commit b1d5d29 into an empty folder, linked ``build`` to an empty folder, and ran
``make signoff`` on 8 threads. It synthesized the frozen RTL, built the layout to the GDS, wrote the hand-off
views and ran the whole sign-off and the own checks, in 115 minutes. A CI run (``.ci/run`` on a
clean clone of the same commit, with an empty HOME) ran beside it and ended with exit status 0 in 39.9
minutes.

The synthesized netlist, the final DEF, the GDS and both SPEF files are byte-identical to those of run
signoff-6, so the layout is the same as release 1.0's, and the GDS repeats without time stamps.

Sign-off
--------

::

   PASS  lock, rebuilt (9 of 9), size, design, structure (7 of 7), placement, bench (17 of 17), coverage,
         crossings (16 of 16), equiv, lvs (7 of 7), rtl, grid, parasitics, electrical (25 of 25),
         slack (84 of 84), corners (17 of 17), macros (11 of 11), power (5 of 5), gatesim (24 of 24), drc,
         ir (2 of 2), mutants, routing (6 of 6), exceptions, constrained (33 of 33), clocks (44 of 44),
         sdc (40 of 40), goals, faults (6 of 6), record (18 of 18)
   N/A   frozen, antenna, levels
   SIGNOFF PASS psp_detector: 31 passed; not applicable: frozen, antenna, levels

- Setup +37.2 ps and hold +5.8 ps, die 40,601 um2 and 881.32 MBd, as in run signoff-6.
- Power 199.4 mW on the workload and drop VDD 1.98%, VSS 1.87%, as in runs power-ir-1 and signoff-6.
- drc judged no marker and notes the macros as black boxes taken as their LEF pins; lvs and routing pass.
- Record: 18 of 18 figures within 2% of ``runs/signoff.csv`` of run signoff-6, power_mw among them.
- Faults 6 of 6, mutants 29 of 30 with one more proved equivalent and control 20 of 20, survivor 26
  (``runs/mutant26-1.rst``).
- The bench check read 46 s with the CI run beside it, over the 40 s that the sign-off asks for (note:
  "over 40 s makes gatesim and mutants slow"); release 1.0 read 30.1 s with the same bench.

Own checks
----------

::

   slack check: 0 failed; floorplan check: 15 passed, 0 failed
   PASS scan-sim: 16 chains of 1387 to 1388 flops (22195 in all, 5 lockup latches), every element
        position by position and clock by clock as the scan description gives
   PASS four-state: smp_ready, dec_valid, ring_out_valid and tdo_en low in 4001 samples
   PASS slvt-share: SLVT is 13.05% of 114965 standard cells, limit 25%
   PASS clock-report: 12 of 12 mode and corner sessions; clk insertion 204.9 to 423.7 ps
   PASS macro-spacing: 0 wire ends closer than 40 nm to the M4 supply rails of 24 macros
   PASS view-check: worst difference -4.07 ps at slow setup pt_out[15], tolerance 5.0 ps
   PASS macro-power: 0 macros below their figure (6.45 to 6.46 and 3.30 to 3.31 mW)

Checksums
---------

::

   c7504d1d9ad5b7afe9372a5dc2b8280bce6fe92b6fe83ab5a3ea5d0066edc6e0  views/psp_detector.gds
   be0fe5555e43b326c8877ac4ce7bc12eacce676a53c39beeaa2ba6e9fa7f8bfb  final.def
   1f4677b8c6330129a8662b9a3e95145178add10a0b1bd444ea6b95442a8fcda0  views/psp_detector_slow.spef
   7c814ebc03c7fcef65fc1828401715ed0fcffd5b72257139d744c6ed91ba8a4a  views/psp_detector_fast.spef
