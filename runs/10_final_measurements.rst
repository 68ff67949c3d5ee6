Measurements of the final layout
================================

Commit 22ceecc, ``make measure`` on the final netlists of both levels with
the parasitics that sign-off extracted (``build/olt_tile/signoff`` and
``build/olt_top/signoff``, at the typical, slow and fast corners). The RTL has
the top's trunk clock gates (commit aea4054).

The trunk gates took idle power from 16.8% to 4.0% of full load and two
channels from 52.1% to 44.8%, both now within their limits, with little margin
on the second. Before, each stopped tile kept its whole clock tree and input
registers toggling, about 1 mW, and the top kept sending samples to it.

.. list-table::
   :header-rows: 1

   * - figure
     - routed, before the trunk gates (run 06)
     - final
     - target
   * - idle power
     - 8.06 mW (16.8%)
     - 1.89 mW (4.0%)
     - at most 15% of full load
   * - two channels
     - 24.99 mW (52.1%)
     - 20.89 mW (44.8%)
     - at most 45% of full load
   * - full load (five channels)
     - 47.97 mW
     - 46.57 mW
     -
   * - reset from X
     - pass
     - pass, 0 unknown of 3,149 samples
     - no control output unknown
   * - scan shift
     - pass
     - pass: 13 chains of the block (tiles 1,554 and 1,555, top 1,163, 1,163
       and 98) and the tile's two
     - every chain
   * - flat timing, setup (slow func, slow shift)
     -
     - +0.758 ns, +1.202 ns
     - no negative slack
   * - flat timing, hold (slow, fast)
     -
     - +0.137 ns, +0.016 ns
     - no negative slack
   * - utilization, tile
     - 54.2%
     - 54.2%
     - 58%
   * - utilization, top
     - 30.6%
     - 30.7%
     - 52%

Power is the block's standard cells at the typical corner over two whole
epochs of the two-channel and workload runs, and over the whole traffic phase
of the idle run; the SRAMs add 0.005, 0.013 and 0.028 mW. It comes from a
simulation without cell delays, so glitch power is left out.

Both utilizations miss. The tile was sized for 15% growth over its scanned
synthesized area and grew 7.5% (335,891 to 361,040 um2), so it sits at 54.2%.
At 58% the tile needs 622,500 um2, 598 x 1,041 um at the same aspect. The L is
then 3,124 x 2,232 um with a notch of 1,250 x 1,004 um, 5.72 mm2 in all, and
the top reaches 32.6%: with tiles of this size the south arm's three tiles set
the width of the L and the aspect its height, so 52% stays out of reach.

The utilization check now fails a level more than 2 points from its target on
either side. Before, it passed any figure below the target, so it could not
fail on these misses.
