Layout and sign-off of the derived floorplan
============================================

Both levels of the derived floorplan (run "Floorplan arrangements") were
carried to GDS and signed off, with the tile's views from its routed
database. The tile passed on its first run (commit 33db299). The top failed
three checks on its first run and passed on its second (commit 7874c80),
after the fixes below. The project's measurements then ran on the final
netlists with sign-off's parasitics.

Tile
----

The tile of 658.56 x 941.22 um routed with no router, antenna or DRC fault,
and sign-off passed all 28 checks: setup +0.423 ns at the slow corner, hold
+0.081 ns at the fast corner, 362,016 um2 of cells (58.4% of the die), and a
static drop of 0.018%.

Top, first run
--------------

.. code-block:: text

   FAIL  slack  setup/func/slow_1p08V_125C: -0.034168 ns, u_dump_ring.read_pointer_q[6]
         to u_dump_ring.read_pointer_q[10]; 1 of 5647 endpoints miss
   FAIL  electrical  capacitance/func/slow_1p08V_125C: 8 pins over; worst
         u_dump_ring.read_pointer_q[0]$_DFFE_PP0P_/Q 336.7 fF (at most 300)
   FAIL  drc  rule/NW.b1: 1 of '5.1.NW.b1 : Min. PWell width between NWell regions
         (different net) is 1.8 um' at (428.72, 1238.67)

The dump ring's pointer registers sit in the band and their loads in channel
A, 280 um away, past the gap beside the model SRAMs. Detailed routing found
that gap full and took such nets round through a tile channel, 1.7 mm of
Metal5 on one of them, which global routing had not foreseen. The flow's
repair had met its limits on the global routes' wires, and sign-off's
extraction found 12% more load. The fix is a timing ECO on the routed
database (``flow/top/eco.tcl``, stage ``5_4_eco``): slew, load, setup and
hold are repaired again on the extracted wires, with margins of 20% on slew
and load and 0.15 ns on setup, and the nets that changed are routed anew.
The same margins now hold after the clock tree and at global route.

The DRC marker spans the whole width of the code model, between its n-well,
0.22 um beyond its top edge, and the n-well of the flipped row 2.18 um above
it, which reaches 0.39 um below the row: 1.56 um of p-well against 1.8 um.
Rows now keep 2.5 um clear above and below every macro, and the read
registers' row is found with the same clearance.

Top, second run
---------------

With the ECO stage and the wider row clearance, sign-off passed all 30 checks
(``make signoff`` parts, commit 7874c80): setup +0.440 ns and hold +0.052 ns
over both modes and all corners, no DRC, LVS or antenna fault, a static drop
of 0.096% on VDD and 0.089% on VSS against 1.5%, and 39.14 mW in the
workload. The ECO stage changed 260 nets, and the flow's own timing after it
read +0.553 ns and +0.051 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run
   * - setup, slow corner
     - -0.034 ns
     - +0.440 ns
   * - hold, fast corner
     - +0.052 ns
     - +0.052 ns
   * - pins over 300 fF
     - 8
     - 0 (worst 284 fF)
   * - DRC markers
     - 1
     - 0
   * - standard-cell area
     - 285,740 um2
     - 282,847 um2
   * - wire length
     - 1.782 m
     - 1.726 m

Findings of the first full pass
-------------------------------

The worst hold path at the fast corner (R-1) is now
``u_mdl_feeder.data_q[5]`` to the code model's ``A_DIN[37]``, +0.052 ns in
both modes. The SRAM needs its data held after its clock, and its clock pin
is fed early in the feeder's gated tree so that its read data reaches the
read registers in time. Hold repair aims at 0.1 ns at global route and again
in the ECO stage, and the routes that follow take up to 0.05 ns of it. The
50 ps hold uncertainty of the specification is counted on top, so the path
has about 0.1 ns over the SRAM's own hold time. The 16 ps of the first pass
was a scan hop between two gated subtrees, which the same margin now covers
(+0.052 ns at the worst such hop).

The register clock (R-8) meets setup with 6.691 ns at the slow corner, to
``u_reg_port.held_wdata[14]`` from its port, and hold with 0.162 ns at the
fast corner, both within sign-off's functional mode.

Measurements
------------

``make measure`` on the final netlists with sign-off's parasitics:

.. list-table::
   :header-rows: 1

   * - measurement
     - figure
     - target
   * - utilization, tile
     - 58.4%
     - 58%, within 2 points
   * - utilization, top
     - 52.0% (282,847 um2 of cells and 571,428 um2 of SRAMs in 1,642,279 um2)
     - 52%, within 2 points
   * - idle power
     - 2.15 mW, 4.4% of full load
     - at most 15%
   * - two channels
     - 21.89 mW, 45.2% of full load, a miss
     - at most 45%
   * - full load, five channels
     - 48.37 mW
     -
   * - flat timing
     - setup +0.440 ns, hold +0.052 ns
     - no negative slack
   * - reset from X, scan shift
     - pass, 13 chains of the block and the tile's 2
     - every chain

Two channels are over their limit by 0.2 points (R-5). The top takes 4.60 mW
in the two-channel run against 2.05 mW idle and 5.31 mW at full load, so
most of the step from idle is independent of the channel count. Of it, the
model feeder's gated clock tree takes 0.89 mW and its own cells 0.77 mW in
the two-channel run and the same at full load: its clock gate is held open
whenever any channel is enabled, since a loaded shadow word must see the
tile take it. Nothing in the layout changes that. The cure is an enable that
opens only for the feeder's accesses and for the cycle in which a tile takes
its shadow words. That RTL change followed, and the release run shows two
channels at 43.3% (run "Release sign-off").

Not run on these layouts: the kit's extra DRC rules at the top (a release
run, "Release checks"), the density rules.
