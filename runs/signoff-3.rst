Third whole sign-off: survivor unit regions
==========================================

We built the layout with ``make final`` on 8 threads from the files of commit d7129b6, which adds the
survivor unit regions of run placement-4 to the release flow, on the netlist of the frozen RTL. RTL to GDS
took 7.4 minutes, synthesis excluded, since its inputs had not changed. The whole sign-off then ran on it with
``make signoff RECORD=1`` from a checkout of that commit. We stopped it after 54 minutes, once the drop check
had failed, while the timing audits of the last modes were still running; it wrote no verdict and no
``runs/signoff.csv``.

Layout
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after the ECO stage
     - 124,372, 25,606 um2, 66% of the core
   * - Routed and extracted timing in the flow
     - setup and hold met, no pin over the slew limit (``ECO nothing to mend``)
   * - Router violations
     - 0
   * - Placed func WNS before the tree
     - -16.5 ps (run placement-4)

Sign-off
--------

Checks that had ended when we stopped the run::

   PASS  lock, rebuilt, size, placement, design, structure, bench (17 of 17), equiv, lvs, grid,
         coverage, crossings (16 of 16), rtl, parasitics, electrical (25 of 25), slack (84 of 84),
         corners, macros, power, gatesim (24 of 24), routing
   FAIL  ir           drop/VDD: 2.4266% (at most 2.4), 17 mV at clkbuf_macro_8 (168.102, 154.71)
   OPEN  drc          rule/M4.S.2: 122 markers, on its pending row
   N/A   frozen, antenna

The worst setup slack in the sign-off's own timing reports was +37.2 ps (func, capture and mbist at the slow
corner) and the worst hold slack +5.8 ps (fast corner), against +33.6 and +6.0 ps in run signoff-2. The
bench's twelve runs took 54 s in the bench check.

Drop
----

VSS passed. The worst VDD point lay at the top edge between input buffers 7 and 8, where the two nearest VDD
bumps of the grid shared by both rails stood 41 um and 59 um away along the die, 25 um below that point. The
layout of run signoff-2 had read 2.35% at about the same place. We did not look into which cells added the
0.08 points.

The plan puts each rail's bumps on a 50 um grid of its own, the VSS grid offset by 25 um, where the flow had
put both rails on one 50 um grid and so given each rail half the plan's bumps. Commit f2e1a9e places the
bumps as the plan has them, and run signoff-4 is the sign-off of that layout.

Not run
-------

The timing audits of the last modes, mutants and the own checks did not run on this layout.
