Kit DRC with the macros as black boxes
======================================

Up to run drc-seeds-1 the GDS stream wrote each macro's LEF pins into the macro's cell, so the sign-off's
deck read the 24 kit macros as drawn layout. The 24 nm gaps between a signal pin and an M4 supply rail inside
the kit's own abstracts then counted as the block's M4.S.2 markers, 122 to 256 in every draw. Commit 3c38ee9
streams the two macros as empty cells under their own names, which is how a GDS for integration carries a
macro whose layout the integrator merges, and writes no time stamps. The same DEF streamed twice gave the
same bytes (sha256 c7504d1d...). The final stage was rerun on the release layout with that stream, which left
the DEF byte-identical (be0fe555...), and the checks ran on it with three cores a draw, side by side::

   signoff run signoff/psp_detector.toml --only drc [--seed N] --out build/signoff/drc-NAME -j 3
   signoff run signoff/psp_detector.toml --only lvs,routing --out build/signoff/lvs-routing -j 2

Every draw now notes the macros as black boxes::

   PASS  drc          3 of 3 items passed, 3006 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeregfile_128x64
           note: the deck ran on 89 of the die's 442 windows; --seed draws others
           note: 339215 markers lie in 16 rules that stock blocks break too, and are not judged

.. list-table::
   :header-rows: 1

   * - Draw
     - Time
     - Judged markers
     - Markers in rules that stock blocks break too
     - Before (run drc-seeds-1)
   * - default
     - 50 min
     - 0
     - 339,215 in 16 rules
     - 122 M4.S.2
   * - seed 1
     - 49 min
     - 0
     - 343,629 in 15 rules
     - 256 M4.S.2
   * - seed 2
     - 49 min
     - 0
     - 342,348 in 15 rules
     - 124 M4.S.2
   * - seed 3
     - 50 min
     - 0
     - 344,868 in 16 rules
     - 138 M4.S.2
   * - seed 4
     - 48 min
     - 0
     - 336,988 in 15 rules
     - 166 M4.S.2

No judged marker is left in any draw, so none of ours was hidden behind the macros' markers, and the drc row
is gone from ``signoff/pending``. Both the GDS and the database agree in every draw (``gds/wires`` and
``gds/cells``: 0 missing, 0 differing). LVS passed 7 of 7 items with the same black-box note (0 opens of
124,528 nets, 0 shorts, 0 of 696 ports without a label, every n-well tapped), and routing 6 of 6 (0 opens of
124,526 signal nets, 0 shorts, 0 violations).

``make macro-spacing`` stays. It now takes the macros' rails from their LEF at each instance, since the GDS
no longer holds them, and still holds our own M4 wire ends 40 nm from the rails. It passed on the new stream
(0 wire ends closer than 40 nm at 24 macros) and failed on its planted fault (1 wire end).

Not checked
-----------

The five draws of 89 windows each overlap, so some of the die's 442 windows were never drawn. The
markers of the 15 or 16 rules that stock blocks break too are not judged by the sign-off and were not read
here. Inside the macros nothing is checked, since the kit gives only their abstracts.
