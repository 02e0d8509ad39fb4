MBIST run that never ends
=========================

The bench bounds every wait for the end of an MBIST run, so that a run that never ends fails with a message
instead of reaching the watchdog (1,000 us) or hanging. We had not seen these bounds fail, so we ran the bench
on a copy of the RTL in which the March C- sequencer never sees its last operation:

.. code-block:: text

   rtl/mbist_controller.sv:  assign last_operation = 1'b0;

A run then issues operations for ever and holds ``busy``, so the datapath stays in reset and MBIST_STATUS
reads busy. The copy held the RTL of commit 10fc43c with that one line changed, and was built with that
commit's bench and models by ``tests/run_bench.sh`` in Verilator and run with the plusargs of ``design.json``.

Results
-------

Every MBIST run that is meant to end failed on its first bound, and no run reached the watchdog. The run
with only resets in it, ``reset_min``, passed, since ``rst_n`` ends its one run in mid-run.

.. list-table::
   :header-rows: 1

   * - Run
     - First message, simulated time
     - Verdict
   * - ``mbist``
     - ``smp_ready does not come back after MBIST`` (20,000 clk cycles), 17.8 us
     - BENCH FAIL at 134 us
   * - ``mbist_fault``, both entries
     - ``MBIST stays busy (MBIST_STATUS 000001)`` (40 polls of MBIST_STATUS), 32.1 us
     - BENCH FAIL at 32.1 us
   * - ``handshakes``
     - ``smp_ready stays low after the reference MBIST run`` (6,000 clk cycles), 91.3 us
     - BENCH FAIL at 154 us
   * - ``reset_min``
     - none
     - BENCH PASS

The same ``mbist_fault`` runs also showed the macro counts of ``runs/bench-checks-1.rst`` failing on a run that
does not end::

   ERROR at 32060.977 ns: MBIST       stays busy (MBIST_STATUS 000001)
   ERROR at 32060.977 ns: macro 0 made 9216 reads and 9344 writes in a run with the detector never started, March C- over 128 rows gives 640 and 640

The bench stops after five errors, so in ``handshakes`` the bound on a run that ``trst_n`` met was not reached.
We raised the error limit to 60 in a second copy of the bench, alone, and ran ``handshakes`` again on the same
RTL. Every start and end that ``trst_n`` met then failed on that bound too, 17 times in all::

   ERROR at 174679.601 ns: the MBIST run does not end after the start met trst_n
   ERROR at 307599.844 ns: the MBIST run does not end after the end met trst_n

The copies, their builds and logs stayed in ``build/mbist_timeout``. Nothing in the repository changed for this
run.
