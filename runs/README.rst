Runs
====

One row per run. Slack is at the slow corner (1.08 V, 125 C) with 5% derates;
placement runs have ideal clocks and no extracted parasitics, so hold is not
yet measured. Area is the standard-cell area of the level. Each record named
in the last column gives the paths, the diagnosis and the fix.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - 01
     - 77c103b
     - tile
     - synthesis
     - +0.11 (estimate)
     - 0
     -
     -
     -
     - 290,669
     - 01_first_synthesis
   * - 01
     - 77c103b
     - top (6 tiles)
     - synthesis
     - +0.08 (estimate)
     - 0
     -
     -
     -
     - 204,948
     - 01_first_synthesis
   * - 02
     - 77c103b
     - tile
     - global placement
     - +0.348
     - 0
     -
     -
     -
     - 348,773
     - 02_tile_placement
   * - 03a
     - 2c38f7b
     - top (6 tiles, 33 um SRAM channels)
     - global placement
     - -1.69
     -
     -
     - 1,372 tracks
     -
     -
     - 03_top_placement
   * - 03b
     - 2c38f7b
     - top (6 tiles)
     - global placement, trial global route
     - +0.043
     - 0
     -
     - 33 tracks
     -
     -
     - 03_top_placement
   * - 03c
     - 37f92cb
     - top (5 tiles)
     - global placement
     - +0.076
     - 0
     -
     -
     -
     - 241,767
     - 03_top_placement
   * - 02b
     - 2d00e0f
     - tile
     - global placement
     - +0.513
     - 0
     -
     -
     -
     - 348,370
     - 02_tile_placement
   * - 03d
     - 2d00e0f
     - top (5 tiles)
     - global placement
     - -0.301
     - -4.825
     -
     -
     -
     - 260,029
     - 03_top_placement
   * - 03e
     - 2d00e0f
     - top (5 tiles)
     - trial global route
     - +0.242
     - 0
     -
     - 6 tracks
     -
     - 260,029
     - 03_top_placement
   * - 05
     - 70f3da8
     - tile
     - routed, sign-off
     - +0.701
     - 0
     - +0.085
     - 0
     - 0
     - 361,040
     - 05_tile_layout
   * - 07
     - RTL of 2d00e0f, before the trunk gates
     - top (5 tiles)
     - routed, sign-off
     - +0.471
     - 0
     - +0.064
     - 0
     - 0
     - 275,166
     - 07_top_layout
   * - 09
     - 22ceecc
     - tile
     - SIGNOFF PASS
     - +0.701
     - 0
     - +0.085
     - 0
     - 0
     - 361,040
     - 09_signoff
   * - 09
     - 22ceecc
     - top (5 tiles, trunk gates)
     - SIGNOFF PASS
     - +1.106
     - 0
     - +0.016
     - 0
     - 0
     - 278,353
     - 09_signoff
   * - 10
     - 22ceecc
     - block, flat
     - own measurements
     - +0.758
     - 0
     - +0.016
     -
     -
     -
     - 10_final_measurements
