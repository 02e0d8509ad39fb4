Hand-off views of the final layout
==================================

We built the hand-off views with ``make views`` and read them with ``make view-check`` (from commit 7c2f3ce
on) on a final layout of 114,965 standard cells and 24 macros, whose netlist has the SHA-256 7c3b8d1235e7d334.
It was built with ``make final`` from the flow of signoff-4 with later changes to the power grid's source
file, which now lists the bump centres. We did not establish the commit. ``make views`` took 3 minutes
5 seconds and ``make view-check`` 38 seconds, both on 4 threads.

What was wrong
--------------

- The corner sessions extracted the wires and wrote the SPEF but never read it back, so the timer wrote both
  timing models with no wire delay at all.
- The SDC of each mode was copied from ``1_synth.MODE.sdc``, which no rule of the Makefile writes. A clean
  build stopped there, and an old build folder handed out constraints of an earlier commit. They also called
  the sign-off's helper for the mean clock arrival, which a chip team does not have.
- The abstract obstructed M9 over the whole die, over its own VDD and VSS pins too.
- Each file started with the writer's version line, so no rebuilt copy could be held to a committed one.

The fixes are in ``flow/views.tcl``: the SPEF is read back before the models are written, each mode's SDC is
written from ``constraints/`` with its reference registers found on the extracted layout and named, M9 is
taken out of the obstructions, and a fixed stamp replaces the version line.

Before and after
----------------

The slow model of the earlier script, written on the same layout, and the model of the fixed script, each
read by ``make view-check`` against the flat run (worst port of the group, slack in ps):

.. list-table::
   :header-rows: 1

   * - Ports, check
     - Flat
     - Earlier model
     - Fixed model
   * - ``pt_out`` hold, budget slack
     - 114.5
     - -89.7
     - 117.1
   * - ``dec_data`` hold, budget slack
     - 105.8
     - -39.8
     - 108.4
   * - ``dec_data`` setup, budget slack
     - 172.4
     - 350.9
     - 168.5
   * - ``smp_data`` setup, budget slack
     - 213.2
     - 121.7
     - 215.9
   * - worst difference from flat, any port
     -
     - 410.7 (``scan_out[0]`` hold)
     - 4.07 (``pt_out[15]`` setup)

The earlier model showed hold misses at ``pt_out`` and ``dec_data`` that the layout does not have, and hid
180 ps of the decision output's setup. The check failed on it with 1,328 faults::

   worst difference -410.68 ps at slow hold scan_out[0], tolerance 5.0 ps
   FAIL view-check: 1328 faults, see build/psp_detector/checks/views/report.txt

and passed on the fixed views::

   worst difference -4.07 ps at slow setup pt_out[15], tolerance 5.0 ps
   PASS view-check

The rebuilt check held the seven committed views to those just built
(``signoff run signoff/psp_detector.toml --only rebuilt``): 7 of 7 equal. Its eighth item,
``flow/power_sources.toml``, failed, since the committed file lacks the bump centres that the layout's power
grid stage now writes. The fault entry (the fast model in place of the slow one) was caught
(``--only faults``: 1 of 1).

What was not checked
--------------------

- The GDS was only opened: one top cell ``psp_detector`` of 253.584 x 160.11 um with 12 instances of each
  macro, drawn from their LEF abstracts since the kit has no layout for them. It was not compared with the
  abstract.
- Timing through the models is checked in the functional mode only, since the models are written from it.
  The scan ports' shift-mode budgets stand in the shift SDC alone.
- The three bounded inputs (``rst_n``, ``ring_rst_n``, ``trst_n``) cannot be modelled, see ``doc/views.rst``.
