Bench time on a quiet machine
=============================

The sign-off's bench check read 47 s in run signoff-6 and 46 s in run release-1.1, with two DRC draws or the
CI run beside the whole sign-off, where its other checks also run side by side. Release 1.0 had read 30.1 s
with the same bench. After the release run, with the machine idle (load average 0.0), we ran the bench check
alone on one core at commit d7a6f29, whose RTL, bench, models and cases are those of release 1.1::

   signoff run signoff/psp_detector.toml --only bench --out build/signoff/bench-quiet -j 1

It passed 17 of 17 items with no note on the time, and gave ``rtl_simulation_s`` = 28.3 s.

.. list-table::
   :header-rows: 1

   * - Run
     - Beside it
     - Twelve runs
     - ``handshakes``
     - ``resets``
   * - signoff-6
     - the sign-off's other checks, two DRC draws
     - 47 s
     - 21.8 s
     - 9.0 s
   * - release-1.1
     - the sign-off's other checks, the CI run
     - 46 s
     - -
     - -
   * - bench-time-2
     - nothing
     - 28.3 s
     - 13.0 s
     - 5.2 s

The bench itself stays under 40 s. The simulator's time grows by about 60% when the machine is loaded, so a
whole run that shares the machine reads over 40 s. We did not find why release 1.0, also beside a CI run,
read 30.1 s. The release-1.1 figures of the two longest runs were not read.
