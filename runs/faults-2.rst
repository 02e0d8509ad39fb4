A planted fault for the macro power check
=========================================

``make macro-power`` reads the sign-off's instance power report, ``build/psp_detector/signoff/power/
instances.tsv``, and has no ``[[fault]]`` entry. We tried one: ``tests/faults/starve_macro.py`` lowered
input buffer 0's total to 2.0 mW in the report, and by hand ``make macro-power`` then printed ``FAIL
macro-power: 1 macros below their figure``. With the entry and ``needs`` naming the report, we ran the
sign-off's faults check alone in the checkout of the release layout of run signoff-5, with the report of run
power-ir-1 put in place::

   signoff run signoff/psp_detector.toml --only faults --out build/signoff/faults-7 -j 4

::

   ERROR faults       5 of 7 items passed, 486 s
           error fast_model_as_slow: the command fails without the fault: make: *** [Makefile:401: view-check] Error 1
           error macro_power_starved_buffer: the command fails without the fault: make: *** [Makefile:385: macro-power] Error 1

In the sign-off's copy of the project the report was missing (``FAIL macro-power: no instance power report``),
although ``needs`` named it. The report lies in the output folder of a sign-off run, which the copies did not
carry. The view check failed without its fault too, because that checkout's views were older than its
database (``names reference registers for []``); in runs signoff-6 and release-1.0 the same entry was caught.
We took the new entry and its script out again, so ``make macro-power`` still has only the hand test above.
