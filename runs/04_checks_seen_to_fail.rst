Project checks seen to fail
===========================

Every check that the project writes was run once on a deliberately bad input
and failed. None of the bad inputs is committed.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - outcome
   * - testbench, dump comparison
     - one expected word of the workload case flipped
     - BENCH FAIL at word 500 (record 19, word 6)
   * - testbench, register reads
     - regmap case expecting 0x28 from the reserved ``MDL_WPTR`` of channel 5
     - BENCH FAIL at host operation 66, read 0x00000000
   * - testbench, reset rules
     - a kind 6 write with its core reset 200 cycles late
     - BENCH FAIL, acknowledged before the core reset ended
   * - testbench, protocol and epoch checks
     - a behavioral stand-in of the top with 32 injected faults (late or
       missing acknowledge, ``dump_last`` on word 24, data changing while
       stalled, ``dump_valid`` in reset, wrong epoch tags, slow collection)
     - each run ended in BENCH FAIL with its own reason
   * - design assertions (tile snapshot four edges after the pins, tag two
       edges after the port)
     - the delay of each broken in a scratch copy of the RTL
     - each assertion fired
   * - model tests (``model/test_model.py``)
     - a mutated eight-phase entry, ``COS[5]``, ``ATAN[3]``, a replica one chip
       late, an unwrap without the wide lane
     - each test failed
   * - case generator refusals
     - an enable 20 cycles before a boundary, a ring at the drop threshold, a
       write in flight across a register reset, a core reset 520 cycles after
       a boundary
     - each case refused with its reason
   * - floorplan check (``scripts/check_floorplan.py``)
     - the placed tile DEF with ``smp_valid`` moved to the north edge, one scan
       connection cut, and Metal5 allowed
     - four findings, exit 1; a missing file also fails
   * - equivalence of the placed tile
     - one ``xor2`` changed to ``or2`` in the netlist
     - not equivalent, with the gate named
   * - clock-gating share (``scripts/clock_gating.py``)
     - the tile netlist with every gate's output pin renamed
     - tile share 0.0%, block 12.9%, exit 1
   * - stage checks of the layout flow
     - an SDC with a query that matches nothing, and one without the
       ``ctl_rdata`` output delays
     - the stage stopped on load, and on ``check_setup``
   * - routed tile's router markers and wiring (``5_3_fill``)
     - the routed tile with the channel clock gate moved 2.4 um off its wires
     - 55 router markers and 26 wiring faults counted
   * - timing on the global routes ahead of detailed routing
     - the tile's global routes with 1.5 ns of setup uncertainty
     - setup -0.742 ns against the margin of 0.071 ns, and the stage stops
   * - reset and scan enable trees
     - an inverter put between the placed tile's reset buffer and one flop
     - the tree stage stops, naming the flop that takes the complement
   * - SRAM clocks against their read registers (top, ``4_cts``, ``5_1_grt``
       and ``5_route``)
     - the top's global routes with each SRAM clock level with its read
       registers at placement
     - the route stage stopped, the code model's clock 15 ps after its
       earliest read register
   * - top router markers (``5_route``)
     - the routed top's marker report with a short to an obstruction away from
       the die's outline and a Metal2 spacing marker added
     - 13 markers, 2 of them counted against the stage, which stops
   * - top reset and scan enable trees
     - an inverter put between a buffer of the placed top's ``scan_en`` and one
       scan flop
     - the tree stage stops, naming the inverter
