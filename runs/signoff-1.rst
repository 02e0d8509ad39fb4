First whole sign-off
====================

``make signoff`` ran the sign-off command on the first routed design on 8 threads, with the
configuration of commit 3c02c0d less its crossing list. It took about an hour. While it ran, a
routed database of an earlier netlist was copied over ``build/psp_detector/final.*``, one
second after the run started, and the copy was restored from the run's own ECO database only
16 minutes later. The layout checks therefore read a layout whose netlist is older than the
RTL that the function checks read, and the figures below show where the work stands, not a
verdict. The next whole run must be made on an untouched build.

Results
-------

::

   PASS  lock, size, design, placement, coverage, bench, lvs, equiv, grid, power, rtl,
         macros, gatesim, parasitics, slack (84 of 84), corners, routing
   FAIL  structure    5 latches not listed under [[allow]]: scan_lockup_0 ... scan_lockup_4
   FAIL  crossings    1570 crossings with no [[crossing]] entry (func), 1903 (capture)
   FAIL  electrical   46 pins over the slew limit; worst scan_enable_branch_0/A 0.7257 ns (at most 0.32)
   FAIL  ir           drop/VDD: 4.8923 % (at most 2.4); drop/VSS: 6.2561 % (at most 2.4)
   FAIL  drc          rule/M4.S.2: 164 markers, first at (28.51, 135.76); stock blocks have none

Causes and what followed
------------------------

- structure and crossings: the configuration had no lists yet. Commit 3c02c0d allows the
  lockup latches and lists every crossing with its scheme. The drafts also showed a scan chain
  ending on ``u_config.u_reset_sync.meta``, the clk reset state's synchronizer on the ring
  side, whose source the stitcher's clock trace did not pass; the stitcher now also finds
  such flops by name. ``rst_n`` reaches about 13,700 synchronous resets through the test-mode
  bypass, which synthesis merges into the reset logic beyond the reach of case analysis. A
  bypass built from one kit cell was tried in the work tree and is not committed, since it
  was not verified before the session ended.
- electrical: the scan enable tree's branch buffers drive too much wire. Not yet mended.
- ir: the drop is twice the limit on both rails. The placement-stage estimate (1.7 to 1.9%)
  spread the plan's 115 mW by area, while sign-off uses the workload's power with the real
  distribution, which is densest in the survivor band. The grid needs wider or denser M7 to
  M9 straps there. Not yet mended.
- drc: 164 M4 spacing markers beside the input buffers' pin edges. Not yet mended.

Not run in this session: the scan shift simulation, the four-state check and the SLVT share
script on the final netlist (the flow reports 8.7% SLVT), and the clock report target.
