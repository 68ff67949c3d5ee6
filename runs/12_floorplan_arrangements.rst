Floorplan arrangements
======================

The first floorplan left the top at 30.7% because the tiles' arrangement,
not the areas, set the outline. The outline is now derived from the areas at
RTL freeze (Hollandite-OLT floorplan, "Outline"): a tile of
658.56 x 941.22 um at 58% and an L whose bounding box is
2,843.04 x 2,033.64 um. Three arrangements of five tiles, the SRAM column and
the band were placed in that outline and judged at a trial global route, with
the tile's views from its placed database (commit 33db299 and its working
tree). The SRAM column takes about 790 um of height, and its pocket can be at
most about 830 um wide, so the gaps beside the 784.48 um model SRAMs are the
only way past the column.

Column east of the north row
----------------------------

The north row stood against the west edge and the column in the pocket east
of it, on a lane of 94.5 um over the south row, with a register pocket under
its east half. The trial global route did not finish:

.. code-block:: text

   [WARNING GRT-1285] 690 nets must cross the edge of the area from (2037.6, 928.8)
   to (2505.6, 1036.8) um, but at these settings the router counts 629 tracks
   across it, so the route can't finish.
   [WARNING GRT-9012] 1% of the die asks for more than detailed routing can fill,
   up to 152% near (2793.6, 1152.0) um.

The register pocket could reach the band only through the lane, which also
carried the carrier model's pins, and the gaps beside the model SRAMs were
152% full. Placement slack was -1.024 ns.

Column on the notch
-------------------

The north row moved against the east edge, and the column stood on the notch
in the pocket west of it, so its lowest channel opens into the band over
its whole height and the register pocket opens into the band's east end. The
tile channels went from 20 to 4.8 um, which widened the gaps beside the model
SRAMs from 21 to 37 um. The trial global route still did not finish: 227 nets
had to pass the column on 159 tracks, and gcell rows that a tile's edge covered
for the most part counted every wire along the edge as overflow.

.. code-block:: text

   [WARNING GRT-1285] 227 nets must cross the edge of the area from (0.0, 0.0)
   to (2843.0, 1094.4) um, but at these settings the router counts 159 tracks
   across it, so the route can't finish.

Three changes followed, each at its cause. The gaps beside the SRAMs take no
cells, and global routing keeps 85% of Metal2 and 90% of Metal4 there, where
no cell pin needs them. The tiles' edges that face the band lie on the gcell
grid (7.2 um). The trial global route then finished with no overflow.

After the review of this floorplan (DR-15 to DR-21), the outline is rounded
up and the column stacked from the notch upwards, so the channel over the
notch got 83.16 um.

.. list-table::
   :header-rows: 1

   * - arrangement
     - placement WNS (ns)
     - trial route WNS (ns)
     - trial route result
   * - column east of the north row
     - -1.024
     - not timed
     - did not finish, 2,819 congested gcell edges
   * - column on the notch, 4.8 um tile channels
     - -0.650
     - not timed
     - did not finish, 1,179 congested gcell edges
   * - the same, gaps kept for wires, tile edges on the gcell grid
     - +0.031
     - +0.459
     - no overflow
   * - the same, outline rounded up, column stacked upwards (run 12)
     - +0.123
     - +0.426
     - no overflow; 2,036 gcell edges over the adjusted capacity by 4,720
       tracks, all within free tracks

.. image:: images/olt_top_place.png
   :alt: placed top of the release run, on the floorplan of run 12

Other tile counts
-----------------

``make floorplan-tiles-4`` and ``make floorplan-tiles-6`` synthesized the top
at four and six tiles and ran the floorplan with the same tile. Both are legal
(every macro inside the die, unrotated and apart, every supply pin on the
grid), and both miss 52%:

.. list-table::
   :header-rows: 1

   * - tiles
     - outline (um)
     - band east of the corner (um)
     - top at the floorplan
   * - 4
     - 2,799.84 x 2,003.40
     - 115.20
     - 38.0%
   * - 5
     - 2,843.04 x 2,033.64
     - 144.00
     - 49.7%
   * - 6
     - 3,375.84 x 2,411.64
     - 525.60
     - 27.9%

At six tiles the south arm must hold three tiles, and at four the two rows
need the band, so the outline grows beyond what the areas give. A build at
either count would size its tile again. Not run at four or six tiles:
placement and routing.
