Hollandite-OLT interface
========================

This document gives everything that can be seen at the ports and registers of
``olt_top`` and ``olt_tile``, fully enough to verify the block from it. The
function behind it is in the specification (Hollandite-OLT specification).

Top-level ports
---------------

All data ports are synchronous to the clock named in the table. Every output
comes from a register at the port, and every input is taken into one, except
``dump_ready``, which loads the dump port's output register directly, as a
valid/ready port needs.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``clk_core``
     - in
     - 1
     -
     - notch
     - core clock, 140 MHz
   * - ``rst_core_n``
     - in
     - 1
     - async
     - notch
     - core reset, active low
   * - ``smp_i``, ``smp_q``
     - in
     - 4 + 4
     - clk_core
     - notch
     - sample, two's complement
   * - ``smp_valid``
     - in
     - 1
     - clk_core
     - notch
     - a sample stands on ``smp_i`` and ``smp_q``
   * - ``epoch_tick``
     - in
     - 1
     - clk_core
     - east
     - epoch tick from the receiver time base
   * - ``clk_reg``
     - in
     - 1
     -
     - east
     - register-port clock, 50 MHz
   * - ``rst_reg_n``
     - in
     - 1
     - async
     - east
     - register-port reset, active low
   * - ``reg_req``, ``reg_we``
     - in
     - 1 + 1
     - clk_reg
     - east
     - request and write
   * - ``reg_addr``
     - in
     - 12
     - clk_reg
     - east
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - clk_reg
     - east
     - write data
   * - ``reg_rdata``
     - out
     - 32
     - clk_reg
     - east
     - read data, valid while ``reg_ack`` is high
   * - ``reg_ack``
     - out
     - 1
     - clk_reg
     - east
     - acknowledge
   * - ``dump_data``
     - out
     - 32
     - clk_core
     - north
     - record word
   * - ``dump_valid``, ``dump_last``
     - out
     - 1 + 1
     - clk_core
     - north
     - word valid, last word of a record
   * - ``dump_ready``
     - in
     - 1
     - clk_core
     - north
     - the DMA takes the word
   * - ``scan_en``, ``test_mode``
     - in
     - 1 + 1
     -
     - west
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2 x NUM_TILES + 3
     - shift clock
     - west
     - scan chains; outputs are 0 until scan insertion

Chains 0 to 2 x NUM_TILES - 1 run through the tiles (two per tile, tile t owns
chains 2t and 2t + 1), chains 2 x NUM_TILES and 2 x NUM_TILES + 1 through the
top's core domain, and the last one through the register-port domain.

Sample port
~~~~~~~~~~~

A sample is taken in every cycle in which ``smp_valid`` is high, at most one per
cycle. Samples and ticks are ignored while the core is in reset.

Dump stream
~~~~~~~~~~~

The stream is a plain valid/ready interface. A word moves in a cycle in which
``dump_valid`` and ``dump_ready`` are both high. While ``dump_valid`` is high and
``dump_ready`` low, ``dump_data`` and ``dump_last`` hold. ``dump_last`` marks
word 25 of each record. ``dump_valid`` is low while the core is in reset, and
the ring is empty after it.

Register port
-------------

The register port is a four-phase request/acknowledge port on ``clk_reg``:

#. The host drives ``reg_addr``, ``reg_we`` and ``reg_wdata`` and raises
   ``reg_req``, and holds all four until it sees ``reg_ack`` high.
#. The port raises ``reg_ack`` once the access is done. For a read,
   ``reg_rdata`` is valid while ``reg_ack`` is high.
#. The host lowers ``reg_req``, and the port lowers ``reg_ack`` in the next
   cycle or the one after.
#. The host may raise ``reg_req`` again once it sees ``reg_ack`` low. The port
   takes the new request when the core has finished the previous one, which
   can take a few more cycles.

Every request is acknowledged, including those to reserved addresses, which
read 0 and ignore writes. An access takes the handshake across the two clocks
both ways. With the control bus idle, it takes 9 to 12 register cycles from
raising ``reg_req`` to seeing ``reg_ack`` high, plus any wait for the control
bus or the model memory.

Resets of one domain
~~~~~~~~~~~~~~~~~~~~

A reset of one domain leaves the other running. Neither side acts on a
handshake level that the other side's reset has just changed: each side
carries a synchronized copy of the other side's reset state and treats the
other side's handshake lines as idle while it is set, and its synchronizers of
the other side's lines are cleared only by its own reset.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - core reset, no request
     - Every core register takes its reset value, the dump ring is emptied,
       and the model memories keep their contents. The port raises no
       ``reg_ack``.
   * - core reset, request not yet taken by the core
     - The request waits with ``reg_ack`` low and is performed once the core
       is out of reset, on the reset state.
   * - core reset, request taken but its acknowledge not yet at the port
     - The request is performed again after the core's reset ends, and the host
       sees one acknowledge, with the result of that second access. A write to
       a register is then made once on the reset state. A write to a model
       memory is made twice with the same data.
   * - core reset after the acknowledge reached the port
     - The access is complete. The handshake ends normally. A core reset that
       begins up to two register cycles before ``reg_ack`` rises ends the same
       way, because the port learns of the reset through two synchronizer
       stages: the access completes and the reset then clears what it wrote
       to a register. After its reset the core takes no request for 16
       cycles, so such an access is never performed twice.
   * - register reset, no request
     - ``reg_ack`` is low. After the reset ends, the port takes no request until
       it has seen the core idle through its refilled synchronizers, 4 register
       cycles at least.
   * - register reset, request not yet taken by the core
     - The request is lost, unperformed, and no acknowledge is given.
   * - register reset, request taken by the core
     - The core finishes the access with the held address and data, which no
       reset clears. No acknowledge is given. A request that the host raises
       after the reset is taken only after the core has finished the old one,
       and is then performed once.
   * - request held high through a register reset
     - The port takes it as a new request after the reset ends.

Register map
------------

Addresses are 12-bit word addresses. Registers reset to 0 unless the table
says otherwise, and unused bits read 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
     - function
   * - 0x000
     - ``ID``
     - RO
     - 31:0
     - identification word, below
   * - 0x001
     - ``CHAN_ENABLE``
     - RW
     - NUM_TILES-1:0
     - channel enables, acting at boundaries
   * - 0x002
     - ``INTERVAL``
     - RW
     - 16:0
     - epoch interval in valid samples; reset 61,380; writes below 1,400 store
       1,400
   * - 0x003
     - ``CHAN_RUNNING``
     - RO
     - NUM_TILES-1:0
     - channels that run in the current epoch
   * - 0x004
     - ``EPOCH_COUNT``
     - RO
     - 31:0
     - boundaries since reset
   * - 0x005
     - ``GUARD_TICKS``
     - RW
     - 15:0
     - ticks inside the guard; a write clears it; it stops at 0xFFFF
   * - 0x006
     - ``DROP_COUNT``
     - RW
     - 15:0
     - records dropped for lack of room; a write clears it; it stops at 0xFFFF
   * - 0x007
     - ``UNDERRUN``
     - W1C
     - NUM_TILES-1:0
     - set when a running channel found no model words at a boundary
   * - 0x008
     - ``RING_LEVEL``
     - RO
     - 10:0
     - words of finished records in the ring, not yet sent
   * - 0x010 + t
     - ``MDL_WPTR``
     - RW
     - 5:0
     - host write pointer of channel t, in slots
   * - 0x018 + t
     - ``MDL_RPTR``
     - RO
     - 5:0
     - feeder read pointer of channel t
   * - 0x200 to 0x3FF
     - carrier model
     - RW
     - 31:0
     - 0x200 + 2 x (32 t + slot) + h; h = 0 frequency, h = 1 rate
   * - 0x400 to 0x5FF
     - code model
     - RW
     - 31:0
     - 0x400 + 2 x (32 t + slot) + h; h = 0 frequency, h = 1 rate
   * - 0x800 + 0x100 t + a
     - tile t
     - 
     - 
     - tile register a of channel t, below; tiles beyond NUM_TILES read 0

The identification word tells you the project, the release and the tile
count:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - value
   * - 31:16
     - project code
     - 0x4F4C
   * - 15:8
     - revision
     - 1 in releases 1.0 to 1.2, 2 in releases 1.3 and 1.4
   * - 7:0
     - tile count
     - NUM_TILES

With five tiles, ``ID`` therefore reads 0x4F4C0105 in releases 1.0 to 1.2 and
0x4F4C0205 in releases 1.3 and 1.4.

A clearing write to ``GUARD_TICKS`` or ``DROP_COUNT`` wins over an increment in
the same cycle. A set of an ``UNDERRUN`` bit wins over its clear. A write to
``CHAN_ENABLE`` in the cycle of a boundary decision acts from the next
boundary. A write acts at every boundary whose tagged sample reaches the sample
port after ``reg_ack`` rises for it, and at none whose tagged sample was there
before ``reg_req`` rose. A new ``INTERVAL`` acts from the next valid sample.

Model memory
~~~~~~~~~~~~

Each channel has 32 slots in each model memory, used as a ring. The host writes
a slot's carrier and code words and then advances ``MDL_WPTR``. The slot in use
is the pointer modulo 32, and a channel holds ``MDL_WPTR - MDL_RPTR`` (modulo
64) loaded slots, at most 32.

While a channel is enabled and its shadow words are not loaded, the feeder
reads the slot at ``MDL_RPTR``, writes its four words into the tile's shadow
registers, advances ``MDL_RPTR`` and marks the shadow loaded. It takes the
channels in ascending order. Loaded shadow words are consumed at the next
boundary at which the channel runs. A slot is in the tile within 200 core
cycles after ``reg_ack`` rises for the write that makes it loadable. The
collector's snapshot reads take the control bus until at most 154 cycles after
an epoch's tagged sample stood at the port, with five channels running, and a
load takes 8 cycles, for the channel and for each lower one. While a channel's
enable is clear its shadow words are discarded, so a channel never starts on
words from an earlier run. A load that the channel's enable clear meets before
the load finishes leaves ``MDL_RPTR`` and the loaded flag as they were, and the
slot waits for the channel's next run, even if the enable is set again before
the load would have finished.

The feeder has priority over the host at the model memories. A host access
waits while the feeder reads, so a host write to the slot that the feeder reads
in the same cycle is made after the read, and the feeder gets the old words.
Slots between ``MDL_RPTR`` and ``MDL_WPTR`` must not be rewritten.

Dump record
~~~~~~~~~~~

A record is 26 words. Words 0 to 23 carry the accumulators in the order of the
specification's correlator table (full band E, P, L, N; E5a pilot E, P, L and
data P; E5b pilot E, P, L and data P; I before Q), each in bits 27:0. Bits
31:28 carry the record's tags:

.. list-table::
   :header-rows: 1

   * - word
     - bits 31:28
   * - 0
     - channel number
   * - 1 to 8
     - epoch number, 4 bits a word, least significant first
   * - 9 to 13
     - epoch length in valid samples, 20 bits, least significant first
   * - 14
     - bit 28: underrun at the epoch's first boundary; bit 29: first record
       after a start
   * - 15 to 23
     - 0
   * - 24
     - E5a phase pa in bits 15:0, E5b phase pb in bits 31:16
   * - 25
     - unwrapped E5a phase U

The epoch number is that of the epoch that the record covers, and its length
counts the valid samples from its tagged sample up to the next one. Records of
one epoch come out in channel order.

Tile ports
----------

Every tile pin is on the tile's south edge.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk_core``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - the top's synchronized core reset, active low
   * - ``test_mode``, ``scan_en``
     - in
     - 1 + 1
     - test mode, scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2 + 2
     - scan chains
   * - ``smp_i``, ``smp_q``, ``smp_valid``
     - in
     - 4 + 4 + 1
     - broadcast sample
   * - ``smp_epoch``
     - in
     - 1
     - the sample is an epoch's tagged first sample
   * - ``epoch_run``, ``epoch_start``, ``epoch_load``
     - in
     - 1 + 1 + 1
     - the top's decision for this channel, valid with ``smp_epoch``
   * - ``ctl_sel``
     - in
     - 1
     - control-bus access to this tile
   * - ``ctl_we``, ``ctl_mdl``
     - in
     - 1 + 1
     - write, model word
   * - ``ctl_addr``
     - in
     - 8
     - tile register address
   * - ``ctl_wdata``
     - in
     - 32
     - write data
   * - ``ctl_rdata``
     - out
     - 32
     - read data; 0 in every cycle that returns no read

Control bus
~~~~~~~~~~~

An access stands at the tile pins for one cycle with ``ctl_sel`` high, and
accesses may follow in every cycle. A write at the pins in cycle c holds in
the register from cycle c + 2. A read at the pins in cycle c returns its data on
``ctl_rdata`` in cycle c + 2. A write with ``ctl_mdl`` high goes to the shadow
word that ``ctl_addr[1:0]`` selects (0 carrier frequency, 1 carrier rate, 2 code
frequency, 3 code rate). A shadow word written at the pins in cycle c is used
by a tag that reaches the pins in cycle c + 1 or later. A snapshot read at the
pins in cycle t + 4 or later, where the tag reached the pins in cycle t,
returns the sums of the epoch that the tag ended.

Tile registers
~~~~~~~~~~~~~~

The host reaches tile register a of channel t at 0x800 + 0x100 t + a.

.. list-table::
   :header-rows: 1

   * - a
     - name
     - access
     - bits
     - function
   * - 0x00
     - ``CARR_PHASE``
     - RW
     - 31:0
     - carrier phase at the start
   * - 0x01
     - ``CODE_FRAC``
     - RW
     - 31:0
     - early chip fraction at the start
   * - 0x02
     - ``CODE_CHIP``
     - RW
     - 13:0
     - early chip index at the start, 0 to 10,229
   * - 0x03
     - ``SEC_START``
     - RW
     - 30:0
     - secondary indices at the start: E5a-I 4:0, E5a-Q 14:8, E5b-I 17:16,
       E5b-Q 30:24
   * - 0x04
     - ``SPACING``
     - RW
     - 31:0
     - early to prompt and prompt to late, chips times 2^32
   * - 0x05
     - ``NOISE_OFFSET``
     - RW
     - 4:0
     - noise correlator's offset behind the prompt, in chips
   * - 0x08 + 4g + r
     - ``GEN_STATE``
     - RW
     - 13:0
     - generator g (0 E5a-I, 1 E5a-Q, 2 E5b-I, 3 E5b-Q); r = 0 R1 at chip 0,
       1 R2 at chip 0, 2 R1 at the start chip, 3 R2 at the start chip
   * - 0x18
     - ``SEC_AI``
     - RW
     - 19:0
     - E5a-I secondary code, bit i is chip i
   * - 0x19
     - ``SEC_BI``
     - RW
     - 3:0
     - E5b-I secondary code
   * - 0x1A to 0x1D
     - ``SEC_AQ``
     - RW
     - 31:0
     - E5a-Q secondary code, word n holds chips 32n to 32n + 31 (word 3 bits
       3:0)
   * - 0x1E to 0x21
     - ``SEC_BQ``
     - RW
     - 31:0
     - E5b-Q secondary code, as ``SEC_AQ``
   * - 0x30
     - ``STATUS``
     - RO
     - 0
     - the channel runs in the current epoch
   * - 0x38 to 0x3B
     - ``SHADOW``
     - RO
     - 31:0
     - shadow carrier frequency, carrier rate, code frequency, code rate: the
       words the feeder wrote last, whether loaded, consumed or discarded
   * - 0x40 to 0x57
     - ``SNAPSHOT``
     - RO
     - 27:0
     - the last finished epoch's accumulators, in record order

Written while the channel runs, ``SPACING``, ``NOISE_OFFSET`` and the chip-0
states act at once, the secondary codes from the next code end, and the other
start values at the next start.

In normal operation you write a start chip from 0 to 10,229 and secondary
indices below the codes' lengths (20, 100, 4 and 100 chips). A secondary index
that reaches its code's length minus one goes to 0 at the next code end. The
registers also take larger values, and the outcome of those depends on the
release:

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - start value
     - releases 1.0 to 1.2
     - releases 1.3 and 1.4
   * - ``CODE_CHIP`` above 10,229
     - The chip counts up to 16,383 and wraps to 0 without loading the chip-0
       states or making a code end, so the channel loses the satellite until
       its next start.
     - The chip goes to 0 at its next carry and loads the chip-0 states, as
       10,229 does. That carry is a code end, at which every secondary index
       steps.
   * - secondary index at or above its code's length
     - The index reads 0 chips and counts on at each code end until it wraps
       at 31 or 127, the top of its field.
     - The index reads 0 chips until the next code end, where it goes to 0.

Up to the first carry, a start chip above 10,229 takes its code bits from the
generator states at the start chip, and its parity sets the subcarrier phase,
in every release. The E5b-I index has 2 bits, so it cannot be set above its
code's last chip.

Control-bus priority
~~~~~~~~~~~~~~~~~~~~

The dump collector, the model feeder and the host share the control bus. The
collector goes first, then the feeder, then the host, whose access waits. A
host read of a snapshot word returns the same sums that the collector reads,
unless a boundary lies between them.
