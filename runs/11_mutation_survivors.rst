Mutation survivors
==================

``signoff run signoff/olt_top.toml --only mutants`` and the same for
``signoff/olt_tile.toml``, on the RTL as frozen at commit c382ed4. Each level
draws 30 mutants over all modules and 20 in control logic. The tile's mutants
are placed in all five copies and tested through the top's testbench. Since
run 08 the trunk gates were added (commit aea4054), and the draw differs. Its
one mutant of a gate's test enable, on an accumulator gate, is caught, and
the stuck need of a trunk gate is new.

Three survivors at the top and five at the tile level were left::

    survivor 0 (all): rtl/tile/tile_input.sv:43: g_tile[0].u_tile.u_input.epoch is never reset
    survivor 21 (all): rtl/top/olt_top.sv:391: u_smp_feeder.chan_live[3] stuck at 1 in 'chan_live | tile_busy', in the logic of tile_need
    survivor 100 (control): rtl/top/mdl_feeder.sv:174: u_mdl_feeder.state_q[3] stuck at 0 in 'state_q <= IDLE;'
    survivor 1 (all): rtl/tile/carrier_nco.sv:71: u_carrier.rate[1] stuck at 1
    survivor 20 (all): rtl/tile/tile_regs.sv:103: 'bus_sel & bus_we' stuck at 1, in the logic of u_regs.register_write
    survivor 91 (control): rtl/tile/secondary_code.sv:34: u_code_gen.u_prn_ai.start stuck at 1 as the condition of 'start ? start_index : index'
    survivor 102 (control): rtl/tile/tile_regs.sv:84: u_regs.bus_we is never reset
    survivor 107 (control): rtl/tile/tile_input.sv:107: u_input.epoch stuck at 1 in 'epoch & run'

For each survivor, the dump words and the acknowledges with their read data
were traced cycle by cycle in all ten runs, with the mutant and without. No
trace differs.

Clock gates
-----------

Survivor 21 keeps tile 3's trunk gate open for good. The tile then clocks its
input registers and control-bus front end in every cycle, which costs idle
power and changes no port. Nothing in the testbench looked at a clock inside
the design. A clock-gate probe now does (Hollandite-OLT verification, Clock
gates of disabled channels). It fails a run at any edge of a tile's clock pin,
or of its channel gate's output, while the channel is disabled and stopped
and no access reaches the tile.

Sign-off refuses a testbench that reaches inside the design, and its mutant
and netlist runs flatten the level under test into one module with numbered
nets, where the gates lose their names. The probe therefore lives in its own
files, bound into the testbench, and runs in the project's RTL and netlist
simulations only. It kills survivor 21 there, rebuilt as an edit of a copy of
the RTL, but sign-off's figures can't show it::

    BENCH FAIL gates: tile 3's clock ran at 311.677 ns while its channel was disabled and stopped and no access reached it

Reset paths
-----------

The reset runs already took the functional reset path, because ``test_mode``
falls 1 ns after the start and stays low. The testbench now fails a run at any
reset edge after the setup assertion that comes with ``test_mode`` high. A
scratch copy of the testbench that kept ``test_mode`` high failed it in
``reset_core`` and ``reset_reg``::

    BENCH FAIL reset edge at 124861.016 ns (rst_core_n 0, rst_reg_n 1) with test_mode high

Dispositions
------------

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - survivor
     - disposition
   * - top 0
     - Equivalent from reset. The bit has two readers, ``valid & epoch`` and
       ``epoch & run``, and ``valid`` and ``run`` are reset with it and loaded
       on the same edges. While the mutant holds an old value through a
       reset, both readers stay 0 until an edge of the tile clock, and that
       edge loads the bit from its pin as in the design.
   * - top 21
     - No port shows it. Killed by the clock-gate probe in ``idle``,
       ``two_channel``, ``enable`` and ``regmap``.
   * - top 100
     - Not killed. The feeder leaves ``HOST_DONE`` after one cycle instead of
       two. The register block drops its request at the same edge, so no
       access repeats, and the feeder is only free a cycle sooner. A later
       feed can then start a cycle sooner, and a host access that waits for
       it can be acknowledged up to one ``clk_reg`` cycle sooner. The
       interface leaves both open, and no upper bound on them can catch a
       design that is faster. The mutant is a correct implementation of the
       specification, so no bound was added.
   * - tile 1
     - Killed by ``regmap`` once the cases were widened (below). Where bit 1
       of the rate word is clear, the frequency gains 2 more per sample,
       which moves the table index only where the carrier phase turns
       slowly, so the new case starts a channel with its carrier at rest.
   * - tile 20
     - Equivalent while ``test_mode`` and ``scan_en`` are low.
       ``register_write`` is read only at edges of the register gate, which
       opens only where ``bus_sel & bus_we`` is 1.
   * - tile 91
     - Killed by ``ticks`` once the cases were widened (below). The E5a-I
       secondary index falls back to its start index in every cycle without
       a code end, so from the second code end after the start the channel
       uses the wrong secondary chip where the chips differ.
   * - tile 102
     - Equivalent from reset, as top 0. Every reader of ``bus_we`` is gated
       by ``bus_sel``, which is reset and loaded with it.
   * - tile 107
     - Equivalent in the top. The top raises a tile's run bit only with its
       tag, because a channel decided to run is always live. The run bit is
       never 1 without the tag, at the pins or in the input register.

Figures
-------

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - before
     - after
   * - top
     - all
     - 28 of 30 (93.3%)
     - 28 of 30 (93.3%)
   * - top
     - control
     - 19 of 20 (95%)
     - 19 of 20 (95%)
   * - tile
     - all
     - 28 of 30 (93.3%)
     - 28 of 30 (93.3%)
   * - tile
     - control
     - 17 of 20 (85%)
     - 17 of 20 (85%)

The figures do not move. The one survivor that a check now kills is killed
by the probe, which sign-off does not run, and the others are equivalent or
needed cases that the generator did not yet make (below).

Not done
--------

* Survivor top 100 stays, for the reason above.
* The probe ran on the tile's final netlist and the top's placed netlist,
  the only top netlist in the build at the time, and all ten runs passed.
  Sign-off's gate-level check was not run.

Cases for tile 1 and tile 91
----------------------------

The model's generator now makes both conditions, and its coverage account
fails if either goes missing (Hollandite-OLT verification, Reference model and
cases). Only ``ticks`` and ``regmap`` changed. The ``workload``,
``two_channel`` and ``idle`` cases are as before, so the activity behind the
power figures stays the same.

Tile 1 needs the carrier phase close to a table boundary while bit 1 of the
rate word moves it. A second carrier NCO with that bit flipped, run beside
every tile on the old cases, changed the table index of no sample in any run.
At a Doppler of a few kilohertz the phase passes a boundary in one sample, and
even a rate word of 0x55555555, whose bit 1 then moves the phase by about one
unit every three samples, changes an index in roughly one epoch in 200. In
``regmap`` channel 3 therefore starts with its carrier at rest, on a frequency
word of -250 phase units per sample and a rate word of 0x55555555. The phase
turns after 751 samples, and the start phase puts the turn just below a table
boundary, where bit 1 of the rate decides 78 table indices. The mutant fails
in the channel's first record::

    BENCH FAIL dump word 26 (record 1, word 0): got last 0 data 0x30000be6, expected last 0 data 0x30000b85

Tile 91 needs a channel that passes two code ends after its start. At a code
rate of 1/6 chip per sample that takes over 61,000 samples, and a run holds
about 13,000. In ``ticks`` the code model of channel 0 now runs the replica at
0.98 chips per sample from the last chip of period 53. The channel passes its
first code end on the start sample and its second about 10,440 samples later,
in epoch 8. From period 54 to 55 the chip changes in all four secondary codes,
so the mutant's E5a-I chip is wrong from the second code end on::

    BENCH FAIL dump word 546 (record 21, word 0): got last 0 data 0x0ffffafb, expected last 0 data 0x0ffffcbb

The mutation check of the tile was run again with the same draw. Tile 1 is
caught by ``regmap`` and tile 91 by ``ticks``. The top's check was run again
as well and its figures did not move.

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - before
     - after
   * - top
     - all
     - 28 of 30 (93.3%)
     - 28 of 30 (93.3%)
   * - top
     - control
     - 19 of 20 (95%)
     - 19 of 20 (95%)
   * - tile
     - all
     - 28 of 30 (93.3%)
     - 29 of 30 (96.7%)
   * - tile
     - control
     - 17 of 20 (85%)
     - 18 of 20 (90%)

The model tests, the comparison of the committed cases with a fresh
generation, all ten runs in both simulators, and sign-off's lock, design,
bench and coverage checks at both levels passed with the new cases. Tile 20,
tile 102 and tile 107 still survive, for the reasons above, and so do top 0,
top 21 and top 100. Sign-off's gate-level check was not run.
