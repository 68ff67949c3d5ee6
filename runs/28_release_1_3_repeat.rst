Release 1.3 repeated, with the checks run once
==============================================

``make signoff`` ran again from a clean clone of commit c9f0872, which holds
run 27's figures in ``runs/signoff.csv`` and differs from 6110737 only in
documents, records and the flat timing measurement's named path. The build
folder was empty and the settings were the defaults (four threads). It took
2,667 s on an otherwise idle machine, against 4,035 s for run 27, which
shared the machine with CI. Without ``--record``, sign-off's record check ran
at every level and found each main figure within 2% of the committed ones:

.. code-block:: text

   SIGNOFF PASS olt_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS olt_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS olt_tile_eco1: 30 passed; not applicable: macros, rebuilt, levels, faults
   SIGNOFF PASS olt_top_eco1: 32 passed; not applicable: rebuilt, faults
   measure: 5 passed, 1 failed      (release 1.2's layouts, the area)
   measure: 5 passed, 1 failed      (release 1.3's layouts, the area)

Every figure compared with run 27 came out equal to the printed digit:
tile +0.406 ns and +0.091 ns, top +0.225 ns and +0.122 ns, 1,146
cells added, 924 removed and 0 moved in the tile, 66, 14 and 0 in the top,
full load 38.37 mW, idle 6.0%, two channels 44.3%, 32.00 mA at the typical
corner and 35.45 mA at the fast, and 348,994 um2 of placed cells in the tile.
Release 1.2's figures equal run 25's. Flat timing now names the register
port's path into the read data, and printed it as run 27's record gives it:

.. code-block:: text

   flat_timing: slow_func, path from u_reg_port.held_we* to u_reg_block.acc_rdata[10]*, slack 0.203 ns
   flat_timing: slow_func, path from u_reg_port.held_we* to u_reg_block.acc_rdata[10]*, slack 1.046 ns

The first line is release 1.2's layout and the second release 1.3's.

Hand-off and views
------------------

``make handoff-eco1`` gave ``check_handoff: 23 passed, 0 failed`` and ``make
view-check-eco1`` gave ``view_check: 54 passed, 0 failed, at most 10 ps of
optimism allowed``. The pin figures of the views are in the integration
guide's "Timing at the pins" table.

Checks run once
---------------

``make signoff`` leaves out the kit's extra DRC rules at the top, as sign-off
allows above 10,000 cells, and the strict antenna deck takes half an hour or
more at the top, so both ran once on this run's ECO layouts:

.. code-block:: text

   signoff run signoff/olt_top_eco1.toml --only drc -D decks=release -j 4
   PASS  drc          3 of 3 items passed, 541 s
           note: density was not checked
   make antenna-strict-eco1-olt_tile
   FIGURE strict_antenna_violations 0          (170 s)
   make antenna-strict-eco1-olt_top
   FIGURE strict_antenna_violations 0          (391 s)

The tile's own sign-off runs the extra rules at every run, so only the top
needed them. In the top's run the tile is a black box that its own report
covers.

Scan flop internal power, tried again
-------------------------------------

``signoff`` is at version 1.6d. ``make flop-power`` on this run's release 1.2
tile still finds sign-off's flop figure 1.528 times the hand computation from
the kit's Liberty, and ``make power`` 1.002 times it:

.. code-block:: text

   FIGURE hand_tile_uw 2610.1074
   FIGURE sign_off_tile_uw 3987.8169
   FIGURE make_power_tile_uw 2614.7622

So the item stays in ``signoff/pending`` as a fault of the command.

Not run
-------

The density rules, a memory test and scan patterns.
