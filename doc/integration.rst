Integration notes
=================

Hollandite-OLT is delivered as one hard block, ``olt_top``, with its five
tracking tiles and six SRAMs inside. This note tells you what the block needs
from the chip around it. Ports and registers are in the interface document
(Hollandite-OLT interface), and the function in the specification
(Hollandite-OLT specification).

Views
-----

After ``make signoff``, whose extraction gives the parasitics, ``make handoff``
collects both levels' views in ``build/handoff``. None of them is committed.

.. list-table::
   :header-rows: 1

   * - view
     - tile (``olt_tile``)
     - top (``olt_top``)
   * - GDS
     - ``olt_tile.gds``
     - ``olt_top.gds``
   * - LEF
     - ``olt_tile.lef``
     - ``olt_top.lef``
   * - Liberty, slow, typical and fast
     - ``olt_tile_{slow,typ,fast}.lib``
     - ``olt_top_{slow,typ,fast}.lib``
   * - netlist
     - ``olt_tile.v``
     - ``olt_top.v``, and ``olt_top_flat.v`` with the tiles flattened in
   * - parasitics, per corner
     - ``olt_tile_CORNER.spef``
     - ``olt_top_CORNER.spef``
   * - constraints
     - ``olt_tile.sdc``
     - ``olt_top.sdc``

Clocks and resets
-----------------

``clk_core`` runs at 140 MHz and enters on the notch's inner edges beside the
sample bus. ``clk_reg`` runs at 50 MHz, asynchronously to the core, and enters
on the east edge beside the register port. Both resets are asynchronous, active
low, and may be asserted independently; the outcome of each alone is in the
interface document. In test mode each reset bypasses its synchronizer.

Port timing
-----------

Every input is taken into a register at the pin and every output comes from
one. The budgets below are the time that the chip outside the block may use,
counted from the mean clock arrival at the block's port registers, with a
``sg13g2_buf_4`` driving each input and 20 fF on each output.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget outside the block
   * - ``smp_i``, ``smp_q``, ``smp_valid``
     - clk_core
     - input 2.5 ns
   * - ``epoch_tick``
     - clk_core
     - input 3.6 ns
   * - ``dump_data``, ``dump_valid``, ``dump_last``
     - clk_core
     - output 3.2 ns
   * - ``dump_ready``
     - clk_core
     - input 3.2 ns
   * - ``reg_*``
     - clk_reg
     - 9 ns in and out
   * - scan ports
     - shift clock (25 MHz)
     - 40% of the period in and out

Power
-----

The block's supply pins are its TopMetal2 stripes (``VDD`` and ``VSS``). The
chip's grid must feed them along their length. The block's own static drop is
held to 1.5% of the supply, and each tile's to a further 1.5%, so that the
block stays within the 3% per rail that the requirements allow when the
chip's grid adds nothing. Idle power is the channel-independent part: clocks
running, all channels disabled and the register port quiet.

Test
----

Scan uses ``scan_en`` and ``test_mode`` with the chains listed in the interface
document. Shift runs at 25 MHz on both clocks. Chains stay within one clock
domain, so the tester may run the two clocks from one source in shift.
