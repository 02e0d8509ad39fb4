First layout to GDS
===================

The whole layout flow, from the floorplan to the GDS, on the netlist synthesized from the RTL of commit c95cfc2
(NUM_SURVIVORS = 8, 89,190 cells), with the flow of commit 360ed35, on 8 threads, against the functional
constraints. Each stage took one to two minutes. It is the first run with the clock tree, routing, ECO and
finishing stages of ``flow/cts.tcl``, ``flow/route.tcl``, ``flow/eco.tcl`` and ``flow/finish.tcl``, and the
M5 keep-out decided in ``runs/routing-1.rst``.

.. figure:: ../doc/images/routed.png
   :width: 100%

   Routed and filled design: input buffers at the top, path memory at the bottom, the pass-through fences
   above the path-memory row.

Figures by stage
----------------

Setup is the worst slack at the slow corner and hold at the fast one, both with 5% derates. Placement and the
clock tree use estimated wires, the routed stages extracted ones. Cells count every instance but fill, the taps
and the 24 macros among them.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, TNS
     - Hold WNS
     - Global route
     - Router faults
     - Cells
     - Utilization
   * - Placement (ideal clocks)
     - -96.2 ps, -3,082 ps
     -
     - no overflow
     -
     - 108,921
     - 65.0%
   * - Clock tree and repair
     - +14.4 ps, 0
     - +5.5 ps
     -
     -
     - 110,005
     - 65.5%
   * - Routed
     - +10.0 ps, 0
     - +6.9 ps
     - 48 edges over the adjusted capacity, all with free tracks
     - 0
     - 112,599
     - 66.1%
   * - ECO
     - +10.0 ps, 0
     - +6.9 ps
     -
     - 0
     - 112,599
     - 66.1%

The routed design met setup and hold, so the ECO stage found nothing to mend and passed it through. The
lockup-latch paths that failed the first routing (``runs/routing-1.rst``) are bounded by the constraints now.
The worst setup path is stage 4 of a survivor unit (``u_loop.g_unit[0].u_unit.extension_metric[17]``). SLVT
cells are 8.7% of the cells. Hold repair added 1,869 hold buffers after the tree and 2,592 more on global routes,
where hold at the fast corner read -18.4 ps before repair. The drop estimate at placement was 1.68% on VDD and
1.90% on VSS.

Clock trees
-----------

From ``scripts/clock_report.tcl`` on the final database, at each corner with extracted wires (the four modes
give the same trees)::

   func     slow     clk      sinks  20702  insertion  353.0 to  397.4 ps  mean  367.7 ps  spread  44.4 ps
   func     slow     ring_clk sinks    623  insertion  210.2 to  221.1 ps  mean  217.4 ps  spread  10.9 ps
   func     slow     tck      sinks     80  insertion  174.2 to  178.4 ps  mean  177.6 ps  spread   4.1 ps
   func     slow     slew at the clock pins of registers and macros: worst 60.1 ps at u_loop.pd_wait\[16\]$_DFF_P_/CLK
   func     typical  slew at the clock pins of registers and macros: worst 42.8 ps at u_loop.pd_wait\[16\]$_DFF_P_/CLK
   func     fast     slew at the clock pins of registers and macros: worst 35.0 ps at u_loop.pd_wait\[16\]$_DFF_P_/CLK

The clk tree has 540 buffers and the tree builder's own skew was 18 ps. The spread of 44 ps at the slow corner
includes the macros, which hang on buffers of their own beside the register leaves. The setup skew that
``report_clock_skew`` gives for clk (288 ps) is the BIST clock gate's enable check: the gate stands near the
root, about 280 ps ahead of the registers that drive its enable. The constraints set no clock-path slew limit,
so the report checks none. The worst slew in the tree is 91 ps at the slow corner, at the input of a ring_clk
leaf buffer.

Sign-off
--------

``signoff run --only slack,clocks,electrical,routing`` ran on the routed design of the previous synthesis
(commit cf450a3), before the constraints bounded the lockup latches and before placement buffered the ports.
Setup failed only on those three lockup-latch paths (-168 ps, in func, capture and mbist), and hold passed in all
four modes at all three corners. The electrical check failed on 53 ports that met logic without a buffer
(``smp_data``, ``smp_valid``, ``smp_ready``, ``dec_data`` and three scan outputs), which ``flow/place.tcl`` now
mends with ``buffer_ports``. The clocks and routing checks did not finish within the 30 minutes that the run
was given, and no sign-off has been run on this layout yet.

Not run
-------

The DRC deck, LVS, the drop on the routed design with the workload's power, and timing of the shift, capture and
MBIST modes inside the flow (the flow repairs the functional mode alone). The GDS carries the standard cells'
layouts and, for the macros, which have no layout in the kit, their LEF outline and pins only.
