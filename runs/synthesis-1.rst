First synthesis
===============

This is the first synthesis of the whole design, made from commit 670e3d4 (RTL as of 454c10e) at
NUM_SURVIVORS = 8 with 8 threads, against the functional constraints at the slow corner (SS, 0.63 V, 100 C).
It answers the cell count by unit of the design review (R4) and the selector at five and nine survivors (R10).

Commands, in a clean export of the commit (``git archive 670e3d4``):

.. code-block:: sh

   make synth hierarchy synth-report
   make unit UNIT=extension_selector NUM_SURVIVORS=5
   make unit UNIT=extension_selector NUM_SURVIVORS=8
   make unit UNIT=extension_selector NUM_SURVIVORS=9
   make synth NUM_SURVIVORS=7 BUILD_DIR=build/psp_detector/m7

Whole design
------------

.. list-table::
   :header-rows: 1

   * - NUM_SURVIVORS
     - Cells
     - Registers
     - Area (um2, macros included)
   * - 8
     - 85,354
     - 19,269
     - 20,225
   * - 7
     - 76,107
     - 17,622
     - 18,889

At eight survivors the netlist has 85,354 cells, 4% over the plan's 82,000 and nearer to it than seven
survivors (76,107). The plan's rule therefore keeps NUM_SURVIVORS at 8. Hold buffers and repair still come on
top, and the review's estimate of 10,000 to 15,000 of them would bring the layout to about 95,000 to 100,000
cells, under the 110,000 that the sign-off fits.

Threshold voltages, from ``build/psp_detector/reports/synth/vt.txt``::

   cells 85330 (RVT 67180, LVT 7845, SLVT 10305, 12.1% SLVT), macros 24

SLVT is 12.1% of the cells, against the limit of 25%.

One cell in six is an inverter behind a flop. The kit's scan flop (SDFH) has only an inverted output, so the
netlist uses DFFHQN, and since every register must keep the RTL's polarity for the sign-off's check against
the RTL, 14,128 of the 20,140 inverters sit right behind a flop's QN. The pass-through shows it plainly: its
512 flops come with 512 inverters.

Cells by unit
-------------

The counts come from a second build with every module kept (``make hierarchy``). It has 89,660 cells, 5% more
than the flat build, since no logic is shared across module borders there. The plan's estimates are from its
budget table.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Cells
     - Plan
   * - survivor units, phase update and rotation tables
     - ``u_loop.g_unit``, ``g_phase``, ``g_rotation`` (8 each)
     - 35,267
     - 44,000
   * - selector and crossbar
     - ``u_loop.u_selector``, ``u_loop.u_crossbar``
     - 13,413
     - 24,000
   * - loop stage registers and start table
     - ``u_loop`` itself (5,638 flops), ``u_loop.u_start_table``
     - 13,871
     - (in the units)
   * - sequencer and sample read chain
     - ``u_sequencer``
     - 5,491
     - 2,500
   * - path memory and traceback
     - ``u_path_memory`` without its macro wrappers (engines 3,237)
     - 4,598
     - 3,500
   * - MBIST, macro channels and macro multiplexers
     - ``u_mbist``, ``u_mbist_sync``, the 12 ``sample_ram`` and 12 ``path_ram`` wrappers
     - 9,022
     - 5,000
   * - ring, configuration and crossings
     - ``u_ring``, ``u_config``, reset synchronizers, BIST clock gate
     - 3,141
     - 3,000
   * - decision output with the counters
     - ``u_output``
     - 3,395
     - 800
   * - pass-through
     - ``u_passthrough``
     - 1,024
     - 700
   * - TAP
     - ``u_tap``
     - 277
     - 600
   * - top-level glue
     - read address multiplexers, datapath reset
     - 161
     -
   * - total
     -
     - 89,660
     - 84,000

The loop as a whole (62,551 cells) is near the plan's 68,000 for units, selector and crossbar. The selector is
much smaller than planned, while the stage registers that carry state between the units are a unit of their
own here. The output, the sequencer and the memory channels are each two to four times their estimate.

Timing at the slow corner
-------------------------

``make synth-report`` times the netlist in each mode with ideal clocks and no wires. Nets that synthesis leaves
for layout to buffer are timed as they stand, which ruins the paths into the macros: the BIST select of each
input buffer drives about 140 multiplexers through one OR2 (142 fF), and the write address pins of all twelve
input buffers show -438 ps. Layout buffers these nets, so we read the flop endpoints apart from the macro pins.

.. list-table::
   :header-rows: 1

   * - Mode
     - Worst setup, all endpoints
     - Worst setup, flops
     - Worst hold
   * - func, capture, mbist
     - -438.3 ps (macro pins)
     - +29.6 ps
     - -20.3 ps
   * - shift
     - +485.0 ps
     - +485.0 ps
     - -20.3 ps

The worst flop paths in func mode::

   u_output.pending[3]$_DFF_P_/D                          796.61  767.02   29.59 (MET)   from dec_ready
   u_loop.g_unit[0].u_unit.carry_imag_s2$_DFF_P_/D        816.95  770.81   46.15 (MET)
   u_loop.g_unit[4].u_unit.carry_real_s2$_DFF_P_/D        816.63  762.24   54.39 (MET)
   u_loop.g_unit[7].u_unit.extension_metric[5]$_DFF_P_/D  798.45  713.63   84.82 (MET)

The first comes from the ``dec_ready`` port, 400 ps into the cycle, through a gate that drives 44 loads and a
chain of three full adders into the output queue's count::

   400.00  400.00 ^ input external delay
     3.47  403.47 ^ dec_ready (in)
    70.23  473.70 ^ _095937_/Y (OA21x2_ASAP7_75t_SL)      fanout 44
    69.24  542.94 v _095938_/Y (INVx2_ASAP7_75t_SL)       fanout 45
    65.37  608.31 ^ _148137_/CON (FAx1_ASAP7_75t_R)
    ...
    18.03  767.02 ^ _148161_/Y (AND2x2_ASAP7_75t_SL)

With 30 ps left before any wire, this path will fail once placed. The port's 400 ps budget leaves 425 ps
inside, so ``dec_ready`` should meet one gate and a register, not the queue's arithmetic.

The survivor loop's worst stage is stage 2 (rotation sums, ``carry_*_s2``): the issue's ``first_s1`` flag
drives about 210 loads through an inverter and a BUFx24 before the carry-save rows, and the path ends with 46 ps to
spare. Hold (-20 ps) is the pass-through's input register against the port's zero minimum delay, which hold
repair in layout is for.

Selector alone (R10)
--------------------

``make unit`` builds ``extension_selector`` alone between registers on one clock (``constraints/unit.sdc``).
Slack is from the same timer, without wires.

.. list-table::
   :header-rows: 1

   * - NUM_SURVIVORS
     - Extensions
     - Cells
     - Registers
     - Worst setup
   * - 5
     - 20
     - 3,769
     - 530
     - +102.1 ps
   * - 8
     - 32
     - 9,061
     - 1,040
     - +114.5 ps
   * - 9
     - 36
     - 11,764
     - 1,278
     - +107.7 ps

The selector keeps its three stages and about 100 ps of slack before wires at every survivor count from 5 to 9,
with its worst path in the pairwise compares at 5 and 8 and in the rank counts at 9.

Not checked here
----------------

No wire, clock tree, placement or buffering is in these figures, and hold is not repaired. The early sign-off
check of the constraints needs the sign-off configuration, which does not exist yet. The kept-hierarchy build
bounds paths between clocks by one clk period instead of the crossing exceptions, whose names differ there.
