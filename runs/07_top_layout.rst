Top clock tree, routing and sign-off
====================================

The top level was taken from its placement (run 03) through the clock tree,
global and detailed routing, fill, the GDS and its own views, on the routed
tile's views (run 05). You rebuild it with ``make finish-top``, which runs the
stages ``4_cts``, ``5_route`` and ``finish`` of ``flow/top`` and writes
``build/olt_top/final`` and ``build/olt_top/views``. The slow corner is
1.08 V at 125 C and the fast corner 1.32 V at -40 C, with 5% derates
throughout. The whole flow, from the synthesized netlist to the views, takes
under a minute. The figures below are those of the RTL in which each tile's
clock hangs behind a trunk gate of the top (commit aea4054). The earlier
sign-off runs, which found the faults described under Sign-off, were made on
the RTL before it.

Clock tree
----------

The tile's slow view gives the tile's own insertion delay as 1.27 to 1.64 ns,
by the slew at its clock pin, and its fast view 0.52 to 0.71 ns. The tree
builder takes these into account, so it clocks the five tile pins, behind
their trunk gates, 0.70 to 0.77 ns after the ``clk_core`` port and the top's
registers a mean 2.08 ns after it, at the slow corner. The tree keeps the
RTL's clock gates as they are, holds every leaf to 8 sinks for the kit's
fanout limit, and is bounded to 0.15 ns of skew. It built 525 cells over 2,341
sinks on ``clk_core``, and 19 cells over the 98 sinks of ``clk_reg``, whose
tree stays at the east edge.

Each SRAM's clock pins sit in the gated subtree of the model feeder or the
dump ring, among its read registers. As built, the code model's clock arrived
35 ps after its earliest read register. Level with the registers at placement
is not enough either, because global routing then delayed the code model's
clock by 15 ps against them, and the route stage stopped on its check. The
tree stage therefore hangs each SRAM's clock pins on a net higher in its own
subtree, of the same polarity and with room under the fanout limit, until
they lead the earliest read register by 0.1 ns at placement. One move up
sufficed for each SRAM. The hold repair pays for the lead on the SRAMs'
inputs.

.. list-table:: SRAM clocks against their read registers, slow corner, routed
   :header-rows: 1

   * - SRAM
     - read registers
     - SRAM clock (ns)
     - earliest read register (ns)
   * - carrier model
     - 64
     - 1.880
     - 2.037
   * - code model
     - 64
     - 1.870
     - 2.034
   * - dump ring, bank 0
     - 32
     - 1.819
     - 1.993
   * - dump ring, bank 1
     - 32
     - 1.842
     - 1.972
   * - dump ring, bank 2
     - 32
     - 1.841
     - 1.970
   * - dump ring, bank 3
     - 32
     - 1.845
     - 1.993

The core reset and ``scan_en`` get balanced trees of their own, four levels of
buffers with at most 8 loads each, every buffer at the centre of its loads.
The core reset's root is the reset synchronizer's test multiplexer. The trees
replace the 522 and 501 buffers that slew repair had strung along the two
nets, and drive 2,297 and 2,430 pins. On the first try the setup repair after the tree took the new buffers
out again and strung its own, up to 33 deep on the reset, so the trees are now
marked dont_touch. An inverter on either net stops the stage, since a tree of
buffers would leave it as a load.

The constraints are then read again with the tree built, and setup is
repaired at the slow corner and hold at both corners, with a hold margin of
0.1 ns. Hold repair added 180 buffers, most of them on the SRAMs' data and
address inputs, which need up to 1.1 ns of hold at the slow corner.

.. list-table:: Reset paths at the slow corner
   :header-rows: 1

   * - endpoint
     - after placement, run 03 (ns)
     - routed (ns)
   * - dump FIFO reset pins (recovery)
     - -0.301
     - +4.04
   * - ``rst_n`` of W1
     - -0.269
     - +1.84
   * - ``rst_n`` of W0
     - -0.253
     - +1.94

Routing
-------

The tile's abstract has no antenna values, so before global routing each tile
input and each gate that a tile drives gets an ``sg13g2_antennanp`` beside it,
480 diodes in all. Global routing keeps 35%, 50%, 85% and 85% of Metal2 to
Metal5 for itself. It ended with 17 gcell edges over their adjusted capacity
by 18 tracks, all with free tracks left, most of them at the west mouths of
the space between the band and the carrier model and of the channel between
the code model and bank 0 (x from 1,830 to 1,910 um, y from 1,280 to
1,580 um). On the RTL before the trunk gates the same mouths had 51 such
edges. Timing on the global routes met at +1.120 ns, so detailed routing went
ahead with the settings unchanged. Antenna repair with a 10% margin added 11
diodes, and the rows were filled with ``sg13g2_fill_*`` cells only.

The router ended with 11 markers, each a zero-area touch between a pin on the
notch's edges (the sample bus, ``clk_core`` and ``rst_core_n``) and the notch,
which the router takes for an obstruction. No wire can mend them, and
sign-off's routing check finds nothing there. The route stage counts these
markers apart and stops on any other marker or on an antenna violation.

.. list-table:: Timing by stage, from the stage reports in ``build/olt_top/reports``
   :header-rows: 1

   * - stage
     - wires
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
   * - placement, run 03 (placed tile's views)
     - estimated, ideal clock
     - -0.301
     - -4.825
     - -0.643 (trial global route)
   * - placement (trunk gates, routed tile's views)
     - estimated, ideal clock
     - -1.821
     - -46.895
     -
   * - tree built, before repair
     - estimated
     - +0.365
     - 0
     - -0.625
   * - tree repaired
     - estimated
     - +1.055
     - 0
     - +0.100
   * - global route, before repair
     - global routes
     - +1.076
     - 0
     - -0.003
   * - global route, repaired
     - global routes
     - +1.120
     - 0
     - +0.100
   * - routed and filled
     - extracted
     - +1.116
     - 0
     - +0.050
   * - sign-off
     - extracted, RC x1.12 slow, x0.88 fast
     - +1.106
     - 0
     - +0.016

At placement the failing paths are again the core reset's chain of slew
repair buffers, into the dump ring's recovery checks. The reset tree mends
them.

Sign-off
--------

``signoff run signoff/olt_top.toml -j 8 --out build/olt_top/signoff`` takes
about 20 minutes, 14 of them in the DRC deck's main rules. Two faults of the
flow showed up in the first runs:

* Removal from ``rst_core_n`` to the reset synchronizer's first stage missed
  by 0.038 ns in scan shift at the fast corner (-0.006 ns at typical). Shift
  times the reset port as data against the mean clock arrival, and the
  synchronizer sits on a late leaf. The layout reads only the functional
  mode, where the reset ports had no hold check. In layout the constraints
  now keep the removal checks from the reset ports, and hold repair pads the
  path.
* DRC found 216 ``NW.b1``, 110 ``NBL.d`` and 26 ``NBL.c`` markers, all between
  the SRAMs' sides and the first cells of the rows beside them, 1.1 to 1.2 um
  away. The SRAMs' n-wells and buried n-layer reach their sides, and the kit
  asks for 1.8, 2.2 and 3.2 um of p-well. Rows now keep 4 um from the sides of
  every macro (``TOP_ROW_HALO_X``), and 1 um above and below as before. The
  next run found no marker.

The first run also failed ``gatesim`` in all 20 runs, on the synthesized and
on the final netlist alike, where the tile's assertion ``snapshot_alignment``
fired at the first clock edge from random starts. The testbench then still
let the clocks run before the first reset. With the testbench that resets
every flop before the first edge (commit c382ed4), all 20 runs pass.

The last whole run, on the trunk-gated RTL and with ``--record``, passed 28
checks:

.. list-table:: Sign-off figures of the routed top
   :header-rows: 1

   * - figure
     - value
   * - setup WNS, slow corner
     - +1.106 ns (dump ring bank 1's read data into its read register), TNS 0
   * - hold WNS, fast corner
     - +0.016 ns (into the data inputs of dump ring bank 1), TNS 0
   * - clock latency at the registers, slow corner (mean)
     - 2.077 ns
   * - clock skew
     - 0.195 ns
   * - clock slew at the registers, typical
     - 54 ps
   * - global-route overflow
     - 0 (17 gcell edges over the adjusted capacity)
   * - router violations
     - 0
   * - DRC markers (main rules)
     - 0
   * - placed cells, without fill
     - 15,749
   * - cell area
     - 278,353 um2
   * - power, workload, typical corner
     - 39.28 mW, of which 34.2 mW are the five tiles at 6.84 mW each
   * - static drop
     - 0.084% (1.00 mV)

Two checks failed in that run, both on the tile, not on the top's layout.
``lvs`` stopped at the tile (``inside/olt_tile``) and ``levels`` failed,
because no sign-off run of the tile had judged its present GDS yet. Once the
tile's own run passed on that GDS, ``--only lvs,levels`` passed, and a whole
run on the same final DEF, tile GDS and views ended in SIGNOFF PASS with the
figures above.

Each tile's power is taken from the tile's own sign-off figures
(``power.macro_mw``), so that the drop counts their current. The
drop is judged with the chip feeding every TopMetal2 stripe at both ends, at
the east edge and at the west edge or the notch. Hold at the fast corner
keeps only 16 ps at sign-off, against 50 ps at the flow's own extraction,
because sign-off takes 0.88 times the nominal capacitance there.

Views and GDS
-------------

The GDS is merged by KLayout from the final DEF with the kit's cell and SRAM
GDS and the tile's GDS. The technology file is written for the final folder,
because KLayout finds its LEF files relative to the DEF. Pins land on datatype
2, as in the kit's cells and the tile. The top's abstract and one timing view a
corner are written in sessions of their own, from the constraints without
their driving cells, on the extracted routed wires.

Not checked
-----------

The kit's extra DRC rules and the density rules were not run, and the fill
is only the rows' fill cells. The stricter copy of the kit's antenna deck,
which also counts the nets into the tiles, was not run on the top's GDS. Timing across the tile's boundary rests on the
tile's Liberty views, not on flat timing. The top's own views have not been
read by any level above.

.. image:: images/olt_top_route.png
   :alt: routed top, 3,228 x 2,305.8 um, L-shaped, five tiles and six SRAMs
