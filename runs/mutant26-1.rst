Mutant 26: the BIST clock gate's test enable held at 0
======================================================

Mutant 26 of the sign-off's default draw holds pin SE of the BIST clock gate (``u_bist_clock``, enable
``mbist_busy``, test enable ``test_mode & scan_en``) at 0. The BIST clock then stops whenever no MBIST run is
busy, also while ``test_mode`` and ``scan_en`` are high. The bench's ``resets`` run counts the BIST clock's
edges in its scan-enable phase through the project's model of the clock gate (``runs/bench-checks-1.rst``),
but the sign-off's bench and mutant checks simulate the kit's model of the cell, which counts nothing. We
looked for an effect of the mutant that the block's ports can show, and found none. This record gives the
reasoning and the runs behind it. No check was added, and the RTL and the bench are unchanged.

Sign-off runs
-------------

We ran ``signoff run signoff/psp_detector.toml --only bench,mutants --out build/NAME -j 4`` at commit 3c38ee9
and again at commit 802dc41, which adds only this record and its row in the table of runs, on a machine that
other work loaded (load average 6 to 19 of 15 cores). The second run reported::

   PASS  bench        17 of 17 items passed, 187 s
         note: the runs took 44 s in all; over 40 s makes gatesim and mutants slow
   PASS  mutants      2 of 2 items passed, 680 s
         note: survivor 26 (all): rtl/clock_gate.sv:9: u_bist_clock.test_enable stuck at 0 at pin SE of
               u_bist_clock.u_cell

.. list-table::
   :header-rows: 1

   * - Commit
     - Bench runs
     - Mutants, all (bar 26 of 30)
     - Control (bar 14 of 20)
     - Survivors
   * - 3c38ee9
     - 45 s
     - 29 of 30, 1 more proved equivalent
     - 20 of 20
     - 26
   * - 802dc41
     - 44 s
     - 29 of 30, 1 more proved equivalent
     - 20 of 20
     - 26

Both runs gave the same verdict for each of the 50 mutants: 26 of the first draw caught by a failing run and 3
by a hang, mutant 27 proved equivalent, and 16 of the control draw caught by a failing run and 4 by a hang.
Mutant 26 is listed as survived in ``mutants/mutants.csv``, and the sign-off's proof for it
(``mutants/proofs/proof26.log``, under a CPU limit of 20 s) wrote no answer in either run. In run signoff-4
the same proof had found the mutant equivalent (``runs/bench-time-1.rst``). With the kit's model of the gate,
the ``resets`` run prints::

   [84700.301 ns] no clock-gate model counted edges in scan shift, so the BIST clock's test enable is not checked here

The bench took 44 and 45 s, over its 40 s budget, under this load. Verilator's CPU time of the twelve runs
added up to 43.7 and 44.7 s. Two more runs of the bench check alone at commit 802dc41 (``--only bench``) read
43 s with ``-j 4`` and 40 s with ``-j 1``, at a load average of 10 to 15. There ``handshakes`` took 17.6 s and
``resets`` 7.8 s, against 13 to 15 s and 5.5 to 6.6 s in ``runs/bench-checks-1.rst``, where the whole bench
read 29.2 to 31.2 s. No file of the RTL, the bench, the models or the cases has changed since release 1.0,
whose bench check read 30.1 s.

Registers on the BIST clock
---------------------------

Every flop on ``bist_clk`` sits in the MBIST controller or in one of the 24 channels, and none has a reset.
The MBIST command flops that feed them (``bist_valid``, ``bist_write``, ``bist_addr``, ``bist_data``) and the
channels' ``macro_select`` run on ``clk``. While no run is busy, ``bist_valid`` is 0 and the other command
flops are constant.

.. list-table::
   :header-rows: 1

   * - Registers
     - Flops
     - Next state while no run is busy
     - Read by
   * - Channel command: ``macro_enable``, ``macro_write``, ``macro_addr``, ``macro_data``
     - 10 (buffer), 11 (path memory)
     - 0, 0, ``bist_addr`` and ``bist_data`` (constant)
     - the macro's pins, while ``macro_select`` is high
   * - Channel read pipe: ``read_pending``, ``expect_pending``, ``read_check``, ``expect_check``
     - 4
     - 0, ``macro_data``, ``read_pending``, ``expect_pending``
     - the compare
   * - Channel ``check_data``
     - 64 (buffer), 32 (path memory)
     - the macro's read data, which the datapath moves
     - the compare, masked by ``read_check``
   * - Channel ``bist_fail``, ``bist_fail_bit``
     - 7
     - the compare's result, 0 once ``read_check`` is 0
     - the controller's group stage
   * - Controller ``read_addr[0]`` to ``read_addr[5]``
     - 48
     - ``bist_addr`` (constant), shifted
     - the result capture
   * - Controller group and first-fail stages (``group_fail``, ``group_member``, ``group_bit``,
       ``first_fail``, ``first_macro``, ``first_bit``)
     - 54 and 12
     - 0, from ``bist_fail``
     - the result capture

That makes 85 flops in each input buffer's channel, 54 in each path-memory macro's and 114 in the controller,
1,782 in all.

- After a run that ends, the drain of seven cycles before ``mbist_busy`` falls has already brought every one
  of these flops to its idle value except ``check_data``. The address counter returns to 0 at the last
  operation, so ``bist_addr``, ``macro_addr`` and ``read_addr`` are 0, and the last read has left the pipes.
  With the test enable, the gate's further edges change only ``check_data``, which ``read_check`` masks.
- After a run that a reset of the clk domain cut short, and after power-up, the flops can hold values of the
  run (a read in flight, a mismatch, a first fail). With the test enable, the edges in scan shift flush them
  to the idle values above. With the mutant they keep them until the next run.

Neither state reaches a port. ``macro_select`` follows ``mbist_busy`` one clk cycle later, so the first cycle
in which a macro takes the channel's pins comes after the first BIST clock edge of a run, which loads the
command flops from the clk-side command flops. The MBIST result registers run on ``clk`` and take
``first_fail`` and ``read_addr[5]`` only when ``read_tag[5]`` is set. ``read_tag`` has a reset and is set six
cycles after a read command, and the first read of a run comes after the 256 writes of its first element. By
then every stage of the six-deep BIST clock pipeline has been reloaded by the run. Nothing else reads these
flops, and in the RTL ``scan_en`` drives nothing but the gate. So the mutant leaves every output equal in
every cycle, whatever the inputs. The same argument holds for a gate that never stops the BIST clock.

Two detectors side by side
--------------------------

To back the argument we simulated two copies of the detector on the same port stimulus, one from the RTL and
one from a copy in the build folder in which ``rtl/clock_gate.sv`` connects ``.SE(1'b0)``, with the copy's top
and gate modules renamed so that both could stand in one simulation. A harness in the build folder drove both
with random samples, ``dec_ready`` and pass-through data, and with episodes of six kinds in random order:
whole MBIST runs through the TAP, runs cut by ``rst_n`` (65 to 105 ns low, at a random point), scan-enable
phases of 5 to 304 clk cycles in test mode, alone, inside a run and across a reset, and MBIST_STATUS reads.
Two macros carried stuck-at cells (input buffer 3 row 100 bit 45, path-memory macro 18,
``g_bank[2].g_macro[0]``, row 17 bit 9). The harness compared every output at every falling edge of ``clk``
(``tdo`` while ``tdo_en`` is high), and also sampled 18 BIST clock registers of the controller and of two
channels. It used the project's clock-gate model with its counts off, which has the kit's function. Two more
copies tie the gate's pins otherwise. One never stops the BIST clock, and one never runs it, which shows that
the harness sees a difference where an output changes.

.. list-table::
   :header-rows: 1

   * - Copy beside the RTL
     - Seeds, episodes
     - clk cycles
     - BIST clock edges (RTL, copy)
     - Cycles with the sampled BIST state different
     - Cycles with an output different
   * - ``.SE(1'b0)`` (mutant 26)
     - 1 to 8, 40 each
     - 1,389,525
     - 810,875 and 773,422
     - 109,733
     - 0
   * - ``.SE(1'b1)`` (BIST clock never stopped)
     - 1 and 2, 40 each
     - 352,534
     - 208,523 and 352,535
     - 13,401
     - 0
   * - ``.ENA(1'b0)``, ``.SE(1'b0)`` (BIST clock never runs)
     - 1, 40
     - 157,640
     - 88,970 and 0
     - 104,694
     - 5,748

The 370 MBIST_STATUS reads of the mutant's runs were equal in both copies: 306 read the first fail
(macro 18, row 17, bit 9), 63 an aborted run and one the idle status. Each seed printed, for mutant 26::

   cycles with a port different 0
   PORTS EQUAL

and the copy whose BIST clock never runs, at the end of its first run (3.97 us, printed in ps)::

   PORTS DIFFER at 3970000
   cycles with a port different 5748

What stays open
---------------

- Mutant 26 stays a survivor of the sign-off's mutant check whenever its proof gives no answer in time. The
  draw still meets both bars with it (29 of 30 against 26, 20 of 20 against 14).
- The harness and the mutated copies were run from the build folder and are not part of the repository. The
  runs do not prove the equality, which rests on the reasoning above.
- On the netlists the gate's test enable matters, since the channels' and the controller's flops are scan
  flops on the BIST clock. The scan shift check of the final netlist (``make scan-sim``) covers it there. It
  was not run for this record.
- The bench time of the sign-off's bench check was read here only under a load average of 10 to 19, at 40 to
  45 s. We did not read it on a quiet machine.
