Timing views against flat timing
================================

``make view-check``, first on the final layouts of run 13 (commit 7874c80)
and then on those of the release run (run 16, commit 15e13c7), with the
parasitics of their sign-off runs.

The chip times the block with the top's timing views. This run compares them
with flat timing of the same paths at nine ports: the sample and tick inputs,
``dump_ready``, one input and one output of the register port, and two
outputs of the dump stream. Each figure is counted from the clock edge at the
block's clock port, for an input transition of 0.1 ns and a load of 20 fF,
with no clock uncertainty. A setup or hold figure is what the block asks at
the pin, and a clock-to-output figure is the latest or earliest output. The
view is timed under a wrapper twice, as read and with the constraints' 5%
derates on its cell delays, as the chip will set them. The flat timing reads
both final netlists, sign-off's parasitics of each level and the functional
mode's derates and case analysis. A difference is the derated view less flat
timing, and the check fails where the view is more than 10 ps optimistic.

First run
---------

The views that the layout reads, written from the layout tool's own
extraction, differed from flat timing by up to 226 ps at the slow corner and
165 ps at the fast corner, and 17 of the 36 figures failed the check. The
views were timed with the same rules file and via resistances as sign-off's
parasitics, but at the extracted capacitance in every corner, while
sign-off's parasitics carry the capacitance scaled by 1.12 at the slow corner
and 0.88 at the fast one (``*C_UNIT`` in their headers). A control run with
the flat timing on the layout tool's own extraction of both levels agreed with
the derated view within 2 ps at every figure of both corners, so the whole
difference came from the parasitics and none from the model.

The views' setup and hold checks carry the 5% derates, but their
clock-to-output delays do not. In the control run the view as read was up to
158 ps optimistic at the outputs at the slow corner, and the derated view
matched. The integration guide therefore asks the chip to derate the block's
cell delays by the same 5% (Hollandite-OLT integration, "Views").

.. list-table:: Worst optimism of the view against flat timing, first run
   :header-rows: 1

   * - view
     - flat timing on
     - slow
     - fast
   * - as read
     - the layout tool's own extraction
     - 158 ps (``dump_valid``, late)
     - 66 ps (``dump_valid``, late)
   * - derated
     - the layout tool's own extraction
     - 2 ps (``epoch_tick``, setup)
     - 2 ps (``epoch_tick``, setup)
   * - derated
     - sign-off's parasitics
     - 226 ps (``dump_valid``, late)
     - 142 ps (``epoch_tick``, hold)

Release run
-----------

The views handed to the chip are now written again from sign-off's
parasitics of their corner (``make handoff-views``, commit 2c2fe7a), the
tile's from the tile's sign-off and the top's from the top's, with the tile's
new views under the top's. The layout still reads the views from its own
extraction. On the release run all 36 figures pass, and the derated view is
at most 1 ps optimistic. The typical corner was not compared, and one bit
stands for each bus.

.. list-table:: Slow corner, in ns
   :header-rows: 1

   * - port
     - figure
     - view
     - view, derated
     - flat
     - difference
   * - ``smp_valid``
     - setup
     - 0.707
     - 0.707
     - 0.710
     - -0.003
   * - ``smp_valid``
     - hold
     - 1.343
     - 1.343
     - 1.343
     - +0.000
   * - ``epoch_tick``
     - setup
     - -0.875
     - -0.875
     - -0.875
     - -0.000
   * - ``epoch_tick``
     - hold
     - 1.301
     - 1.301
     - 1.301
     - +0.000
   * - ``dump_ready``
     - setup
     - 0.357
     - 0.357
     - 0.364
     - -0.007
   * - ``dump_ready``
     - hold
     - 1.488
     - 1.488
     - 1.488
     - +0.000
   * - ``reg_req``
     - setup
     - 0.006
     - 0.006
     - 0.006
     - +0.000
   * - ``reg_req``
     - hold
     - 0.235
     - 0.235
     - 0.236
     - -0.000
   * - ``reg_wdata[0]``
     - setup
     - 0.130
     - 0.130
     - 0.130
     - -0.000
   * - ``reg_wdata[0]``
     - hold
     - 0.144
     - 0.144
     - 0.144
     - -0.000
   * - ``dump_valid``
     - clock to output, late
     - 3.667
     - 3.850
     - 3.850
     - +0.000
   * - ``dump_valid``
     - clock to output, early
     - 3.521
     - 3.345
     - 3.346
     - -0.001
   * - ``dump_data[0]``
     - clock to output, late
     - 3.730
     - 3.917
     - 3.916
     - +0.000
   * - ``dump_data[0]``
     - clock to output, early
     - 3.587
     - 3.407
     - 3.408
     - -0.000
   * - ``reg_ack``
     - clock to output, late
     - 1.436
     - 1.508
     - 1.507
     - +0.001
   * - ``reg_ack``
     - clock to output, early
     - 1.419
     - 1.348
     - 1.348
     - -0.000
   * - ``reg_rdata[0]``
     - clock to output, late
     - 1.412
     - 1.482
     - 1.481
     - +0.001
   * - ``reg_rdata[0]``
     - clock to output, early
     - 1.393
     - 1.324
     - 1.324
     - +0.000

.. list-table:: Fast corner, in ns
   :header-rows: 1

   * - port
     - figure
     - view
     - view, derated
     - flat
     - difference
   * - ``smp_valid``
     - setup
     - 0.180
     - 0.180
     - 0.183
     - -0.003
   * - ``smp_valid``
     - hold
     - 0.520
     - 0.520
     - 0.520
     - +0.000
   * - ``epoch_tick``
     - setup
     - -0.399
     - -0.399
     - -0.399
     - -0.000
   * - ``epoch_tick``
     - hold
     - 0.569
     - 0.569
     - 0.569
     - +0.000
   * - ``dump_ready``
     - setup
     - 0.005
     - 0.005
     - 0.011
     - -0.006
   * - ``dump_ready``
     - hold
     - 0.713
     - 0.713
     - 0.713
     - +0.000
   * - ``reg_req``
     - setup
     - -0.019
     - -0.019
     - -0.019
     - +0.000
   * - ``reg_req``
     - hold
     - 0.122
     - 0.122
     - 0.122
     - -0.000
   * - ``reg_wdata[0]``
     - setup
     - 0.015
     - 0.015
     - 0.015
     - +0.000
   * - ``reg_wdata[0]``
     - hold
     - 0.090
     - 0.090
     - 0.090
     - -0.000
   * - ``dump_valid``
     - clock to output, late
     - 1.533
     - 1.610
     - 1.610
     - +0.000
   * - ``dump_valid``
     - clock to output, early
     - 1.482
     - 1.408
     - 1.409
     - -0.001
   * - ``dump_data[0]``
     - clock to output, late
     - 1.528
     - 1.605
     - 1.605
     - +0.000
   * - ``dump_data[0]``
     - clock to output, early
     - 1.480
     - 1.406
     - 1.406
     - -0.000
   * - ``reg_ack``
     - clock to output, late
     - 0.626
     - 0.658
     - 0.657
     - +0.000
   * - ``reg_ack``
     - clock to output, early
     - 0.621
     - 0.590
     - 0.590
     - +0.000
   * - ``reg_rdata[0]``
     - clock to output, late
     - 0.593
     - 0.622
     - 0.622
     - +0.001
   * - ``reg_rdata[0]``
     - clock to output, early
     - 0.585
     - 0.556
     - 0.556
     - -0.000
