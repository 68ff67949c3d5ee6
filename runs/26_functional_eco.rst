First functional ECO
====================

Release 1.3 changes the tile's chip and secondary index wrap and the top's
identification word (design review DR-30) as an ECO on release 1.2's routed
databases. These runs built the ECO's patch and layout stages in the working
tree, each on the routed release 1.2 tile and top, and decided how the patch
is cut, placed and repaired. The release run that follows them is run
"Release 1.3 sign-off".

What the patch changes
----------------------

The equivalence checker pairs the registers of release 1.2's synthesized
netlists with those of the patched RTL's by name and lists every register
pin whose next state differs. It found 154 in the tile and 2 in the top, and
no undecided point:

.. list-table::
   :header-rows: 1

   * - level
     - registers whose next state changes
   * - tile
     - the chip index (14), both generator registers of the four primary codes
       (112), the four secondary indices (21), their current bits (4) and
       three of their next bits (3), every one through the chip wrap
   * - top
     - ``u_reg_block.acc_rdata[8]`` and ``[9]``, the read data of the
       identification word's revision field

Whole cones
-----------

The first patch copied each changed register's whole fan-in cone, back to
registers and ports, from the patched RTL's synthesis: 1,805 cells in the
tile, of which 573 are the start table and multiplexers ahead of the
generator registers. The sweep then removed 1,223 cells of the old cones.
Placed at 60.9% and routed globally, the tile overflowed:

.. code-block:: text

   eco: added 1805 cells, moved 154 register pins to new cones
   eco: swept 1223 cells that drive nothing
   [INFO GRT-0752] Incremental routing of 2717 nets left an overflow of 2006.

The detailed router still had 3,400 violations at its fourth pass, and the
run was stopped. The 582 more cells, about 11,000 um2 before repair, would
also have taken the tile's utilization from 58.0% to the edge of the
measurement's band of 2 points.

Cones cut at nets of the layout
-------------------------------

Most of a whole cone computes what the layout already computes: the start
table, the chip-0 states and the feedback parities do not change. The patch
now stops at any net of the routed layout that carries the same function as
the patched netlist's net. Candidates are found by simulating both netlists
on the same biased random vectors over their shared registers and ports, and
a net whose function is the complement of a layout net is taken through a new
inverter. This gave 958 cells, and the proof of the patched layout's netlist
against the patched RTL failed:

.. code-block:: text

   equivalence: olt_tile: NOT equivalent
   _1518_[2]:data u_code_gen.u_secondary_ai.index[2]$_DFF_PN0_:data

Two faults lay behind it. The first candidates were matched on release 1.2's
synthesized netlist and then looked up by name in the layout, but the layout
had given one such name (``_00389_``) to a net with another function. The
candidates now come from the layout's own netlist. The second was a reused net
that agreed with the patched net on every one of the 32,768 vectors and still
differed: the checker's witness holds the chip at 10,229 while a model load
carries the fraction over, a case that random vectors did not reach. Each
reused net is now proved equal to the cone that it replaces with an SMT
solver (Z3), and a net that the proof refuses is copied further back:

.. code-block:: text

   eco_patch: round 1, 633 reused nets proved equal, 4 refused
   eco_patch: round 2, 1 reused nets proved equal, 1 refused
   eco_patch: round 3, 1 reused nets proved equal, 0 refused
   eco_patch: 963 cells in the cones of 154 pins, written to build/olt_tile_eco1/patch/patch.tcl
   equivalence: olt_tile: equivalent

The top's patch is 18 cells, after 4 refusals in 5 rounds, against 129 for
whole cones.

.. list-table::
   :header-rows: 1

   * - patch
     - tile cells
     - top cells
     - result
   * - whole cones
     - 1,805
     - 129
     - tile overflowed in global routing, stopped
   * - cut on simulated functions
     - 958 to 961
     - 16
     - proof against the patched RTL failed
   * - cut on proved functions
     - 963
     - 18
     - proved, routed clean

Placement and repair
--------------------

Routed, the first proved patch left the tile clean, but the frozen check
failed on the placement:

.. code-block:: text

   FAIL  frozen       5 of 6 items passed, 30 s
           fail placement: 34 changes: _12533_ (was 405.6 366.66 MX, is 408.48 366.66 MX), ...

Setup repair had moved start cells aside to seat its buffers. Every start
cell is now locked through repair, and repair makes no cell moves, remaps no
logic and copies no register. The tile's first sign-off then gave setup
+0.428 ns and hold +0.093 ns, and one more fault: with the patched RTL's own
synthesis as ``files.synth``, the equivalence check left ten of the carrier
mixer's registers undecided, since their logic in the layout is release 1.2's
and the patched synthesis had built the mixer another way. ``files.synth`` of
each ECO level is now the patched layout's netlist before placement, which
is the netlist that the patch makes, and the patched RTL is held to it by the
flow's own proof.

The top's first sign-off missed setup, on the read data of the revision
field:

.. code-block:: text

   Startpoint: u_reg_block.state_q[2]$_DFFE_PP0P_
   Endpoint: u_reg_block.acc_rdata[9]$_DFFE_PP0P_
   Path Group: clk_core
   Path Type: max

        4   39.4996    0.1208    0.2497    8.0665 v fanout26842/X (sg13g2_buf_2)
        1   68.4213    0.9257    0.7752    8.8417 ^ eco1_10061/Y (sg13g2_a22oi_1)
        1   49.1232    0.6343    0.8246    9.6663 v eco1_10063/Y (sg13g2_o21ai_1)
                       0.6348    0.0116    9.6780 v u_reg_block.acc_rdata[9]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)
      ...
                                          -0.2500   slack (VIOLATED)

The new cells had been seeded at the mean place of every cell that they
connect to, which put the last two of the cone half way between the register
block and the register port at the east edge, 285 um apart, each driving its
wire with a gate of the smallest size. The flow's estimate gave this path
+0.3 ns, so its repair saw nothing to do. Three changes followed: the cells
that a new cell drives weigh three times as much in its seed, so a cone
gathers at its register; repair holds every net that no new cell touches and
aims 0.3 ns (tile) and 0.7 ns (top) beyond zero, so it sizes and buffers the
new cones alone; and on the worst path into each patched register a logic
gate that drives over 0.5 ns or 60 fF on the estimates gets a buffer at its
output. The tile took 31 such buffers and the top 3, two of them on the
register port's path below.

The register port's path
------------------------

Release 1.2's worst setup path at the top crossed from
``u_reg_port.held_we`` to ``u_reg_block.acc_rdata[10]``, with a
``sg13g2_nor2b_2`` driving 235 fF at 1.54 ns and a ``sg13g2_a21oi_2`` driving
155 fF at 0.76 ns (sign-off's figures). The top's ECO buffers every net on
that path that a logic gate drives over the same limits, and it buffered
both, at their drivers:

.. code-block:: text

   eco: buffered _01507_, driven by _10110_ (sg13g2_nor2b_2) at a slew of 0.949 ns and 0.146 pF
   eco: buffered _01508_, driven by _10111_ (sg13g2_a21oi_2) at a slew of 0.416 ns and 0.079 pF

The flow's figures are its own estimates. Sign-off's path before and after is
in run "Release 1.3 sign-off".

Results
-------

.. list-table:: Sign-off of the working tree's last ECO layouts, timing and frozen checks only
   :header-rows: 1

   * - figure
     - ``olt_tile_eco1``
     - ``olt_top_eco1``
   * - setup, slow corner
     - +0.406 ns
     - +0.225 ns
   * - hold, fast corner
     - +0.091 ns
     - +0.122 ns
   * - cells added, removed, moved
     - 1,146, 924, 0
     - 66, 14, 0
   * - nets rerouted
     - 3,302
     - 246

The goals on these four figures were set from the patch's size, as the
configurations state, once the first routed attempts had shown how many
nets the router takes up besides those whose pins change.

Not checked here: the bench, coverage, mutants, power, drop and decks, which
the release run judges.
