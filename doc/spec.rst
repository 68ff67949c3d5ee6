Hollandite-OLT specification
============================

Hollandite-OLT is an open-loop tracker for the Galileo E5 AltBOC signal, built
for a low-orbit radio-occultation receiver. During an occultation it follows up
to five setting or rising satellites through the lower atmosphere, where closed
tracking loops lose lock. Its carrier and code NCOs follow a Doppler model that
the host supplies, epoch by epoch, and it reports correlator sums and an
unwrapped carrier phase for each channel and epoch.

The block is hardened on IHP SG13G2 at 140 MHz. Each channel is one hardened
tile, ``olt_tile``, and ``NUM_TILES`` copies (4 to 6, set to 5, see "Tile
count" below) sit under the top level, ``olt_top``. The tiles do all the per-sample work. The top feeds them
samples and model words, collects their sums once per epoch, turns the pilot
prompt sums into carrier phase, and buffers the results for the SoC's DMA.

Ports, registers and the dump record are specified in the interface document
(Hollandite-OLT interface). This document gives the function bit by bit, the
pipeline, the clocks and the physical plan.

Normal operation
----------------

The front end delivers complex baseband samples of the whole E5 band at
61.38 Msps on average, as 4-bit two's complement I and Q with a valid. At
140 MHz a valid sample arrives in about 44% of the cycles, never more than one
per cycle.

You use the tracker as follows:

#. Write each channel's start values into its tile: carrier phase, code phase,
   the generator states at the start chip and at chip 0, secondary codes,
   early-late spacing and noise offset.
#. Write the Doppler model of each channel into the model memories, one
   carrier word and one code word per epoch, and advance the channel's host
   write pointer.
#. Set the channel's bit in ``CHAN_ENABLE``. The channel starts at the first
   epoch boundary at which its first model words are already in the tile.
#. Read the records from the dump stream, 26 words per channel and epoch, and
   keep the model memory ahead of the tracker.

Epochs
------

The sample feeder counts valid samples. An epoch ends at the first valid sample
marked by an epoch tick, or when the count since the last restart reaches the
interval (``INTERVAL``, 17 bits, reset value 61,380, which is 1 ms), whichever
comes first. That sample is the epoch's tagged first sample. The boundary rule
is exact:

* The sample index counts valid samples since the last restart. A boundary or
  a restart gives its sample index 0. After reset the index is 0 and no
  boundary has been made.
* A tick at the ``epoch_tick`` port in cycle T marks the first valid sample
  that stands at the sample port in cycle T + 1 or later. Several ticks before
  one valid sample count as one.
* A valid sample is a boundary when it is marked by a tick, or when its index
  would reach the interval (the previous index plus one is at least
  ``INTERVAL``), and the guard is open.
* The guard is closed for 1,400 cycles after a boundary: a sample at the port
  in cycle B + n, with the boundary's sample at the port in cycle B, finds the
  guard open when n is at least 1,400.
* A tick-marked sample inside the guard is no boundary. It restarts the index
  (index 0), as if the boundary had been at it, and ``GUARD_TICKS`` counts it.
* Writes below 1,400 to ``INTERVAL`` store 1,400, so the count never makes a
  boundary inside the guard. A new interval acts from the next valid sample.

Tags are therefore at least 1,400 cycles apart. The epoch number counts
boundaries since reset: the epoch that begins at the first boundary is epoch 1.

At each boundary the top decides, for every channel, what happens in the epoch
that begins there. The decision travels to the tile with the tagged sample, so
the tile and the dump collector can never disagree:

.. list-table::
   :header-rows: 1

   * - bit
     - rule
   * - run
     - ``CHAN_ENABLE`` bit set, and either the channel ran in the epoch that
       ends here or its shadow model words are loaded
   * - start
     - run, and the channel did not run in the epoch that ends here
   * - load
     - run, and the shadow model words are loaded; they are then consumed
   * - underrun
     - run and not start, and no shadow words are loaded; the NCOs keep their
       frequency and rate, and ``UNDERRUN`` and the record's flag show it

A channel that ran in the epoch that ends at a boundary produces one record for
it. A channel that starts at a boundary begins with cleared accumulators, the
host's start values and freshly loaded model words. A channel is never started
on stale words: while its enable bit is clear, its shadow words are discarded.

Signal processing
-----------------

Everything below is per valid sample, in integer arithmetic. ``>>>`` is an
arithmetic shift (floor), and ``wrapN`` keeps the low N bits.

Carrier NCO and mixer
~~~~~~~~~~~~~~~~~~~~~

The carrier NCO holds a 32-bit phase P (cycles times 2^32) and a 64-bit
frequency F (phase units per sample times 2^32), and a 32-bit signed rate R.
Sample n is mixed with P(n), then::

    P(n+1) = wrap32(P(n) + F(n)[63:32])
    F(n+1) = wrap64(F(n) + sext64(R))

At a start the tagged sample is mixed with P = ``CARR_PHASE``. At a boundary
that loads model words, F takes the carrier frequency word in its upper half
and zeros below, and R takes the carrier rate word, so the step from the
tagged sample to the next already uses the new words. At any other boundary
the NCO runs on.

The table index is p = P[31:26]. The tables hold COS[p] = floor(31 cos(2 pi p/64)
+ 0.5) and SIN[p] = floor(31 sin(2 pi p/64) + 0.5). With the sample (si, sq)::

    mi = si*COS[p] + sq*SIN[p]
    mq = sq*COS[p] - si*SIN[p]

which is the sample rotated by minus the carrier phase.

Code NCO
~~~~~~~~

The code NCO holds the early replica's phase as a chip index C (0 to 10,229) and
a 32-bit fraction Q, and a 64-bit code frequency G (chips per sample times 2^64)
with a 32-bit signed rate S. After sample n::

    {carry, Q(n+1)} = Q(n) + G(n)[63:32]
    G(n+1) = wrap64(G(n) + sext64(S))

A carry advances the chip: C goes to C + 1, or to 0 from 10,229 or any higher
index, which only a start chip can give (C is 14 bits wide). A carry to 0 is a
code end. In releases 1.0 to 1.2 only 10,229 went to 0, and a higher start chip
counted on to 16,383 and then to 0 without a code end. The frequency must stay
below one chip per sample. Loads follow the carrier NCO's rule: at a
start the tagged sample uses ``CODE_CHIP`` and ``CODE_FRAC``, and a boundary that
loads model words sets G to the code frequency word above 32 zeros and S to the
code rate word.

The early, prompt, late and noise phases are derived from the early phase, with
the spacing D (32 bits, chips times 2^32) and the noise offset N (0 to 31
chips)::

    {bp, Qp} = Q - D          (bp is the borrow, 0 or 1)
    {bl, Ql} = Qp - D
    early: back 0,        fraction Q
    prompt: back bp,      fraction Qp
    late:  back bp + bl,  fraction Ql
    noise: back bp + N,   fraction Qp

"Back b" means the chip b chips before the early chip. Each of the four phases
has a subcarrier phase in eighths of a subcarrier period. The subcarrier runs
at 1.5 times the chip rate, 12 eighths per chip, and starts at chip 0::

    sp = (4 * ((C - back) mod 2) + ((12 * fraction) >> 32)) mod 8

The code length is even, so the parity of C - back is the parity of C xor the
parity of back.

Code generators
~~~~~~~~~~~~~~~

There are four primary code generators, for E5a-I, E5a-Q, E5b-I and E5b-Q, in
that order. Each has two 14-bit registers, R1 and R2, with the feedback
polynomials of the Galileo Open Service signal-in-space interface document
(section on E5 primary codes), given there in octal:

.. list-table::
   :header-rows: 1

   * - code
     - register 1
     - register 2
   * - E5a-I
     - 40503
     - 50661
   * - E5a-Q
     - 40503
     - 50661
   * - E5b-I
     - 64021
     - 51445
   * - E5b-Q
     - 64021
     - 43143

Bit 13 of a register is stage 14 and bit 0 is stage 1. For an octal polynomial
value V, the tap mask is T = (V >> 1) & 0x3FFF. The chip's primary code bit is
R1[13] xor R2[13]. When the chip advances, each register steps::

    R = {R[12:0], parity(R & T)}

At a code end the registers instead load their chip-0 states, and every
secondary index advances by one, or goes to 0 from its code's last chip or any
higher index. The secondary codes are 20, 100, 4 and 100 chips long, in the
order above, so the last chips are 19, 99, 3 and 99. A code's bit for a chip is
its primary bit xor bit ``index`` of its secondary code, and an index at or
above the code's length reads a secondary chip of 0. Code bit 0 stands for +1
and 1 for -1. In releases 1.0 to 1.2 an index went to 0 only from its code's
last chip, so an index above it counted on through 0 chips up to the top of its
field (31 or 127) before it wrapped.

At a channel's start the registers load their tag states (the states at the
start chip, host-loaded), the chip index and fraction load the start values,
and the secondary indices load ``SEC_START``.

The code history keeps the four code bits of each of the last 32 chips behind
the early chip. At a start it is cleared, so the chips before the start chip
read as 0. A chip "back b" reads the history at depth b (depth 0 is the early
chip itself).

Eight-phase replica
~~~~~~~~~~~~~~~~~~~

The constant-envelope AltBOC signal takes one of eight phases, exp(j k pi/4).
The Galileo Open Service signal-in-space interface document (section on the
E5 AltBOC modulation) defines it as a sum of four products of code pairs and
four-level subcarriers. Evaluating that sum for each combination of the four
code bits (aI, aQ, bI, bQ; index = 8 aI + 4 aQ + 2 bI + bQ) and the eight
subcarrier phases gives this table of k:

.. list-table::
   :header-rows: 1

   * - index
     - sp 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - 0
     - 1
     - 1
     - 5
     - 5
     - 5
     - 5
     - 1
     - 1
   * - 1
     - 0
     - 0
     - 0
     - 4
     - 4
     - 4
     - 4
     - 0
   * - 2
     - 2
     - 6
     - 6
     - 6
     - 6
     - 2
     - 2
     - 2
   * - 3
     - 7
     - 7
     - 7
     - 7
     - 3
     - 3
     - 3
     - 3
   * - 4
     - 0
     - 4
     - 4
     - 4
     - 4
     - 0
     - 0
     - 0
   * - 5
     - 7
     - 7
     - 3
     - 3
     - 3
     - 3
     - 7
     - 7
   * - 6
     - 5
     - 5
     - 5
     - 5
     - 1
     - 1
     - 1
     - 1
   * - 7
     - 6
     - 6
     - 6
     - 2
     - 2
     - 2
     - 2
     - 6
   * - 8
     - 2
     - 2
     - 2
     - 6
     - 6
     - 6
     - 6
     - 2
   * - 9
     - 1
     - 1
     - 1
     - 1
     - 5
     - 5
     - 5
     - 5
   * - 10
     - 3
     - 3
     - 7
     - 7
     - 7
     - 7
     - 3
     - 3
   * - 11
     - 4
     - 0
     - 0
     - 0
     - 0
     - 4
     - 4
     - 4
   * - 12
     - 3
     - 3
     - 3
     - 3
     - 7
     - 7
     - 7
     - 7
   * - 13
     - 6
     - 2
     - 2
     - 2
     - 2
     - 6
     - 6
     - 6
   * - 14
     - 4
     - 4
     - 4
     - 0
     - 0
     - 0
     - 0
     - 4
   * - 15
     - 5
     - 5
     - 1
     - 1
     - 1
     - 1
     - 5
     - 5

The reference model computes the table afresh from that document's formula and its subcarrier coefficients, and fails if it differs.

Rotation
~~~~~~~~

Every correlator rotates the mixed sample (x, y) by -k times 45 degrees. The
quarter turns are exact::

    k >> 1 = 0: (x, y)      1: (y, -x)      2: (-x, -y)      3: (-y, x)

For odd k the result (x1, y1) is then turned by a further -45 degrees, with
181/256 for 1/sqrt(2), rounded half up::

    x2 = ((x1 + y1) * 181 + 128) >>> 8
    y2 = ((y1 - x1) * 181 + 128) >>> 8

Correlators
~~~~~~~~~~~

A tile has 12 complex correlators, 24 accumulators of 28 bits, in this order
(the dump record keeps it):

.. list-table::
   :header-rows: 1

   * - correlator
     - phase
     - k
     - sign
   * - full band early, prompt, late, noise
     - E, P, L, N
     - table(code bits, sp)
     - +1
   * - E5a pilot early, prompt, late
     - E, P, L
     - (-sp) mod 8
     - aQ
   * - E5a data prompt
     - P
     - (-sp) mod 8
     - aI
   * - E5b pilot early, prompt, late
     - E, P, L
     - sp
     - bQ
   * - E5b data prompt
     - P
     - sp
     - bI

Each correlator adds its rotated sample, negated where its sign bit is 1, to
its I and Q accumulators. The E5a lobe lies 15.345 MHz below the band centre,
so its subcarrier is removed by turning forward, and the E5b lobe by turning
back. The largest term is below 500 in magnitude, and an epoch holds at most
132,471 valid samples, so a 28-bit accumulator cannot overflow.

At the tagged sample, a channel that ran in the ending epoch moves its sums to
its snapshot, and a running channel restarts its sums with the tagged sample.

Phase and unwrap
~~~~~~~~~~~~~~~~

The top runs a vectoring CORDIC on the E5a and E5b pilot prompt sums (I, Q).
The angle A is a 16-bit fraction of a cycle::

    if I < 0: x = -I, y = -Q, A = 0x8000    else: x = I, y = Q, A = 0
    for i in 0 .. 14:
        if y >= 0: x, y, A = x + (y >>> i), y - (x >>> i), A + ATAN[i]
        else:      x, y, A = x - (y >>> i), y + (x >>> i), A - ATAN[i]
    phase = wrap16(A)

with ATAN = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1
(floor(65536 atan(2^-i) / (2 pi) + 0.5)). Intermediate values need 31 bits.

The E5a and E5b carriers are 115 and 118 times 10.23 MHz, and the E5a and E5b
phases (pa, pb) left after the model's wipe-off stand in that ratio. Their
difference, the wide-lane phase w = wrap16(pb - pa), turns 115/3 times slower
than pa, so it bridges the E5a phase across whole cycles that pa alone cannot
see. Each channel keeps pa, w and the unwrapped E5a phase U (32 bits, cycles
times 2^16). In the channel's first record after a start::

    U = pa

and in each later record, with signed 16-bit differences to the previous
record's values::

    da = sext(wrap16(pa - pa_prev))
    dw = sext(wrap16(w - w_prev))
    n  = floor((115 * dw - 3 * da + 98304) / 196608)
    U  = wrap32(U + da + 65536 * n)

The model is exact, so the division is a floor division of integers. A
dropped record still updates its channel's pa, w and U.

Dump collector and record
~~~~~~~~~~~~~~~~~~~~~~~~~

After each boundary the collector reads the snapshot of every channel that ran
in the ending epoch, in channel order, runs the CORDIC twice per channel, and
writes one 26-word record per channel into the dump buffer. The record layout
is in the interface document (Hollandite-OLT interface). A record is written
only if the buffer has room for all 26 words when the record begins; otherwise
it is dropped, whole, and ``DROP_COUNT`` counts it. The room is judged when the
collector starts the record, at most 97, 135 or 173 cycles after the epoch's
tagged sample at the port with four, five or six tiles, and words that the DMA
takes before then count as room, except those taken in the last two cycles.

An epoch's work ends within 1,400 cycles, counted from the tagged sample at the
sample port to the last word of that epoch's last record leaving the dump port
with ``dump_ready`` held high.

Tile count
----------

The requirements plan about 103,000 placed cells for the whole block and
accept 4 to 6 tiles, with the channel count following the tile count. The first
synthesis (commit 77c103b) gave 17,062 cells for the tile and 11,393 standard
cells for the top, and the tile's first placement held 18,747 cells. With the
top's placement taken as 10% over its synthesis, the totals are:

.. list-table::
   :header-rows: 1

   * - NUM_TILES
     - placed cells, estimate
     - against 103,000
   * - 4
     - 87,500
     - -15%
   * - 5
     - 106,300
     - +3%
   * - 6
     - 125,000
     - +21%

``NUM_TILES`` is therefore 5, and the tracker follows up to five satellites.
The tile is larger than the plan's first estimate (0.62 mm2 against 0.47 mm2
at 58%), because the estimate left out the scan flops, so the outline and the
arrangement of the tiles are derived again from the areas (Hollandite-OLT
floorplan).

RTL freeze
----------

The RTL is frozen from commit c382ed4 on, after the first full pass took both
levels to GDS and sign-off. From there on an RTL change needs a reason from a
report, a review or a failing test, named in its commit, and a change asked for
on a routed design is made by an ECO. Four changes followed. For release 1.0
the model feeder's clock gate had been held open whenever any channel was
enabled, which put the two-channel power at 45.2% of full load on the derived
floorplan (run "Layout and sign-off of the derived floorplan"). It now opens
only for the feeder's accesses, and the shadow-loaded flags, which must see a
tile take its words in any cycle, run on the ungated clock. For release 1.1 the
tile's registers that change on only some samples got clock gates of their own
(see "Clocks, resets and test"), because they held a third of the tile's flop
and clock-tree power at full load (run "Full-load power breakdown"). For
release 1.2 each of the tile's host registers got a write gate of its own in
place of one gate for all of them, because the write merge in front of those
registers held about 12,500 um2 of the tile's cells (run "Tile area
breakdown"). Release 1.3 is a functional change, made as an ECO on release
1.2's routed layouts: a start chip or secondary index past its code's last chip
goes to 0 at the next code end (see "Code NCO" and "Code generators"), and the
identification word carries a revision field, 2 in release 1.3 (design review
DR-30). Everything else at the ports behaves as in release 1.2, cycle for
cycle. Release 1.4 repairs three faults of release 1.3 by a second ECO, on
release 1.3's routed top: a load of the model feeder whose channel is disabled
before it finishes is dropped (interface document, "Model memory"), the
registers on the model memories' address, mask and data pins have no reset, so
that a core reset leaves those pins steady in the macros' hold window, and the
design's assertions are off in test mode. The tile's netlist and layout are
release 1.3's, and the identification word is unchanged. The outline follows
from that pass's areas: the tile at 58% of its placed, scanned and repaired
cell area (361,040 um2), at most 623,000 um2, and the top's cells and SRAMs at
52% of what five tiles leave, in an L whose bounding box is at most 5,790,000
um2. Both bounds stand in the sign-off limits as goals, and the floorplan
derives its sizes from them (Hollandite-OLT floorplan).

Sample pipeline
---------------

A sample that is at the sample port in cycle 0 reaches every tile's
accumulators at edge 6, six edges after it stood at the port:

.. list-table::
   :header-rows: 1

   * - edge
     - level
     - register
   * - 1
     - top
     - sample port register, next to the pins
   * - 2
     - top
     - epoch tag, run, start and load bits, and one broadcast register per tile
   * - 3
     - tile
     - input register, and the valid copies for the clock-gate enables
   * - 4
     - tile
     - carrier mixer output, code bits and subcarrier phases
   * - 5
     - tile
     - rotation output
   * - 6
     - tile
     - accumulators; on the tagged sample, the snapshot

Every tile sees the same stages, so all latch an epoch on the same sample. No
clock-gate enable or isolation control is driven from a port or a broadcast
wire. Each unit gate's enable comes from a tile register one stage ahead, so
its setup to the early gated clock costs no broadcast time. The finer gates
below the unit gates (see "Clocks, resets and test") take a carry that is
decoded in the cycle from the unit's own registers. The accumulator loop holds
the clear multiplexer and the adder of the low 11 bits, with the clear decoded
a stage earlier, and that adder's carry decides whether the upper 17 bits
load. The NCO frequencies are split the same way.

Memories
--------

Two single-port 256x64 SRAMs hold the carrier model and the code model, 32
slots per channel at address channel x 32 + slot. Four two-port 256x32 SRAMs
form one 1,024-word dump ring, written on port A and read on port B. The ring
holds seven full epochs of five channels (910 words), and six of six.

The SRAMs' clock-to-output is about 5.3 ns at the slow corner, three quarters
of the period. Read data goes into a register placed at the macro's output pins
with no logic between, and the macro's clock must not arrive later than that
register's. Port B reads only words of records that port A finished at least one
cycle earlier, so the ports never meet on one address; the macro has no
collision logic. Each SRAM sits behind a wrapper that ties the BIST inputs off
and ``A_DLY`` and ``B_DLY`` to 1.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1

   * - clock
     - function
     - scan shift
     - reaches
   * - ``clk_core``
     - 140 MHz (7.142 ns)
     - 25 MHz
     - tiles, SRAMs, all core logic
   * - ``clk_reg``
     - 50 MHz (20 ns), asynchronous to the core
     - 25 MHz
     - the register port's front end only

Each reset (``rst_core_n``, ``rst_reg_n``) is active low, asserted
asynchronously and released through a two-stage synchronizer in its own
domain. In test mode the reset comes straight from its port. The only signals
between the domains are the register handshake and the two domains' reset
states.

Clock gates sit at the root of each unit's subtree, so a disabled channel or an
idle unit stops its whole subtree. Below the unit gates, registers that change
only on some samples have gates of their own, placed beside their registers.
The tile's registers and control-bus interface hang on a branch ahead of the
channel gate, with their own gate opened by the tile select, because a
disabled tile must still answer the host. At least 90% of the flops sit behind
a gate. Every clock gate passes the clock while ``test_mode`` or ``scan_en`` is
high. The tile's gates are:

.. list-table::
   :header-rows: 1

   * - gate
     - parent
     - open when
     - registers
   * - channel
     - ``clk_core``
     - the channel runs or a start tag stands in the input register, and until
       the pipeline has drained
     - all below
   * - carrier, code
     - channel
     - valid copy in the input register
     - NCO phases and fractions, lower frequency halves, table and mixer
       outputs, subcarrier phases, code bits
   * - carrier model, code model (one each)
     - carrier, code
     - load tag, or the carry out of the frequency's lower half differs from
       the rate's sign bit
     - the NCO's rate and the upper half of its frequency
   * - chip
     - code
     - chip advance (the fraction adder's carry, after the start and load
       selection) or start tag
     - chip index, primary code registers, secondary indices and current
       bits, code history
   * - rotation (one per group)
     - channel
     - valid copy one stage later
     - rotation outputs and sign bits
   * - accumulation (one per group)
     - channel
     - valid copy two stages later
     - low 11 bits of each accumulator
   * - accumulator upper half (one per accumulator)
     - accumulation
     - clear, or the carry out of the low 11 bits differs from the term's sign
       bit
     - upper 17 bits of the accumulator
   * - snapshot
     - channel
     - snapshot tag
     - snapshot bank
   * - write
     - ``clk_core``
     - host write
     - the register write gates below
   * - register write (one per register, one per generator word, secondary
       code word and shadow word)
     - write
     - host write to that address
     - that register, with the spacing's triple on the spacing's gate
   * - narrow registers
     - write
     - host write to the noise offset, the E5b-I secondary code or the last
       word of a 100-chip code
     - noise offset, E5b-I secondary code, last bits of the two 100-chip
       codes
   * - read
     - ``clk_core``
     - host read
     - read data

The finer gates keep every sum bit-exact. A correlator adds its rotated term
as a 10-bit value, inverted where it is negated, with the negation's carry
into bit 0, so its bits above bit 9 are copies of that value's sign bit.
Adding it changes the upper 17 bits of an accumulator by the carry out of the
low 11 bits (the carry-in included) less the sign bit, which is zero when the
two are equal, so the upper half loads only when they differ or the sum
restarts. The NCOs' rates enter their frequencies sign-extended, so the same
holds for the upper frequency halves. The rate changes only at a load, and
the chip state only when the chip advances or the channel starts. Each enable
is taken from the adder that computes the new value, after the start, load
and clear selection, so a load that makes the chip advance also opens the chip
gate. The enables are decoded in the cycle, from the unit's own registers,
and never from a port or the broadcast wire. Their setup to the gate is timed
as a clock-gating check, and they leave the broadcast's cycle alone. The hold
multiplexers of the gated registers stay, so a gate that opened without need
would load the value the register already holds.

The tile's host registers are the exception. Each register has a gate of its
own that opens only on a write to its address, and it takes the bus word with
no hold multiplexer, so the gate is the register's write enable. These gates
hang behind one write gate, so that their own cells see the clock only during
host writes. A register
narrower than 11 bits would leave the layout a gated clock too small for a
clock tree, so the narrow registers share one gate and keep hold
multiplexers. The start table entries and the secondary start bits are looked
up from the registers without a register of their own. They held exactly
those lookups in every cycle before, so nothing changes at the ports.

In the top, each tile's whole clock tree hangs behind a gate on the trunk. Its
enable register is set while the channel is enabled, runs or has been decided to
run, while a control-bus access to the tile may reach its pins within two
cycles, and for six cycles after the last of these. The gate is therefore open
from the cycle before an access or a tag stands at the pins. It passes the edge
that clears the tile's read data, at the end of cycle c + 2 for a read at the
pins in cycle c, and the edge that loads a stopped channel's snapshot, at the
end of cycle t + 3 for its tag in cycle t, with at least three cycles to spare.
A stopped, disabled tile that no access reaches gets no clock edge, and its
broadcast register holds, because it loads only while the channel is enabled,
runs or has been decided to run. While no channel is, the sample port's data
bits and the decisions stop too, but the valid bit, the count and the guard
keep their clock. Reset opens the trunk gates.

Full scan covers every flop. Chains stay in one clock domain, so no lockup
latch is needed, and no chain ends on a synchronizer's first stage.
