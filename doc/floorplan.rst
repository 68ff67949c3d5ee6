Hollandite-OLT floorplan
========================

``olt_top`` is an L-shaped block. Its outline is a rectangle of aspect 1.4
whose southwest corner is cut away for the front-end decimator, the notch
taking 40% of the width and 45% of the height. The five tracking tiles line the
outer edges of the L, two in the west arm and three in the south arm. The top's
own logic fills a band that runs through the middle of the L along both inner
edges of the notch, and a block above the band, east of the west tiles, that
holds the six SRAMs in one column. Every tile faces the band with its pin edge,
so the broadcast sample bus, the control bus and the dump return path stay in
the band.

You build the tile's views with ``make views-tile``, the floorplan and power
grid with ``make floorplan-top``, the placement with ``make place-top``, a
trial global route with ``make route-trial-top``, the pictures with ``make
picture-top`` and the floorplan check with ``make check-floorplan-top``. The
clock tree, the routing, and the GDS with the top's own views follow with
``make cts-top``, ``make route-top`` and ``make finish-top``. Each target
builds what it needs first. The scripts are in ``flow/top/`` and their
settings in ``flow/top.mk``. They find every tile, SRAM and port by query and
derive every size from the tile's LEF, so a new tile size or a new netlist
needs no edit.

The figures below are for five tiles, from these targets run on the
synthesized top netlist. The tile's views were written from its placed
database, so every figure of the top is an estimate until the views are
written again from the routed tile.

Tile
----

The tile's flow sizes the tile from its scanned, synthesized cell area plus 15%
for the clock tree, fanout buffering and repair, at 58% utilization and an
aspect of 1.741. Its 335,891 um2 of scanned cells give a die of
618.72 x 1077.30 um (666,547 um2), against the first estimate of 517 x 900 um.
All tile pins are on the south edge, with the sample bus and epoch bits in the
middle, the control and dump groups beside them and the scan ports at the ends,
so one LEF serves every place.

The tile routes its signals on Metal1 to Metal4. Its grid is made of Metal1
rails under the rows and Metal4 stripes 2.2 um wide, VDD and VSS alternating
every 25.2 um over the full height of the tile. The stripes are the tile's
supply pins, and they must stay upright so that the top's Metal5 straps cross
them, which is why no tile is ever turned by 90 degrees.

.. list-table:: Tile after placement (``make place-tile``, report
   ``build/olt_tile/reports/3_4_place.rpt``)
   :header-rows: 1

   * - figure
     - value
   * - placed cells
     - 18,637
   * - cell area
     - 348,370 um2, 52.3% of the die
   * - worst slack, slow corner
     - +0.513 ns
   * - total negative slack
     - 0

Views of the tile
-----------------

The top reads the tile through a LEF abstract and one Liberty view a corner,
which ``make views-tile`` writes to ``build/olt_tile/views/``:

.. list-table::
   :header-rows: 1

   * - view
     - file
     - contents
   * - abstract
     - ``olt_tile.lef``
     - outline, signal pins on Metal2, Metal4 supply stripes, Metal1 to Metal4
       blocked over the whole outline
   * - slow corner
     - ``olt_tile_slow.lib``
     - 1.08 V, 125 C
   * - fast corner
     - ``olt_tile_fast.lib``
     - 1.32 V, -40 C
   * - typical corner
     - ``olt_tile_typ.lib``
     - 1.20 V, 25 C

Each timing view is written in a session of its own, with only that corner's
cells loaded. With several corners loaded, every view would take the slow
corner's clock-to-output and hide hold misses at the top. The constraints are
read without their ``set_driving_cell`` lines, because a driver on the clock
port adds its delay to every arc of the view.

The views are written from the routed tile (``build/olt_tile/final``), timed
on extracted wires with the clock tree propagated, so every arc holds the
tile's clock latency. For a start of the top before the tile is routed, you
can write estimates from the placed tile with ``make views-tile
TILE_VIEW_STAGE=3_4_place``: their clocks are ideal and their wires estimated
from the placement. The top's targets rebuild whenever the views change.

Outline
-------

The arrangement of the tiles sets the outline, not the areas. The south arm
must hold the strip for the sample pins, three tiles and two channels, and this
is 60% of the width. The steps are:

#. The tile pitch is the tile width plus a 20 um channel, rounded up to the
   site width (0.48 um), which gives 638.88 um and channels of 20.16 um.
#. The south arm needs the 40 um sample strip, rounded up to 40.32 um, and
   40.32 + 2 x 638.88 + 618.72 = 1,936.80 um in all, so the width is
   1,936.80 / 0.6 = 3,228.00 um.
#. The height is the width over 1.4, rounded up to the row height (3.78 um),
   which gives 2,305.80 um.
#. The notch is 40% of the width and 45% of the height, rounded to the grid,
   which gives 1,291.20 x 1,039.50 um.
#. The west arm holds W0, W1 and one channel in 1,257.60 of the notch's
   1,291.20 um.
#. The band is the height left between the south tiles and the lower edges of
   the west tiles. East of the inner corner it is
   2,305.80 - 2 x 1,077.30 = 151.20 um, and west of it
   2,305.80 - 1,077.30 - 1,039.50 = 189.00 um. The south tiles reach 37.80 um
   above the notch.

The die is the L itself, a polygon, so rows, pins and the grid exist only
inside the block and the sample pins sit on real edges of the die. The rows
keep one row height and ten sites (3.78 and 4.80 um) from every edge, so that
no rail lies on the die's edge. The tiles reach out to the die's edges.

The outline is the same for five and six tiles, because the south arm's three
tiles set the width and the aspect sets the height. Leaving out the northeast
tile therefore adds its footprint to the top's share of the die.

.. list-table:: Area of the top, after placement (``make place-top``, log
   ``build/olt_top/logs/3_place.log``)
   :header-rows: 1

   * - item
     - um2
   * - L (3,228.00 x 2,305.80 less the notch)
     - 6,100,920
   * - five tiles
     - 3,332,735
   * - the top's share
     - 2,768,185
   * - the top's cells, scan flops and buffers included
     - 260,029
   * - SRAMs
     - 571,428
   * - utilization (cells and SRAMs over the top's share)
     - 30.0%

The utilization misses the 52% target. The cause is the tile's size: with
tiles of 666,547 um2, the three tiles of the south arm fix the outline, and
the top's share is whatever the tiles leave. With six tiles, 52% would need
a share of 1,617,260 um2, and with three tiles across the south arm and a
band of at least 145 um east of the corner this is possible only with a tile
of at most about 491,000 um2 (about 531 x 925 um). With five tiles the share
grows by the northeast tile's footprint, and the top sits at 30.0%. The
target stays missed until the tile shrinks to that size.

The first full pass (run 10) gives the outline for the RTL freeze. The tile's
placed, scanned and repaired cell area is 361,040 um2, 7.5% over its scanned
synthesized area rather than the 15% allowed, so the final tile sits at 54.2%.
At 58% the tile needs 622,500 um2, which is 598 x 1,041 um at the same aspect.
The same steps then give an L of 3,124 x 2,232 um with a notch of
1,250 x 1,004 um, 5.72 mm2 in all, and the top at 32.6%.

Arrangement
-----------

Tile t takes the t-th place in the order of the data flow along the band, from
the west edge to the east edge: the west tiles, then the south tiles from the
inner corner eastwards. The dump collector reads the tiles in channel order,
so its return path runs along the band in the same order. Orientation N leaves
a tile's pins on its south edge, and FS mirrors them to its north edge.
Coordinates are the lower left and upper right corners in um.

.. list-table:: Tiles
   :header-rows: 1

   * - place
     - instance
     - orientation
     - lower left
     - upper right
   * - W0
     - ``g_tile[0].u_tile``
     - N
     - 0.00, 1,228.50
     - 618.72, 2,305.80
   * - W1
     - ``g_tile[1].u_tile``
     - N
     - 638.88, 1,228.50
     - 1,257.60, 2,305.80
   * - S0
     - ``g_tile[2].u_tile``
     - FS
     - 1,331.52, 0.00
     - 1,950.24, 1,077.30
   * - S1
     - ``g_tile[3].u_tile``
     - FS
     - 1,970.40, 0.00
     - 2,589.12, 1,077.30
   * - S2
     - ``g_tile[4].u_tile``
     - FS
     - 2,609.28, 0.00
     - 3,228.00, 1,077.30

The floorplan takes 4 to 6 tiles. A sixth tile takes the northeast place E0,
above S2 and against the north edge with orientation N, and with four tiles W0
is left out as well.

The SRAMs stand in one column, centred between W1 and the east edge, in
back-to-back pairs of N under FS. An SRAM has all its pins on the bottom edge
of its own outline, so each pin edge faces a logic channel. The lowest SRAM
faces the band and the highest faces a strip under the dump pins at the north
edge.

.. list-table:: SRAMs, from the band upwards
   :header-rows: 1

   * - SRAM
     - instance
     - orientation
     - lower left
     - upper right
     - pins face
   * - carrier model
     - ``u_mdl_feeder.u_mdl_carrier.u_macro``
     - N
     - 1,850.40, 1,288.98
     - 2,634.88, 1,407.76
     - the band
   * - code model
     - ``u_mdl_feeder.u_mdl_code.u_macro``
     - FS
     - 1,850.40, 1,409.94
     - 2,634.88, 1,528.72
     - channel A
   * - dump ring, bank 0
     - ``u_dump_ring.g_bank[0].u_ring.u_macro``
     - N
     - 1,891.20, 1,602.72
     - 2,594.03, 1,739.69
     - channel A
   * - dump ring, bank 1
     - ``u_dump_ring.g_bank[1].u_ring.u_macro``
     - FS
     - 1,891.20, 1,742.58
     - 2,594.03, 1,879.55
     - channel B
   * - dump ring, bank 2
     - ``u_dump_ring.g_bank[2].u_ring.u_macro``
     - N
     - 1,891.20, 1,954.26
     - 2,594.03, 2,091.23
     - channel B
   * - dump ring, bank 3
     - ``u_dump_ring.g_bank[3].u_ring.u_macro``
     - FS
     - 1,891.20, 2,094.12
     - 2,594.03, 2,231.09
     - north strip

Channels and band
-----------------

.. list-table:: Spaces of the floorplan (``make floorplan-top``, report
   ``build/olt_top/reports/2_1_floorplan.txt``)
   :header-rows: 1

   * - space
     - height or width (um)
   * - channels W0 to W1, S0 to S1 and S1 to S2
     - 20.16
   * - sample strip between the notch and S0
     - 40.32
   * - band east of the inner corner
     - 151.20
   * - band west of the inner corner
     - 189.00
   * - carrier model to the band
     - 60.48
   * - channel A, code model to bank 0
     - 74.00
   * - channel B, bank 1 to bank 2
     - 74.71
   * - north strip above bank 3
     - 74.71
   * - back-to-back gaps
     - 2.18, 2.89, 2.89

A channel between tiles must never be wider than 40 um, and it carries none of
the top's cells. Its rows are removed and a placement blockage covers it. Each
SRAM keeps a 2 um halo on its pin edge only. The rows keep 1 um clear above
and below every macro, so that no rail runs onto a macro's Metal1
obstruction, and 4 um clear beside it, because the SRAMs' n-wells and buried
n-layer reach their sides and the kit asks for up to 3.2 um of p-well between
those and a cell's n-well.

The SRAM column is as high as the tiles beside it. The six SRAMs and their
back-to-back gaps take 793.4 um of the 1,077.30 um, and the rest is shared
equally by the two channels, the north strip and the space above the band,
with 33 um as the least. A pin channel takes the read registers and tie cells
of both SRAMs that face it, and its two ends carry all their pin wires.
Channels held at 33 um overflowed at those ends. This comparison was made with
six tiles and has not been repeated, since the column is the same with five:

.. list-table:: Pin channels, six tiles, same netlist and tile abstract
   :header-rows: 1

   * - channels
     - worst slack after placement
     - total negative slack
     - global-route overflow
   * - 33 um
     - -1.694 ns
     - -28.081 ns
     - 1,372 tracks on 813 gcell edges
   * - shared height, 74 um
     - +0.043 ns
     - 0
     - 33 tracks on 29 gcell edges

Pins
----

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - edge
     - place
   * - sample bus
     - ``smp_i``, ``smp_q``, ``smp_valid``
     - notch, east-facing inner edge
     - 10 to 44 um below the inner corner, 4.2 um apart, beside the sample strip
   * - core clock and reset
     - ``clk_core``, ``rst_core_n``
     - notch, north-facing inner edge
     - 10 and 27 um west of the inner corner
   * - register port and epoch tick
     - ``clk_reg``, ``rst_reg_n``, ``reg_*``, ``epoch_tick``
     - east
     - from 10 um above S2, beside the band
   * - dump stream
     - ``dump_data``, ``dump_valid``, ``dump_last``, ``dump_ready``
     - north
     - above the ring SRAMs
   * - test
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - west
     - beside the band, 10 um clear of the notch and of W0

The sample, core clock and core reset pins must lie within 150 um of the inner
corner. Horizontal edges take their pins on Metal2 and vertical edges on
Metal3. The floorplan stops if a port belongs to no group.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - level
     - layers
     - function
   * - tile
     - Metal1 rails, Metal4 stripes 2.2 um wide every 25.2 um
     - the tile's cells, Metal4 stripes as the tile's supply pins
   * - top, own cells
     - Metal1 rails, TopMetal1 stripes 4 um wide and TopMetal2 stripes 6 um
       wide, VDD and VSS alternating every 37.8 um
     - TopMetal2 stripes as the top's supply pins, TopMetal1 down to the rails
       and across the macros
   * - top, over the tiles
     - Metal5 straps 2.2 um wide every 18.9 um
     - from TopMetal1 to the tiles' Metal4 stripes
   * - top, over the SRAMs
     - Metal5 straps 2 um wide every 10 um
     - from TopMetal1 to the SRAMs' Metal4 pins ``VDD!``, ``VDDARRAY!`` and
       ``VSS!``

``VDD!`` covers only the lower third of an SRAM and ``VDDARRAY!`` the rest, so
the straps over the SRAMs are close enough to land on both in either
orientation. Both SRAM supplies are joined to VDD. The top routes its signals
on Metal1 to Metal5 and the tile on Metal1 to Metal4. The grid stage stops if
a supply pin of a macro meets no via of the grid. With five tiles, all 28
supply pins of the tiles and SRAMs met the grid (``make floorplan-top``, log
``build/olt_top/logs/2_2_pdn.log``).

The static drop is 3% per rail, shared out as 1.5% inside a tile, from its
Metal4 pins, and 1.5% in the top, from its TopMetal2 pins to every cell and
macro pin. A trial analysis of the top's grid with six tiles, fed over all its
TopMetal2 stripes, with 30 mW taken for each tile and 12.4 mW for the top's
own cells and SRAMs at the default activity, gave 0.26% on VDD and 0.52% on
VSS. It has not been repeated for five tiles, which draw less. Both powers
are estimates, and the drop from the workload's activity is left to sign-off.

Placement
---------

The placement of the top's own cells keeps the tiles and SRAMs fixed and runs
in these steps:

#. Each register that takes an SRAM's read data straight from an output pin is
   put under that pin, in the first row clear of the halo, and held there, since
   the SRAM's clock-to-output of about 5.3 ns leaves no time for a wire. The
   run found 256 such registers on 384 connected outputs.
#. A partial blockage holds the pin channels to 70% while the global placer
   runs.
#. A placement for wire length orders the scan flops, and the chains after the
   tiles' are stitched by location, two through the core domain and one
   through the register-port domain.
#. A timing-driven placement with the constraints of the functional mode and
   5% derates, then slew, load and fanout repair, legalization and the timing
   report at the slow corner.

The layout reads the functional mode with the test ports set for layout
(``SDC_TEST_PORTS=free``), at both levels. ``test_mode`` is held low, because
it only selects the reset bypass and the clock gates' test enable. ``scan_en``
stays free, so that the shift paths through the scan flops are timed and get
hold repair, but it has the shift mode's budget: its input delay is 40% of the
40 ns shift period, and a maximum delay of one shift period runs from the port
to every scan flop and tile pin. Timed at the core clock instead, both ports
gave a worst slack of -8.92 ns on paths that only the tester changes.
Sign-off's functional and shift modes hold both ports by case analysis as
before.

.. list-table:: Top after placement, slow corner, functional mode
   :header-rows: 1

   * - figure
     - value
     - target, report
   * - placed standard cells
     - 14,618, and 11 macros
     - ``make check-floorplan-top``
   * - placed cells with the five tiles (5 x 18,637 + 14,618)
     - 107,803
     - 103,000 planned
   * - worst slack after placement
     - -0.301 ns
     - -0.357 ns (5% of the period), ``build/olt_top/reports/3_4_place.rpt``
   * - total negative slack after placement
     - -4.825 ns
     - ``build/olt_top/reports/3_4_place.rpt``
   * - worst slack after a trial global route
     - +0.242 ns, total negative slack 0
     - ``build/olt_top/reports/3_5_route_trial.rpt``
   * - worst hold slack after a trial global route, before hold repair
     - -0.643 ns
     - ``build/olt_top/reports/3_5_route_trial.rpt``
   * - global-route overflow
     - 6 tracks on 6 gcell edges
     - ``build/olt_top/logs/3_5_route_trial.log``
   * - worst slack from ``scan_en``
     - +12.28 ns, to W1's ``scan_en``
     - one shift period, ``build/olt_top/reports/3_4_place.rpt``
   * - unconstrained endpoints
     - 0
     - ``build/olt_top/reports/3_4_place_unconstrained.rpt``
   * - macros inside the die, on the grid, unrotated and apart
     - 11 of 11
     - ``build/olt_top/logs/3_place.log``

The failing paths after placement all start at the core reset synchronizer.
They reach the dump FIFO's reset pins (recovery, -0.301 ns) and the ``rst_n``
pins of W1 and W0 (-0.269 and -0.253 ns) through a chain of up to 38 buffers
that slew repair strung along the reset net, which no timing repair has
shortened yet, and the tile's view asks for ``rst_n`` at least 2.37 ns ahead
of the clock. The same placement rerun with both test ports held low
(``SDC_TEST_PORTS=held``) gave -1.076 ns on W1's ``rst_n``, so the failures
follow from how the reset net is buffered, not from the test ports. The trial global route's estimate meets setup. Its hold misses are on
the carrier model's data inputs, which need 0.96 ns of hold at the slow
corner, and are left to hold repair after the clock tree. The clock tree,
the reset tree that mends these paths, routing and sign-off are described in
the run record "Top clock tree, routing and sign-off".

Floorplan check
---------------

``make check-floorplan-top`` reads the placed DEF and the LEF files and checks
the floorplan against these rules. It lists every finding, fails on any, and
also fails if an input cannot be read.

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - utilization
     - cells and SRAMs over the die less the tile footprints, between 25% and
       the 52% target
   * - orientation
     - every tile and SRAM N or FS
   * - pins
     - sample bus, ``clk_core`` and ``rst_core_n`` on the notch's inner edges,
       within 150 um of the inner corner; ``epoch_tick``, ``clk_reg``,
       ``rst_reg_n`` and ``reg_*`` on the east edge; ``dump_*`` on the north
       edge; ``scan_*`` and ``test_mode`` on the west edge
   * - channels
     - every channel between tiles side by side at most 40 um, and no tiles
       overlapping
   * - keep-outs
     - no standard cell in a tile channel, in the notch or over a macro
   * - layers
     - signals up to Metal5 in the flow's settings and on the pins, the grid up
       to TopMetal2

The utilization is reported against the target and fails only outside the
band. The top's share of the die is fixed by the tiles, not by its own area,
so the figure moves only with the top's netlist and the tile's size. Under 25%
the top has lost about half its cells, or the tile has grown by about a tenth
in each direction, and the floorplan must be derived again. Over 52% at
placement leaves no room for the clock tree and repair. The present run gives
30.0% and passes, with the miss of the target reported.
