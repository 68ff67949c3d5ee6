Full-load power breakdown
=========================

The release run (run 16, commit 15e13c7) gave 46.87 mW of standard-cell power
at full load: the five-channel workload, typical corner, 140 MHz, over the
workload's second to fourth epoch boundary, on the final netlists with
sign-off's parasitics. ``scripts/power_breakdown.py`` splits that report by
level, cell class, unit and clock gate. It reads the per-cell report of
``make power`` and both final netlists, walks each clock root and each clock
gate's output through the tree's buffers and inverters to its sinks, names a
register's unit from its name, and gives each logic cell the unit of the
registers that it feeds. All 163,470 reported cells were sorted (46.89 mW,
against the report's 46.87 mW with the SRAMs left out). The tables below are
its output for that run.

By level and class
------------------

::

    level    flop  clock gate  clock buffer  logic  macro  total
    top     1.432       0.091         1.858  0.388  0.028  3.797
    tile 0  3.929       0.064         2.425  2.131  0.000  8.549
    tile 4  3.978       0.064         2.425  2.211  0.000  8.677

Each tile is 8.55 to 8.68 mW: flops 46%, the clock tree below the tile's pin
28%, logic 25%. A flop clocked in every cycle draws about 4.2 uW at the
typical corner, most of it the internal power of its clock pin, whether or
not its data changes.

Units of one tile
-----------------

::

    unit                      flops  flops mW  uW/flop  logic mW
    correlators.accumulators    672     1.374     2.04     0.734
    correlators.rotation        248     0.791     3.19     0.688
    u_carrier                   194     0.429     2.21     0.322
    u_code_gen                  285     0.462     1.62     0.131
    u_code_nco                  154     0.315     2.05     0.206
    u_dump                      672     0.229     0.34     0.003
    u_input                      29     0.168     5.80     0.025
    u_regs                      855     0.161     0.19     0.022

    gate                      sinks  buffers  buffers mW  flops mW
    (root)                       76       26       0.483     0.303
    accumulate (each of 3)      224    37-55       0.244     0.458
    rotate (each of 3)        80-84    18-24       0.086     0.264
    carrier                     194       37       0.185     0.429
    code                        435      121       0.496     0.765
    channel                      13       15       0.268     0.012
    snapshot                    672      138       0.001     0.229
    registers, read             811      156       0.003     0.026

Every datapath gate opens on the valid copy, 43.8% of the cycles at
61.38 Msps, so the 1,365 registers below them are clocked on every sample
whether or not they change. Three groups change far less often:

- The upper bits of each 28-bit accumulator. A term is below 2^10 in
  magnitude, so the bits above bit 10 change only when the low bits carry or
  borrow out, a few per cent of the samples for terms of a few hundred. 384
  of the 672 accumulator flops sit there, with about two thirds of the three
  accumulate gates' trees (0.73 mW).
- The chip state: the chip index, the four primary code register pairs, the
  secondary indices and the 32-chip history (279 flops). The chip advances on
  about one sample in six, yet the code gate clocks them on every sample,
  with the largest subtree of the tile (121 buffers, 0.50 mW).
- The upper halves of the carrier and code NCOs' 64-bit frequencies and
  their rate words (128 flops), which change at a model load or when the
  lower half wraps, once in many thousand samples at the model's rates.

The rotation registers (248) and the NCO phases and mixer outputs change on
nearly every sample. The snapshot bank draws 0.23 mW while its gate is shut:
that is its data pins following the accumulators. The root tree and the
channel gate's tree (0.75 mW with their 77 flops) run whenever the channel
runs.

The top
-------

The top draws 3.77 mW at full load and 2.07 mW in idle, where 1.17 mW is
clock tree. Its root tree has 84 buffers for 88 sinks (0.82 mW), because
the top's own registers are balanced to the tiles' insertion delay (1.38 ns
at the slow corner). The sample feeder's state gate, open in every cycle,
carries 172 flops and 29 buffers (0.81 mW). These run whatever the channel
count, so they set the idle and two-channel shares: 2.07 mW is 4.4% of full
load, and each channel adds about 0.27 mW at the top.

Choice
------

From this breakdown the release 1.1 change gates the three slow groups of
each tile at their own rate (specification, "Clocks, resets and test"), with
a gate beside each group's registers: the accumulators' upper 17 bits on the
low bits' carry against the term's sign, the chip state on the chip advance,
and the NCOs' rate and upper frequency half on a load or the lower half's
carry against the rate's sign. The estimate was about 1.9 mW a tile, or
9.5 mW at full load. The rotation outputs and phases were left as they are,
since they change on nearly every sample. The top's root tree and the sample
feeder's state were left for a later change: together they are 1.6 mW, a
third of what the tiles offer, and the root's buffering follows from the
balance with the tiles' insertion delay that the plan sets.

The split was judged at the tile's clock tree stage (``4_cts``), with
estimated parasitics, the top's release netlist around the tiles and the
workload's activity, before routing:

.. list-table::
   :header-rows: 1

   * - figure, at the tile's clock tree stage
     - release 1.0
     - release 1.1
   * - full load
     - 48.03 mW
     - 39.46 mW
   * - each tile
     - 8.79 to 8.92 mW
     - 7.07 to 7.20 mW
   * - a tile's clock tree (buffers)
     - 2.61 mW
     - 1.88 mW
   * - a tile's flops
     - 3.96 to 4.01 mW
     - 2.96 to 3.01 mW

The estimate reads about 2.5% above sign-off's parasitics at full load (48.03
against 46.87 mW for the same netlists), so it promised about 38.5 mW on the
final layout. Run "Release 1.1 sign-off" gives the figure that stands.

Not measured: how often each register actually loads. The shares above are
read from the power per flop against a flop clocked in every cycle.
