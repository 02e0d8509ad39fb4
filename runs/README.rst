Runs
====

One line for each layout or synthesis run that decided something. Slack is setup at the slow
corner in func mode with 5% derates, hold at the fast corner; a dash is a figure that the run
did not produce. The record of each run is the .rst file of its name.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2, cells)
   * - floorplan-trial
     - 45115c7
     - placement (throw-away netlist)
     - -69
     - -
     - -
     - -
     - -
     - 95,541
     - 12,787
   * - synthesis-1
     - 670e3d4
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 85,354
     - 12,641
   * - placement-1
     - 45115c7
     - placement, scan stitched
     - -75.3
     - -2,727
     - -
     - 0
     - -
     - 85,354 + scan
     - 15,088
   * - placement-2
     - 99f3199
     - placement, scan stitched
     - -96.2
     - -3,020
     - -
     - -
     - -
     - -
     - -
