Second functional ECO
=====================

Release 1.4 repairs three faults of release 1.3's RTL in one layout pass, as
an ECO on release 1.3's routed databases: the model feeder used up a slot
when a channel's enable was cleared while its load waited for the control
bus, the registers on the model memories' address, mask and data pins had an
asynchronous reset that could move those pins inside the macros' hold window
at a core reset, and the design's register assertions fired in scan shift.
The patch (``eco/eco2.patch``) applies on top of the first ECO's. These runs
were made in the working build on this machine, between commits c7b1184 and
75bec7b. The release run is run 32.

Patch
-----

The feeder now leaves a load, back to its idle state, in any cycle in which
the channel's enable is clear, and its read pointer advances at the load's
last cycle only while the enable is set. No register is added, so the
patched netlist pairs with release 1.3's register by register. The 41
registers that drive the macros' address, mask and data pins lose their
reset. The tile's patch touches only assertions, which synthesis leaves out,
so only the top is patched in layout. The checker of the two synthesized
tops found 76 register pins that differ:

.. code-block:: text

   eco_register_names: 41 registers take their frozen names
   eco_points: 76 register pins differ
   eco_patch: round 1, 66 reused nets proved equal, 2 refused
   eco_patch: round 2, 2 reused nets proved equal, 0 refused
   eco_patch: 143 cells in the cones of 76 pins

Of the 76, 41 are the clears of the registers that lose their reset, and 35
are the next states of the feeder's state, word and read pointer registers.
A register without a reset gets another cell suffix from synthesis
(``$_DFFE_PP_`` in place of ``$_DFFE_PP0P_``), so the first comparison
refused to pair them. ``scripts/eco_register_names.py`` now gives them the
frozen names before the comparison, and the patch script reads the checker's
clear points as ``RESET_B`` pins and gives each of them a tie cell of its
own. The patch is 102 logic cells and 41 tie cells.

Failed attempts
---------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - attempt
     - what failed
     - fix
   * - first patch stage
     - ``ODB-0372``, a ``RESET_B`` pin cannot leave the reset tree's net,
       which the flow holds
     - the stage releases a held net while a pin leaves it, and holds it
       again
   * - second patch stage
     - ``ODB-0372``, the sweep cannot remove ``core_reset_tree_1_20``, a
       reset tree buffer that the patch left without loads
     - the sweep releases the held nets of a buffer it removes and holds
       those that stay
   * - first sign-off of the top, logic group
     - the netlist reader refused a tie cell and its net of the same name
     - the tie nets are named after the pin they drive
   * - first sign-off of the tile
     - the testbench had 14 runs, against sign-off's 12, and named three
       signals inside the design to end the shift at a model write
     - the channel-clear case became the last seven epochs of ``enable``,
       the scan test runs before ``regmap`` with ``+scan``, and the shift
       has a fixed length
   * - tile's ``[frozen]`` table against release 1.3's tile
     - sign-off refuses a start that is the final layout, as a file, as a
       copy, and its database is of a newer schema than sign-off reads
     - the tile's table and targets are the first ECO's, against release
       1.2's tile, which only the first ECO changed

The first ECO's patches came out byte for byte as before after each change
of the scripts.

Layout
------

The top's ECO on release 1.3's routed top, on the layout flow's own
extraction:

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ns)
     - hold (ns)
   * - release 1.3's top
     - +0.317
     - +0.144
   * - patched, before repair
     - +0.308
     - +0.103
   * - routed
     - +0.317
     - +0.144

The stage added 143 cells and swept 65, among them the reset tree buffer.
Repair and the buffers on the worst paths into the patched registers took
the count to 194 added cells, against the goal of 250. On those paths 28
drivers got a buffer, 20 of them the register port's held address and data
registers, whose wires run from the east edge to the feeder. The picture marks the new cells: the feeder's
cones in the band under the model memories, and the buffers at the east end.

.. image:: images/olt_top_eco2.png

The check of the model memories' inputs passed on the patched top's
synthesized and routed netlists, 41 registers behind 2 macros, and failed
on release 1.3's with all 41 listed.

The tile's level signed off release 1.3's tile against the patched RTL with
every check passing but ``record``, which needs a recorded row for a new
level. Its figures equal release 1.3's tile: setup +0.406 ns, hold
+0.091 ns, mutants 90.0% and 75%.

Not done here
-------------

The top's sign-off of these layouts ran only in the release run (run 32).
The feeder's enables (``A_MEN``, ``A_WEN``, ``A_REN``) keep their reset. A
core reset just after a model write's edge comes more than two register
cycles before that write's acknowledge can rise, so the write is made again
after the reset (interface document, "Resets of one domain"), with the same
address and data, which now hold. This rests on reading the handshake's
timing, not on a simulation.
