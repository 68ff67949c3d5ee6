Hollandite-OLT release 1.0
==========================

Release 1.0 is the first hand-off of Hollandite-OLT, the open-loop tracker
for the Galileo E5 AltBOC signal, as one hard block for IHP SG13G2 at
140 MHz. The block, ``olt_top``, holds five tracking tiles (``olt_tile``) and
six SRAMs, and follows up to five satellites.

The release is commit 15e13c7 and the documents that record its run. Its
layouts, sign-off and measurements are those of the release run (run 16),
which ``make signoff`` and ``make handoff`` made from a clean checkout of
that commit.

Contents
--------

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
------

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
----------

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
