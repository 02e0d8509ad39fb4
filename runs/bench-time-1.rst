Bench time in the sign-off's bench check
========================================

The bench should keep its twelve runs under 40 s together. The sign-off's bench check builds the bench
itself and times the runs. We ran ``signoff run signoff/psp_detector.toml --only lock,design,bench --out ...
-j 8`` on an otherwise idle machine, before and after the change of commit 0751096, and the bench, coverage,
mutant and gate-simulation checks once more after it, on the layout of run signoff-4.

.. list-table::
   :header-rows: 1

   * - Bench
     - Handshakes run (clk cycles)
     - Twelve runs in the bench check
     - ``tests/run_bench.sh``, 8 threads
   * - commit a524ce8 (bench of 94aa9ca)
     - 346,415
     - 40.5 s
     - -
   * - commit 0751096
     - 257,367
     - 33.7 s
     - 27.5 s, handshakes 13.2 s

In run signoff-4, on a machine that the sign-off's other checks and a CI run loaded, the bench of 94aa9ca
took 43 s.

Change
------

- The ring handshake sweeps step 5.25 clk cycles (4.5 ns) in place of 3.5 (3.0 ns), in 20 points in place of
  30 over the same window of about 85 ns. The step stays under a ring_clk period (8 ns), so a reset still
  falls in every ring_clk cycle of the apply and snapshot handshakes, at changing clk phases. The clk cycles
  between two points grow from 3.5 to 5.25; neither step put a reset in every clk cycle.
- The sweep of rst_n across the end of an MBIST run starts 75 ns before the end in place of 150 ns, in 12
  points 9.7 ns apart. In the earlier sweep every fall from 150 ns to 20 ns before the end gave the same
  aborted run that a reset in mid-run gives. The sweep of trst_n starts 60 ns before the end in place of
  100 ns, in 9 points 13.3 ns apart; those it drops gave runs that ended as done, as a run without a reset
  does.

Checks after the change
-----------------------

::

   PASS  lock, design, bench (17 of 17), coverage (3 of 3), gatesim (24 of 24)
   PASS  mutants      28 of 30 caught, one more proved equivalent; control 20 of 20

The survivors were mutants 12 and 26. Mutant 26 holds the BIST clock gate's test enable at 0; in run
signoff-4 the sign-off proved it equivalent, and here it did not. The change does not touch the test-mode
paths. A CI run of commit 0751096 (``.ci/run`` on a clean checkout) ran the same mutant check with survivor
12 alone.
