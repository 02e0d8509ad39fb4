Port slacks of the 1.25 GHz grade through the views
===================================================

We ran ``make view-check`` at commit cba4636 on copies of both final layouts of run grades-1, whose views equal
those in ``views/``. The 1.175 GHz block passed as before. The grade failed on the ring interface, whose ports
are 3.3 to 5.1 ps off the flat run, all but ``ring_in_data[9]`` (below)::

   worst difference -5.12 ps at slow setup ring_out_data[4], tolerance 5.0 ps
   FAIL view-check: 16 faults, see build/psp_detector_1250mhz/checks/views/report.txt

Each check took about a minute on 3 threads. The 16 faults are the slow setup slacks of ``ring_out_valid`` and
15 of the 16 ``ring_out_data`` bits.

Cause
-----

The SDC puts a ``BUFx4_ASAP7_75t_R`` driving cell on every input, the clocks included. In the grade, the
root buffer of the ``ring_clk`` tree was placed 98.6 um from the pin, so the driving cell sees a port net of
12.18 fF of wire with 11.2 ps of wire delay. In the flat run the timer reduces that net from the SPEF, and the
wire's resistance hides part of its capacitance from the driver. The timing model can only give the pin one
capacitance (14.36 fF, all of the net), and the driver pays for all of it. Through the model, the ring
registers are clocked 4.5 ps later. That makes ``ring_out`` setup and ``ring_in`` hold pessimistic, and
``ring_in`` setup and ``ring_out`` hold optimistic, by the same amount, which is what the report shows.

The path from ``ring_clk`` to ``ring_out_data[4]`` at the slow corner, setup:

.. list-table::
   :header-rows: 1

   * - Part of the path (ps)
     - Flat
     - Through the views
   * - Driving cell into the ``ring_clk`` net
     - 23.77
     - 28.23
   * - Transition at the ``ring_clk`` pin
     - 66.53
     - 60.41
   * - Pin to the register's clock pin (wire, root, leaf)
     - 149.12
     - in the arc
   * - Clock to output and the output path
     - 300.25
     - in the arc
   * - Pin to port, 5% late derate included
     - 449.38
     - 450.02 (table 428.59 at 60.41 ps and 5.28 fF)
   * - Slack
     - 3501.86
     - 3496.74

The derates are the same on both sides. The model's arc takes the 5% in the views session, since its tables
carry none. The table itself is accurate. With the driving cell taken off ``ring_clk`` and a fixed transition
set on the pin instead, the slack of this port through the model stays within 0.40 ps of the flat one at 0,
20, 40, 60 and 80 ps. The rest of the 5.12 ps, 0.65 ps, comes from the different transition at the pin and
from the flat wire delay, which the driver's resistance changes.

In the 1.175 GHz block the root sits at the pin:

.. list-table::
   :header-rows: 1

   * - ``ring_clk``, slow corner
     - 1.175 GHz block
     - 1.25 GHz grade
   * - Port net, routed
     - 4.0 um
     - 98.6 um
   * - Port net, wire capacitance
     - 0.49 fF
     - 12.18 fF
   * - Model pin capacitance
     - 2.68 fF
     - 14.36 fF
   * - Levels of buffers
     - 3 (root, one branch, 15 leaves)
     - 2 (root, 15 leaves)
   * - Wire delay from the pin to the root
     - 0.56 ps
     - 11.23 ps
   * - Driving cell delay, flat and through the views
     - 5.63 and 5.78 ps
     - 23.77 and 28.23 ps

The block's own worst difference has the same cause at ``clk``, whose root is 68.4 um from its pin. The
driving cell's delay there is 22.87 ps flat and 25.67 ps through the views, 2.81 of the 4.07 ps at
``pt_out[15]``. This explains the 2 to 4 ps shift of each interface that the view notes had left untraced.

We also ran the check's sessions by hand with the driving cell on the data inputs only (``all_inputs
-no_clocks``). This was a diagnosis, and the check was not changed. Every port then differs by 0.85 ps at
most in both grades, except a few ring inputs whose own port nets are long. The worst is ``ring_in_data[9]``
(52.5 um in the grade, -3.13 ps, and 59.8 um in the block, -3.77 ps, setup, slow). In the check as it
stands, that offset cancels most of the clock's share, so ``ring_in_data[9]`` is only 0.89 ps off in the
grade.

What was done
-------------

The views are written and read as they should be. A Liberty input pin cannot carry a resistive wire, so
the model matches the flat run only as far as the port net allows. The cause is in the grade's layout, and
nothing was changed: not the views, the scripts, the layout or the 5 ps tolerance. The grade's view check
stays failed, with this record as its reason. In the block, whose root is at the pin, the ``ring_out``
ports differ by 1.32 ps at most.

.. list-table::
   :header-rows: 1

   * - Grade
     - Before
     - After
   * - ``psp_detector``
     - -4.07 ps at slow setup ``pt_out[15]``, PASS
     - unchanged, PASS
   * - ``psp_detector_1250mhz``
     - -5.12 ps at slow setup ``ring_out_data[4]``, FAIL (16 faults)
     - unchanged, FAIL (16 faults)

What was not checked
--------------------

- No layout of the grade with the ``ring_clk`` root at the pin was built, so its figures with such a tree
  are not known. We did not trace why the clock tree step placed the grade's root 98.6 um from the pin.
- The path breakdown was read at the slow corner only. The fast corner's figures are those of the report
  (``ring_out`` setup -4.29 ps, ``ring_in`` hold -4.11 ps).
- The figures hold for the SDC's driving cell. A chip that drives ``ring_clk`` with a stronger or weaker cell
  will see a different share of the net hidden from its driver.
- ``make views`` and the sign-off's rebuilt check were not run, since no view or script changed.
