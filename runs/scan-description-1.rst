Scan description and the test hand-off checks
=============================================

We wrote the scan description from the final database and made ``make scan-sim`` simulate the final netlist
against it, in place of tracing the chains itself. Before, the shift check traced the netlist and compared
each chain's output with its input after the traced length, which a chain with two flops in each other's
place passes, since the chain is as long as before. The hand-off needs the flop order, so the description
lists it and the simulation now checks it flop by flop.

We ran the generator and the checks from commit b82c3f3 on two copies of the final layout in the build
folder: first the layout of run signoff-4 (commit c5fa66a), then a later layout of the same RTL whose flow
has the bumps of both rails on one shared grid. Both gave the same chain table. The figures below are from
the later one. Each command ran with ``THREADS=4``.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Time
   * - ``make scan-description``
     - 16 chains, 22,195 flops, 5 lockup latches, written to ``views/psp_detector.scan`` (22,307 lines)
     - 2 s
   * - ``make scan-sim``
     - PASS, 16 chains of 1,387 to 1,388 flops, 18,108 shift cycles, no bit and no state read wrong
     - 32 s with new cell models, 13 s without
   * - ``signoff run ... --only faults``
     - PASS, the fault ``swapped_scan_flops`` fails ``make scan-sim`` as stated
     - 55 s and 41 s
   * - ``signoff run ... --only rebuilt``
     - ``doc/scan_chains.inc`` equals the rebuilt table
     - 1 s
   * - ``bash tests/run_bench.sh 'test=tap\|test=mbist'``
     - 4 passed on the RTL: tap 1.9 s, mbist 4.3 s, both mbist_fault runs 0.4 s each
     - about 8 min, mostly the bench's build
   * - ``bash tests/unit/tap/run.sh``
     - PASS, MBIST_STATUS done 115 tck cycles after Update-DR, read 000002 after 5 polls
     - 79 s, mostly the build

The rebuilt check also compares ``flow/power_sources.toml`` with the one built by the later layout's flow,
and that item fails, because that flow places the bumps on the shared grid. It is not a test file and was
left as it is.

Shift check
-----------

For each chain, ``scan_out`` was compared bit by bit in 16,720 or 16,721 cycles after the listed length and
inversion, and every element's stored value was read by name after each of the 11 position loads and after
one pulse of each clock alone, 18,031 to 18,044 reads a chain.

::

    chain  flops latches inverted compared mismatches state bits  wrong
        0   1388       0        0    16720          0      18044      0
        4   1387       1        1    16721          0      18044      0
       15   1387       0        1    16721          0      18031      0
    PASS scan-sim: 16 chains of 1387 to 1388 flops (22195 in all, 5 lockup latches) shift their pattern
    through in 18108 cycles, and every element holds, position by position and clock by clock, what the
    scan description gives

The check took 36 s for 2,726 shift cycles in run own-checks-1 and 32 s for 18,108 here, both with new
cell models.

Failures seen
-------------

.. list-table::
   :header-rows: 1

   * - Target
     - Bad input
     - Result
   * - ``make scan-sim``
     - netlist copy with two scan flops' names swapped (``tests/faults/swap_scan_flops.py``), one in chain 4 and
       one in chain 14
     - FAIL, ``flop g_buffer[0].u_buffer.u_channel.bist_fail$_DFF_P_ listed at position 1026 holds the bits of
       position 884 (1163 if inverted)``, and its partner the same way round; every chain still shifts
   * - ``make scan-sim``
     - description copy that lists one clk flop of chain 4 on ``ring_clk``
     - FAIL, the flop at position 1000 is wrong after the clk and ring_clk pulses
   * - ``scripts/scan_shift.py prepare``
     - description copy with the last flop of chain 2 left out
     - FAIL, 22,195 scan flops in the netlist and 22,194 in the description
   * - ``scripts/scan_shift.py prepare``
     - an empty description
     - FAIL, the scan description cannot be read
   * - ``make scan-description``
     - database copy with the scan input of one flop of chain 4 disconnected
     - FAIL, chain 4 ends after 1,363 flops on a net that does not reach ``scan_out[4]``
   * - ``make scan-description``
     - a build folder with no final database
     - FAIL, naming the missing file
   * - ``signoff run ... --only rebuilt``
     - a built chain table with one extra line
     - FAIL, ``doc/scan_chains.inc`` differs from the rebuilt one
   * - ``bash tests/unit/tap/run.sh``
     - bench copy that shifts 0 into ``MBIST_CTRL``
     - FAIL, done never seen and MBIST_STATUS 000000 after 10 polls

Not checked
-----------

- The edge of each flop comes from its cell, and the lockup latches' open phase likewise. The simulation
  shifts on rising edges only, so a flop on the falling edge would not show.
- No timing mode times a change of ``scan_en``, which both test modes hold constant, nor its tree's delay
  to the 22,195 flops. The test notes ask for a whole shift period after a change.
- The capture protocol in the description and the test notes is taken from the capture mode's constraints.
  No capture pattern was simulated, and no pattern generator has read the description.
