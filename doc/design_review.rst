Design review
=============

The plan was reviewed against the requirements before any design work, by
reviewers who had only those two documents, and reviewed again later on the
same terms. Each finding below was worked through as a concrete case. The
specification (Hollandite-OLT specification) and the interface document
(Hollandite-OLT interface) carry every fix. The last column names the run,
assertion or check that covers the finding. Run names are those of the
testbench (Hollandite-OLT verification).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - With the interval at 61,380 and a tick every 1 ms, a millisecond holds
       61,381 samples. The count tags sample 61,381 and the tick tags the next
       valid sample two or three cycles later, so every snapshot loads twice
       and six records hold one-sample sums.
     - high
     - An epoch ends at a tick or at the count, whichever comes first, and no
       boundary is made within 1,400 cycles of the last one. A tick inside
       that guard only restarts the count. Intervals below 1,400 are raised to
       1,400.
     - run ``ticks`` (ticks at -1, 0, +1 and +2 samples against the count and
       inside the guard, records compared with the model, ``GUARD_TICKS``)
   * - DR-2
     - After reset every channel gate is closed. If the channel enable sat
       behind it, the write that enables a channel would get no clock edge,
       and a bus interface behind it would never answer.
     - high
     - The tile's registers and bus interface hang ahead of the channel gate
       on their own gate, opened by the tile select. The enables themselves
       live in the top.
     - every run's first enable after reset; run ``idle`` for the power of
       that branch
   * - DR-3
     - A channel disabled part-way through an epoch and enabled again would
       report one sum over two occultations, which can pass 2^27.
     - medium
     - Enable and disable act only at a boundary. A starting channel begins
       with cleared sums, the host's start values and fresh model words.
     - run ``enable``
   * - DR-4
     - A register reset 5 ns after a request clears the held address and data,
       and the core, which already has the request, writes 0 to address 0. In
       the mirror case the core's reset clears the acknowledge and read data
       after the port has seen the acknowledge.
     - medium
     - Held address, data and read data are never reset. Each side's
       synchronizers of the other side's lines are cleared only by its own
       reset, and the other side's reset state qualifies them. The port raises
       a new request only after the core is idle. The interface document gives
       the outcome of a request at either reset.
     - runs ``reset_core`` and ``reset_reg`` (resets in mid-traffic and during
       requests at several phases, with an access in the first cycle after)
   * - DR-5
     - At 2,750 x 1,960 um the south arm cannot hold a 100 um pin strip, three
       520 um tiles and two channels, and a larger L puts the top below 52%.
     - high
     - A 40 um pin strip, 20 um channels, a box of about 2,720 x 1,943 um with
       tiles of about 517 x 900 um. The outline follows from the arrangement.
     - CI floorplan check (utilization, channel widths, pin sides); outline
       frozen after the first full pass
   * - DR-6
     - Six unrotated SRAMs take 785 um of height in a block one tile high.
       Default halos on every edge need 965 to 1,325 um.
     - medium
     - Back-to-back pairs with each pin edge facing a 25 um logic channel, and
       halos on pin edges only.
     - the top's first placement, its macro check and picture
   * - DR-7
     - About 2,600 flops per tile need clock, reset and scan-enable trees
       under the fanout limit of 8, and scan adds more, so a tile sized at 58%
       of its synthesized area ends near 70%.
     - medium
     - Size the first floorplan from the scanned synthesized area plus 15%,
       and derive the outline again from the first full pass.
     - the utilization script on the first full pass
   * - DR-8
     - At 4 or 5 tiles the L left too little height north of the band for the
       785 um SRAM column.
     - medium
     - Drop E0 first and then W0, let the SRAM column bound the height, and
       list a top utilization below 52% as a miss.
     - the cell count at the first synthesis; a floorplan at the chosen count
   * - DR-9
     - The plan's text put the accumulators one edge later than its table.
     - low
     - Edges are counted from the port register (edge 1) to the accumulators
       (edge 6).
     - design assertions: the tag reaches the tile pins two edges after the
       sample port, and the snapshot loads four edges after the tile pins

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-10
     - A satellite's code phase at its first tag is arbitrary (chip 4,321.3,
       say). With one set of generator start values per code, either the
       replica starts 4,321 chips off, or the generators return to the start
       chip's states at every rollover.
     - high
     - Each generator has two host-loaded states: its registers at the start
       chip, used once at the start with the start chip and secondary
       indices, and its registers at chip 0, used at every rollover.
     - runs ``workload`` and ``two_channel`` (starts at arbitrary chips,
       across rollovers, compared with the model)
   * - DR-11
     - A boundary made by the count one sample before a late tick loaded the
       phase meant for the tick's sample one sample early, putting the code
       1/6 chip and the lobe phases 90 degrees off for a whole epoch, with
       nothing in the record to show it.
     - high
     - Absolute phases load only at a channel's start. Later boundaries load
       frequency and rate only, so phase stays continuous across boundaries.
       The record carries the epoch's length in samples.
     - run ``ticks`` (count-made boundaries before late ticks, records
       compared with the model)
   * - DR-12
     - One domain's reset, asserted asynchronously, cleared a synchronizer
       that the other, running domain reads, so its output could change in
       the setup window of running flops and the port could hang.
     - high
     - Synchronizers are cleared only by their own domain's reset. Each side
       takes the other side's reset state through two stages and uses it as
       a synchronous qualifier. The handshake lines have three stages, so the
       qualifier arrives first.
     - runs ``reset_core`` and ``reset_reg``; the sign-off crossing check
   * - DR-13
     - After a register-only reset, a new request could be completed by the
       old access's acknowledge while that access still waited for the model
       feeder, losing or mixing the writes.
     - medium
     - The core drives a busy level from taking an access until it has
       dropped its acknowledge. After its reset the port waits for its
       synchronizers to refill and for busy low before taking a request.
     - run ``reset_reg`` (register resets at D = 0 to 8 cycles into a
       request, each followed by an access in the first cycle after)
   * - DR-14
     - A channel enabled one cycle before a tag would start on stale shadow
       words, and the collector could decide differently from the tile
       whether the channel ran.
     - medium
     - Enables stay in the top. At each boundary the top starts only
       channels whose shadow words are loaded, sends its decision to the tile
       with the tagged sample, and gives the collector the same decision.
       Shadow words of a disabled channel are discarded.
     - run ``enable`` (a re-enable shortly before a boundary with no new
       slot)

Floorplan review
----------------

The floorplan was drawn again from the areas at RTL freeze (Hollandite-OLT
floorplan). Before layout it was reviewed on the same terms, against the
requirements and the new floorplan only. The reviewer recounted the routing
cuts (band, SRAM gaps, the channel over the notch, the register pocket), the
broadcast and dump-return wire lengths at 7.142 ns, the SRAM read path and
the grid, and found them sound. The findings below concern the derivation,
the other tile counts and the documents.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-15
     - At six tiles, the planned count, the south arm must hold three tiles,
       so the width must be at least 3,376 um, and the 1.4:1 box that
       follows puts the top at 28.7%.
     - high
     - None in this build, which has five tiles. The floorplan stays legal
       at six tiles and reports the miss. A six-tile build would size its
       tile again in the tile's flow (about 601 x 1,032 um), since the tile's
       aspect is a setting of that flow, not of the tile's RTL.
     - floorplan run at four and six tiles (run "Floorplan arrangements")
   * - DR-16
     - The floorplan check's text still gave the first floorplan's
       utilization (30.0%) and floor (25%), which a correct count of the L
       less the tiles could never reach.
     - medium
     - The check counts the L polygon less the tiles, as before. Its floor is
       now 45%, and the document gives the present figures.
     - ``make check-floorplan-top`` in CI
   * - DR-17
     - The box was rounded down (5,770,973 um2 against 5,772,721 um2
       derived), so the top sits at 52.1% by the derivation's own figures.
     - medium
     - The width and height are rounded up. The box is now 5,781,720 um2,
       under the 5,790,000 um2 goal, and the project's utilization
       measurement judges the final layout.
     - ``make floorplan-top``; the utilization measurement of ``make
       signoff``
   * - DR-18
     - At four tiles the two rows need the five-tile height, so the outline
       grows to the five-tile size and the top sits at 37.7%.
     - medium
     - None in this build. As for DR-15, a four-tile build would choose the
       tile's aspect again (about 713 x 869 um).
     - floorplan run at four tiles (run "Floorplan arrangements")
   * - DR-19
     - The tile's die is rounded down from 622,557 um2 to 619,851 um2, so the
       routed tile sits at 58.25%, not 58%, and its aspect is 1.429, not
       the 1.434 set.
     - low
     - None. The final tile is measured against 58% with a band of two
       points, and the narrower tile leaves wider gaps beside the SRAMs.
     - the utilization measurement of ``make signoff``
   * - DR-20
     - The channel over the notch, which carries the carrier model's pins,
       the test pins and all the traffic of the west gap, was 75.60 um,
       since stacking from the north edge left the rounding there.
     - low
     - The column is stacked from the notch upwards, and the north strip
       takes the rounding. The channel over the notch is 83.16 um.
     - ``make floorplan-top`` (report ``2_1_floorplan.txt``)
   * - DR-21
     - The placement section still named the first floorplan's tiles (W0,
       W1), so its figures could not be traced to this arrangement.
     - low
     - The placement figures are given again from runs of this arrangement.
     - run "Floorplan arrangements"

Power review
------------

Release 1.1 lowers full-load power with finer clock gates in the tile (the
specification's "Clocks, resets and test"). The change was reviewed on the
same terms before its RTL, with the requirements and the changed
specification alone.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-22
     - The idle and two-channel targets are shares of full load, and only a
       tracking tile saves. With a saving f of full load, the two-channel
       share becomes (R - 0.4 f) / (1 - f), which rises whenever R is above
       40%. At 44.8% and f = 5% it reaches 45.05%.
     - medium
     - The saving is wanted for itself, and the full-load limit is 39.8 mW.
       All three power figures are measured again on the final layout and
       both shares are held to their limits in the same run.
     - ``make measure`` (power), run "Release 1.1 sign-off"
   * - DR-23
     - The text let the chip gate's enable be taken from the registers alone.
       At a boundary that loads a new code word, the tagged step already uses
       the new word (Q = 0xD5555555, old word 0x2AAAAAAA, new word
       0x2AAAAAAB), so the chip advances while a carry from the registers
       says it does not, and the chip state would stay one chip behind.
     - medium
     - Every enable is the carry of the adder that computes the new value,
       after the start, load and clear selection. The RTL takes the chip
       advance from the fraction adder itself.
     - assertion ``a_chip_kept`` in every testbench run, and ``make
       formal-gating``
   * - DR-24
     - The text left open where the negation's carry enters. With the term
       +1 held as the inverted -1 and a carry-in of 1, and the low bits at
       2047, a carry taken without the carry-in misses the increment of the
       upper half.
     - low
     - The carry is the one out of the low adder with the carry-in
       included, and the sign is that of the 10-bit value the adder sees.
     - assertions ``a_high_i_kept`` and ``a_high_q_kept``, and ``make
       formal-gating``
   * - DR-25
     - The pipeline section still said that every gate enable comes from a
       register one stage ahead, and that the accumulator loop is one 28-bit
       adder.
     - low
     - The section now names the two kinds of enable and the split loops.
     - this document
   * - DR-26
     - The tile's outline is at most 623,000 um2 at 58%, which left 300 um2
       of cells. Three new gates and 26 enables add about 1,455 um2, unless
       the hold multiplexers of the gated registers are taken out, which
       would make a gate that opens without need load a wrong value.
     - low
     - The hold multiplexers stay. Synthesis shares the split adders, and
       the scanned area of the tile fell (335,374 um2 against 335,891 um2),
       so the outline shrinks by one column of sites. The utilization and
       the outline goal are measured again.
     - floorplan of the tile (``2_1_floorplan.log``), the utilization
       measurement and the ``goals`` check of ``make signoff``
   * - DR-27
     - Every gate passes the clock while ``test_mode`` is high, so scan
       capture never sees a fine gate's enable. An enable stuck at 0 would
       lose 2,048 at every wrap of the low bits, and no scan pattern could
       show it.
     - low
     - None. The specification has every clock gate pass the clock in test
       mode, the block has no scan patterns yet (an open item of the release
       notes), and the testbench catches such a fault in function.
     - mutants (the tile's draw), and the testbench runs

Area review
-----------

Release 1.2 makes the tile smaller with write gates for the tile's host
registers (the specification's "Clocks, resets and test"). The change was
reviewed on the same terms before its RTL, and the six-tile derivative was
looked at again with the released tile.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-28
     - Without hold multiplexers a register's gate is its write enable. A
       decode that opens the gate of word 0x09 on a write to 0x08 loads the
       bus word into both generator words, and a start table or secondary
       start bit computed from the register's old value would take the new
       value a cycle late. A gate over four bits (``secondary_bi``) would get
       no clock tree from the layout, which sign-off fails. Thirty-two more
       gate cells on the root clock draw power at every edge.
     - medium
     - Each gate opens on its own address alone, decoded from the captured
       bus, and all of them hang behind one write gate, opened by any host
       write, as the single gate was before. The spacing's triple shares the spacing's gate and is computed
       from the bus word. Every register under 11 bits shares one gate with
       hold multiplexers. The start table entries and start bits, which
       always held the lookup of the present registers, are looked up from
       them without registers.
     - assertions in ``tile_regs`` (each register against the write to its
       address, the triple against the spacing), run ``regmap``
       (every tile register written and read back) and the records of every
       run. ``make formal-regs`` proves the register unit equal to release
       1.1's, every output in every cycle after reset for every input
       sequence, and ``make formal-regs-case`` shows the proof failing a code
       fraction gate that also opens on a carrier phase write. The control
       bus cannot write host registers of one tile in consecutive cycles,
       since the register port's handshake spaces host writes at least 8
       core cycles apart. The bus watcher asserts this in every run, and
       ``make ctl-bus-watch-case`` shows it firing on a back-to-back pair.
       The model feeder's shadow words, which are not host registers, are
       written back to back in every run.
   * - DR-29
     - Six tiles of the release 1.1 size (658.08 x 941.22 um) at the outline
       that their areas give (about 3,038 x 2,174 um): the east arm holds two
       tiles, since three need 1,989 um, and four along the north edge leave
       about 371 um, where no SRAM fits. Three north and three in the arm
       widen the outline to 3,375.84 x 2,411.64 um, with the top near 28%.
     - medium
     - None: no six-tile build is planned. Six tiles meet 52% only with a
       tile die of about 470,000 um2 or less, the planned tile of about
       15,000 cells, while the flops alone take about 198,000 um2.
     - floorplan run at six tiles (run "Floorplan arrangements"), and the
       floorplan document (Hollandite-OLT floorplan, "Arrangement")


Release 1.3 review
------------------

Release 1.3 changes what a start chip or a secondary index past the end of its
code does, and gives the identification word a revision field (the
specification's "Code NCO", "Code generators" and "RTL freeze", and the
interface document's register map and tile registers). It is made as an ECO on
release 1.2's routed layouts, and everything else at the ports behaves as in
release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-30
     - A host that rounds a code phase at the end of chip 10,229 up to a start
       chip of 10,230 loses the channel until its next start: the chip counts
       on to 16,383 and goes to 0 without the chip-0 states, so the replica
       never meets the code. A secondary index written past its code's length
       minus one reads zero chips for up to 31 or 127 code periods before it
       wraps. Software cannot tell release 1.3 from releases 1.0 to 1.2, since
       both read the same identification word.
     - medium
     - A chip index above 10,229 goes to 0 at its next carry and loads the
       chip-0 states, as 10,229 does. A secondary index at or past its code's
       length minus one goes to 0 at its next step. Bits 15:8 of ``ID`` are a
       revision field, 2 in release 1.3 and 1 in releases 1.0 to 1.2, and the
       project code and the tile count keep their bits.
     - run ``code_limits`` (start chips 10,230 and 16,383, each secondary
       index at and past its code's last chip, E5b-I at it only, each start
       through its next code end, records compared with the model), and run
       ``regmap`` for ``ID``
