Slack check with propagated clocks and extracted wires
======================================================

``make slack``, run by ``make ci`` and among the own checks of ``make signoff``, timed the last stage
database (9_finish) of each grade in every mode. Its script read the mode's SDC without setting
``clock_tree_built``, so ``constraints/environment.sdc`` left every clock ideal, with zero latency at every
register, and on the routed database it estimated the wires from the global routes. The flow's own stages
after the clock tree set the variable by hand before each read. The released layouts' clk sinks spread over
44.5 ps against a hold uncertainty of 8 ps, so a change that skews one launch and capture pair by 20 to
40 ps would have passed the check and shown only at the next whole sign-off.

Fix
---

- ``flow/settings.tcl`` reads every mode SDC through ``read_mode_sdc``, which sets ``clock_tree_built`` from
  the database. The trees are taken as built once no clock port's net (``clk``, ``ring_clk``, ``tck``) reaches
  a register, clock gate or macro directly, and trees built for some ports only stop the script. The
  floorplan, placement, clock tree, route, ECO and view stages, the clock report, the scan enable report and
  the slack check all call it, so no script sets the variable itself.
- ``time_wires`` in the same file extracts a routed database (``extract_parasitics -for_timing``, as the ECO
  stage does) and estimates any other from its placement. The slack check uses it.
- ``make slack`` times ``final.odb``, the finished layout that the sign-off reads as DEF, and its log says
  how clocks and wires were timed; a log without those lines fails the check.
- The sign-off configuration of each grade plants a fault that only propagated clocks can show:
  ``make delay-clock-pin`` (``tests/faults/delay_clock_pin.tcl``) puts one HB4xp67 delay cell between the
  leaf clock net and the clock pin of the capture flop of the clk register pair with the least hold slack.

Each grade's flow was rebuilt from synthesis with the new scripts (commit 4f69ec2, views at fe5a088): the
GDS, DEF and both SPEF files of both grades equal release 1.2's (c7504d1d..., be0fe555..., 1f4677b8...,
7c814ebc...; 0da1fbf7..., 6c15d8e0..., 12cee750..., 4409d2a4...).

Results
-------

Worst setup at the slow corner and hold at the fast corner, in ps. Before is run ci-5 (9_finish, ideal
clocks, global-route estimates); after is this run on the same layouts (final, propagated clocks,
extracted wires); the sign-off's figures of run release-1.2b are given for comparison.

.. list-table::
   :header-rows: 1

   * - Grade
     - Mode
     - Before
     - After
     - Sign-off
   * - 1.175 GHz
     - func, capture, mbist
     - +30.5 / +6.2
     - +29.4 / +6.0
     - +37.2 / +5.8 (worst of the four modes)
   * - 1.175 GHz
     - shift
     - -
     - +364.4 / +6.0
     -
   * - 1.25 GHz
     - func, capture, mbist
     - +15.1 / +7.3
     - +21.7 / +0.9
     - +30.7 / +2.6 (worst of the four modes)
   * - 1.25 GHz
     - shift
     - -
     - +319.4 / +0.9
     -

No mode has negative slack, so ``signoff/pending`` gains no row. The grade's worst hold is now the SI pin of
``u_path_memory.g_bank[0].g_macro[0].u_ram.u_channel.macro_data`` at +0.94 ps, a path that ideal clocks
hid. The four modes of one grade give one worst path, since case analysis changes the setup paths of shift
mode only. Each run of the check took under a minute for the four modes.

On the planted fault:

.. list-table::
   :header-rows: 1

   * - Grade
     - Capture pin delayed
     - Pair's hold before
     - Old check, hold
     - New check, hold
   * - 1.175 GHz
     - ``u_loop.start_error_real_s3[13]`` (from ``start_error_imag_s3[16]``)
     - +6.0
     - +6.2, pass
     - -63.1, FAIL in all four modes
   * - 1.25 GHz
     - ``u_mbist.busy`` (from ``u_clk_reset.delay[1]``)
     - +6.7
     - +7.3, pass
     - -61.1, FAIL in all four modes

The old check was the script of commit e3902b3, run on a copy of each damaged database.

Reason of the rst_n bound
-------------------------

The functional and MBIST constraints said that ``rst_n`` reached the synchronous resets of the clk domain
through a bypass that synthesis merges. The bypass is one AO22 kit cell (``u_bypass`` in the reset
synchronizer), and with ``test_mode`` held at 0 the timer on the released block's final database found three
endpoints from ``rst_n`` in both modes: the asynchronous clears of ``u_clk_reset.sync[0]`` and ``sync[1]``
(slack +845.7 ps against the 851 ps bound), and pin A2 of ``u_bypass``, where case analysis stops the path.
The constraints and the views now give that reason; the bound is unchanged.
