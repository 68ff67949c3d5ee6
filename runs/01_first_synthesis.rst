First synthesis and the tile count
==================================

Commit 77c103b (RTL of 2b7ff19), ``make synth-tile synth-top``, slow corner
(1.08 V, 125 C), 7.142 ns, registers kept as written.

The tile came out at 17,062 cells, 3,109 flops and 290,669 um2, with +0.11 ns
of slack by the synthesis estimate. The top, with the tiles as boxes, came out
at 11,423 standard cells and 2,507 flops (six-tile build). The worst estimated
path of the top is the CORDIC's x and y registers, +0.08 ns.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - flops
     - cell area (um2)
     - slack estimate (ns)
   * - olt_tile
     - 17,062
     - 3,109
     - 290,669
     - +0.11
   * - olt_top (six-tile build)
     - 11,423
     - 2,507
     - 204,948
     - +0.08

The tile's first placement (run 02) held 18,747 cells, 9.9% over synthesis.
With the top taken 10% over its synthesis, six tiles place about 125,000
cells, five about 106,300 and four about 87,500. The requirements plan about
103,000, so ``NUM_TILES`` was set to 5 (commit 37f92cb), leaving out the
northeast tile. The tile is also about 17% larger than the planned 15,000
cells, mostly in flops: 1,344 for the 24 accumulators and their snapshot,
about 700 host-visible start values, codes and shadow words, and about 1,000
in the NCOs, generators, code history and pipeline.
