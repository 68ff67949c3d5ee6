Release 1.3 sign-off
====================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit
6110737 with an empty build folder and default settings (four threads), in
4,035 s. It rebuilt release 1.2's layouts, signed both levels off and
measured them, then applied the ECO, signed the ECO levels off and measured
them. The clone stood beside the locked limits, so the lock check ran and
passed at all four levels. ``make signoff`` exits with an error, because the
area measurement fails at both releases, as it is listed to. ``make
handoff-eco1`` and ``make view-check-eco1`` then ran in the same clone. The
figures of the README, of the release notes and of ``runs/signoff.csv`` come
from this run. The development of the ECO is in run "First functional ECO".

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS olt_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS olt_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS olt_tile_eco1: 29 passed; not applicable: macros, rebuilt, levels, faults, record
   SIGNOFF PASS olt_top_eco1: 31 passed; not applicable: rebuilt, faults, record
   measure: 5 passed, 1 failed      (release 1.2's layouts, the area)
   measure: 5 passed, 1 failed      (release 1.3's layouts, the area)

Release 1.2's figures came out as in run 25, to the picosecond. The frozen
check of each ECO level found no change of the placement, clock tree, pins,
pin order or outline beyond the cells that the patch removes, and no name in
``frozen.except`` that matches no change.

.. list-table::
   :header-rows: 1

   * - figure
     - ``olt_tile_eco1``
     - ``olt_top_eco1``
   * - setup, slow corner (release 1.2)
     - +0.406 ns (+0.455)
     - +0.225 ns (+0.203)
   * - hold, fast corner (release 1.2)
     - +0.091 ns (+0.094)
     - +0.122 ns (+0.122)
   * - placed cells (release 1.2)
     - 18,698 (18,476)
     - 16,152 (16,100)
   * - cells added, removed, moved (goal)
     - 1,146 (1,250), 924 (963), 0 (0)
     - 66 (100), 14 (18), 0 (0)
   * - nets rerouted (goal)
     - 3,302 (4,000)
     - 246 (400)
   * - static drop, worst rail
     - 0.024%
     - 0.119%
   * - sign-off power
     - 8.34 mW
     - 46.64 mW
   * - mutants (all, control)
     - 90.0%, 75%
     - 90.0%, 95%
   * - lines and branches
     - 100%, 100%
     - 99.3%, 99.0%

Worst paths
-----------

The excerpts are each level's worst setup path at the slow corner and worst
hold path at the fast corner in sign-off's reports, over both modes, written
by ``scripts/worst_paths.py --brief``.

Release 1.2's tile is bounded in setup by a correlator's upper half: the
accumulator clear decoded a stage ahead feeds the 28-bit adder's carry chain
into ``high_i[16]``, a path of 34 gates in one period. Its hold is bounded by
the bus write data at the tile's pin, which the top's budget launches with a
minimum delay of 0 ns into the register beside the pin:

.. code-block:: text

   Startpoint: u_input.accumulate_clear[0]$_DFF_PN0_
   Endpoint: u_correlators.g_correlator[0].u_correlator.high_i[16]$_DFF_PN0_
        3   12.7237    0.1933    0.2100    7.3489 ^ _18754_/Y (sg13g2_nor2_1)
        1    5.5065    0.1313    0.2057    7.5546 v _18761_/Y (sg13g2_nand3b_1)
        1    3.0190    0.0791    0.1899    7.7445 v _18762_/X (sg13g2_xor2_1)
                       0.0791    0.0001    7.7446 v u_correlators.g_correlator[0].u_correlator.high_i[16]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                                           0.4552   slack (MET)

   Startpoint: ctl_wdata[24] (input port clocked by clk_core)
   Endpoint: u_regs.bus_wdata[24]$_DFF_PN0_
        1    4.0611    0.0116    0.0020    0.6873 v ctl_wdata[24] (in)
        1   36.9052    0.0821    0.0841    0.7715 v input29/X (sg13g2_buf_1)
                       0.0829    0.0061    0.7776 v u_regs.bus_wdata[24]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                                           0.0940   slack (MET)

Release 1.2's top is bounded in setup by the register port's crossing into
the read data under its one-period maximum delay, with the two weak gates
that drive long wires from the east edge, and in hold
by a collector tag into the CORDIC's gate enable through a hold buffer:

.. code-block:: text

   Startpoint: u_reg_port.held_we$_DFFE_PP_
   Endpoint: u_reg_block.acc_rdata[10]$_DFFE_PP0P_
   Path Group: path delay
        2  241.2679    0.6234    0.4854    3.3786 v rebuffer26132/Y (sg13g2_inv_2)
        1  235.3047    1.5400    1.6243    5.0029 ^ _10110_/Y (sg13g2_nor2b_2)
        1  154.6414    0.7596    1.2394    6.2423 v _10111_/Y (sg13g2_a21oi_2)
        1    3.4761    0.1816    0.3321    6.5743 ^ _10116_/Y (sg13g2_nand4_1)
                                           0.2026   slack (MET)

   Startpoint: u_dump_collector.job_tag[10]$_DFFE_PP0P_
   Endpoint: u_cordic_unwrap.gate_enable_q$_DFF_PP0_
        2    7.5484    0.0283    0.1332    1.3030 v u_dump_collector.job_tag[10]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
        1    3.9347    0.0155    0.0431    1.3461 v hold26770/X (sg13g2_buf_1)
                                           0.1220   slack (MET)

The ECO tile is bounded in setup by the register unit's read multiplexer,
from the captured bus address to ``ctl_rdata[4]``, all of it start cells. The
path was not among release 1.2's worst: the router took up net ``_05268_``
(driven by ``_17680_``, a ``sg13g2_nand3_1``) again beside the new cones and
lengthened it from 136 um to 239 um, so it now carries 61 fF at 0.85 ns. Its
hold is the same bus write data path as release 1.2's:

.. code-block:: text

   Startpoint: u_regs.bus_addr[3]$_DFF_PN0_
   Endpoint: u_regs.ctl_rdata[4]$_DFF_PN0_
        1   51.3033    0.9451    0.8875    5.7053 v _17667_/Y (sg13g2_nand4_1)
        1    7.8627    0.3324    0.4250    6.1303 ^ _17668_/Y (sg13g2_nor3_1)
        1   42.1260    0.2693    0.3854    6.5156 v _17678_/Y (sg13g2_nor2_1)
        1    4.0600    0.1291    0.1914    6.7071 ^ _17679_/Y (sg13g2_a21oi_1)
        1   61.0940    0.8467    0.7455    7.4526 v _17680_/Y (sg13g2_nand3_1)
        1    5.4211    0.2539    0.3736    7.8262 ^ _17684_/Y (sg13g2_o21ai_1)
                                           0.4058   slack (MET)

   Startpoint: ctl_wdata[24] (input port clocked by clk_core)
   Endpoint: u_regs.bus_wdata[24]$_DFF_PN0_
                                           0.0912   slack (MET)

The ECO top is bounded in setup by the dump stream's ready input under its
3.2 ns budget, through its port buffer and the ring's output multiplexer into
``dump_data[25]``, and in hold by the same collector path as release 1.2's.
The register port's crossing is no longer the worst:

.. code-block:: text

   Startpoint: dump_ready (input port clocked by clk_core)
   Endpoint: u_dump_ring.dump_data[25]$_DFFE_PP0P_
        1    2.3695    0.0319    0.0033    6.2990 ^ dump_ready (in)
        3   92.0285    0.5850    0.4944    7.1822 ^ input1386/X (sg13g2_buf_1)
        3   38.0437    0.5398    0.4736    8.1344 v _11761_/Y (sg13g2_nand3_1)
        1    5.8229    0.0913    0.1408    9.1068 ^ _11892_/Y (sg13g2_nand3_1)
                                           0.2246   slack (MET)

   Startpoint: u_dump_collector.job_tag[10]$_DFFE_PP0P_
   Endpoint: u_cordic_unwrap.gate_enable_q$_DFF_PP0_
                                           0.1216   slack (MET)

The register port's path
------------------------

Sign-off's report lists the register port's crossing in the ECO top only
through ``acc_rdata[9]``, at +0.443 ns. That path, from
``held_we`` to ``acc_rdata[10]``, was timed flat on both releases' layouts of
this run with sign-off's parasitics at the slow corner, by the flat timing
measurement (``make flat-timing-slow-func``), which names the path from the
commit after 6110737 on (capacitance in pF):

.. code-block:: text

   release 1.2:
        1    0.235    1.538    1.624    5.004 ^ _10110_/Y (sg13g2_nor2b_2)
        1    0.155    0.759    1.238    6.242 v _10111_/Y (sg13g2_a21oi_2)
                                          0.203   slack (MET)
   release 1.3:
        1    0.005    0.138    0.356    4.363 v _10110_/Y (sg13g2_nor2b_2)
        1    0.236    0.302    0.303    4.666 v eco_slew26844/X (sg13g2_buf_4)
        1    0.004    0.134    0.388    5.054 ^ _10111_/Y (sg13g2_a21oi_2)
        1    0.150    0.250    0.330    5.383 ^ eco_slew26845/X (sg13g2_buf_4)
                                          1.046   slack (MET)

Each gate now drives its buffer beside it, and a ``sg13g2_buf_4`` drives the
long wire at a slew of 0.30 ns and 0.25 ns, so the path gained 0.84 ns.

Measurements on the ECO layouts
-------------------------------

.. list-table::
   :header-rows: 1

   * - measurement
     - release 1.3 (release 1.2)
   * - full load, idle, two channels
     - 38.37 mW, 6.0%, 44.3% (38.07 mW, 6.0%, 44.1%)
   * - supply current, typical and fast corners, full load
     - 32.00 mA, 35.45 mA (31.75, 35.15)
   * - supply current, typical and fast corners, idle
     - 1.92 mA, 2.13 mA (1.92, 2.13)
   * - flat timing, slow corner, functional mode
     - setup +0.205 ns, register clock +6.690 ns (+0.206, +6.713)
   * - flat timing, fast corner
     - hold +0.098 ns, register clock +0.146 ns (+0.094, +0.146)
   * - utilization, tile and top
     - 58.3%, 52.0% (58.0%, 52.0%)
   * - tile's placed area
     - 348,994 um2, of which flops 195,493 um2 (347,028 and 195,493), above
       325,000 um2, fails as listed
   * - reset from unknown, scan shift
     - pass, ``ID`` reads 4f4c0205, 2 chains of the tile and 13 of the top

The full load rose 0.30 mW, 0.8% under release 1.1's 38.67 mW, which is the
measurement's limit: each tile draws about 0.07 mW more in its new cones and
their buffers. The two-channel share rose by 0.2 points, to 0.7 points under
its limit.

Hand-off and views
------------------

``make handoff-eco1`` wrote and checked the 23 views of both ECO levels
(``check_handoff: 23 passed, 0 failed``), and ``make view-check-eco1``
compared the ECO top's timing views with flat timing at the slow, typical
and fast corners (``view_check: 54 passed, 0 failed, at most 10 ps of
optimism allowed``).

Pictures
--------

The new cells are marked in red, the start's cells in grey and the macros in
blue, drawn by ``scripts/eco_picture.py`` from the final DEFs (``make
eco1-images``).

.. image:: images/olt_tile_eco1.png

.. image:: images/olt_top_eco1.png

Not run
-------

The kit's extra DRC rules and the strict antenna deck were started on this
run's ECO layouts, and their results were lost with the build folder. They
ran on run 28's layouts, whose figures are this run's (run
"Release 1.3 repeated, with the checks run once"). The density rules were
not run.
