Tile floorplan and placement
============================

Commit 77c103b, ``make place-tile``, slow corner, ideal clocks, 5% derates.

The floorplan sizes the tile from its scanned synthesized area (335,891 um2)
plus 15% at 58%, with the plan's aspect of 1.741. That gives a die of
618.72 x 1077.30 um, against the plan's first estimate of 517 x 900 um: the
estimate had left out the scan flops (about 45,000 um2). The outline of the top
was therefore derived again from this tile (run 03).

Scan: two chains of 1,554 and 1,555 flops, stitched by location after a first
global placement, with ``scan_en`` reaching all 3,109 flops at no more than 8
loads a net. The placed and stitched netlist was proved equal to the RTL with
``scan_en`` held low (13 s).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - placed cells
     - 18,747
   * - design area at placement
     - 348,773 um2 (54%)
   * - worst setup slack
     - +0.348 ns
   * - total negative slack
     - 0
   * - worst path
     - ``u_regs.bus_addr[0]`` to ``u_regs.ctl_rdata[12]`` (register read mux)

The reset and ``scan_en`` nets come out of repair 11 and 12 buffer levels deep.
They meet the fanout limit but are not balanced, which the clock and reset
trees of the first full pass must address. Clocks are ideal here.

A later run (commit 2d00e0f) removed a placement option that OpenROAD does
not have and that made no room for wires in the placer. The placer then checks
routability on its own without inflating cells. Scan ordering took 241 passes
instead of 122, for 3.6% more wire length.

.. list-table::
   :header-rows: 1

   * - figure
     - 77c103b
     - 2d00e0f
   * - placed cells
     - 18,747
     - 18,637
   * - cell area
     - 348,773 um2
     - 348,370 um2
   * - worst setup slack
     - +0.348 ns
     - +0.513 ns
