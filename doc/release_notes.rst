Hollandite-OLT release notes
============================

Release 1.4
-----------

Release 1.4 repairs three faults of release 1.3, as a second ECO on release
1.3's routed top. The tile, the outline, the pins, the pin order, the supply
grid, the clock tree and every flop stay as release 1.3 has them. The
release is commit d818c10 with the documents that record its run (run 32),
made by ``make signoff``, ``make handoff-eco2`` and ``make view-check-eco2``
from a clean checkout of that commit. The same checkout builds releases 1.3
and 1.2, from which the ECOs start (``make handoff-eco1``, ``make
handoff``).

What changed
~~~~~~~~~~~~

* A channel whose enable is cleared before its slot's load finishes keeps
  ``MDL_RPTR`` and the slot for its next run, even if the enable is set again
  in the meantime. Release 1.3 finished such a load, advanced the pointer and
  threw the words away, which happened whenever the clear came while the load
  waited for the control bus, up to a few hundred cycles after a boundary.
* The registers on the model memories' address, mask and data pins have no
  reset, so a core reset can no longer move those pins inside the macros'
  hold window and corrupt a word that must survive it. The project's
  ``scripts/macro_input_resets.py`` checks the synthesized and routed tops
  for it, and fails on release 1.3's.
* The design's assertions are off in test mode and at the edges after it
  whose past values come from it. In release 1.3 the tile's register
  assertions fired in scan shift, where every gate is open.
* ``ID`` is unchanged (0x4F4C0205), so software cannot tell release 1.4 from
  release 1.3 by it.
* The patch (``eco/eco2.patch``) applies on top of ``eco/eco1.patch``. Its
  testbench extends ``enable`` with a channel cleared while its reload waits
  for the collector, and runs ``regmap`` after a scan test (``+scan``), with
  the design's assertions on. Both fail on release 1.3's RTL.
* The ECO (``flow/eco/eco2.mk``) copies the cones of 76 register pins of the
  top from the patched RTL's synthesis, 35 next states and 41 clears, gives
  each cleared pin a tie cell, and sweeps 65 cells, among them a reset tree
  buffer (run "Second functional ECO"). The levels ``olt_tile_eco2`` and
  ``olt_top_eco2`` have their own sign-off configurations with release 1.2's
  limits and a ``[frozen]`` table. The tile's is the first ECO's, against
  release 1.2's tile, because the second ECO changes no cell of it.

Status
~~~~~~

All six levels give SIGNOFF PASS, lock check included, and five of the
project's six measurements pass at each release. The sixth, the tile's
placed area, is release 1.2's aim and stays listed in ``signoff/pending``.

.. list-table:: Release 1.4 against release 1.3 (run 32)
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - setup and hold, top
     - +0.225 ns, +0.122 ns
     - +0.224 ns, +0.122 ns
   * - setup and hold, flat
     - +0.205 ns, +0.098 ns
     - +0.205 ns, +0.098 ns
   * - the register port's path into the read data, flat
     - +1.046 ns
     - +1.018 ns
   * - top's placed cells, and cell area
     - 16,152, 283,411 um2
     - 16,281, 284,594 um2
   * - cells added, removed and moved by the second ECO (goal)
     -
     - 194 (250), 65 (143), 0 (0); nets rerouted 471 (800)
   * - full load, idle, two channels
     - 38.37 mW, 6.0%, 44.3%
     - 38.37 mW, 6.0%, 44.3%
   * - utilization, tile and top
     - 58.3%, 52.0%
     - 58.3%, 52.1%
   * - static drop, tile and top
     - 0.024%, 0.119%
     - 0.024%, 0.119%
   * - mutants, top (all, control)
     - 90.0% and 95%
     - 90.0% and 85%

The tile's figures are release 1.3's.

Open items
~~~~~~~~~~

* The open items of release 1.3 below stand, the tile's area first.
* At the top, sign-off draws another set of mutants from the patched RTL, and
  six survive, three in the control draw: two hold the tiles' trunk gates
  open, which the project's gate probe fails, one repeats a host's model
  memory access and one enables the CORDIC's angle register outside its run.
  The last two were not analysed, and none has a new test yet.
* The scan test reaches the assertions' guard at the edge after test mode
  only through the RTL's timing at the end of its fixed shift, and it runs
  no functional edge after test mode beyond six quiet ones.
* ``enable``'s second clear, set again before the load would have finished,
  gives the same pointer in releases 1.3 and 1.4, so only the first clear
  tells them apart.
* ``ID`` does not tell release 1.4 from release 1.3.
* The kit's extra DRC rules and the strict antenna deck were not run on
  release 1.4's top.


Release 1.3
-----------

Release 1.3 is release 1.2's routed layout with a small change of function,
made as an ECO on the routed databases. The outline, pins, pin order, supply
grid, clock tree and every flop and start cell stay where release 1.2 put
them. The release is commit 6110737 with the documents that record its run
(run 27), made by ``make signoff``, ``make handoff-eco1`` and ``make
view-check-eco1`` from a clean checkout of that commit. Release 1.2, commit
a754b0c, stays what ``make`` builds from the RTL, and releases 1.1 and 1.0
stay buildable from their own commits, 6b5a9a8 and 15e13c7.

What changed
~~~~~~~~~~~~

* A tile's chip index above 10,229 goes to 0 at its next carry and loads
  the chip-0 states, as 10,229 does. Before, it counted on to 16,383 and
  wrapped without them, and the channel stayed misaligned until its next
  start.
* A secondary index at or past its code's length minus one goes to 0 at its
  next step. Before, it read 0 chips until it wrapped at 31 or 127.
* Bits 15:8 of ``ID`` (0x000) are a revision field: ``ID`` reads 0x4F4C0205
  in release 1.3 and 0x4F4C0105 in releases 1.0 to 1.2. The project code and
  the tile count keep their bits.
* The RTL, model and testbench changes are a patch (``eco/eco1.patch``) that
  ``make eco1-source`` applies to a copy. The bench's new run ``code_limits``
  starts channels at chips 10,230 and 16,383 and sets each secondary index at
  and past its code's last chip, and run ``regmap`` reads the new word (DR-30).
* The ECO (``flow/eco/``) copies the fan-in cones of the 154 tile registers
  and 2 top registers whose next state changes from the patched RTL's
  synthesis into the routed databases. It reuses every layout net that an SMT
  proof shows equal to a net of the cone, sweeps the gates left driving
  nothing, places the new cells beside their cones with every start cell
  locked, reroutes only what changed, repairs the new cones and fills again
  (run "First functional ECO"). The levels ``olt_tile_eco1`` and
  ``olt_top_eco1`` have their own sign-off configurations with release 1.2's
  limits and a ``[frozen]`` table.
* The ECO buffers the two weak gates on the register port's path into the
  read data, which bounded release 1.2's top. Timed flat, the path gained
  0.84 ns, from +0.203 to +1.046 ns (run 27).
* ``make formal-regs`` proves the tile's register unit equal to release
  1.1's after reset, and fails on a broken write gate
  (``make formal-regs-case``). An assertion in every bench run shows that
  the control bus never writes two host registers in consecutive cycles, and
  fires on a bus that does (``make ctl-bus-watch-case``; DR-28). Both run in
  CI.
* Each release record quotes every level's worst setup and hold path from
  sign-off's reports, and flat timing reports the register port's path into
  the read data by name.

Status
~~~~~~

All four levels give SIGNOFF PASS, lock check included, and five of the
project's six measurements pass at each release. The sixth, the tile's
placed area, is release 1.2's aim and stays listed in ``signoff/pending``.
Run 28 repeated ``make signoff`` from a clean checkout of c9f0872 with the
record check and the same figures, and the kit's extra DRC rules at the top
and the strict antenna deck at both levels passed on its ECO layouts.

.. list-table:: Sign-off of run 27
   :header-rows: 1

   * - level
     - verdict
   * - ``olt_tile``
     - ``SIGNOFF PASS olt_tile: 28 passed; not applicable: frozen, macros,
       rebuilt, levels, faults, record``
   * - ``olt_top``
     - ``SIGNOFF PASS olt_top: 30 passed; not applicable: frozen, rebuilt, faults, record``
   * - ``olt_tile_eco1``
     - ``SIGNOFF PASS olt_tile_eco1: 29 passed; not applicable: macros,
       rebuilt, levels, faults, record``
   * - ``olt_top_eco1``
     - ``SIGNOFF PASS olt_top_eco1: 31 passed; not applicable: rebuilt, faults, record``
   * - the project's own measurements, each release
     - ``measure: 5 passed, 1 failed``, the failed one ``area``

.. list-table:: Release 1.3 against release 1.2
   :header-rows: 1

   * - figure
     - release 1.2 (run 25)
     - release 1.3 (run 27)
   * - setup and hold, tile
     - +0.455 ns, +0.094 ns
     - +0.406 ns, +0.091 ns
   * - setup and hold, top
     - +0.203 ns, +0.122 ns
     - +0.225 ns, +0.122 ns
   * - setup and hold, flat
     - +0.206 ns, +0.094 ns
     - +0.205 ns, +0.098 ns
   * - tile's placed standard cells
     - 18,476 cells, 347,028 um2
     - 18,698 cells, 348,994 um2
   * - placed cells of the block
     - 108,480 (5 x 18,476 + 16,100)
     - 109,642 (5 x 18,698 + 16,152)
   * - cells added, removed and moved by the ECO (goal)
     -
     - tile 1,146 (1,250), 924 (963), 0 (0); top 66 (100), 14 (18), 0 (0)
   * - nets rerouted by the ECO (goal)
     -
     - tile 3,302 (4,000), top 246 (400)
   * - full load, idle, two channels
     - 38.07 mW, 6.0%, 44.1%
     - 38.37 mW, 6.0%, 44.3%
   * - utilization, tile and top
     - 58.0%, 52.0%
     - 58.3%, 52.0%
   * - static drop, tile and top
     - 0.024%, 0.118%
     - 0.024%, 0.119%
   * - mutants, tile and top (all, control)
     - 90.0% and 75%, 90.0% and 95%
     - 90.0% and 75%, 90.0% and 95%

Open items
~~~~~~~~~~

* The tile's placed area is 348,994 um2 against release 1.2's aim of
  325,000 um2. The ECO adds 1,966 um2 for its cones and their buffers.
* The tile's control mutation score stays at 75% against release 1.1's 80%,
  with the survivors of release 1.2 below.
* Sign-off's power still charges each scan flop pin's default Liberty table
  on top of the one that applies, so its tile figure (8.34 mW) lies above
  the Liberty's (run "Scan flop internal power from the Liberty").
* The ECO's goals on cells and rerouted nets were set once the first routed
  attempts had shown how many nets the router takes up besides those whose
  pins change (run "First functional ECO").
* Full load is 0.8% under release 1.1's 38.67 mW, the two-channel share 0.7
  points under its limit, and the top's setup margin +0.225 ns.
* The bench's new runs leave some outcomes unseen: an index of 31 or 127
  behaves alike in both releases, an index past the code's last chip shows
  the change only on codes whose first chips include a 1, and a fault in an
  index register shows only at the second code end (verification document,
  "Reference model and cases").
* The block has no memory test and no scan patterns. Density rules were not
  run.

Release 1.2
-----------

Release 1.2 makes the tile smaller with the same function, ports and
targets as release 1.1: 347,028 um2 of placed standard cells against
361,342 um2 (-4.0%), and 18,476 cells against 19,814. It misses its own aim
of 325,000 um2 (below). The release is commit a754b0c and the documents
that record its run (run 25), made by ``make signoff``, ``make handoff`` and
``make view-check`` from a clean checkout of that commit. Release 1.1 stays
buildable from its own commit, 6b5a9a8, and release 1.0 from 15e13c7.

What changed
~~~~~~~~~~~~

* Each of the tile's host registers has a write gate of its own, behind the
  one write gate of release 1.1, and takes the bus word with no hold
  multiplexer (commits 8acb2a4 and 2414dea; specification, "Clocks, resets
  and test"; DR-28). The start table entries and secondary start bits are
  looked up from the registers without registers of their own. Assertions in
  the RTL check every register against the writes to its address, and a run
  fails on a failed assertion.
* Synthesis runs at high effort (commit df349bb).
* The tile's outline is derived again from its new area, 646.08 x 926.10 um
  (598,335 um2) at 58.0%, and the top's outline with it, 2,810.40 x
  2,010.96 um with a notch of 1,124.16 x 903.42 um (box 5,651,602 um2).
* The top's layout keeps each port's buffer at its pin, places the east
  edge's port registers beside their pins, aims at a clock lead of 0.4 ns
  for each SRAM and repeats its ECO round while the round changes nets (run
  "Release 1.2 attempts").
* ``make measure`` reports the tile's placed area by class beside release
  1.1's and fails above 325,000 um2, and holds full load to release 1.1's
  38.67 mW. ``make flop-power`` computes the scan flops' internal power by
  hand from the kit's Liberty.
* ``make view-check`` compares the timing views at the typical corner too.
* The placement-estimated parasitics are built only where a measurement
  reads them, so ``make signoff`` no longer builds them.

Status
~~~~~~

Both levels give SIGNOFF PASS, lock check included, and five of the
project's six measurements pass. The sixth, the tile's placed area, is
release 1.2's own aim and stands in ``signoff/pending`` with the control
mutation score of the tile. The verdict lines are quoted as ``make signoff``
printed them.

.. list-table:: Sign-off of run 25
   :header-rows: 1

   * - level
     - verdict
   * - ``olt_tile``
     - ``SIGNOFF PASS olt_tile: 28 passed; not applicable: frozen, macros,
       rebuilt, levels, faults, record``
   * - ``olt_top``
     - ``SIGNOFF PASS olt_top: 30 passed; not applicable: frozen, rebuilt, faults, record``
   * - the project's own measurements
     - ``measure: 5 passed, 1 failed``, the failed one ``area``

.. list-table:: Release 1.2 against release 1.1
   :header-rows: 1

   * - figure
     - release 1.1 (run 19)
     - release 1.2 (run 25)
   * - tile's placed standard cells
     - 19,814 cells, 361,342 um2
     - 18,476 cells, 347,028 um2
   * - tile die at 58%
     - 658.08 x 941.22 um (619,398 um2)
     - 646.08 x 926.10 um (598,335 um2)
   * - top's bounding box
     - 2,842.56 x 2,033.64 um (5,780,744 um2)
     - 2,810.40 x 2,010.96 um (5,651,602 um2)
   * - placed cells of the block
     - 115,704
     - 108,480 (5 x 18,476 + 16,100)
   * - full load, idle, two channels
     - 38.67 mW, 6.2%, 44.2%
     - 38.07 mW, 6.0%, 44.1%
   * - setup and hold, tile
     - +0.615 ns, +0.085 ns
     - +0.455 ns, +0.094 ns
   * - setup and hold, top
     - +0.349 ns, +0.109 ns
     - +0.203 ns, +0.122 ns
   * - mutants, tile and top (all, control)
     - 90.0% and 80%, 90.0% and 95%
     - 90.0% and 75%, 90.0/95%

The targets of the requirements and the figures measured against them are
listed in the project's README (Hollandite-OLT, "Targets").

Open items
~~~~~~~~~~

* The tile's placed area is 347,028 um2 against release 1.2's aim of
  325,000 um2. Three kinds of attempt were made: the layout's repair
  settings, synthesis effort and the register unit's RTL (run "Tile area
  recovery"). The flops take 195,493 um2 (run 25) and hold state that the function
  needs, and the clock, reset and scan enable trees under the kit's fanout
  limit and the correlators' datapath hold most of the rest.
* The tile's control mutation score is 75% against release 1.1's 80%. Of
  the five survivors, two hold a fine clock gate open, which the project's
  gate probe fails on a copy of the RTL with the fault, and three cannot
  change what the block does: a gate changed only in test mode, where the
  hold multiplexers keep every value, the missing reset of the bus's write
  bit, whose select bit's reset blocks every use of it, and the channel gate
  opened on the run bit alone, which the top raises only with the epoch bit.
  The full draw's new survivor opens a register's gate without a write, which
  the write gate above it blocks.
* Sign-off's power charges each scan flop pin's default Liberty table on top
  of the one that applies, so its figure for the tile (8.27 mW) is above the
  Liberty's and ``make power``'s (6.88 mW for the tile that draws most, run
  "Scan flop internal power from the Liberty"). Its drop analysis and the
  supply figure of the integration guide rest on the higher figure.
* No run writes two host registers in consecutive cycles. A side-by-side
  proof of the register unit against release 1.1's, run once and not kept,
  found every output equal.
* With ``test_mode`` or ``scan_en`` high every gate passes the clock, so the
  host registers now load the bus word at each capture edge. The block has
  no scan patterns yet.
* The two-channel share is 0.9 points under its limit.
* The items of release 1.1 below stand where this list does not replace
  them. The kit's extra DRC rules and the strict antenna deck were run again on the release 1.2 layout and passed (run 25).
  Density rules were not run.

Release 1.1
-----------

Release 1.1 lowers the block's standard-cell power at full load from
46.87 mW to 38.67 mW (-17.5%), below the 39.8 mW asked for, with the same
function, ports and targets as release 1.0. The release is commit 6b5a9a8
and the documents that record its run (run 19), made by ``make signoff``,
``make handoff`` and ``make view-check`` from a clean checkout of that
commit. Release 1.0 stays buildable from its own commit, 15e13c7.

What changed
~~~~~~~~~~~~

* The tile's registers that change on only some samples have clock gates of
  their own, beside them (commit e25e348; specification, "Clocks, resets and
  test"): the upper 17 bits of each accumulator, the chip state, and each
  NCO's rate with the upper half of its frequency. The sums stay bit-exact.
  Assertions in the RTL, a formal proof (``make formal-gating``) and a
  clock-gate probe in the project's simulations check the gates. The
  breakdown that chose them is run 17, the review of the change DR-22 to
  DR-27.
* The ports behave exactly as before, cycle for cycle: the testbench's ten
  runs of release 1.0, its locked cases and its expected records are
  unchanged and pass. A new case, ``rates``, gives the NCOs rates whose lower
  frequency halves carry within a run.
* Sign-off's power is taken over the steady window of the workload, through
  the tile that draws the most, and ``make power`` holds sign-off's window
  and tile figure to its own. The top's sign-off and drop analysis now count
  each tile at 8.40 mW, not 6.73 mW.
* ``make measure`` fails above 39.8 mW at full load, prints full load beside
  release 1.0's figure, and gives the supply current at every corner. The
  utilization measurement judges the final layout with the floorplan checks
  in their final-layout form.
* The top's clock tree asks for each SRAM's clock to lead its read
  registers by 0.2 ns where the SRAM's subtree allows, repeats the pass, and
  no longer lifts an SRAM's pins onto a clock gate's output. In run 19 every
  SRAM leads by 0.25 ns or more after global routing.
* ``make signoff`` first checks that the sign-off configurations' supply
  feed points are those of the layout's grid.

Status
~~~~~~

The design is signed off: both levels give SIGNOFF PASS, lock check
included, and all of the project's own measurements pass. One target of
release 1.0 is missed, the mutation scores (below).

.. list-table:: Sign-off of run 19
   :header-rows: 1

   * - level
     - verdict
   * - ``olt_tile``
     - SIGNOFF PASS, ``olt_tile: 29 passed`` with the lock check, as ``make
       signoff`` printed it from a clean checkout of a0d0f24
   * - ``olt_top``
     - SIGNOFF PASS, ``olt_top: 31 passed`` with the lock check, as ``make
       signoff`` printed it from a clean checkout of a0d0f24
   * - the project's own measurements
     - 5 of 5 pass: power, reset from X, scan shift, flat timing, utilization

.. list-table:: Power against release 1.0 (typical corner, make power)
   :header-rows: 1

   * - figure
     - release 1.0 (run 16)
     - release 1.1 (run 19)
   * - full load
     - 46.87 mW
     - 38.67 mW
   * - idle, share of full load
     - 4.6%
     - 6.2%
   * - two channels, share of full load
     - 43.3%
     - 44.2%
   * - supply current at full load, typical and fast corner
     - 39.1 mA, not measured
     - 32.3 mA, 35.9 mA

The targets of the requirements and the figures measured against them are
listed in the project's README (Hollandite-OLT, "Targets").

Open items
~~~~~~~~~~

* Sign-off's mutation scores are lower than release 1.0's: 90.0% and 80% at
  the tile and 90.0% and 95% at the top, against 96.7%, 90%, 93.3% and 95%.
  The new survivors hold a fine clock gate open or change it only in test
  mode, which no record can show and which sign-off's own proof does not
  settle, and at the top the upper accumulator half's lost reset, which a
  channel's start clears before any use. The project's gate probe fails the
  three that hold a gate open, and the formal proof shows that an open gate
  loads no change. The item stands in ``signoff/pending``.
* The two-channel share is 0.8 points under its limit. The top's power that
  runs whatever the channel count (its root clock tree, 1.03 mW, and the
  sample feeder's state, 0.78 mW) was left for a later change.
* Sign-off and the project's power measurement evaluate the flops' internal
  power differently (8.40 against 7.00 mW for the tile that draws most). This
  was settled for release 1.2: ``make power`` follows the Liberty. The
  integration guide sizes the supply on sign-off's higher figure.
* The items of release 1.0 below stand, except the lock check, which the
  clean checkout of run 19 passed. The kit's extra DRC rules and the strict
  antenna deck were run again on the release 1.1 layout (run 19). Density
  rules were not run.

Release 1.0
-----------

Release 1.0 is the first hand-off of Hollandite-OLT, the open-loop tracker
for the Galileo E5 AltBOC signal, as one hard block for IHP SG13G2 at
140 MHz. The block, ``olt_top``, holds five tracking tiles (``olt_tile``) and
six SRAMs, and follows up to five satellites.

The release is commit 15e13c7 and the documents that record its run. Its
layouts, sign-off and measurements are those of the release run (run 16),
which ``make signoff`` and ``make handoff`` made from a clean checkout of
that commit.

Contents
~~~~~~~~

The repository holds the sources from which every view is built:

* the RTL of both levels, frozen from commit c382ed4 on,
* the constraints of both levels, for the functional and the shift mode,
* the layout flow of both levels and the sign-off configurations with the
  specification's limits,
* the reference model, the testbench and its cases,
* the documents: specification, interface, floorplan, verification, design
  review, the integration guide and these notes, and the run records.

The views themselves are built, not committed. ``make signoff`` takes both
levels to GDS and signs them off, and ``make handoff`` then collects and
checks these views of each level in ``build/handoff``:

.. list-table::
   :header-rows: 1

   * - view
     - ``olt_top``
     - ``olt_tile``
   * - layout
     - ``olt_top.gds``
     - ``olt_tile.gds``
   * - abstract
     - ``olt_top.lef``
     - ``olt_tile.lef``
   * - timing at the slow, typical and fast corners
     - ``olt_top_{slow,typ,fast}.lib``
     - ``olt_tile_{slow,typ,fast}.lib``
   * - netlist
     - ``olt_top.v``, and ``olt_top_flat.v`` with the tiles flattened in
     - ``olt_tile.v``
   * - parasitics at the slow, typical and fast corners
     - ``olt_top_{slow,typ,fast}.spef``
     - ``olt_tile_{slow,typ,fast}.spef``
   * - constraints of the functional and the shift mode
     - ``olt_top_func.sdc``, ``olt_top_shift.sdc``
     - ``olt_tile_func.sdc``, ``olt_tile_shift.sdc``

How to place, feed and time the block is in the integration guide
(Hollandite-OLT integration).

Status
~~~~~~

The design is signed off: both levels give SIGNOFF PASS and all of the
project's own measurements pass.

.. list-table:: Sign-off of run 16
   :header-rows: 1

   * - level
     - verdict
   * - ``olt_tile``
     - SIGNOFF PASS, 27 checks
   * - ``olt_top``
     - SIGNOFF PASS, 29 checks
   * - the project's own measurements
     - 5 of 5 pass: power, reset from X, scan shift, flat timing, utilization

The targets of the requirements and the figures measured against them are
listed in the project's README (Hollandite-OLT, "Targets").

Open items
~~~~~~~~~~

* The lock check was not applicable in the clean clone, which has no locked
  limits beside it. The working tree's runs of the same limits pass it.
* The kit's extra DRC rules were run on the top once, for this release, and
  passed. ``make signoff`` leaves them out at the top, as the sign-off command
  allows above 10,000 cells. Density rules were not run.
* The hand-off views are checked against flat timing at the slow and fast
  corners only, one bit of each bus. The chip must derate the block's cell
  delays by 5%, since the views' clock-to-output arcs carry no derate
  (Hollandite-OLT integration, "Views").
* The block has no memory test. Every BIST input of the SRAMs is tied off
  inside it.
* The block comes with no scan test patterns and no fault coverage figure.
* Mutation survivors remain in sign-off's draw (run 11): at the top, the
  model feeder's host-wait state bit, which makes the design a cycle faster
  within what the interface allows, a trunk gate's need held at 1, which the
  project's clock-gate probe kills, and the epoch bit's reset, shown
  equivalent from reset; at the tile, three shown equivalent in the
  testbench's conditions.
* The clock-gate probe of disabled channels runs in the project's own
  simulations, not in sign-off's testbench, which may not reach into the
  design (run 11).
