route-1: top routed after the line numbering
============================================

The top was synthesized again from the RTL with line numbering (24,906 cells,
23,798 before it) and laid out with the floorplan and grid of signoff-4,
against the routed partition. The global route kept 66 tracks over capacity
on 65 gcell edges, at the top of the south strip by x = 160 and x = 240 um.
Detailed routing stopped with 194 violations, all at the pins of
``u_ingress_fifo.u_ram_high.u_macro``, the FIFO SRAM whose pins face west into
the middle of the strip:

.. code-block:: text

    Violations left: 75 Metal Spacing on M4, 54 Lef58SpacingEndOfLine on M4,
    33 Short on M4, 21 Lef58EolKeepOut on M4, 4 Short on M6,
    2 Lef58EolKeepOut on M5, 2 Rect Only on M6, 1 Corner Spacing on M4.
      21 at ( 242.69 24.49 ) - ( 242.78 25.74 ): pins or wires hemmed in by
      obstructions or supply wires

The finish stage then refused to extract the shorted layout (``RCX-0577 37
faults of the layout``), so the run has no timing after routing.

Diagnosis
---------

The SRAM has about 210 pins of 24 nm on its west M4 edge, and the ends of its
M4 supply bars stand 24 nm inside them. A picture of the routed pins showed
pin wires running north and south on M5 over the SRAM, just inside its edge,
and dropping vias onto the pins: the M4 of those vias reached into the bars
(shorts with VDD and VSS) and towards the SRAM's obstruction, 100 nm inside the
edge (end-of-line spacing). At the east SRAM, mirrored, a supply stripe of the
macro grid lies over the pin edge, so the router reached its pins along M4
from outside and left no violation there.

Two tries that did not cure it: a lane of 2.16 um without cells in front of
each pin edge left 169 violations, and the lane with an M4 obstruction over
the strip between the pins and the SRAM's own obstruction left 548.

Fix
---

An M5 obstruction over the first 0.2 um of each FIFO SRAM's pin edge, drawn
after the grid so that it cuts no stripe (``vision_array_pin_edges.tcl``),
does at the west SRAM what the stripe does at the east one. With it (and the
lane, kept for the room it gives the fan-out), detailed routing ended with no
violation. The floorplan check fails when a cell stands in the lane (on this
run's layout it finds 462 and 418 cells there). The same run set the M8 and
M9 straps of the top grid 10.8 um apart instead of 21.6 um, for the drop at the
same SRAMs in signoff-4. The next whole run is signoff-5.
