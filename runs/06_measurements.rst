Measurements on the layout netlists
===================================

``make measure`` measures what sign-off does not: the standard-cell power at
idle, with two channels and at full load, the outputs after a reset from an
unknown state, a scan shift through every chain, flat timing across the
hierarchy and the utilization of each level. Each measurement prints
``FIGURE`` lines and ends with a verdict. You can run one alone with
``make power``, ``reset-x``, ``scan-shift``, ``flat-timing`` or
``utilization``. ``make measure`` runs all five, even after a failure, and
closes with a line such as ``measure: 3 passed, 2 failed``.

Each level is measured on its final layout (``final/olt_tile`` and
``final/olt_top`` under the level's build folder) once it exists, else on the
placed one. ``MEASURE_TILE_STAGE=3_4_place`` and ``MEASURE_TOP_STAGE=3_4_place``
select the placed netlists, and ``MEASURE_TILE_SPEF_slow`` and its kin take
routed SPEF files in place of the estimates. Clocks are propagated only when
both levels are final. To measure copies of the layouts, give ``TILE_DIR``
and ``TOP_DIR`` on the command line, with the copies laid out as the build
folders are.

Placed netlists
---------------

The figures below come from the placed, scan-stitched netlists of both levels,
copied aside while the later stages were being rebuilt (tile netlist
``5b7c21cc54c0``, written at 05:38, top netlist ``e1eba6b5aad0``, written at
05:54 on 2026-12-22, work tree at commit b40c2da). They are estimates, because
clocks are ideal, no clock tree is built and the wire parasitics of both
levels are estimated from the placement.

.. list-table::
   :header-rows: 1

   * - measurement
     - figure
     - verdict
   * - power, idle / two channels / full load (mW)
     - 4.095 / 18.487 / 38.272
     - idle 10.7% of full load (limit 15%), two channels 48.3% (limit 45%): FAIL
   * - SRAM power, idle / two channels / full load (mW)
     - 0.005 / 0.013 / 0.028
     - reported apart
   * - reset from X
     - 0 unknown outputs in 3,149 samples
     - PASS
   * - scan shift, tile
     - chains of 1,554 and 1,555 flops
     - PASS
   * - scan shift, top
     - 13 chains, 17,944 flops
     - PASS
   * - flat timing
     - setup -0.154 ns, hold -0.649 ns at the slow corner
     - FAIL
   * - utilization, tile / top
     - 52.3% / 30.0%
     - PASS (targets 58% and 52%)

Power
-----

Power is that of every standard cell of the top and the five tiles at the
typical corner (1.20 V, 25 C), from ``report_power`` on the flat netlist, with
each tile's estimated parasitics read for its instance. The SRAMs are
subtracted and reported apart. The activity comes from the testbench's own runs
on the netlists, in the simulator at zero delay. A harness module beside the
testbench prints the time of each epoch boundary and dumps the nets of one
window, which ``read_vcd`` then reads between the same two times.

The window of ``two_channel`` and ``workload`` is the two whole epochs from the
second boundary to the fourth (58.6 us). By the second boundary every enabled
channel has tracked a full epoch, and the epochs in the window include both
the tracking and the collection of the previous epoch's records, as in steady
operation. The first epoch is left out because no records are collected in
it. ``idle`` makes no boundary, so its window is its whole traffic phase
(42.9 us).

.. list-table::
   :header-rows: 1

   * - run
     - top (mW)
     - each tile (mW)
     - standard cells (mW)
     - share of full load
   * - ``idle``
     - 1.477
     - 0.524
     - 4.095
     - 10.7%
   * - ``two_channel``
     - 2.819
     - 7.030 and 7.056 running, 0.524 stopped
     - 18.487
     - 48.3%
   * - ``workload``
     - 3.100
     - 6.977 to 7.100
     - 38.272
     - 100%

Two channels take 48.3% of full load, over the 45% limit. A running tile
takes about 7.0 mW and a stopped one 0.52 mW, so the two running tiles alone
give 36.8% of full load. The rest is the top's own 2.8 mW (7.4%) and the
three stopped tiles (4.1%). The limit can be met only if the top and the
stopped tiles together stay under about 3.1 mW with two channels, against
4.4 mW now. The top's own power rises by 1.3 mW from idle to two channels and by only
0.3 mW more for five, so most of it does not follow the channel count. Clock-tree power is missing
here, and it grows with the running tiles, so the ratio is expected to move
on the final netlists.

Scan shift
----------

Each chain is traced through the netlist from its ``scan_in`` pin along the
``SCD`` pins, through buffers, inverters and the tile instances, to its
``scan_out`` pin. The testbench then holds ``scan_en`` and ``test_mode`` high,
runs both clocks at the 25 MHz shift period, and shifts a pseudo-random pattern
into every chain. Each chain must show X for its first L - 1 shifts, starting
from X in every flop, and the pattern, bit for bit, from shift L on, for 64
bits.

.. list-table::
   :header-rows: 1

   * - level
     - chain
     - flops
     - verdict
   * - tile
     - 0, 1
     - 1,554, 1,555
     - pass
   * - top
     - 0, 2, 4, 6, 8 (first chain of each tile)
     - 1,554
     - pass
   * - top
     - 1, 3, 5, 7, 9 (second chain of each tile)
     - 1,555
     - pass
   * - top
     - 10, 11 (core domain)
     - 1,150, 1,151
     - pass
   * - top
     - 12 (register-port domain)
     - 98
     - pass

Every one of the 17,944 scan flops of the block lies on a chain.

Reset from X
------------

The top netlist with its tiles starts with every flop unknown. Both resets are
held for 10 ``clk_reg`` cycles with both clocks running and released
together. From the release on, ``reg_ack``, ``dump_valid`` and ``dump_last``
are sampled at every falling edge of their clock, with ``reg_rdata`` while
``reg_ack`` is high and ``dump_data`` while ``dump_valid`` is high. The
testbench reads ``ID`` (0x4F4C0105), writes and reads back ``CHAN_ENABLE`` and
reads a tile register, then drives 2,000 cycles of samples with one epoch
tick. No output was unknown.

Flat timing
-----------

The top's netlist is linked with the tile's netlist for all five instances,
with the sign-off constraints of each mode and the estimated parasitics of
each level (``read_spef -path`` for each tile). Each corner and mode takes
about 2 s. The only nets left without parasitics are those of tie cells and of
the dump ring's unread ``A_DOUT`` outputs.

.. list-table::
   :header-rows: 1

   * - corner, mode
     - WNS (ns)
     - TNS (ns)
     - worst hold (ns)
     - hold TNS (ns)
   * - slow, func
     - -0.154
     - -5.268
     - -0.649
     - -40.390
   * - slow, shift
     - +1.361
     - 0
     - -0.649
     - -40.398
   * - fast, func
     - +2.300
     - 0
     - -0.268
     - -15.798
   * - fast, shift
     - +4.717
     - 0
     - -0.268
     - -15.794

The setup misses are recovery checks from the core reset synchronizer into
the tiles' flops, whose reset net has no tree before the clock tree stage. The
hold misses are at the model SRAMs' data inputs, which want 0.915 ns of hold
at the slow corner. Both are expected on placed netlists and are mended by the
reset tree and by hold repair after the clock tree.

Utilization
-----------

The floorplan checks compute utilization as the floorplan defines it: the
tile's cells over its own rectangle, and the top's cells and SRAMs over the
die less the tile footprints. The measurement calls them on each level's DEF
and fails a level above its target. The tile stands at 52.3% of 618.72 x
1,077.30 um against 58%, and the top at 30.0% (259,909 um2 of cells and
571,428 um2 of SRAMs in 2,768,185 um2) against 52%. The top's miss below its
target is already pending.

Final netlists
--------------

The routed layouts of both levels appeared while the placed ones were being
measured, and ``make measure`` took them up with no edit (tile netlist
``cea08c2069c5``, written at 05:54, top netlist ``4513b9987c8b``, written at
05:57, copied aside as before). Clocks are propagated, and the parasitics are
still estimated, from the routed databases, so these figures are estimates
too.

.. list-table::
   :header-rows: 1

   * - measurement
     - placed
     - final
   * - power, idle / two channels / full load (mW)
     - 4.095 / 18.487 / 38.272
     - 8.055 / 24.987 / 47.972
   * - idle, share of full load (limit 15%)
     - 10.7%
     - 16.8%, FAIL
   * - two channels, share of full load (limit 45%)
     - 48.3%, FAIL
     - 52.1%, FAIL
   * - clock group at idle / full load (mW)
     - 0.33 / 5.09
     - 4.32 / 14.70
   * - reset from X
     - PASS
     - PASS
   * - scan shift, both levels
     - PASS
     - PASS, the same chain lengths
   * - flat WNS, slow func / slow shift / fast func / fast shift (ns)
     - -0.154 / +1.361 / +2.300 / +4.717
     - +0.421 / +0.998 / +2.448 / +4.486
   * - flat worst hold, slow / fast (ns, both modes)
     - -0.649 / -0.268
     - +0.196 / +0.083 (func), +0.002 (fast shift)
   * - utilization, tile / top
     - 52.3% / 30.0%
     - 54.2% / 30.6%

With the clock trees built, both power limits are missed. At idle the clock
buffers take 0.55 mW in each stopped tile and 1.51 mW in the top, 4.2 mW of
the 8.1 mW, and the top's sample feeder another 0.88 mW. In the final tile,
54 of the tree's buffers and 73 flops hang on the clock ahead of the clock
gates, so they toggle whether the channel runs or not. To bring idle under
15% (7.2 mW) and two channels under 45%, that part of the trees must shrink.

Flat timing passes at every corner and mode, with only 2 ps of hold to spare
at the fast corner in shift mode.

Seen to fail
------------

.. list-table::
   :header-rows: 1

   * - measurement
     - bad input
     - outcome
   * - power
     - the placed netlists, a real miss
     - two channels at 48.3% of full load, FAIL
   * - power
     - the summary given the full-load report as the idle one
     - idle at 100.0%, FAIL
   * - power
     - a window mark that the run never reaches (``boundary2`` in ``idle``)
     - the window could not be found, FAIL
   * - power
     - a top netlist whose ``reg_ack`` flop loads X
     - the testbench failed, so no activity was taken, FAIL
   * - reset from X
     - the same netlist
     - 2,371 unknown samples of ``reg_ack``, FAIL
   * - scan shift
     - a tile netlist with one flop's ``SCE`` tied low
     - chain 0 of the tile, 34 of 64 bits wrong, FAIL
   * - scan shift
     - a tile netlist with one flop's ``SCD`` tied low
     - the trace stops after 871 flops of chain 0, FAIL
   * - flat timing
     - the placed netlists, before hold repair
     - negative hold slack at both corners, FAIL
   * - flat timing
     - the constraints with a 3 ns core clock
     - setup -4.296 ns at the slow corner, FAIL
   * - utilization
     - a tile target of 50%
     - the tile at 52.3%, FAIL
   * - utilization
     - a top DEF that does not exist
     - the input is missing, FAIL

None of the bad inputs is committed.

What is not measured
--------------------

* Clock-tree power and propagated clocks, until both levels are final.
* Routed parasitics. The estimates are used until each level's routed SPEF
  files are named.
* The testbench's other seven runs on the netlists. ``make measure`` runs
  ``idle``, ``two_channel`` and ``workload``. All ten runs passed once on the
  placed netlists, in four states from X, but nothing repeats that.
* Capture in test mode. Only the shift is simulated.
