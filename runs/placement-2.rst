Second placement: long paths of the survivor units
==================================================

We placed the RTL of commit 99f3199 with ``make place`` and measured it with ``make slack``, both on 4
threads, in a build folder of our own. Timing is setup at the slow corner in func mode with scan flops,
5% derates and 25 ps uncertainty, before clock tree and timing repair. This run measured only. No RTL
change was made, so the table has one row.

.. list-table::
   :header-rows: 1

   * - RTL
     - WNS (ps)
     - TNS (ps)
     - Failing clk endpoints
   * - 99f3199
     - -96.2
     - -3,020
     - 224

Endpoints by group
------------------

Worst slack and number of endpoints of each register group, from ``report_checks -format end`` on every
clk endpoint::

   -96.2    8  g_unit[*].u_unit.carry_real_s2       stage 2
   -76.0  248  g_unit[*].u_unit.clean_imag_s2       stage 2
   -69.5    8  g_unit[*].u_unit.carry_imag_s2       stage 2
   -42.0  310  g_unit[*].u_unit.error_imag_s3       stage 3
   -34.2  259  g_unit[*].u_unit.clean_real_s2       stage 2
   -33.1  520  g_unit[*].u_unit.extension_metric    stage 4
   -30.3  311  g_unit[*].u_unit.error_real_s3       stage 3
   -10.2  228  g_phase[*].u_phase.frequency_s10     stage 10
     3.1    6  u_output.queue_count                 from dec_ready
     4.4  185  u_selector.rank_s7                   stage 7
    83.3 1070  g_unit[*].u_unit.isi_s1              stage 1
   134.8 1249  g_unit[*].u_unit.rotated_s1          stage 1

In this run, the reset fan-out and the sample bus are not within 40 ps of the worst path.

Causes
------

The window-start multiplexer at the front of stage 2 costs about 230 ps before the first adder. On the
worst path, ``start_rows_s1`` drives all eight units through a 72 ps buffer and then the multiplexer. On
the ``clean_imag_s2`` path, each unit's ``first_s1`` drives 304 selects through four buffers (228 ps).
After that come four levels of full adders and the carry of the low seven bits::

   97.13 ^ u_loop.start_rows_s1[5]$_DFF_P_/QN
  168.73 ^ rebuffer2287/Y (BUFx2_ASAP7_75t_L)
  232.98 v _140291_/Y (OAI22x1_ASAP7_75t_R)
  ...      four FAx1 levels
  893.91 ^ u_loop.g_unit[2].u_unit.carry_real_s2$_DFF_P_/D      slack -96.22

In stages 3, 4 and 10, synthesis builds the adders as ripple chains of FAx1 carries. Stage 3 has nine in a
row on its 12-bit sum, stage 4 has four more after the squares, and stage 10 has the 17-bit frequency
sum. Each link costs 40 to 50 ps.

Proposed fix, not made
----------------------

- Score a window's first step in the loop's own copy of stages 2 to 4, which starts from
  ``start_rows_s1``. At stage 5 (transport), the loop takes those scores in place of the units' scores:
  survivor 0 gets the start metrics and every other survivor gets 4095, and all survivors take the start
  phase-detector outputs. This removes the multiplexer, its 2,432 selects and the broadcast from stage 2.
  We estimate stage 2 at about +50 ps.
- Write the 12-bit sum of stage 3 and the 17-bit frequency sum of stage 10 as parallel-prefix adders.
- Move the metric saturation of stage 4 into stage 5, next to the start selection.

Not run
-------

We ran no RTL change, so we ran no bench, unit bench, equivalence, clock tree or routing for a change.
The unit bench of the survivor loop passed 10 of 10 runs on the unchanged RTL.
