Release run 1.0
===============

We cloned the repository at commit 4321cd2 into an empty folder, linked ``build`` to an empty folder, and ran
``make signoff`` on 8 threads. It synthesized the frozen RTL, built the layout to the GDS, wrote the hand-off
views and ran the whole sign-off and the own checks, in 113 minutes. A CI run (``.ci/run`` on a clean
clone of commit 5fb5874, whose files differ from the release only in run records, with an empty HOME) ran
beside it and ended with exit status 0 in 30.2 minutes.

The synthesized netlist and the final DEF are byte-identical to those of run signoff-5, so the layout is the
same; the GDS differs only in the time stamps that it records.

Sign-off
--------

::

   PASS  lock, rebuilt (9 of 9), size, placement, design, structure, bench (17 of 17), coverage, equiv,
         crossings (16 of 16), grid, rtl, lvs, macros, gatesim (24 of 24), parasitics, electrical (25 of 25),
         slack (84 of 84), corners, routing, mutants, exceptions, constrained, clocks, sdc, goals,
         faults (6 of 6), record (17 of 17)
   OPEN  power        run error power.macro_mw: fakeregfile_128x64 must be a macro of the layout, with a
                      power above zero
   OPEN  ir           the same error
   OPEN  drc          rule/M4.S.2: 122 markers, on its pending row
   N/A   frozen, antenna, levels
   SIGNOFF OPEN psp_detector (not signed off): 28 passed; open: power, ir, drc; not applicable: frozen,
         antenna, levels

- Setup +37.2 ps and hold +5.8 ps, as in run signoff-5.
- The record check holds the main figures to ``runs/signoff.csv`` of run signoff-5: 17 of 17 pass, every figure equal to the recorded one.
- Rebuilt: the seven views of ``views/``, the chain table of the test notes and the bump sources equal the
  ones just built.
- Faults: 6 of 6 planted faults caught, run release-1.0.
- Bench 30.1 s together (``rtl_simulation_s``), beside the CI run.
- Mutants 29 of 30 caught, one more proved equivalent, control 20 of 20.
- power and ir stop on the locked macro power, and drc finds the M4.S.2 markers inside the macros'
  abstracts, all three on their pending rows.

Own checks
----------

::

   PASS slack and floorplan check (15 passed, 0 failed)
   PASS scan-sim: 16 chains of 1387 to 1388 flops (22195 in all, 5 lockup latches), every element
        position by position and clock by clock as the scan description gives
   PASS four-state: smp_ready, dec_valid, ring_out_valid and tdo_en low in 4001 samples
   PASS slvt-share: SLVT is 13.05% of 114965 standard cells, limit 25%
   PASS clock-report: 12 of 12 mode and corner sessions; clk insertion 204.9 to 423.7 ps
   PASS macro-spacing: 0 wire ends closer than 40 nm to the M4 supply rails of 24 macros
   PASS view-check: worst difference -4.07 ps at slow setup pt_out[15], tolerance 5.0 ps
   PASS macro-power: 0 macros below their figure
   PASS ir-drop: VDD 2.16% against 2.4% (199.4 mW)
   PASS ir-drop: VSS 2.02% against 2.4%

Checksums
---------

::

   40f72372554d072392241b9e24944d596dea7e3941b2bb2009f218eb1d43e5fe  views/psp_detector.gds
   be0fe5555e43b326c8877ac4ce7bc12eacce676a53c39beeaa2ba6e9fa7f8bfb  final.def
   1f4677b8c6330129a8662b9a3e95145178add10a0b1bd444ea6b95442a8fcda0  views/psp_detector_slow.spef
   7c814ebc03c7fcef65fc1828401715ed0fcffd5b72257139d744c6ed91ba8a4a  views/psp_detector_fast.spef

The DEF and the SPEF files equal those of run signoff-5. The GDS differs from that build's in 1,860 bytes,
the time stamps of its cells.
