Mutation check
==============

``signoff run signoff/olt_top.toml --only mutants``, 30 mutants over all
modules and 20 more in control logic.

The first run (commit 2387d8f, six tiles) caught 23 of 30 mutants (76.7%,
85% needed) and 18 of 20 in control logic (90%). The survivors showed three
gaps in the cases. No run took every channel through a primary-code rollover
(the chip wrap of tile 0 stuck at 0 survived), no secondary code wrapped or
stepped from a start index (three survivors in the secondary-code logic and
the start registers), and at 61.38 Msps the subcarrier phase advances two
eighths a sample, so with code phases kept off eighth boundaries each
correlator saw only one parity of subcarrier phase (a stuck bit of the
eight-phase table at phase 7 survived).

The cases were widened (commit 032d57b): start chips, twelfths of a chip and
secondary indices now vary between runs, every channel rolls over both in
mid-run and on its start sample, and one channel's code model carries a rate
error that drifts it across subcarrier boundaries. The generator keeps a
coverage account of these and fails on any gap.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - all
     - control
   * - first
     - 2387d8f
     - 23 of 30 (76.7%)
     - 18 of 20 (90%)
   * - widened cases
     - 032d57b
     - 28 of 30 (93.3%)
     - 19 of 20 (95%)

Three survivors remain, and no port can show them. The input register of the
epoch bit in ``tile_input`` loses its reset, which matters only from a start
state other than zero, when the channel is stopped anyway. A clock gate's test
enable inverted in functional mode only opens the gate. The model feeder's
state register stuck in one bit leaves the host wait one cycle early, at a
latency that the specification leaves open and the timing corners keep out of
every expected word.
