Fine clock gates: layout and sign-off
=====================================

The tile's fine clock gates (commit e25e348) were taken through both layout
flows in the working tree, then ``make signoff SIGNOFF_FLAGS=--record`` ran
on the result (commit 2cccaac, four threads). Both levels give SIGNOFF PASS
and, after one fix to the floorplan check, all five measurements pass. Full
load falls from 46.87 to 38.67 mW.

The tile
--------

Synthesis gave 17,166 cells (17,062 before). The split adders are smaller
than the 64-bit and 28-bit ones they replace, so the scanned area fell from
335,891 to 335,374 um2 and the derived die lost one column of sites:
658.08 x 941.22 um (619,398 um2, goal 623,000). The tile routed clean on its
first pass with 19,814 placed cells at 58.3%. Its clock latency at the slow
corner rose from 1.38 to 1.56 ns, one gate level more under the accumulate
gates.

The top's clock tree
--------------------

The top follows the tile's new size and latency. Its clock tree stage
failed twice, and one fix made it worse:

.. list-table::
   :header-rows: 1

   * - attempt
     - what was seen
     - cause
     - change
   * - 1
     - ``SRAM clocks arrive after their read registers: g_bank[2] by
       0.088 ns`` at the clock tree stage
     - bank 3's pins were lifted onto the net that bank 2 had taken, which
       slowed bank 2 after its own check
     - repeat the lift pass up to three times
   * - 2
     - ``u_mdl_code ... by 0.000 ns`` at global routing
     - global routing took 0.19 ns of the code model SRAM's lead of
       0.15 ns
     - ask for 0.25 ns of lead
   * - 3
     - setup WNS 0.028 ns at the clock tree stage, the dump ring's read
       registers at 3.5 ns instead of 2.2 ns
     - bank 0 climbed onto the dump ring gate's own output, whose single
       cell then drove its whole subtree and two SRAM clock pins
     - stop the climb below the gate; ask for 0.2 ns of lead
   * - 4
     - every SRAM ahead by 0.25 ns or more at global routing; setup WNS
       1.105 ns at the clock tree stage, 0.698 ns and hold 0.122 ns after
       the ECO
     -
     - commit 2cccaac

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - figure
     - ``olt_tile``
     - ``olt_top``
   * - verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 30 checks
   * - setup, slow corner
     - +0.615 ns (``u_input.accumulate_clear[2]`` to an upper accumulator
       bit)
     - +0.349 ns (``u_dump_collector.pipe_word_q[17]`` to
       ``ring_data[30]``)
   * - hold, fast corner
     - +0.085 ns (``ctl_wdata[23]`` to ``u_regs.bus_wdata[23]``)
     - +0.109 ns (``reg_wdata[9]`` to ``u_reg_port.held_wdata[9]``)
   * - die area (goal)
     - 619,398 um2 (623,000)
     - 5,780,744 um2 (5,790,000)
   * - static drop, worst rail
     - 0.030%
     - 0.115%
   * - power in the workload, sign-off's figure
     - 8.40 mW (the fifth tile)
     - 47.06 mW (5.01 mW own, 42.05 mW of tiles)
   * - mutants caught, all and control
     - 86.7%, 80%
     - 86.7%, 95%
   * - lines and branches covered
     - 100%, 100%
     - 99.3%, 99.0%

Power
-----

``make measure`` on the final netlists with sign-off's parasitics:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run 16)
     - this run
   * - full load
     - 46.87 mW
     - 38.67 mW (-17.5%, limit 39.8 mW)
   * - each tile at full load
     - 8.55 to 8.68 mW
     - 6.88 to 7.00 mW
   * - the top at full load
     - 3.77 mW
     - 3.97 mW
   * - idle
     - 2.17 mW, 4.6%
     - 2.39 mW, 6.2%
   * - two channels
     - 20.29 mW, 43.3%
     - 17.09 mW, 44.2%

The top draws 0.2 mW more in every workload: its root tree, which balances
the top's registers against the tiles' clock latency, now drives that 0.18 ns
more latency (63 buffers and 1.03 mW, against 84 and 0.82 mW). The two-channel
share rose, as review finding DR-22 foresaw, and stays 0.8 points under its
limit.

Supply current, SRAMs included (the integrator's figures):

.. list-table::
   :header-rows: 1

   * - corner
     - full load
     - idle
   * - typical, 1.20 V, 25 C
     - 38.70 mW, 32.25 mA
     - 2.39 mW, 1.99 mA
   * - fast, 1.32 V, -40 C
     - 47.40 mW, 35.91 mA
     - 2.93 mW, 2.22 mA
   * - slow, 1.08 V, 125 C
     - 32.20 mW, 29.81 mA
     - 2.05 mW, 1.90 mA

The tile's two power figures
----------------------------

Release 1.0's top sign-off took each tile at 6.73 mW, the tile's own
sign-off figure, while ``make power`` measured 8.55 to 8.68 mW. Sign-off
had averaged the whole workload run (298 us), of which the host's set-up
before the traffic and the tail after it, with the tiles stopped, are a
third. Both configurations now take the steady window of ``make power``, the
second to the fourth epoch boundary, through the fifth tile, which draws the
most, and ``make power`` fails if the window differs or if the tile's
sign-off figure is below the most that a tile draws.

With the same window, tile and parasitics, sign-off gives the tile 8.40 mW
and ``make power`` 7.00 mW. The two agree on the clock tree (1.757 mW), the
logic and every switching figure. The whole difference is the flops' internal
power, 3.995 against 2.620 mW, about 3.6 against 6.6 uW for a flop clocked in
every cycle. Sign-off's own pin activities, loaded into the layout tool's
timer, give 6.98 mW, so the difference lies in how the two timers evaluate
the scan flops' internal power, not in the activity or the parasitics. Which
evaluation is right was not settled. Sign-off's is the higher, so the top's
sign-off power and its drop analysis now cover every tile; the
project's own figures and limits stay on one timer.

Measurements
------------

``make measure`` first failed at utilization: the tile's floorplan check, now
counted in its final-layout form, lost scan chain 0 at its first cell, a
delay cell into which hold repair had turned the input buffer of
``scan_in[0]``. The chain trace knew only buffers and inverters. With delay
cells traced (commit 973c8c7) both chains hold all 3,109 flops, and the top's
check prints no failure (finding H-2 of the release review).

.. list-table::
   :header-rows: 1

   * - measurement
     - figure
   * - utilization, tile and top
     - 58.3%, 52.2%
   * - flat timing, setup slow and hold fast
     - +0.344 ns; +0.097 ns functional, +0.076 ns shift
   * - register clock, flat, setup slow and hold fast
     - +6.995 ns, +0.111 ns
   * - reset from X, scan shift
     - pass; 13 chains of the top and the tile's 2
   * - outline (final DEF)
     - 2,842.56 x 2,033.64 um, notch 1,137.12 x 914.76 um

``make handoff`` checked all 23 views, and ``make view-check`` passed 36 of
36 comparisons.

Mutants
-------

The tile's draw keeps eight survivors, the top's four. Five of the tile's
come from the new gates: an upper-half enable held at 1 (98), the clear term
held at 1 inside one (102), and a gate's test enable held at 1 (4) or at 0
(14, 108). The first three make a gate open without need, which loads the
value the register holds (``make formal-gating`` proves that for every
state), and the last two show only in test mode. Sign-off's own equivalence
proof reports each of them as differing in its first frame, since it cuts
the gate cell out. The sixth, bit 0 of the code frequency's lower half held
at 0 at the adder (31), moves the chip timing by about n^2/2^33 of a chip
fraction unit after n samples, which reaches one sample only after about
10^9 samples. The top's new ones are the upper accumulator half's lost reset
(1), which a channel's start clears before any use, and the code model
gate's carry held at 0 (30), which no case reaches, since every case's code
rate is too small for the lower half to carry within a run. The two older
survivors of each level are those of run 11.

Not done in this run: the kit's extra DRC rules at the top, the strict
antenna deck, and the density rules.
