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
   * - 11
     - c382ed4 RTL, testbench of ba80e54
     - both levels
     - mutation check
     -
     -
     -
     -
     -
     -
     - 11_mutation_survivors
   * - 12
     - 51377f2
     - top (derived floorplan)
     - trial global route
     - +0.426
     - 0
     - -0.589 (before repair)
     - 0
     -
     - 266,123
     - 12_floorplan_arrangements
   * - 13
     - 33db299
     - tile (658.56 x 941.22 um)
     - SIGNOFF PASS
     - +0.423
     - 0
     - +0.081
     - 0
     - 0
     - 362,016
     - 13_derived_floorplan_signoff
   * - 13
     - 51377f2
     - top, first run
     - SIGNOFF FAIL (slack, electrical, drc)
     - -0.034
     - -0.034
     - +0.052
     - 0
     - 1
     - 285,740
     - 13_derived_floorplan_signoff
   * - 13
     - 7874c80
     - top, with the timing ECO
     - SIGNOFF PASS
     - +0.440
     - 0
     - +0.052
     - 0
     - 0
     - 282,847
     - 13_derived_floorplan_signoff
   * - 13
     - 7874c80
     - block, flat
     - own measurements (two channels 45.2%, a miss)
     - +0.440
     - 0
     - +0.052
     -
     -
     -
     - 13_derived_floorplan_signoff
   * - 14
     - 2c2fe7a
     - top views against flat timing
     - view comparison (36 of 36 pass in run 16)
     -
     -
     -
     -
     -
     -
     - 14_view_comparison
   * - 15
     - 7874c80
     - top constraints
     - exceptions listed
     -
     -
     -
     -
     -
     -
     - 15_exceptions
   * - 16
     - 15e13c7
     - tile, clean checkout
     - SIGNOFF PASS
     - +0.423
     - 0
     - +0.081
     - 0
     - 0
     - 362,016
     - 16_release_signoff
   * - 16
     - 15e13c7
     - top, clean checkout
     - SIGNOFF PASS; extra DRC rules pass
     - +0.493
     - 0
     - +0.104
     - 0
     - 0
     - 286,274
     - 16_release_signoff
   * - 16
     - 15e13c7
     - block, flat
     - own measurements, 5 of 5 pass
     - +0.494
     - 0
     - +0.096
     -
     -
     -
     - 16_release_signoff
   * - 17
     - 5f89f77
     - block, power of run 16
     - power breakdown; fine gates judged at the tile's clock tree stage
       (39.46 against 48.03 mW)
     -
     -
     -
     -
     -
     -
     - 17_power_breakdown
   * - 18
     - 2cccaac
     - tile
     - SIGNOFF PASS
     - +0.615
     - 0
     - +0.085
     - 0
     - 0
     - 361,289
     - 18_fine_gates_layout
   * - 18
     - 2cccaac
     - top
     - SIGNOFF PASS, after three failed clock tree attempts
     - +0.349
     - 0
     - +0.109
     - 0
     - 0
     - 286,820
     - 18_fine_gates_layout
   * - 18
     - 2cccaac
     - block, flat
     - own measurements, 5 of 5 pass after a fix; full load 38.67 mW
     - +0.344
     - 0
     - +0.076
     -
     -
     -
     - 18_fine_gates_layout
   * - 19
     - 6b5a9a8
     - tile, clean checkout
     - SIGNOFF PASS, lock check included
     - +0.615
     - 0
     - +0.085
     - 0
     - 0
     - 361,289
     - 19_release_1_1
   * - 19
     - 6b5a9a8
     - top, clean checkout
     - SIGNOFF PASS, lock check included
     - +0.349
     - 0
     - +0.109
     - 0
     - 0
     - 286,820
     - 19_release_1_1
   * - 19
     - 6b5a9a8
     - block, flat
     - own measurements, 5 of 5 pass; full load 38.67 mW
     - +0.344
     - 0
     - +0.076
     -
     -
     -
     - 19_release_1_1
   * - 21
     - 6b5a9a8
     - block, typical views
     - view check at the typical corner, 54 of 54 pass
     -
     -
     -
     -
     -
     -
     - 21_typical_views
   * - 20
     - 6b5a9a8
     - tile, area breakdown
     - final layout of run 19 by class, unit and origin
     -
     -
     -
     -
     -
     - 361,342
     - 20_tile_area_breakdown
   * - 22
     - 6b5a9a8
     - tile, flop power by hand
     - make power within 0.2% of the Liberty; sign-off 1.53 times it
     -
     -
     -
     -
     -
     -
     - 22_flop_internal_power
   * - 23
     - 8acb2a4
     - tile, area attempts
     - routed and filled, seven variants
     - +0.585
     - 0
     - +0.086
     - 0
     -
     - 346,904
     - 23_tile_area_recovery
   * - 24
     - c44932c
     - block, release attempts
     - SIGNOFF PASS at both levels; view check 53 of 54 (four attempts in all)
     - +0.455
     - 0
     - +0.094
     - 0
     - 0
     - 347,028
     - 24_release_1_2_attempts
   * - 25
     - a754b0c
     - tile, clean checkout
     - SIGNOFF PASS, lock check included
     - +0.455
     - 0
     - +0.094
     - 0
     - 0
     - 346,939
     - 25_release_1_2
   * - 25
     - a754b0c
     - top, clean checkout
     - SIGNOFF PASS, lock check included
     - +0.203
     - 0
     - +0.122
     - 0
     - 0
     - 283,016
     - 25_release_1_2
   * - 25
     - a754b0c
     - block, flat
     - own measurements, 5 of 6 pass (area fails); full load 38.07 mW
     - +0.206
     - 0
     - +0.094
     -
     -
     -
     - 25_release_1_2
   * - 26
     - e1e0a1c
     - tile, functional ECO on release 1.2's layout
     - routed and filled, three patch forms; timing and frozen checks pass
     - +0.406
     - 0
     - +0.091
     - 0
     -
     - 348,905
     - 26_functional_eco
   * - 26
     - e1e0a1c
     - top, functional ECO on release 1.2's layout
     - routed and filled; timing and frozen checks pass
     - +0.225
     - 0
     - +0.122
     - 0
     -
     - 283,411
     - 26_functional_eco
   * - 27
     - 6110737
     - tile ECO (``olt_tile_eco1``), clean checkout
     - SIGNOFF PASS, lock check included; release 1.2's levels as in run 25
     - +0.406
     - 0
     - +0.091
     - 0
     - 0
     - 348,905
     - 27_release_1_3
   * - 27
     - 6110737
     - top ECO (``olt_top_eco1``), clean checkout
     - SIGNOFF PASS, lock check included
     - +0.225
     - 0
     - +0.122
     - 0
     - 0
     - 283,411
     - 27_release_1_3
   * - 27
     - 6110737
     - block ECO, flat
     - own measurements, 5 of 6 pass (area fails); full load 38.37 mW
     - +0.205
     - 0
     - +0.098
     -
     -
     -
     - 27_release_1_3
   * - 28
     - c9f0872
     - tile ECO, clean checkout, repeat of run 27
     - SIGNOFF PASS with the record check; strict antenna deck clean
     - +0.406
     - 0
     - +0.091
     - 0
     - 0
     - 348,905
     - 28_release_1_3_repeat
   * - 28
     - c9f0872
     - top ECO, clean checkout, repeat of run 27
     - SIGNOFF PASS with the record check; extra DRC rules and strict antenna deck clean
     - +0.225
     - 0
     - +0.122
     - 0
     - 0
     - 283,411
     - 28_release_1_3_repeat
   * - 29
     - 98f2a5e
     - block, program check with the solver off the search path
     - stopped before the first stage: ``make signoff``, ``signoff-eco1`` and ``handoff-eco1`` name ``z3`` as missing and exit 2
     -
     -
     -
     -
     -
     -
     - 29_program_check
   * - 30
     - 98f2a5e
     - tile ECO, clean checkout, after the program check
     - SIGNOFF PASS with the record check; all 98 recorded figures equal run 27's
     - +0.406
     - 0
     - +0.091
     - 0
     - 0
     - 348,905
     - 30_release_1_3_rebuild
   * - 30
     - 98f2a5e
     - top ECO, clean checkout, after the program check
     - SIGNOFF PASS with the record check; hand-off 23 of 23, view check 54 of 54
     - +0.225
     - 0
     - +0.122
     - 0
     - 0
     - 283,411
     - 30_release_1_3_rebuild
   * - 30
     - 98f2a5e
     - block ECO, flat
     - own measurements, 5 of 6 pass (area fails); full load 38.37 mW
     - +0.205
     - 0
     - +0.098
     -
     -
     -
     - 30_release_1_3_rebuild
   * - 31
     - c7b1184
     - top, second ECO on release 1.3
     - routed; two patch stages failed (held reset net, swept reset buffer) before this
     - +0.317 (flow)
     - 0
     - +0.144 (flow)
     - 0
     - 0
     - 284,594
     - 31_second_eco
   * - 31
     - 75bec7b
     - tile, second ECO (release 1.3's tile)
     - sign-off: every check but record passes
     - +0.406
     - 0
     - +0.091
     - 0
     - 0
     - 348,905
     - 31_second_eco
   * - 32
     - d818c10
     - tile, second ECO, clean checkout
     - SIGNOFF PASS with --record
     - +0.406
     - 0
     - +0.091
     - 0
     - 0
     - 348,905
     - 32_release_1_4
   * - 32
     - d818c10
     - top, second ECO, clean checkout
     - SIGNOFF PASS with --record; hand-off 23 of 23
     - +0.224
     - 0
     - +0.122
     - 0
     - 0
     - 284,594
     - 32_release_1_4
   * - 32
     - d818c10
     - block, second ECO, flat
     - own measurements, 5 of 6 pass (area fails); full load 38.37 mW
     - +0.205
     - 0
     - +0.098
     -
     -
     -
     - 32_release_1_4
