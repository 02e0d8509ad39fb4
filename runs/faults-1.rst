Planted faults of the own checks
================================

The sign-off plants each ``[[fault]]`` of ``signoff/psp_detector.toml`` in a copy of the project with its
build folder. It runs the entry's command once on a clean copy, where it must pass, and once on a copy with
the fault, where it must fail and print the entry's text. We added an entry for each of four own checks
(commit b01052b) and ran

::

   signoff run signoff/psp_detector.toml --only faults --out build/so_faults -j 4

The build folder held copies of the final netlist, database, DEF and GDS, the placed database, the
synthesized netlist and the own checks' folder of the release layout of run signoff-4. On that layout the
four checks gave the same figures as the record of signoff-4.

Results
-------

::

   PASS  faults       4 of 4 items passed, 362 s

.. list-table::
   :header-rows: 1

   * - Check
     - Fault in the copy
     - What the damaged copy printed
     - Time
   * - ``make four-state``
     - ``tests/faults/flops_without_reset.patch``: the flop models made from the kit's Liberty lose their
       asynchronous clear and preset, so the reset synchronizers' first stages and the TAP never reset
     - ``FAIL four-state: smp_ready is x``, 3,805 wrong samples (``smp_ready`` and ``dec_valid`` in all
       1,863 of theirs, ``tdo_en`` in all 79)
     - 27 s
   * - ``make slvt-share``
     - ``tests/faults/swap_to_slvt.py``: every INV, BUF, AND, OR, NAND, NOR, AO and OA cell of the final
       netlist at RVT or LVT takes the SLVT cell of its name (67,904 cells)
     - ``FAIL slvt-share: SLVT is 65.58% of 114907 standard cells``
     - 6 s
   * - ``make macro-spacing``
     - ``tests/faults/wire_end_at_rail.py``: of the 852 M4 wire ends that stand 40 nm west of a macro's
       supply rail, the lowest is stretched to 24 nm, where it would end without the trim of the finishing
       stage
     - ``FAIL macro-spacing: 1 wire ends closer than 40 nm``
     - 67 s
   * - ``make clock-report``
     - ``make cut-clock-net`` (``tests/faults/cut_clock_net.tcl``): the clk leaf net with the most register
       clock pins (``clknet_leaf_94_clk``, 64) is disconnected from its buffer's output in the final database
     - ``FAIL clock-report: 64 of 22321 clock pins are not reached from a clock port``
     - 6.0 min

Each time covers both runs of the command, clean and damaged, on a machine shared with other runs. The clock
report dominates, since it runs its 12 mode and corner sessions on each copy (2.8 and 3.2 min).

Clock report
------------

The clock fault found a hole in the report. The report traced each tree from its clock port and took
whatever sinks it reached, so a net cut inside a tree only dropped sinks from the count. We cut the same leaf
net in two ways in copies of the release database and ran the report of commit 9b48a83 on each.

.. list-table::
   :header-rows: 1

   * - Cut
     - Report of 9b48a83
     - Report of 97c7b36
   * - input of ``clkbuf_leaf_94_clk`` left open
     - PASS, with 21,553 clk sinks in place of 21,617
     - FAIL, 64 of 22,321 clock pins not reached
   * - output of ``clkbuf_leaf_94_clk`` left open
     - FAIL, 0 of 12 sessions read, each stopped at the open output
     - FAIL, 64 of 22,321 clock pins not reached

The report now takes every pin whose LEF use is CLOCK (22,321 in this layout) and fails when one of them does
not lie on a tree traced from ``clk``, ``ring_clk`` or ``tck``, and lists the first 20. A branch behind an
open output ends the trace there instead of stopping the session. On the clean copy the report passes with
22,321 of 22,321 pins reached and the same insertion, skew and slew figures as before.

Not checked
-----------

- The slew part of the clock report cannot fail on this design: no mode's SDC sets a clock-path slew limit,
  so the report only shows the slew. No slew fault was planted.
- The four-state fault damages the cell models, not the netlist, and stands for registers that their reset
  does not reach. ``ring_out_valid`` stayed low in that run, so the catch rests on ``smp_ready``,
  ``dec_valid`` and ``tdo_en``.
- The commands run the own checks with their own thread counts (3 for the simulator and the clock report),
  so for about 25 s, while the four-state and clock runs overlapped, the run used more than its 4 job slots.
- Past 3 GB the sign-off copies a built file of over 1 MB only if the run reads it or the configuration names
  it, so each entry names its file under ``needs``. A run on a full build folder (``make signoff``) was not
  made here.
- Each fault picks its target by a rule (cell families, the nearest wire end, the largest leaf net), so it
  holds for a new layout. A layout with no M4 wire end within 200 nm west of a rail would make the spacing
  fault's build fail, which the sign-off reports as a check that cannot run.
