Reference model at both signs of the frequency offset
=====================================================

The operating range gives the frequency offset as up to 0.1 degree per symbol without a sign, and the
specification said that the model holds every window seam in one quadrant there. We ran the model at both
signs, at 7 dB and without noise, with 16 windows, seed 101 and the default sizes, taps and gains, with a
scratch script that builds the seam case of ``model/gen_cases.py`` at the given offset:

.. code-block:: python

   for esn0 in (7.0, float("inf")):
       for f in (-0.1, 0.1):
           case = gen_cases.Case("seams", 16, esn0, f, 25.0, 101)
           sent, samples, sets = gen_cases.make_signal(case)
           result = psp_model.run_stream(samples, sets)
           print(esn0, f, list(result.offsets), gen_cases.describe(gen_cases.report(result, sent)))

.. list-table::
   :header-rows: 1

   * - Es/N0 (dB)
     - Offset (degrees per symbol)
     - q of windows 0 to 15
     - Seams with one quadrant, before and after alignment
     - SER
   * - 7
     - -0.1
     - 0, 3, 2, 1 repeated
     - 0 and 15 of 15
     - 0.0293
   * - 7
     - +0.1
     - all 0
     - 15 and 15 of 15
     - 0.0322
   * - no noise
     - -0.1
     - 0, 3, 2, 1 repeated
     - 0 and 15 of 15
     - 0
   * - no noise
     - +0.1
     - all 0
     - 15 and 15 of 15
     - 0

No window changed quadrant inside its body in any of the four runs. The block decodes both signs, and the
seam alignment joins every seam at -0.1 degree per symbol, so the specification now gives the offset as
either sign and limits the one-quadrant sentence to +0.1 degree per symbol. Why each window at -0.1 locks
exactly one quadrant from its predecessor was not analysed.

The same change closes other open points of the interface and test notes: the sustained input rate of
windows shorter than 421 steps, the counter snapshot cycle, the edge at which a reset ends, the write
response, ``CONTROL`` bit 1, MBIST done, trst_n and Test-Logic-Reset during a run, when a start takes effect,
counter reads during a snapshot and the MBIST macro numbering at other survivor counts. Those sentences state
the RTL's behaviour as found by bench probes that the repository does not hold. They were not run again for
this change, and no test of the repository checks them.
