Release sign-off
================

Two changes followed run 13, then ``make signoff SIGNOFF_FLAGS=--record``,
``make handoff``, ``make view-check`` and ``make exceptions`` ran from a
clean clone of commit 15e13c7 with an empty build folder and default
settings (four threads), in 1,262 s for the sign-off and its measurements
and 1,286 s with the hand-off and the view comparison. The figures of the
README and of ``runs/signoff.csv`` come from this run.

Two-channel power
-----------------

Run 13 put two channels at 45.2% of full load, over the 45% limit. The model
feeder's clock gate had been held open whenever any channel was enabled, so
its gated tree and its cells (1.66 mW) ran in every cycle whatever the
channel count. Commit 2b7e67d opens the gate only for a wanted slot, a host
access or a busy state, each a level held until served, and moves the
shadow-loaded flags, which must see a tile take its words in any cycle, to
the ungated clock. All ten testbench runs passed in both simulators before
the layout was built again.

.. list-table::
   :header-rows: 1

   * - figure
     - run 13
     - run 16
   * - idle
     - 2.15 mW, 4.4%
     - 2.17 mW, 4.6%
   * - two channels
     - 21.89 mW, 45.2%
     - 20.29 mW, 43.3%
   * - full load, five channels
     - 48.37 mW
     - 46.87 mW
   * - the top's own cells in the two-channel run
     - 4.60 mW
     - 2.97 mW

Hold at the SRAMs
-----------------

With the new netlist, one ECO round left the dump ring's SRAM data inputs at
+0.006 ns in the flow and +0.021 ns at sign-off's fast corner (bank 0's
``A_DIN[6]``), because the new routes of the round changed their delays after
its hold repair. The ECO stage now repeats while hold stays under 0.05 ns
(commit 23e9d90). Its second round changed 54 nets and left +0.127 ns in the
flow.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS olt_tile: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS olt_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

The lock check is not applicable in a clone that has no locked limits beside
it; the working tree's runs of the same limits pass it (run 13). ``record``
wrote the figures to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - ``olt_tile``
     - ``olt_top``
   * - setup, slow corner
     - +0.423 ns
     - +0.493 ns (``u_cordic_unwrap.angle_a_q[14]`` to ``pa_prev_q[30]``)
   * - hold, fast corner
     - +0.081 ns
     - +0.104 ns (``u_dump_ring.bank_read_q[0]`` to bank 0's ``B_REN``)
   * - register clock, setup slow and hold fast
     -
     - +7.258 ns, +0.125 ns
   * - placed cells
     - 19,803
     - 16,422, and 91,572 logic cells in all levels
   * - standard-cell area
     - 362,016 um2
     - 286,274 um2
   * - die area (goal)
     - 619,850 um2 (at most 623,000)
     - 5,782,696 um2 (at most 5,790,000)
   * - static drop, worst rail
     - 0.018%
     - 0.092%
   * - power in the workload, typical corner
     - 6.73 mW
     - 37.66 mW
   * - mutants caught, all and control
     - 96.7%, 90%
     - 93.3%, 95%
   * - lines and branches covered
     - 100%, 100%
     - 99.3%, 99.0%

Measurements
------------

``make measure``, run by ``make signoff``, passed all five: power, reset from
X, scan shift, flat timing and utilization.

.. list-table::
   :header-rows: 1

   * - measurement
     - figure
     - target
   * - utilization, tile and top
     - 58.4%, 52.2%
     - 58% and 52%, within 2 points
   * - idle, two channels
     - 4.6%, 43.3% of 46.87 mW
     - at most 15% and 45%
   * - flat timing, setup slow and hold fast
     - +0.494 ns, +0.096 ns
     - no negative slack
   * - reset from X
     - pass, 0 unknown of 3,149 samples
     - no control output unknown
   * - scan shift
     - pass, 13 chains (tiles 1,554 and 1,555, top 1,163, 1,163 and 98) and
       the tile's 2
     - every chain
   * - clock-gated share (``make ci-clock-gating``)
     - 97.5%
     - at least 90%

Release checks
--------------

The top's GDS of this run was checked once more with the kit's extra DRC
rules (``signoff run signoff/olt_top.toml -D decks=release --only drc``,
862 rules against 590 without them) in 1,575 s: 0 violations. The tile's
own runs take the extra rules every time. Density rules were not run at
either level.

``make antenna-strict-olt_top`` ran the kit's antenna deck with only real
diodes counted as protection on the same GDS: 0 violations. The tile's GDS
gave 0 too, and a drawn gate under 3,600 um2 of Metal1 gave 7, as it must
(``make antenna-strict-case``). The top places 480 diodes beside tile
inputs and the gates that tiles drive before global routing.

``make handoff`` collected and checked 23 views, and ``make view-check``
passed all 36 figures of the view comparison (run 14).
