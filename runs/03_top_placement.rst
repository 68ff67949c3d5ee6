Top floorplan and placement
===========================

``make floorplan-top place-top``, slow corner, 5% derates, with a LEF abstract
and a slow-corner timing view of the tile written from the tile's placed
database (estimates until the routed tile's views exist).

The outline follows from the tile: the south arm's 40.32 um sample strip, three
tiles and two 20.16 um channels are 60% of the width, 3,228.00 um, and the
aspect gives 2,305.80 um. The notch is 1,291.20 x 1,039.50 um, the band 151.2 um
high east of the inner corner and 189.0 um west of it.

The first try put the SRAMs' pin edges on 33 um channels. Global routing then
overflowed by 1,372 tracks at the channel mouths, and slack was -1.69 ns. With
the tile 1,077 um high, the SRAM column has 284 um to spare, so the channels
were widened to 74 um, and global placement gets a 70% partial blockage over
them. Placer buffering was turned off, because it strung dozens of buffers in
series on the reset nets; repair buffers them afterwards.

.. list-table::
   :header-rows: 1

   * - build
     - worst slack (ns)
     - TNS
     - trial global route overflow
     - utilization
   * - six tiles, 33 um SRAM channels
     - -1.69
     -
     - 1,372 tracks
     -
   * - six tiles, 74 um SRAM channels
     - +0.043
     - 0
     - 33 tracks on 29 edges
     - 40.0%
   * - five tiles, views from an early tile (commit 37f92cb)
     - +0.076
     - 0
     - not run
     - 29.4%
   * - five tiles, the tile's own views (commit 2d00e0f)
     - -0.301
     - -4.825
     - 6 tracks, worst slack then +0.242
     - 30.0%

The top's utilization (its cells and SRAMs over the die less the tile
footprints) misses the 52% target. With tiles of 0.667 mm2 the L is set by the
south arm's three tiles, so its area does not shrink when the northeast tile is
left out: 52% would need tiles of at most about 0.49 mm2 with six tiles. The
miss is listed in ``signoff/pending``.

With the tile's own views (commit 2d00e0f) the failing paths all start at the
core reset synchronizer and run through up to 38 buffers that slew repair put
on the reset net, into the dump FIFO's reset pins and the ``rst_n`` of W0 and
W1. Holding both test ports low gave -1.076 ns on the same nets, so the cause is
the reset net's buffering, not the test constraints. After a trial global route
the estimate improves to +0.242 ns. The reset net needs a tree of its own,
built with the clock trees. Hold at the carrier model SRAM's data inputs reads
-0.643 ns (the macro wants 0.96 ns of hold), which hold repair must fix after
the clock tree.

The block places 107,803 cells with five tiles (5 x 18,637 + 14,618), 4.7%
over the planned 103,000, which confirms the tile count of run 01.
