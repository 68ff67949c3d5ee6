Hollandite-OLT verification
===========================

The top-level testbench, ``olt_tb``, drives ``olt_top`` from a case written by
the reference model and compares the dump stream with the model's records,
word by word. It was written from the specification (Hollandite-OLT
specification) and the interface document (Hollandite-OLT interface), not
from the RTL. Besides the comparison it checks the port protocols, works out
the epoch boundaries itself and measures the time the top takes to finish an
epoch. Each tile is tested where it stands, through the top.

Testbench
---------

.. list-table::
   :header-rows: 1

   * - file
     - module
     - function
   * - ``tb/olt_tb.sv``
     - ``olt_tb``
     - clocks, resets, case loading, the sample and dump-ready stimulus, the
       design as ``dut``, the end of the run and its verdict
   * - ``tb/reg_host.sv``
     - ``reg_host``
     - register-port host: performs the case's host operations with the
       four-phase handshake on ``clk_reg`` and checks the acknowledge rules
   * - ``tb/dump_monitor.sv``
     - ``dump_monitor``
     - compares every dump word with ``expect.hex`` and checks the stream rules
   * - ``tb/epoch_tracker.sv``
     - ``epoch_tracker``
     - applies the epoch rule to the driven samples and ticks, checks each
       record's epoch tags against it and measures the epoch time
   * - ``tb/olt_bench_pkg.sv``
     - ``olt_bench_pkg``
     - register addresses, epoch constants, the failure count and case paths
   * - ``tb/gate_watch.sv``
     - ``gate_watch``
     - decides which tile clocks must stand still and checks their edges
   * - ``tb/gate_probe.sv``, ``tests/netlist/gate_probe.sv``
     - ``gate_probe``
     - binds ``gate_watch`` into ``olt_tb`` and hands it the tile clocks of the
       RTL or of the layout netlists

The design stands once, with its default ``NUM_TILES`` of 5. The testbench
sets no parameter and writes no file. Apart from the clock-gate probe, which
is bound in from its own files (see "Clock gates of disabled channels"), it
makes no hierarchical reference into the design.

``clk_core`` runs at the period given by ``+period_ns`` (7.142 ns when it is
missing) and ``clk_reg`` at 20 ns. Each run delays ``clk_reg`` by its own
phase between 1.001 and 18.999 ns, taken from the run's name (override it with
``+reg_phase_ps=N``). The phase is an odd number of picoseconds, so no
``clk_reg`` edge ever meets an input change of the core domain. Every input is
driven 1 ps after the rising edge of its clock, and every output is sampled at
the falling edge, so both simulators see the same order of events.

Running the testbench
---------------------

The runs are started from the project's root. ``tools/sim.mk`` holds the
commands, and the project's Makefile includes it.

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``make sim``
     - every run in the simulator, with the clock-gate probe, then a summary
       that fails if any run fails
   * - ``make sim-verilator``
     - every run in Verilator, built with ``--binary --timing`` as sign-off
       builds it and with the clock-gate probe, then the summary
   * - ``make sim-NAME``, ``make sim-verilator-NAME``
     - one run
   * - ``build/sim/verilator/olt_tb +test=NAME``
     - one run of the Verilator build, by hand

The RTL comes from ``rtl/files.f``, with the kit's models of the clock gate
and the SRAMs. Verilator builds them as sign-off does. The simulator gets
``FUNCTIONAL`` defined, which leaves out the SRAM models' timing checks,
because at zero delay they report hold violations on every access.

Logs go to ``build/sim/simulator/NAME.log`` and ``build/sim/verilator/NAME.log``.
Each run reports its progress, then prints its figures and, as its last line,
``BENCH PASS`` or ``BENCH FAIL`` with a reason. Every failed check prints
``BENCH FAIL`` with its own reason and raises ``$error``. Verilator stops at
the first ``$error``. To see all failures of a run, add
``+verilator+error+limit+100``. The testbench prints the first 20 failures of
a run and counts the rest.

Reference model and cases
-------------------------

``model/olt_model.py`` is a bit-exact model of the block, written from the
specification: the per-sample signal processing of each channel, the epoch
rule cycle by cycle, the boundary decisions, the model feeder, the collector
with its CORDIC and unwrap, and the dump ring. It computes its eight-phase,
sine, cosine and arctangent tables from their formulas at import and fails if
they differ from the specification's. ``model/test_model.py`` tests it.

``model/make_cases.py`` builds the eleven cases from a synthetic E5 signal of one
satellite per channel (the model's own code generators, Doppler with a rate,
and a residual against the host's model so that the phases wrap), with
Gaussian noise, quantized to 4 bits. It reruns each case at six timing corners
within the windows that the specification leaves open, and refuses a case
whose expected output differs between them.

The generator also keeps a coverage account and exits with an error, naming
each gap, unless the eleven runs together cover these items:

* every channel through primary-code rollovers both in mid-run and on its
  start sample, with each secondary code wrapping and stepping in both places
* every correlator at all eight subcarrier phases, and every full-band
  correlator at all 128 entries of the eight-phase table
* for each secondary code, a channel that reaches its second code end after a
  start at a point where the code's chip changes, because a fault that drops
  the index back to its start value shows only from there on
* a channel in which bit 1 of the carrier rate word decides the table index of
  at least 16 samples, counted by a second carrier NCO that the generator runs
  beside each tile on the same words with that bit flipped

Start chips, start twelfths of a chip and secondary indices vary between runs
for this, and one channel's code model carries a rate error so that it drifts
across subcarrier boundaries. In ``ticks`` the code model of channel 0 runs its
replica at 0.98 chips per sample, so the channel passes two code ends within
the run. In ``regmap`` channel 3 starts with its carrier at rest, on a
frequency word of -250 phase units per sample and a rate word of 0x55555555,
and its start phase puts the turn of the phase just below a table boundary.
Three steps of that rate fall one unit short of a carry, so bit 1 of the rate
decides every third carry into the phase step, and near the turn that moves
the table index. CI regenerates the cases and fails if they differ from the
committed ones.

Release 1.3's patch (``eco/eco1.patch``) adds a twelfth case, ``code_limits``,
and two items to the account. There must be a code end from a start chip above
10,229, and for E5a-I, E5a-Q and E5b-Q a code end from an index past the
code's last chip at which the wrap changes the chip, each both in mid-run and
on the start sample. ``make eco1-source`` applies the patch to a copy of the
sources in ``build/eco1`` and writes the copy's cases there, and the ECO
levels' sign-off runs the copy's testbench on them.

These runs leave some of release 1.3's change unseen. An index of 31 on a
20-chip code, or of 127 on a 100-chip code, goes to 0 at its next step in
release 1.2 as well, so a run with those values cannot tell the releases
apart. An index past its code's last chip reads 0 chips in both releases up
to the next code end, and after it the records differ only where the code's
first chips are 1, so the change shows on some PRNs' codes and not on
others. A fault in an index register shows only at the second code end, as
for the release 1.2 items above.

Release 1.4's patch (``eco/eco2.patch``) applies on top of release 1.3's and
changes two runs. ``enable`` goes on for seven more epochs with new slots for
channel 0 alone, while channels 1, 3 and 4 run on without slots. Right after
two boundaries, while channel 0's reload waits for the collector, the host
clears channel 0's enable (kind 7): the first time until a later enable, the
second time setting it again before the load could finish. The reads of
``MDL_RPTR`` and ``SHADOW`` around each clear are printed. ``regmap`` runs with
``+scan``, which puts the scan test below between the setup and the case.
``make eco2-source`` applies both patches to a copy of the sources in
``build/eco2`` and writes the copy's cases there, and the second ECO's levels'
sign-off runs the copy's testbench on them.

Case files
----------

Run ``NAME`` reads four files from ``tests/cases/NAME/``, written by
``model/make_cases.py``. Each begins with a comment line.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``length.hex``
     - three 32-bit words: stimulus lines, host operations (with the end
       marker) and expected dump words
   * - ``stim.hex``
     - one 16-bit word per ``clk_core`` cycle of the traffic phase
   * - ``host.hex``
     - four 32-bit words per host operation: issue cycle, kind word, address,
       data
   * - ``expect.hex``
     - one 33-bit word per expected dump word: bit 32 ``dump_last``, bits 31:0
       ``dump_data``

A stimulus line drives these inputs for one cycle:

.. list-table::
   :header-rows: 1

   * - bits
     - input
   * - 12
     - ``rst_reg_n`` asserted (low); released in the first line with bit 12 at 0
   * - 11
     - ``rst_core_n`` asserted (low)
   * - 10
     - ``dump_ready``
   * - 9
     - ``epoch_tick``
   * - 8
     - ``smp_valid``
   * - 7:4, 3:0
     - ``smp_i``, ``smp_q``

The issue cycle of a host operation is the traffic cycle at or after which the
host starts it, or 0xFFFFFFFF for the setup phase. Operations run one after
another in file order. Bits 7:0 of the kind word give the kind and bits 23:8
a delay D.

.. list-table::
   :header-rows: 1

   * - kind
     - operation
   * - 0
     - end of the list
   * - 1
     - write
   * - 2
     - read, and compare with the data word
   * - 3
     - read without compare
   * - 4
     - write that a register reset in the stimulus may cut; the host abandons
       it without error if ``rst_reg_n`` asserts before its acknowledge
   * - 5
     - write that the host cuts itself: ``rst_reg_n`` is asserted for 3
       ``clk_reg`` cycles, D cycles after ``reg_req`` rose; no acknowledge may
       come, and the next operation starts in the cycle in which the reset
       ends
   * - 6
     - write during which the host asserts ``rst_core_n`` for 8 ``clk_core``
       cycles, from the D-th ``clk_core`` rising edge after ``reg_req`` rose
       (the first edge for D = 0); it must be acknowledged, and only after the
       core reset
   * - 7
     - write that the host starts D ``clk_core`` cycles after the first
       boundary that its epoch tracker sees after the issue cycle (release
       1.4's testbench)

In release 1.4's testbench, bit 24 of the kind word makes the host print the
operation with its start and acknowledge cycles and the data read.

A run has three phases:

#. Setup. ``smp_valid`` and ``epoch_tick`` are low and ``dump_ready`` is high.
   Both resets are asserted for 10 ``clk_reg`` cycles and released together,
   and the host starts the setup operations in the same cycle. The resets
   fall 0.5 ns after the start, before the first clock edge, while
   ``test_mode`` is held high for the first nanosecond so that the resets
   reach every flop straight from the ports. A flop behind a closed clock
   gate sees its asynchronous reset only if the reset inside falls, which a
   reset synchronizer that starts low would otherwise never show, and no
   clocked check meets the state from before the reset. ``test_mode`` is low
   from then on, so the release and every later reset take the functional
   path (see "Reset paths").
#. Traffic. From the first ``clk_core`` cycle after the last setup operation
   finished, one stimulus line is applied per cycle. The host starts each
   later operation once the traffic cycle has reached its issue cycle and the
   previous operation has finished.
#. Drain. After the last line the inputs stay idle with ``dump_ready`` high.
   The testbench waits up to 50,000 cycles for the remaining expected words
   and host operations, then 2,000 cycles more to see that no word follows.

With ``+scan`` (release 1.4's testbench), a scan test runs after the setup
reset and before the setup operations. The host writes every read-write tile
register and three model slots of every channel, enables all channels and
reads everything back, and a tick starts the channels. Then ``test_mode`` and
``scan_en`` go high, both clocks run at 40 ns, and ``scan_in``, the samples,
the valid, the tick and ``dump_ready`` take random values for 225 cycles, with
no register request. A boundary and its collection fall inside the shift.
``scan_en`` falls, ``test_mode`` falls after one more edge, six functional
edges follow with the inputs quiet, and both resets are asserted for 10
``clk_reg`` cycles. In the RTL a model word that the feeder writes stands at
a tile's pins in the last shift cycle, so the capture edge loads it into the
tile's registers and the first functional edges meet registers that test mode
has just changed. The design's assertions stay on throughout. The dump
monitor, the epoch tracker, the acknowledge checks and the clock-gate watches
stand aside while ``test_mode`` or ``scan_en`` is high.

Reset paths
-----------

Each reset reaches the core and the register port either straight from its
port, while ``test_mode`` is high, or through its two-stage synchronizer,
which asserts at once and releases after two edges of its clock. The
testbench uses the bypass only to assert the setup reset before the first
clock edge. Every other reset edge, in every run, comes with ``test_mode``
low.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - run
     - setup reset
     - resets during the run
   * - every run
     - asserted with ``test_mode`` high (bypass), released with ``test_mode``
       low (synchronizers)
     -
   * - ``reset_core``
     - as every run
     - 4 core resets, one from a stimulus line and three from kind 6
       operations, asserted and released with ``test_mode`` low
   * - ``reset_reg``
     - as every run
     - 13 register resets, five from stimulus lines and eight from kind 5
       operations, asserted and released with ``test_mode`` low
   * - ``regmap`` with ``+scan``
     - as every run
     - one core and one register reset together after the scan test,
       asserted and released with ``test_mode`` low
   * - the other eight
     - as every run
     - none

The reset path check fails a run at any edge of ``rst_core_n`` or
``rst_reg_n`` after the setup assertion that comes with ``test_mode`` high.
Each run prints how many it saw, for example ``resets: 9 reset edges after
the setup assertion, 0 of them with test_mode high`` in ``reset_core``.

The model relies on timing rules that the generator keeps: an operation
issued at traffic cycle N acts in the core between cycles N and N + 64,
shadow words are loaded within 150 cycles of becoming loadable, no boundary,
drop or model-slot decision depends on an event inside such a window, every
drop decision is at least 16 words from the threshold, and a core reset in
the stimulus comes only with the ring empty and no record being collected.
The expected words stop at such a reset and go on with the records after it.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 16 60 24

   * - run
     - what it checks
     - review finding
   * - ``workload``
     - every channel tracking through a sustained stream, records compared
       with the model, starts at arbitrary chips and across rollovers; prints
       ``FIGURE epoch_cycles`` and fails above 1,400; gives the activity for
       full-load power
     - DR-10
   * - ``two_channel``
     - two of the five channels tracking; activity for the two-channel power
     - DR-10
   * - ``idle``
     - all channels disabled, no record; activity for idle power
     - DR-2
   * - ``ticks``
     - ticks at -1, 0, +1 and +2 samples against the count and inside the
       guard, count-made boundaries before late ticks, ``GUARD_TICKS``
     - DR-1, DR-11
   * - ``backpressure``
     - ``dump_ready`` held low until records are dropped, the hold rule, and
       ``DROP_COUNT``
     -
   * - ``underrun``
     - model memory running dry, ``UNDERRUN`` and the record's underrun flag
     -
   * - ``enable``
     - enables and disables mid-epoch, a re-enable shortly before a boundary
       with no new slot, and ``INTERVAL`` changes; in release 1.4's
       testbench, a channel cleared while its reload waits for the collector,
       and cleared and set again in that window
     - DR-3, DR-14
   * - ``reset_core``
     - core resets in mid-traffic and during requests (kind 6) at several
       phases, with an access in the first cycle after each
     - DR-4, DR-12
   * - ``reset_reg``
     - register resets in mid-traffic and during requests (kinds 4 and 5, D
       from 0 to 8), with an access in the first cycle after each
     - DR-4, DR-12, DR-13
   * - ``regmap``
     - reset values and access types of every register, reserved addresses,
       tile registers and model memory; in release 1.4's testbench, after the
       scan test with the design's assertions on
     -
   * - ``rates``
     - all five channels on large rate words of both signs, whose lower frequency
       halves carry or borrow every few samples, so the carries into the
       upper halves and bit 0 of the code frequency's lower half reach the
       records; ``tests/model/rates_faults.py`` shows with the model that
       each of these faults changes the expected words
     - DR-23, DR-24
   * - ``code_limits``
     - release 1.3 only: start chips 10,230 and 16,383 and secondary indices
       at and past their codes' last chips, each start through its next code
       end on the start sample or in mid-run, records compared with the
       model. Every channel but channel 1 starts four times, the last two
       times on indices whose step reads another chip than a wrap to 0 would.
       Channel 1 runs a fast replica through two code ends, as in ``ticks``.
       Channel 4, the tile that the tile's mutants are drawn in, tracks PRN 1,
       whose four secondary codes begin with a 1 chip.
     - DR-30

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - rule
   * - dump words
     - Every word that leaves the port (``dump_valid`` and ``dump_ready``
       high) equals the next word of ``expect.hex``, data and ``dump_last``.
       The first mismatch is reported with its word index, record number and
       word in the record. A word beyond the expected ones fails, and so do
       expected words missing at the end of the drain.
   * - record framing
     - ``dump_last`` is high on word 25 of each record and on no other word.
   * - hold
     - While ``dump_valid`` is high and ``dump_ready`` low, ``dump_valid``,
       ``dump_data`` and ``dump_last`` hold until the word is taken.
   * - stream in reset
     - ``dump_valid`` is low in every cycle with ``rst_core_n`` low. The ring is
       empty after the reset, so the next word must be the first word of a
       record of an epoch that ended after the reset.
   * - epoch tags
     - Each record's epoch number and length (words 1 to 13) match the
       testbench's own epoch rule, and the epoch has ended.
   * - epoch time
     - In every run, an epoch whose records leave with ``dump_ready`` high
       from its first tag to its last word takes at most 1,400 cycles from
       the closing tag to that word.
   * - acknowledge in reset
     - ``reg_ack`` is low while ``rst_reg_n`` is low, and never rises at a
       ``clk_reg`` edge at which ``rst_core_n`` is low. An acknowledge that
       reached the port before a core reset may stay high until ``reg_req``
       falls.
   * - acknowledge with a request
     - ``reg_ack`` rises only while ``reg_req`` is high.
   * - acknowledge fall
     - ``reg_ack`` is low by the second ``clk_reg`` cycle after the one in
       which ``reg_req`` fell.
   * - acknowledge time-out
     - Every request is acknowledged within 2,000 ``clk_reg`` cycles, counted
       while the core is out of reset. Kinds 4 and 5 cut by a register reset
       are exempt. Any other operation cut by a register reset fails.
   * - kind 5
     - No acknowledge comes for the request before its reset.
   * - kind 6
     - No acknowledge comes before the host's core reset ends, and one comes
       after it.
   * - read data
     - ``reg_rdata`` equals the data word of a kind 2 read in the cycle in
       which ``reg_ack`` is first seen high.
   * - unknown values
     - ``reg_ack`` and the dump port are never X or Z after the setup reset.
       Only the four-state simulator can see this.
   * - reset path
     - Every edge of ``rst_core_n`` or ``rst_reg_n`` after the setup reset's
       assertion comes with ``test_mode`` low.
   * - clock gates
     - A disabled, stopped channel's tile clock and channel clock stand still,
       as "Clock gates of disabled channels" sets out. Checked by the probe.
   * - case files
     - Each file exists and holds exactly the number of entries that
       ``length.hex`` gives, host kinds are 0 to 6 (0 to 7 in release 1.4's
       testbench), the end marker is last,
       and no setup operation follows a traffic operation.
   * - watchdog
     - A run that makes no progress (no stimulus line, host operation or dump
       word) for 200,000 core cycles ends with ``BENCH FAIL``. Override the
       limit with ``+watchdog_cycles=N``.

The checks are procedural code in the monitors, not concurrent assertions, so
they run the same in both simulators whatever their assertion settings.

Clock gates of disabled channels
--------------------------------

The specification stops a disabled channel's clocks (Hollandite-OLT
specification, Clocks, resets and test). A stopped, disabled tile that no
access reaches gets no clock edge from its trunk gate, and a channel that does
not run keeps its channel gate closed. The idle power figure rests on both,
and no port shows either. The probe watches two clocks of each tile: the tile's clock pin behind
the trunk gate, and the output of the channel gate, from which the carrier,
code, correlator group and snapshot gates take their clock.

In the middle of each core cycle ``gate_watch`` decides which of these clocks
must stand still at the edge that closes the cycle. A rising edge of such a
clock fails the run, with the tile and the time.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - clock
     - must stand still while
   * - channel gate output
     - the channel is dormant, ``test_mode`` is low, and 16 core cycles have
       passed since the setup reset or any later core reset ended
   * - tile clock pin
     - as the channel gate output, and no host access to the tile's
       registers (0x800 + 0x100 t to 0x8FF + 0x100 t) is in flight or ended
       less than 16 core cycles ago

A channel is dormant from the setup reset until a write to ``CHAN_ENABLE``
with its bit set begins (``reg_req`` rises). It becomes dormant again at the
second epoch boundary, by the testbench's epoch rule, after the acknowledge of
a write that clears its bit. It stops at the first of these boundaries, and
the collector has read its last snapshot before the second, which comes at
least 1,400 cycles later. A
core reset makes every channel dormant unless a write to ``CHAN_ENABLE`` is in
flight. An operation cut by a register reset stays in flight until the next
acknowledge, because the core may still perform it until then.

Each run prints, for every tile, the cycles in which each clock had to stand
still and the edges seen in them, for example ``gates: tile 3, trunk still for
8078 cycles (0 edges), channel still for 8078 cycles (0 edges)`` in ``idle``.
The ``idle`` run checks every tile through its whole traffic, and
``two_channel`` checks tiles 0, 2 and 3 through its whole traffic.

The probe is kept out of the testbench's own files and bound into ``olt_tb``
from ``tb/gate_probe.sv``. Sign-off runs the testbench on the RTL, on its
mutants and on the netlists, and refuses a testbench that reaches inside the
design. Its mutant and netlist runs also flatten the level under test into
one module with numbered nets, where the gates lose their names, so a probe
could not attach there either. The probe therefore runs in ``make sim`` and
``make sim-verilator``, and in the project's own simulations of the layout
netlists, with ``tests/netlist/gate_probe.sv`` in place of
``tb/gate_probe.sv``. That file names the same clocks as the netlists write
them, for example ``\g_tile[3].u_tile`` and ``\u_gate_channel.u_cell``. A
probe failure fails the run's verdict like any other check, but sign-off's
bench, gate-level and mutation checks never see it.

Fine clock gates of the tile
----------------------------

The tile's fine gates (Hollandite-OLT specification, "Clocks, resets and
test") must never drop a change. Each gated group carries an assertion in the
RTL that states it for the group's next-state logic:

.. list-table::
   :header-rows: 1

   * - assertion
     - module
     - holds that
   * - ``a_high_i_kept``, ``a_high_q_kept``
     - ``correlator``
     - while the upper-half gate is shut, the upper 17 bits would load their
       own value
   * - ``a_model_kept``
     - ``carrier_nco``, ``code_nco``
     - while the model gate is shut, the upper frequency half and the rate
       would load their own values
   * - ``a_chip_kept``
     - ``code_nco``
     - without a chip advance or a start, the chip index would load its own
       value

The assertions run in every testbench run, in both simulators. ``make
formal-gating`` also proves all five by k-induction from any register state
(SymbiYosys, ``tests/formal/gating.sby``), for both kinds of correlator and
both NCOs, in a few seconds, and ``make formal-gating-case`` shows the proof
failing on a copy of the correlator whose upper-half enable has lost its
clear term. Both run in CI. The readers take no sequence operator, so the
proof reads a copy in which ``|->`` is written as a Boolean implication,
which means the same for these single-cycle properties.

The assertions check each enable against the logic that computes the new
value, not the gate cell, its wiring or the register behind it. Because the
hold multiplexers stay, a gate that opens too often loads the value its
registers hold, so no record can show it. The clock-gate probe therefore
also watches all 27 fine gates of every tile (``tb/fine_gate_watch.sv``,
bound in by ``tb/gate_probe.sv``). It computes each gate's need from the
design's data signals, never from the enable net: the low adder's carry, the
term's sign and the clear for an upper half, the load, the lower frequency
carry and the rate's sign for a model gate, and the chip advance and start
tag for the chip gate. With ``test_mode`` and ``scan_en`` low, a gate must
pass an edge of its clock exactly when its need holds, and the run fails on
an unneeded or a missing edge. Each run prints, for every tile, for example
``gates: tile 0, fine gates passed 10828 needed edges, 0 unneeded, 0
missing`` in ``workload``. On copies of the RTL with an upper-half enable, its
clear term, its gate's test enable or a model enable held at 1, or with the
chip enable without its start term, the workload run fails through the probe
in both simulators. The primary code registers, secondary indices and code
history behind the chip gate have no assertion of their own. Each holds its
value in its RTL when neither the chip advances nor the channel starts.

Epoch rule and epoch time
-------------------------

The tracker applies the specification's epoch rule (Hollandite-OLT
specification, Epochs) to the inputs as they stand at the sample port. A tick
marks the first valid sample in a later cycle, the guard is open 1,400 cycles
after the last boundary, a tick inside the guard restarts the count and adds
to its own ``GUARD_TICKS`` count, and the count makes a boundary when the
index would reach ``INTERVAL``. The tracker takes ``INTERVAL`` from the host's
acknowledged writes (raised to 1,400 where lower) and from its reset value
after each core reset. Samples and ticks are ignored while ``rst_core_n`` is
low and in the two cycles after its release, while the reset synchronizer
still holds the core.

Each record's epoch number and length are checked against the tracker's epoch
of that number since the last core reset. The epoch time of a record is the
number of cycles from the tagged sample that closes its epoch standing at the
sample port to the record's last word leaving the dump port. ``FIGURE
epoch_cycles`` in the ``workload`` run is the largest epoch time over all
records of the run, that is over the last record of every epoch that produced
records, and the run fails above 1,400.

Figures
-------

Every run prints these lines before its verdict.

.. list-table::
   :header-rows: 1

   * - figure
     - meaning
   * - ``epoch_cycles``
     - largest epoch time (``workload`` only)
   * - ``records``, ``words``
     - records and words that left the dump port
   * - ``epochs``, ``epochs_with_records``
     - boundaries made by the epoch rule, and epochs that produced records
   * - ``guard_ticks``
     - ticks inside the guard, by the epoch rule
   * - ``ready_low_cycles``
     - traffic cycles with ``dump_ready`` low
   * - ``host_ops``, ``ack_cycles_max``
     - host operations done, and the longest wait for an acknowledge in
       ``clk_reg`` cycles
   * - ``dropped``, ``guard_ticks_read``, ``underrun_mask``
     - the last value read from ``DROP_COUNT``, ``GUARD_TICKS`` and
       ``UNDERRUN``, where the run reads them

Readings of the documents
-------------------------

Where the documents leave room, the testbench takes these readings:

* The epoch time counts from the tag that closes the epoch, because that tag
  starts the collection of its records.
* The hold rule includes ``dump_valid``, as in any valid/ready interface, and
  a core reset may end it.
* A request whose acknowledge would reach the port after the core reset
  asserted has not reached the port before the reset, so ``reg_ack`` may not
  rise then.
* The core leaves reset two cycles after ``rst_core_n`` rises. A sample or tick
  in those cycles is noted in the log, because the model must not depend on
  it.

What is not checked
-------------------

* Signal processing is checked only through the comparison with the model.
  The testbench knows no correlator, NCO or CORDIC result of its own.
* Scan chains. In the RTL ``scan_in`` reaches no flop, so the scan test of
  release 1.4's ``regmap`` run only opens every clock gate while the logic
  runs on random inputs. The chains are flushed in the netlists by the
  project's own scan simulation. In the other runs ``scan_en`` stays low, and
  ``test_mode`` is high only for the setup reset's assertion.
* Test mode followed by functional edges without a reset, beyond the six
  quiet edges of the scan test.
* Clock gates other than the tiles' trunk and channel gates, such as the
  top's unit gates and the tiles' register and read gates.
* Clock-domain crossings, metastability and timing, which sign-off checks.
* The outcome of a write cut by a register reset (kinds 4 and 5) is seen only
  through later reads in the case, and the testbench's epoch rule can't follow
  an ``INTERVAL`` write whose outcome is unknown. It notes such writes in the
  log.
* Snapshot alignment inside the tiles (DR-9), which the design's own
  assertions cover.
* ``NUM_TILES`` other than 5.
* X and Z on outputs in Verilator, which simulates two states.

Each check was seen to fail once on a bad input, against a behavioral
stand-in of the top with injected faults: a flipped, added or removed
expected word, a wrong read value, an address that is never acknowledged, an
acknowledge that falls late, rises in either reset or with no request,
``dump_last`` on the wrong word, data that changes while stalled,
``dump_valid`` high in reset, records with a wrong epoch number or length,
collection slower than 1,400 cycles, unknown outputs, and case files of the
wrong length or order.

The reset path check failed in ``reset_core`` and ``reset_reg`` on a scratch
copy of the testbench that kept ``test_mode`` high through the run, at the
setup release and at every reset after it. The tile clock check failed on
three bad designs: a copy of the RTL with tile 3's trunk-gate need stuck at 1
(in ``idle``, ``two_channel``, ``enable`` and ``regmap``), a copy with the
trunk gates' test enable inverted, and the placed top netlist with tile 3's
trunk gate enable tied high (``idle``). The channel clock check failed on a
copy of the RTL with the channel gate's test enable inverted (``two_channel``
and ``enable``) and on the final tile netlist with that gate's test input
tied high (``two_channel``).

Release 1.4's runs were seen to fail on release 1.3's RTL with release 1.4's
testbench, in Verilator. ``enable`` failed at the read 1,500 cycles after the
first clear (``read 0x0000000b, expected 0x0000000a`` from ``MDL_RPTR``). The
second clear, set again before the load could finish, gives the same pointer
in both releases, so only the first clear and the reload after it tell them
apart. ``regmap`` with ``+scan`` failed with 1,718 assertion failures in the
shift, from twelve register assertions of ``tile_regs`` (``a_kept`` of the
generator states and shadow words, ``a_aq_kept``, ``a_bq_kept`` and nine of
the ``*_kept`` group). A copy of release 1.4's RTL whose register assertions
lacked the guard at the first edge after test mode failed with 169 assertion
failures at that edge. That guard is reached only because the feeder's write
falls in the last shift cycle, which follows from the RTL's timing and the
testbench's fixed random seed.
