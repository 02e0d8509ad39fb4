Kit DRC beyond the sampled windows
==================================

The sign-off's DRC draws 89 of the die's 442 windows of 10 um. On the layout of run signoff-5 (flow of
commit 27dd869) we ran four more draws, one after another with three cores each, beside other work::

   signoff run signoff/psp_detector.toml --only drc --seed N --out build/signoff/drc-seedN -j 3

for N = 1 to 4, and sorted the judged markers of each draw with ``scripts/drc_markers.py``, which puts each
marker into the macro whose placed outline holds it, and fails on any marker outside every macro.

.. list-table::
   :header-rows: 1

   * - Draw
     - Time
     - Judged markers
     - In an input buffer (fakeregfile_128x64)
     - In a path-memory macro (fakeram7_256x32)
     - Outside the macros
   * - default (run signoff-5)
     - 46 min
     - 122 M4.S.2
     - 60
     - 62
     - 0
   * - seed 1
     - 38 min
     - 256 M4.S.2
     - 234
     - 22
     - 0
   * - seed 2
     - 32 min
     - 124 M4.S.2
     - 78
     - 46
     - 0
   * - seed 3
     - 35 min
     - 138 M4.S.2
     - 116
     - 22
     - 0
   * - seed 4
     - 36 min
     - 166 M4.S.2
     - 104
     - 62
     - 0

M4.S.2 is the only judged rule in every draw; the other markers lie in 15 or 16 rules that stock blocks break
too, which the sign-off does not judge. Every M4.S.2 marker lies in the gap at a macro's pin edge between a
signal pin of the kit's abstract and the end of the macro's own M4 supply rail on the same track. In the
path-memory macro's LEF the pin at (0, 33.024) to (0.024, 33.048) um faces the VDD rail that starts at
x = 0.048 um, 24 nm away, and the markers there lie 24 to 48 nm inside the outline. The input buffers have
the same 24 nm gap. No wire of ours changes that gap, and ``make macro-spacing`` holds our own wire ends
40 nm from the rails. The records of runs signoff-2 to signoff-4 put all the markers into the input buffers;
the default draw of signoff-4 had 62 of its 122 in the path-memory macros too.

``scripts/drc_markers.py`` was seen to fail once: with one marker added at (100.0, 60.0) um in a copy of the
seed 2 markers it printed that marker as OUTSIDE and exited 1. The five runs drew 89 windows each, 445 draws
in all, and windows repeat between draws, so some windows were never drawn; we did not count how many.
