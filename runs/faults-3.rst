Planted faults of the slack and floorplan checks
================================================

Until commit f3e5690 the sign-off planted a fault for seven of the ten own checks. Two more entries in each
grade's configuration now plant one for the flow slack check and one for the floorplan check:

- ``slack_period_cut``: ``tests/faults/cut_period.py`` takes 100 ps off the clk period in the grade's design
  description, so that ``make slack`` times the finished layout against a faster clock than it was built for.
  The check must print ``FAIL flow_slack_setup_func_GRADE``, since no row of ``signoff/pending`` excuses it.
- ``floorplan_mirrored_buffer``: ``make mirror-macro`` (``tests/faults/mirror_macro.tcl``) mirrors input
  buffer 3 in place in the placed database, and ``make check-floorplan`` must print ``FAIL
  macro_orientation``. The check is run with ``make -o`` on the placed database, so that make does not try to
  remake it from earlier stages that the sign-off's copy lacks.

The first try of the floorplan entry failed in the fault's build (``Attempt to change the orientation of FIRM
instance``); the script now frees the macro for the turn and fixes it again. ``make check-floorplan`` now
makes its report folder, which the copy may lack.

We copied the new entries, scripts and Makefile into the checkout of run release-1.2b, whose build folder holds
the release layouts of both grades, and ran the sign-off's faults check of each grade, the two side by side
on 7 threads each::

   signoff run signoff/psp_detector.toml --only faults --out build/psp_detector/signoff_faults2 -j 7
   signoff run signoff/psp_detector_1250mhz.toml --only faults --out build/psp_detector_1250mhz/signoff_faults2 -j 7

::

   psp_detector          PASS  faults       9 of 9 items passed, 464 s
   psp_detector_1250mhz  PASS  faults       9 of 9 items passed, 459 s

.. list-table::
   :header-rows: 1

   * - Entry
     - Clean copy
     - Copy with the fault
   * - ``slack_period_cut``, 1.175 GHz block
     - slack check 0 failed (+30.5 ps func setup)
     - period 0.851 cut to 0.751 ns; func, capture and mbist setup -69.5 ps, 3 failed
   * - ``slack_period_cut``, 1.25 GHz grade
     - slack check 0 failed (+15.1 ps func setup)
     - period 0.800 cut to 0.700 ns; func, capture and mbist setup -84.9 ps, 3 failed
   * - ``floorplan_mirrored_buffer``, both grades
     - 15 passed, 0 failed
     - buffer 3 turned from R0 to MY; ``FAIL macro_orientation: pins facing west``, 14 passed, 1 failed

The other seven entries passed in both grades as in run release-1.2b. The same check in the working checkout
first failed the 1.175 GHz block's view-check entry on the clean copy, because that checkout's views were
older than its final database (``names reference registers for []``), as in run faults-2; the release
checkout's fresh views pass it. ``make macro-power`` still has no entry (``runs/faults-2.rst``).

The release run release-1.2b ran at f3e5690, before these entries, so its verdicts count seven faults.
