Tile clock tree, routing and sign-off
=====================================

The tracking tile was taken from its placement (run 02) through the clock
tree, global and detailed routing, fill and the GDS, and its views for the top
were written again from the routed tile. You rebuild it with ``make
finish-tile views-tile``, which runs the stages ``4_cts``, ``5_3_fill`` and the
final views in ``build/olt_tile/final``. The slow corner is 1.08 V at 125 C and
the fast corner 1.32 V at -40 C, with 5% derates throughout. Two rebuilds
from the same placement gave the same DEF, byte for byte.

Stages
------

The clock tree keeps the RTL's clock gates as its structure. The channel gate
drives the carrier, code, rotation, accumulator and snapshot gates, and the
register and read gates branch off ahead of it. Leaf clusters hold at most 8
sinks, for the kit's fanout limit, and the tree builder is bounded to 0.15 ns
of skew. It built 584 cells over 3,109 sinks, 11 to 13 cells deep, with
1.357 to 1.426 ns of insertion delay at the slow corner. Once the tree was
built, the constraints were read again so that the port budgets count from
the tree's mean arrival, and setup was repaired at the slow corner and hold
at the fast one, with a hold margin of 0.03 ns.

The reset and scan enable were given trees of their own. Each is 4 levels of
``sg13g2_buf_4`` deep, with every buffer at the centre of at most 8 loads that
are grouped by place, and the root buffer next to the port. This replaced the
575 and 559 cells that slew repair had strung along the two nets.

Global routing with 35%, 85% and 85% of Metal2, Metal3 and Metal4 left to it
began with an overflow of 598 tracks on 527 gcell edges and cleared it in two
extra rounds. Timing on the global routes met, so detailed routing went
ahead, at 8 threads. It ended with no violation after four rounds (128, 6, 0
and 0) and 4 antenna bridges. Global routing had added one antenna diode. The
rows were then filled with ``sg13g2_fill_*`` cells only, since the kit's
decap cells break rule M1.b.

.. list-table:: Timing by stage, from the stage reports in ``build/olt_tile/reports``
   :header-rows: 1

   * - stage
     - wires
     - setup WNS (ns)
     - hold WNS, fast (ns)
     - cell area (um2)
   * - placement (run 02)
     - estimated, ideal clock
     - +0.513
     -
     - 348,370
   * - tree built, before repair
     - estimated
     - +0.369
     - +0.035
     - 361,436
   * - tree repaired
     - estimated
     - +0.618
     - +0.034
     - 358,284
   * - global route, before repair
     - global routes
     - +0.493
     - +0.026
     - 358,284
   * - global route, repaired
     - global routes
     - +0.543
     - +0.074
     - 361,040
   * - routed and filled
     - extracted
     - +0.743
     - +0.081
     - 361,040

Total negative slack was 0 at every stage. The worst setup path of the routed
tile is a recovery check from ``rst_n`` to
``u_correlators.g_correlator[8].u_correlator.rotated_q[0]``, and the worst hold
path at the fast corner runs from ``scan_in[1]`` into the first flop of its
chain.

Reset and scan enable trees
---------------------------

The first tree stage stopped on the scan enable. It had found only 34 loads of
``scan_en``, against 3,110, because the placed tile's scan enable was buffered
with pairs of inverters (``rebuffer*`` cells of ``sg13g2_inv_1``), where the
reset had plain buffers. The search through the net now passes inverters as
well, counts them on the way to each load and stops if a load would receive
the complement. Both trees were then built in full.

.. list-table::
   :header-rows: 1

   * - net
     - loads
     - depth placed
     - depth now
   * - ``rst_n``
     - 3,109
     - 11 buffers
     - 4 buffers
   * - ``scan_en``
     - 3,110
     - 17 cells
     - 4 buffers

Sign-off
--------

``signoff run signoff/olt_tile.toml -j 8`` on the routed tile took 9 minutes.
Its ``[files]`` name the synthesized netlist, ``build/olt_tile/final/olt_tile.def``
and ``build/olt_tile/final/olt_tile.gds``. The configuration lists the 15
registers of ``u_regs`` that reset to 1 under ``[[retimed]]``, because the
kit has no plain flop with a set pin and synthesis stores their complement.
Power comes from the top's workload through ``dut.g_tile[0].u_tile``, and the
drop analysis feeds each supply net at the crossings of its Metal4 stripes
with the top's Metal5 straps, which are 37.8 um apart for each net (336 points
on VDD and 348 on VSS).

.. list-table:: Sign-off figures of the routed tile
   :header-rows: 1

   * - figure
     - value
   * - setup WNS, slow corner
     - +0.701 ns (recovery from ``rst_n``), total negative slack 0
   * - hold WNS, fast corner
     - +0.085 ns, total negative slack 0
   * - clock skew, slow corner
     - 0.077 ns
   * - insertion delay (mean at the registers)
     - 1.338 ns slow, 0.855 ns typical, 0.586 ns fast
   * - clock slew at the registers, typical
     - 51 ps
   * - global-route overflow
     - 0
   * - router violations
     - 0
   * - DRC markers (862 rules)
     - 0
   * - placed cells, without fill
     - 19,620
   * - cell area
     - 361,040 um2
   * - utilization
     - 55.6% of the core
   * - power, workload, typical corner
     - 6.84 mW
   * - static drop
     - 0.018% on VDD, 0.023% on VSS

26 checks passed, 6 did not apply and 2 failed:

* ``gatesim`` failed all 20 runs, 10 on the synthesized netlist and 10 on the
  final one, each from every random start and from all ones. The top's
  assertion ``a_tag_with_sample`` of tile 1 in the sample feeder fires at
  18 ns, before the testbench asserts the reset, so the top's registers are
  still at their random start values. The synthesized netlist fails in the same way,
  so the fault lies in the testbench and the top's RTL, not in the layout.
  A second run with ``--only gatesim`` gave the same result.
* ``record`` failed because ``runs/signoff.csv`` has no row for the tile yet.

The crossings check passed without a ``[[crossing]]`` entry for ``rst_n``,
because the constraints time the reset against ``clk_core`` and the check then
treats it as synchronous. The rtl check proves all but 24 of 9,362 compare
points. The other 24, in the carrier mixer, rest on 20,000 random cycles.

Not checked
-----------

The density rules were not run. The timing views are written from a nominal
extraction at each corner, while sign-off scales the capacitance by 1.12 and
0.88 at the slow and fast corners, so the views' arcs can differ from
sign-off's timing by that scaling. The top has not yet been timed against the
new views.

.. image:: images/olt_tile_route.png
   :alt: routed tile, 618.72 x 1077.30 um, pins on the south edge
