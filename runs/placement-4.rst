Fourth placement: survivor unit regions
=======================================

We placed the netlist of the release flow twice from its scan-swapped database (``4_scan.odb`` of commit
2e5cfd8) with the place stage of the flow on 8 threads, once as it stood and once with each survivor unit in
a region of its own during global placement. The second is the place stage of commit d7129b6, and ``make
final`` at that commit gave the same placed slack. Timing is setup at the slow corner in each mode with scan
flops, 5% derates and the clock uncertainty, before the clock tree, from ``scripts/stage_slack.tcl``; hold is
at the fast corner.

.. list-table::
   :header-rows: 1

   * - Global placement
     - Func WNS (ps)
     - Func TNS (ps)
     - Shift WNS (ps)
     - Hold WNS (ps)
   * - as in the release flow (2e5cfd8)
     - -180.7
     - -2,999
     - +349.6
     - -7.2
   * - without register spreading
     - -180.7
     - -2,999
     - -
     - -
   * - survivor unit regions (d7129b6)
     - -16.5
     - -94
     - +371.5
     - -6.7

Capture and MBIST modes gave the same setup WNS as func in each run. Hold before the tree is repaired after it.

Cause
-----

In the first run the placer split survivor unit 3. Its stage-2 registers (``clean_*_s2``) stood above the
path-memory row near x = 110 um, and its stage-3 and stage-4 registers (``error_*_s3``, ``metric_s*``) in the
north-west corner near (20, 135) um, so the stage-3 path ran about 220 um and missed by 180.7 ps. The standard
deviation of that unit's register positions was 72 um in x and 55 um in y, against 40 to 47 um in x and 14
to 21 um in y for the units that the placer kept together. The placer's own estimate at its last timing-driven
iteration (iteration 211 of 329, overflow 0.18) read -20 ps; we did not look into why it differs from the
estimate after placement. Turning off the spreading of registers along
late paths gave the same placement to the last picosecond, so that was not the cause.

Change
------

The plan puts the survivor units in two rows of M/2 around a central column that holds the selector, and the
flow now draws that for global placement (``flow/unit_regions.tcl``). Each unit gets an exclusive region of
39.8 x 36.2 um with its registers, its phase update's registers and every cell whose fan-in cone ends only in
them: 5,210 to 5,269 cells and 833 to 837 um2, 58% of the region. The regions are removed after global
placement, before scan stitching, repair and detailed placement.

With the regions every unit's registers lie within a standard deviation of 11 to 12 um of their mean in x and
y. The worst unit register is now at -14.8 ps (unit 4's ``extension_energy``, stage 4).

Endpoints by group
------------------

Worst slack and number of endpoints below +30 ps of the register groups in the second run, from the slack of
every register's D pin::

   -16.5   16  u_loop.start_energy_s4                    stage 4, start copy
   -14.9    4  u_loop.u_selector.rank_s7                 stage 7
   -14.8  132  u_loop.g_unit[*].u_unit.extension_energy  stage 4
     0.7    2  u_output.pending
     6.6    1  u_loop.g_unit[*].u_unit.carry_imag_s2     stage 2
    17.7    3  u_loop.g_unit[*].u_unit.error_imag_s3     stage 3
    22.6    2  u_loop.g_unit[*].u_unit.error_real_s3     stage 3

Costs
-----

.. list-table::
   :header-rows: 1

   * - Band
     - Cells, first run (um2)
     - Cells, second run (um2)
     - Utilization, second run
   * - North (input buffers)
     - 2,361
     - 2,452
     - 46.2%
   * - Survivor band
     - 11,978
     - 11,820
     - 60.1%
   * - South (path memory)
     - 3,217
     - 3,323
     - 53.1%

The global router's track use over the survivor band rose from 36.9% to 41.7% on M4 and from 33.1% to 38.2%
on M6, since the crossbar's wires now run between fixed unit places, and the hottest 5 um tile uses 85% of
its M6 tracks (83% before). The drop estimate after placement went from 13.6 to 14.0 mV on VDD and stayed
at 13.6 mV on VSS, both at the top edge between the input buffers.

Not run
-------

Only one seed was placed for each setting. The whole sign-off of the layout that follows from this placement
is in its own record.
