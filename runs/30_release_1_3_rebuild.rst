Release 1.3 rebuilt with the program check
==========================================

``make signoff`` ran from a clean clone of commit 98f2a5e, which adds the
program check of run 29 and passes the ECO patch's solver as ``ECO_SOLVER``
(``z3``, the script's default). No RTL, patch, constraint, flow setting,
sign-off configuration or limit changed since run 27. The clone stood beside
the locked limits, the build folder was empty and the settings were the
defaults (four threads). ``make tool-versions`` printed the versions of
``tools/README.rst``, and every program was found, so the build went ahead.

It took 3,049 s, against 2,667 s for run 28 on an idle machine; CI ran on a
second clone for the first 1,092 s of it. Without ``--record``, sign-off's
record check ran at every level and passed:

.. code-block:: text

   SIGNOFF PASS olt_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS olt_top: 31 passed; not applicable: frozen, rebuilt, faults
   measure: 5 passed, 1 failed      (release 1.2's layouts, the area: 347,028 um2)
   SIGNOFF PASS olt_tile_eco1: 30 passed; not applicable: macros, rebuilt, levels, faults
   SIGNOFF PASS olt_top_eco1: 32 passed; not applicable: rebuilt, faults
   measure: 5 passed, 1 failed      (release 1.3's layouts, the area: 348,994 um2)

``make signoff`` exits with an error for the area measurement, as in runs 27
and 28. ``make handoff-eco1`` then gave ``check_handoff: 23 passed, 0
failed`` and ``make view-check-eco1`` gave ``view_check: 54 passed, 0
failed``.

Comparison with run 27
----------------------

Each of the 98 figures in ``runs/signoff.csv`` (run 27's, at the four levels)
was compared with the figure of the same name in this run's sign-off reports:
all 98 are equal to the digits that the file keeps. The main figures of the
project's measurements are equal to run 27's as well.

.. list-table::
   :header-rows: 1

   * - figure
     - run 27
     - run 30
   * - ECO tile setup, hold
     - +0.406 ns, +0.091 ns
     - +0.406 ns, +0.091 ns
   * - ECO top setup, hold
     - +0.225 ns, +0.122 ns
     - +0.225 ns, +0.122 ns
   * - ECO cells added, removed, moved: tile, top
     - 1,146, 924, 0; 66, 14, 0
     - 1,146, 924, 0; 66, 14, 0
   * - full load, idle, two channels
     - 38.37 mW, 6.0%, 44.3%
     - 38.37 mW, 6.0%, 44.3%
   * - supply current, typical and fast corners
     - 32.00 mA, 35.45 mA
     - 32.00 mA, 35.45 mA
   * - flat timing, core clock setup (slow), hold (fast)
     - +0.205 ns, +0.098 ns
     - +0.205 ns, +0.098 ns
   * - named path ``held_we`` to ``acc_rdata[10]``, releases 1.2 and 1.3
     - +0.203 ns, +1.046 ns
     - +0.203 ns, +1.046 ns
   * - utilization, tile and top
     - 58.3%, 52.0%
     - 58.3%, 52.0%
   * - tile's placed cells
     - 348,994 um2
     - 348,994 um2

Release 1.2's figures in the same run equal run 25's (core clock setup
+0.206 ns flat, full load 38.07 mW, two channels 44.1%).

Not run here: the extra DRC rules and the strict antenna deck, which run 28
ran on the same layouts.
