Sign-off of both levels
=======================

Commit 22ceecc, ``signoff run`` on each level's final layout, the tile first
(``build/olt_tile/signoff``), then the top (``build/olt_top/signoff_lead``),
both with ``--record``.

The tile's first whole run (before commit c382ed4) passed 26 checks and
failed gatesim in all 20 runs: a top-level assertion fired at 18 ns from every
random start, because the testbench ran four register clocks from the
power-up state before asserting the resets. The testbench now resets every
flop before its first clock edge, through the test-mode reset bypass, and
gatesim passes from every start. The top's first whole run failed lvs and
levels only, because the tile had no passing run on its current GDS yet, and
two layout faults found on the way were mended in the flow: shift-mode removal
into the core reset synchronizer (-0.038 ns, now held for hold repair) and 352
well markers 1.1 um from the SRAMs' sides (rows now keep 4 um from them).

.. list-table::
   :header-rows: 1

   * - figure
     - olt_tile
     - olt_top
   * - verdict
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 30 checks
   * - setup slack, slow corner
     - +0.701 ns
     - +1.106 ns
   * - hold slack, fast corner
     - +0.085 ns
     - +0.016 ns
   * - clock skew, mean latency (slow)
     - 0.077 ns, 1.338 ns
     - 0.195 ns, 2.077 ns
   * - static drop, worst rail
     - 0.017%
     - 0.084%
   * - power in the workload (sign-off's own figure)
     - 6.56 mW
     - 39.28 mW
   * - placed cells
     - 19,620
     - 15,749
   * - router violations, DRC markers
     - 0, 0
     - 0, 0
   * - mutants caught (all, control)
     - 93.3%, 85.0%
     - 93.3%, 95.0%
   * - coverage (lines, branches)
     - 100%, 100%
     - 99.3%, 99.0%

Excerpt of the top's run::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 2 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  structure    6 of 6 items passed, 10 s
    PASS  crossings    8 of 8 items passed, 20 s
    PASS  bench        14 of 14 items passed, 20 s
    PASS  equiv        6 of 6 items passed, 30 s
    PASS  parasitics   3 of 3 items passed, 49 s
    PASS  electrical   19 of 19 items passed, 51 s
    PASS  placement    3 of 3 items passed, 52 s
    PASS  slack        48 of 48 items passed, 52 s
    PASS  corners      12 of 12 items passed, 53 s
    PASS  antenna      1 of 1 items passed, 57 s
    PASS  grid         7 of 7 items passed, 60 s
    PASS  clocks       16 of 16 items passed, 78 s
    PASS  constrained  19 of 19 items passed, 78 s
    PASS  exceptions   3 of 3 items passed, 80 s
    PASS  sdc          21 of 21 items passed, 80 s
    PASS  rtl          6 of 6 items passed, 86 s
    PASS  gatesim      20 of 20 items passed, 107 s
    PASS  power        4 of 4 items passed, 108 s
    PASS  coverage     3 of 3 items passed, 126 s
    PASS  macros       15 of 15 items passed, 166 s
    PASS  ir           2 of 2 items passed, 206 s
    PASS  routing      6 of 6 items passed, 238 s
    PASS  lvs          12 of 12 items passed, 379 s
    PASS  drc          3 of 3 items passed, 427 s
    PASS  mutants      2 of 2 items passed, 544 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       25 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS olt_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Not run by these configurations: the kit's extra DRC rules on the top
(``extra_rules = false``, as the command allows above 10,000 cells), the
density rules, and the stricter antenna deck that the closing notes describe.
The top's hold margin at the fast corner is 16 ps.

``make signoff`` was then run from a clean checkout of commit e066c18 (with
the measurement stage's netlist selection mended in the next commit): both
levels built to GDS and gave SIGNOFF PASS again in 19 minutes, and the own
measurements gave the same figures as run 10, with only the two utilization
misses failing.
