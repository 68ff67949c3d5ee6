Release 1.4 sign-off
====================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit
d818c10 with an empty build folder and default settings (four threads), in
9,410 s, of which CI shared the machine for the first 21 minutes. It rebuilt
release 1.2's layouts, signed both levels off and measured them, applied the
first ECO and signed off and measured its levels, then applied the second
ECO to the first ECO's routed top and signed off and measured its levels.
The clone stood beside the locked limits, so the lock check ran and passed
at all six levels. ``make signoff`` exits with an error, because the area
measurement fails at every release, as it is listed to. ``make
handoff-eco2`` and ``make view-check-eco2`` then ran in the same clone. The
rows of ``runs/signoff.csv`` for the second ECO's levels come from this run,
and those of the other four levels came out unchanged. The development of
the ECO is in run "Second functional ECO".

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS olt_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS olt_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS olt_tile_eco1: 29 passed; not applicable: macros, rebuilt, levels, faults, record
   SIGNOFF PASS olt_top_eco1: 31 passed; not applicable: rebuilt, faults, record
   SIGNOFF PASS olt_tile_eco2: 29 passed; not applicable: macros, rebuilt, levels, faults, record
   SIGNOFF PASS olt_top_eco2: 31 passed; not applicable: rebuilt, faults, record
   measure: 5 passed, 1 failed      (each release's layouts, the area: 347,028 and 348,994 um2)
   check_handoff: 23 passed, 0 failed       (make handoff-eco2)
   view_check: 54 passed, 0 failed          (make view-check-eco2)

Before the top's sign-off, the model memory input check passed on the
patched top's routed netlist, and the frozen-table and supply-source checks
passed at both levels. Releases 1.2 and 1.3 came out as in run 30, to the
digits that ``runs/signoff.csv`` keeps.

.. list-table::
   :header-rows: 1

   * - figure
     - ``olt_tile_eco2``
     - ``olt_top_eco2`` (release 1.3)
   * - setup, slow corner
     - +0.406 ns
     - +0.224 ns (+0.225)
   * - hold, fast corner
     - +0.091 ns
     - +0.122 ns (+0.122)
   * - placed cell area
     - 348,905 um2, release 1.3's tile
     - 284,594 um2 (283,411)
   * - cells added, removed, moved (goal)
     - 1,146 (1,250), 924 (963), 0 (0), the first ECO's
     - 194 (250), 65 (143), 0 (0)
   * - nets rerouted (goal)
     - 3,302 (4,000)
     - 471 (800)
   * - static drop, worst rail
     - 0.024%
     - 0.119% (0.119%)
   * - sign-off power
     - 8.34 mW
     - 46.64 mW (46.64)
   * - mutants (all, control)
     - 90.0%, 75%
     - 90.0%, 85% (90.0%, 95%)

The top's worst setup path is release 1.3's, from ``dump_ready`` into the
dump port's data register, and its worst hold path is a scan path into the
CORDIC's gate enable register:

.. code-block:: text

   # func/slow_1p08V_125C/setup.rpt, worst slack 0.2239 ns
   Startpoint: dump_ready (input port clocked by clk_core)
   Endpoint: u_dump_ring.dump_data[25]$_DFFE_PP0P_
        1    2.3695    0.0319    0.0033    6.3001 ^ dump_ready (in)
        3   92.0285    0.5850    0.4944    7.1833 ^ input1386/X (sg13g2_buf_1)
                       0.0394    0.0003    9.2386 ^ u_dump_ring.dump_data[25]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_2)
                                           0.2239   slack (MET)
   # shift/fast_1p32V_m40C/hold.rpt, worst slack 0.1218 ns
   Startpoint: u_dump_collector.job_tag[10]$_DFFE_PP0P_
   Endpoint: u_cordic_unwrap.gate_enable_q$_DFF_PP0_
                       0.0155    0.0003    1.3467 v u_cordic_unwrap.gate_enable_q$_DFF_PP0_/SCD (sg13g2_sdfrbpq_1)
                                           0.1218   slack (MET)

The project's measurements
--------------------------

.. list-table::
   :header-rows: 1

   * - measurement
     - release 1.4 (release 1.3)
   * - full load, idle, two channels
     - 38.37 mW, 6.0%, 44.3% (38.37 mW, 6.0%, 44.3%)
   * - current at full load, typical and fast corners
     - 32.00 mA, 35.45 mA (the same)
   * - flat timing, core clock setup (slow), hold (fast)
     - +0.205 ns, +0.098 ns (the same)
   * - flat timing, register clock setup (slow), hold (fast)
     - +6.682 ns, +0.146 ns (+6.690 ns, +0.146 ns)
   * - the register port's path into the read data, flat
     - +1.018 ns (+1.046 ns)
   * - reset from X
     - PASS, no unknown output after reset
   * - scan shift
     - PASS, 13 chains of the top (17,799 flops) and 2 of the tile
   * - utilization, tile and top
     - 58.3%, 52.1% (58.3%, 52.0%)
   * - tile's placed area
     - 348,994 um2, FAIL against 325,000 um2 (the same)

Mutants
-------

The second ECO's RTL changes the text of the model feeder and of the
assertions, so sign-off draws another set of mutants at the top. Six of the
50 drawn survive, three in each draw, and the control score falls from 95%
to 85%, above sign-off's bar of 14 of 20 and above release 1.1's 80% but
under release 1.2's 95%:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - survivor
     - what it does
   * - ``u_input.epoch`` of tile 0 never reset
     - an input register that the first valid sample loads
   * - ``high_q`` of a tile 3 correlator never reset
     - an accumulator half that a channel's start clears
   * - ``chan_live[3]`` stuck at 1 in the trunk gate's need
     - holds tile 3's trunk gate open; the project's gate probe fails such a
       design (verification document, "Clock gates of disabled channels")
   * - ``tile_hold_q != 0`` stuck at 1
     - holds the trunk gates' enables open, as above
   * - ``mem_req`` stuck at 0 as the feeder's condition to leave a host
       access
     - makes the feeder repeat a host's model memory access while the
       request stands; not analysed further
   * - ``state_q == RUN`` stuck at 1 in the CORDIC's angle register
     - not analysed further

These survivors have no new test yet. They stand in ``signoff/pending`` under
the mutant score's row.

Hand-off and views
------------------

``make handoff-eco2`` wrote and checked the 23 hand-off views of release
1.4, with release 1.3's tile. ``make view-check-eco2`` then compared the
top's timing views with flat timing at the slow, typical and fast corners:
``view_check: 54 passed, 0 failed, at most 10 ps of optimism allowed``.

Not run
-------

The kit's extra DRC rules and the strict antenna deck did not run on
release 1.4's top GDS. Density rules, memory test and scan patterns were not
run, as at every release.
