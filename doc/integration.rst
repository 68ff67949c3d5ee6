Hollandite-OLT integration
==========================

Hollandite-OLT is delivered as one hard block, ``olt_top``, with its five
tracking tiles (``olt_tile``) and six SRAMs inside. It runs from one supply
(``VDD``, ``VSS``) at 1.2 V, on two clocks, and connects to the chip through
a sample port from the front-end decimator, an epoch tick, a register port
for the host, a dump stream to the SoC's DMA and the scan ports. This guide
tells you how to place the block, feed it and time it. The ports and
registers are in the interface document (Hollandite-OLT interface), and the
function in the specification (Hollandite-OLT specification).

Figures that come from the layout are those of the final layout and its
sign-off, the release run of release 1.4 (run 32), unless a table names
another run.

Releases
--------

Release 1.3 is release 1.2's routed layout with a small change of function,
made as an ECO: the outline, pins, pin order, supply grid, clock tree and
every flop are those of release 1.2, so a chip floorplanned around release
1.2 takes release 1.3 as it is. Release 1.4 repairs three faults of release
1.3 by a second ECO on its routed top, and keeps release 1.3's tile, outline,
pins, grid, clock tree and flops. Its views are written from the second
ECO's layouts (``make handoff-eco2`` puts them in ``build/handoff_eco2``),
and those of releases 1.3 and 1.2 stay buildable (``make handoff-eco1`` and
``make handoff``).

For software, two things differ, and nothing else at the ports, cycle for
cycle (interface document, register map and tile registers):

.. list-table::
   :header-rows: 1

   * - item
     - releases 1.0 to 1.2
     - releases 1.3 and 1.4
   * - ``ID`` (0x000)
     - 0x4F4C0105
     - 0x4F4C0205: bits 15:8 are a revision field, 1 before and 2 now, and the
       project code (bits 31:16) and the tile count (bits 7:0) keep their
       places
   * - a start chip above 10,229
     - counts up to 16,383 and wraps to 0 without loading the chip-0 states,
       so the channel stays misaligned until its next start
     - goes to 0 at its next carry and loads the chip-0 states, as 10,229
       does
   * - a secondary index at or past its code's length
     - reads 0 chips and counts on until it wraps at 31 or 127
     - reads 0 chips until the next code end, where it goes to 0

Release 1.4 changes one outcome for software: a channel whose enable is
cleared while its slot is being loaded keeps ``MDL_RPTR`` and the slot, where
release 1.3 used the slot up (interface document, "Model memory"). ``ID``
reads 0x4F4C0205 in both, so software cannot tell them apart by it. Software
that must serve every release reads ``ID`` once after reset and
takes the revision field. A driver that never writes a start chip above
10,229 or an index past its code's last chip sees the same records from
every release.

Placement
---------

The block is L-shaped. Its bounding box is 2,810.40 x 2,010.96 um, and a
notch of 1,124.16 x 903.42 um is cut from its southwest corner for the
front-end decimator. The die of the block is the L itself, so its rows, pins
and grid lie inside the L, and the sample pins sit on the notch's inner edges.
The corners of the L, in um from the bounding box's lower left, are
(0, 903.42), (0, 2,010.96), (2,810.40, 2,010.96), (2,810.40, 0),
(1,124.16, 0) and (1,124.16, 903.42).

Place the block in orientation N, in which it was laid out and signed off.
Any other orientation moves the notch, the pin edges and the ends of the
supply stripes, and the chip's floorplan and supply must then follow them.

The block's rows keep one row height (3.78 um) from its horizontal edges and
ten sites (4.80 um) from its vertical ones, so no rail of the block lies on
its edge. The block routes its signals on Metal1 to Metal5 and its grid on
Metal5, TopMetal1 and TopMetal2. The abstract blocks Metal1 to TopMetal2 over
the L, as two rectangles, so the chip can route nothing over the block and
the notch stays free for the decimator.

Supply
------

The block's supply pins are horizontal TopMetal2 stripes, 6 um wide, VDD and
VSS alternating every 37.8 um, 27 of VSS and 26 of VDD. In the east arm,
below the notch's top edge, they run from x = 1,126.16 um (the notch's inner
edge) to x = 2,805.60 um. Above it they run the full width, from x = 4.80 um
to x = 2,805.60 um.

Feed every stripe at both ends: at the east edge, and at the west edge or,
in the east arm, at the notch's inner edge. Sign-off's drop analysis took the
current in at these ends, 3 um inside each, and the drop figures below hold
only for a supply fed that way.

.. list-table:: Supply of the block, release 1.4 (run 32, equal to release 1.3's)
   :header-rows: 1

   * - figure
     - value
   * - current at full load, typical corner (1.20 V, 25 C)
     - 32.00 mA (38.40 mW)
   * - current at full load, fast corner (1.32 V, -40 C), where it is highest
     - 35.45 mA (46.80 mW)
   * - current in idle, typical and fast corner
     - 1.92 mA, 2.13 mA
   * - power in the workload, typical corner (sign-off's figure)
     - 46.64 mW
   * - current at 1.20 V from sign-off's figure
     - 38.9 mA
   * - current at the fast corner from sign-off's figure, estimate
     - 43.1 mA
   * - static drop inside each tile, worst rail
     - 0.024% (0.293 mV)
   * - static drop in the top, worst rail
     - 0.119% (1.43 mV)
   * - drop allowed per rail: the top, each tile, the whole block
     - 1.5%, 1.5%, 3%

The first three rows are measured by ``make power``, SRAMs included, on the
final netlists with sign-off's parasitics. Sign-off's figure for the block
counts each tile at the 8.34 mW of the tile's own sign-off, above the 6.95 mW
that ``make power`` measures for the tile that draws the most. Sign-off's
timer charges the default internal-power table of each scan flop pin in the
Liberty on top of the conditional table that applies, so its figure is higher
than the Liberty gives. ``make power`` follows the Liberty (run record "Scan
flop internal power from the Liberty"). Sizing the chip's supply on
sign-off's higher figure, which gives 38.9 mA at 1.20 V, stays a conservative
choice. The 43.1 mA at the fast corner is an estimate, sign-off's current
scaled by the ratio of the fast to the typical current that ``make power``
measures.

The block takes the whole 3% per rail that the requirements allow: 1.5% in the
top, from its TopMetal2 pins to every cell and macro pin, and 1.5% inside each
tile, from its Metal4 stripes. The requirements' 3% is therefore met only if
the chip's grid adds no drop of its own up to the stripe ends. Any drop there
comes on top, and the chip's own supply budget must cover it.

Pins
----

Horizontal edges carry their pins on Metal2 and vertical edges on Metal3.
Positions are in um from the bounding box's lower left (run 25). Release
1.3's and 1.4's ECOs keep every pin where it was (runs 27 and 32), and the
abstract gives the exact place of each pin.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer
     - place
   * - notch, east-facing inner edge
     - ``smp_i``, ``smp_q``, ``smp_valid``
     - Metal3
     - x = 1,124.16, y = 860 to 893, 10 to 44 um below the inner corner
   * - notch, north-facing inner edge
     - ``clk_core``, ``rst_core_n``
     - Metal2
     - y = 903.42, 10.08 and 26.88 um west of the inner corner
   * - east
     - ``clk_reg``, ``rst_reg_n``, ``reg_*``, ``epoch_tick``
     - Metal3
     - x = 2,810.40, y = 956 to 1,039
   * - north
     - ``dump_data``, ``dump_valid``, ``dump_last``, ``dump_ready``
     - Metal2
     - y = 2,010.96, x = 262 to 763
   * - west
     - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - Metal3
     - x = 0, y = 914 to 972

Clocks
------

``clk_core`` clocks the tiles, the SRAMs and all core logic. ``clk_reg``
clocks the register port's front end only and is asynchronous to the core.
The latency below is the clock tree's delay from the block's clock port to
the mean of its port registers, as sign-off measured it on the final layout.
The port budgets count from that arrival.

.. list-table:: Clocks (run 25, release 1.2; releases 1.3 and 1.4 keep the clock tree)
   :header-rows: 1

   * - clock
     - function
     - scan shift
     - uncertainty, setup and hold
     - latency slow
     - latency typical
     - latency fast
   * - ``clk_core``
     - 140 MHz (7.142 ns)
     - 25 MHz
     - 0.215 ns, 0.05 ns
     - 2.95 ns
     - 1.87 ns
     - 1.26 ns
   * - ``clk_reg``
     - 50 MHz (20 ns)
     - 25 MHz
     - 0.6 ns, 0.05 ns
     - 0.78 ns
     - 0.48 ns
     - 0.31 ns

The clock reaches the registers of the top within 0.38 ns of each other at
the slow corner, and the tiles' clock pins, whose own trees add 1.71 ns,
that much earlier.

Port budgets
------------

Every input is taken into a register at its pin and every output comes from
one, except ``dump_ready``, which loads the dump port's output register
directly. The budgets below are the time that the chip outside the block may
use. They count from the mean clock arrival at the block's port registers,
with a ``sg13g2_buf_4`` driving each input and 20 fF on each output. An input
must arrive within its budget after the clock edge and hold until the edge
itself. An output leaves its budget to the chip before the next edge and
may change right after the edge.

.. list-table:: Port budgets
   :header-rows: 1

   * - ports
     - clock
     - mode
     - budget outside the block
   * - ``smp_i``, ``smp_q``, ``smp_valid``
     - ``clk_core``
     - function
     - input 2.5 ns
   * - ``epoch_tick``
     - ``clk_core``
     - function
     - input 3.6 ns
   * - ``dump_ready``
     - ``clk_core``
     - function
     - input 3.2 ns
   * - ``dump_data``, ``dump_valid``, ``dump_last``
     - ``clk_core``
     - function
     - output 3.2 ns
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - ``clk_reg``
     - function
     - input 9 ns
   * - ``reg_rdata``, ``reg_ack``
     - ``clk_reg``
     - function
     - output 9 ns
   * - ``rst_core_n``, ``rst_reg_n``
     - their domain's clock
     - function
     - none, asserted asynchronously and released through the block's
       synchronizers
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - their chain's clock
     - function
     - 40% of the period, in and out
   * - every port
     - its clock
     - scan shift
     - 40% of the 40 ns period (16 ns), in and out

The views give what the block asks at its pins, counted from the clock edge
at its clock port. The table gives one port of each group at the corner that
binds it, for an input transition of 0.1 ns and 20 fF on each output, with
the clock-to-output delays derated by 5% as described under Views.

.. list-table:: Timing at the pins from release 1.4's hand-off views (run 32)
   :header-rows: 1

   * - port
     - setup, slow
     - hold, fast
     - clock to output, slow (late) and fast (early)
   * - ``smp_valid``
     - -0.233 ns
     - 0.891 ns
     -
   * - ``epoch_tick``
     - -1.720 ns
     - 0.930 ns
     -
   * - ``dump_ready``
     - 0.447 ns
     - 0.702 ns
     -
   * - ``reg_req``
     - 0.081 ns
     - 0.063 ns
     -
   * - ``reg_wdata[0]``
     - 0.231 ns
     - 0.032 ns
     -
   * - ``dump_valid``
     -
     -
     - 4.520 ns, 1.699 ns
   * - ``dump_data[0]``
     -
     -
     - 4.761 ns, 1.754 ns
   * - ``reg_ack``
     -
     -
     - 1.405 ns, 0.531 ns
   * - ``reg_rdata[0]``
     -
     -
     - 1.420 ns, 0.523 ns

Release 1.3's views (run 28) differ by at most 32 ps, at ``dump_ready``
(hold 0.734 ns), and by 2 ps elsewhere, and release 1.2's (run 25) by at most
44 ps, at the same pin (hold 0.746 ns).

Flat timing of the same paths with sign-off's parasitics agrees with the
derated views within 1 ps at every one of these pins, at the slow, typical
and fast corners (``make view-check-eco2``, run 32; ``make view-check-eco1``
and ``make view-check`` gave the same for releases 1.3 and 1.2 in runs 28 and
25). The largest differences are in the late
clock-to-output of ``dump_data[0]``, ``reg_ack`` and ``reg_rdata[0]``, where
the view gives up to 1 ps more than flat timing and so errs on the safe
side. Nowhere is a view more than 0.5 ps optimistic, against the 10 ps that
the comparison allows, and every one of its 54 figures passes. The method is
in the run record "Timing views against flat timing".

Resets
------

``rst_core_n`` resets the core, the tiles and the SRAMs' read registers, and
``rst_reg_n`` resets the register port's front end. Each is active low,
asserted asynchronously and released through a two-stage synchronizer in its
own domain, so a reset takes effect at once, with or without a running clock,
and its release takes effect two edges of its own clock after the port rises.
Release each reset with its clock running. While ``test_mode`` is high, each
reset comes straight from its port and bypasses its synchronizer, so
``test_mode`` must be low whenever a reset is released in operation.

At power-up, assert both resets, run both clocks and release both. The sequence
verified is the testbench's: both resets fall before the first clock edge,
while ``test_mode`` is high for the first nanosecond so that they reach every
flop straight from the ports, stay low for 10 ``clk_reg`` cycles with
``test_mode`` low, and rise together. ``test_mode`` may stay low at power-up;
the testbench's pulse serves its two-state simulation only. After the core's
reset ends, the core takes no register request for 16 cycles. After the
register port's reset ends, the port takes no request until it has seen the
core idle through its refilled synchronizers, at least 4 register cycles.

A reset of one domain leaves the other running. The table sums up the
outcomes, which the interface document gives in full (Hollandite-OLT
interface, "Resets of one domain").

.. list-table::
   :header-rows: 1

   * - reset
     - outcome
   * - core alone
     - Every core register takes its reset value and the dump ring is
       emptied. The model memories keep their contents. Samples and ticks are
       ignored and ``dump_valid`` is low while the reset lasts. A register
       request waits, or is performed again on the reset state if the core
       had taken it, and the host sees one acknowledge.
   * - register port alone
     - ``reg_ack`` is low. A request that the core has not taken is lost
       without an acknowledge. One that the core has taken is finished with
       the held address and data, without an acknowledge, and a request held
       high through the reset is taken as a new one after it.

Scan
----

Full scan covers every flop of the block in 13 chains. The chains stay within
one clock domain and no chain ends on a synchronizer's first stage, so the
tester may drive both clocks from one source in shift. The lengths below were
traced through the final netlists of run 25, and runs 27 and 32 traced the
same lengths through those of releases 1.3 and 1.4.

.. list-table::
   :header-rows: 1

   * - chains
     - domain
     - flops per chain
   * - 0 to 9, two per tile (tile t owns chains 2t and 2t + 1)
     - ``clk_core``
     - 1,537 (even chains) and 1,538 (odd chains)
   * - 10 and 11
     - ``clk_core``, the top
     - 1,163
   * - 12
     - ``clk_reg``, the register port
     - 98

The block holds 17,799 scan flops. Shift runs at 25 MHz (40 ns) on both
clocks, so loading the longest chain takes 1,538 cycles, 61.5 us. Hold
``scan_en`` and ``test_mode`` high to shift. ``test_mode`` also opens every
clock gate and bypasses the reset synchronizers, and must be low in
functional operation. The scan ports take 40% of the shift period outside
the block, in and out. The block comes with no test patterns and no fault
coverage figure.

Memories
--------

The six SRAMs are two single-port 256x64 macros
(``RM_IHPSG13_1P_256x64_c2_bm_bist``), which hold the carrier and code models,
and four two-port 256x32 macros (``RM_IHPSG13_2P_256x32_c2_bm_bist``), which
form the dump ring. Every BIST input of every SRAM (``*_BIST_EN``,
``*_BIST_CLK``, ``*_BIST_MEN``, ``*_BIST_WEN``, ``*_BIST_REN``, and the BIST
address, data and mask) is tied low inside the block, and ``A_DLY`` and
``B_DLY`` are tied high. The SRAMs are not on the scan chains, although the
registers that take their read data are.

The block provides no memory test. No BIST controller is inside it and no
BIST pin reaches a port. The host can write and read back the two model
memories through the register port (the carrier and code model ranges of the
register map). The four dump-ring memories are reached only through the
records that they carry.

Views
-----

``make signoff`` builds both levels and extracts their parasitics, and
``make handoff`` then collects the views of both levels in ``build/handoff``
and checks that each is there, is not empty and is what its name says. None
of them is committed. The corners are slow (1.08 V, 125 C), typical (1.20 V,
25 C) and fast (1.32 V, -40 C). The SRAMs' fast views are at -55 C, as the
kit has them.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - how it is made
   * - layout
     - ``olt_top.gds``, ``olt_tile.gds``
     - merged from the final layout with the kit's cells, the SRAMs' GDS and,
       for the top, the tile's GDS
   * - abstract
     - ``olt_top.lef``, ``olt_tile.lef``
     - written by the layout tool from the final layout: outline, signal pins,
       supply stripes, and every used layer blocked over the L (the top) or
       the tile's outline
   * - timing, one file a corner
     - ``olt_top_{slow,typ,fast}.lib``, ``olt_tile_{slow,typ,fast}.lib``
     - written by the layout tool in one session a corner, with only that
       corner's cells, SRAMs and tile views loaded, from the routed layout
       with the clock tree propagated, on sign-off's parasitics of that
       corner, in the functional mode without driving cells and with
       ``scan_en`` left free, as in the layout; the top's views take the
       tile's hand-off views
   * - netlist
     - ``olt_top.v``, ``olt_tile.v``
     - the final netlists of the layout
   * - flat netlist
     - ``olt_top_flat.v``
     - the top's final netlist with the five tiles' netlists flattened in, the
       whole block as one module
   * - parasitics, one file a corner
     - ``olt_top_{slow,typ,fast}.spef``, ``olt_tile_{slow,typ,fast}.spef``
     - sign-off's extraction of the final layout, with capacitance scaled by
       1.12 at the slow corner and 0.88 at the fast one
   * - constraints, one file a mode
     - ``olt_top_func.sdc``, ``olt_top_shift.sdc``, ``olt_tile_func.sdc``,
       ``olt_tile_shift.sdc``
     - the project's constraints read as sign-off reads them, on the final
       layout with sign-off's slow parasitics, and written out as plain
       commands. Each file is read back in the same session and must give the
       same slack at every endpoint.

Time the block in the chip with its timing view and with the same 5% on-chip
variation that the block was signed off with, set as
``set_timing_derate -cell_delay`` (0.95 early, 1.05 late) on the block's
instance or on the whole design. The views' setup and hold checks already
hold these derates, but their clock-to-output delays do not. The derates
alone move the latest output at the slow corner by up to 0.227 ns (run 25).
Do not derate the checks again.

The constraint files give the port budgets against a register of the block
whose clock arrival lies nearest the mean, at the slow corner
(``-reference_pin``), and hold the case analysis of each mode: ``scan_en``
and ``test_mode`` low in the functional mode and high in shift. They hold no
reference to another file.

To time the block's ports flat, read the cell and SRAM views of a corner,
``olt_tile.v`` and ``olt_top.v``, link ``olt_top``, read ``olt_top_CORNER.spef``
for the top and ``olt_tile_CORNER.spef`` once for each tile instance
(``read_spef -path g_tile[t].u_tile``), and then ``olt_top_func.sdc``. This is
how the project's own flat timing and the view comparison load the block.
