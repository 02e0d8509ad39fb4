Floorplan trial: keep-outs in the pin channels
==============================================

Before the RTL existed we tried the floorplan, power grid, scan swap and placement scripts on a throw-away
netlist of the same ports and macros (95,541 cells, 10,576 registers, 12,787 um2 of cells), built and kept
only under ``build/``. Its logic is not the design's, so its timing says nothing about the detector. The run
decided how the pin channels are kept free for hold buffers.

Cause
-----

The first version held each macro's whole pin channel at 60% density with a partial placement blockage.
Global placement does not honour partial blockages, and detailed placement does, so the legalizer had to
evict the cells that global placement had packed into the channels. With the survivor band already full,
they went up to 56 um away, and the nets along the worst path grew from under 1 fF to 7 to 10 fF::

   total displacement     346404.8 u
   average displacement        3.1 u
   max displacement           56.1 u
   wns max -1181.80

A first try also failed ``check_placement``: the partial blockages covered the end caps at the channels' row
ends (DPL-9532 on 6,588 fixed cells).

Fix
---

The channels are left open to placement, and only a strip along each pin edge (2.0 um beside an input buffer,
1.0 um beside a path-memory macro) is a hard blockage, stopping short of the end caps. Global and detailed
placement both keep out of it, and ``flow/place.tcl`` removes it after detailed placement, so the strip is
free for the hold buffers of the later steps.

.. list-table::
   :header-rows: 1

   * - Keep-out
     - Average displacement
     - Largest displacement
     - WNS after placement (trial netlist)
   * - channel at 60% density
     - 3.1 um
     - 56.1 um
     - -1,182 ps
   * - pin-edge strips, released after placement
     - 0.2 um
     - 8.3 um
     - -69 ps

Drop on the trial outline (233.7 x 146.1 um, the plan's 115 mW) was 2.01% on VDD and 1.81% on VSS.
