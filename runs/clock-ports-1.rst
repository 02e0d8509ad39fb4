Clock port buffers in the 1.25 GHz grade
========================================

Run views-2 found the grade's view check 0.12 ps over its 5 ps tolerance. The tree builder had put the
``ring_clk`` root buffer 98.6 um from its pin, and a timing model gives a pin one capacitance for its whole
port net, so through the model the chip's driver pays for wire that its resistance partly hides in flat
timing. The fix is at that cause: a short port net.

What changed
------------

Commit 0895245 adds a step to the tree stage (``flow/cts.tcl``). With ``CLOCK_PORT_BUFFERS`` set, right
after the tree is built, it puts a BUFx24 at the pin of each of ``clk``, ``ring_clk`` and ``tck`` and lets it
drive the builder's root; the detailed placement that follows legalises it. The Makefile sets it for
``psp_detector_1250mhz`` only. The released 1.175 GHz layout is frozen, so its flow leaves the step out.

Both grades were built in the working checkout at commit 0895245, side by side, the block on 8 threads and
the grade on 7. Each flow ran from the floorplan, since the grade's stage command changed and the block's
tree script changed; the grade's flow took 10 minutes from the floorplan to the GDS.

The 1.175 GHz block
-------------------

Its final GDS and DEF are byte-identical to release 1.1's::

   c7504d1d9ad5...  final.gds
   be0fe5555e43...  final.def

The 1.25 GHz grade
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run grades-1
     - This run
   * - Placed WNS before the tree (slow, func)
     - -44.0 ps
     - -44.0 ps (placement unchanged)
   * - After the tree, before repair: setup, hold
     - -
     - -62.8 ps, -56.5 ps
   * - Global routes, before repair: setup, hold
     - -
     - -74.7 ps, -18.5 ps
   * - Router violations; antenna violations
     - 0; 0
     - 0; 0
   * - Finished layout, ``make slack`` func (ideal clocks): setup, hold
     - +4.8 ps, +6.8 ps
     - +15.1 ps, +7.3 ps
   * - Standard cells; SLVT share
     - 115,066; 8.06%
     - 115,189; 8.03%
   * - Cell area (flow report)
     - 25,518 um2
     - 25,550 um2
   * - ``make view-check``, worst difference
     - -5.12 ps at ``ring_out_data[4]``, FAIL
     - -2.55 ps at ``ring_in_data[9]`` (fast setup), PASS
   * - Final netlist against the RTL
     - EQUIVALENT
     - EQUIVALENT

The SLVT share by stage (``scripts/vt_by_stage.py``) reads 5.99% after placement, 7.66% after the tree and
8.03% from routing on. The global router's last pass leaves 250 tracks over the adjusted capacity on 241
gcell edges, all within their real tracks, and detailed routing ends with no violation.

Where the buffers stand in the final database, and what they drive::

   clkbuf_port_clk       4.2 um from the clk pin       drives clkbuf_0_clk
   clkbuf_port_ring_clk  4.5 um from the ring_clk pin  drives clkbuf_0_ring_clk
   clkbuf_port_tck       3.5 um from the tck pin       drives clkbuf_0_tck

The views were written again (``make views``, 2.5 minutes) and copied to ``views/``. The abstract is still
byte-identical to ``views/psp_detector.lef``, and the chain table did not change. The view check now gives
these worst differences by interface (slow corner unless named):

.. list-table::
   :header-rows: 1

   * - Ports
     - Worst difference
   * - ``ring_in_data`` (fast setup; slow setup)
     - -2.55 ps; -2.50 ps
   * - ``pt_out``
     - -1.43 ps
   * - ``dec_data``, ``dec_valid``
     - -1.23 ps, -1.17 ps
   * - ``smp_ready``
     - -1.01 ps
   * - ``ring_out_data``, ``ring_out_valid``
     - -0.93 ps, -0.91 ps

``ring_in_data[9]`` keeps the offset of its own long port net that run views-2 measured.

Own checks on the grade's layout
--------------------------------

``make check-floorplan scan-sim four-state slvt-share clock-report macro-spacing scan-enable`` passed
(exit 0):

- floorplan 15 of 15 items; scan shift through 16 chains of 1,387 to 1,388 flops with 4 lockup latches;
  four-state reset; SLVT 8.03% of 115,189 cells; wire ends beside the macros' rails 0.
- Clock report: clk setup skew up to 258.3 ps (func, slow), the same pair as before, from
  ``u_mbist.busy`` (372.0 ps) to the BIST clock gate's clock pin (126.8 ps), plus 25 ps of uncertainty,
  less 11.9 ps of common path; ``ring_clk`` 45.8 ps and ``tck`` 38.5 ps.
- Scan enable: every one of the 22,195 scan flops' and the clock gate's SE pins timed, worst setup
  +1,345.1 ps (slow) and worst hold +20.0 ps (fast).

``make macro-power`` reads the sign-off's power report and did not run here. The whole sign-off of commit
2ad7508, which carries these views, is run release-1.2.

What was not checked
--------------------

- The drop and power of the new layout were left to the sign-off.
- No other placement of the port buffers was tried.
