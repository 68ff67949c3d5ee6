# Hollandite-OLT

Hollandite-OLT is an open-loop tracker for the Galileo E5 AltBOC signal, for a
low-orbit radio-occultation receiver, hardened on IHP SG13G2 at 140 MHz. Five
tracking tiles (`olt_tile`, one channel each) sit under a top level (`olt_top`)
that feeds them samples and a host-supplied Doppler model, collects their
correlator sums once per epoch, unwraps the carrier phase of both lobes with a
CORDIC, and streams 26-word records to the SoC's DMA.

![Routed top level: three tiles along the north edge, two in the east arm, the SRAM column over the notch](runs/images/olt_top_route.png)

**Release 1.4 is signed off at the specification's targets at all six
levels, and still misses release 1.2's area aim.** Release 1.4 repairs three
faults of release 1.3 by a second ECO on release 1.3's routed top: a
channel's enable clear no longer uses up the slot that the model feeder is
loading, the model memories' input registers have no reset that a core reset
could turn into a corrupted word, and the design's assertions are off in scan
mode (`doc/release_notes.rst`). The tile is release 1.3's. `make signoff`
from a clean checkout of commit d818c10 gives SIGNOFF PASS for release
1.2's tile and top, for the first ECO's levels `olt_tile_eco1` and
`olt_top_eco1` (release 1.3) and for the second ECO's levels `olt_tile_eco2`
and `olt_top_eco2` (release 1.4), lock check included, and every measurement
of a requirement passes at all three releases (release run, run 32). The
project's area measurement fails, as listed in `signoff/pending`: the tile
has 348,994 um2 of placed cells against release 1.2's aim of 325,000 um2.
Release 1.2 is what `make` builds from the RTL (commit a754b0c, run 25), and
the ECOs start from its routed layouts; release 1.1 stays buildable from
commit 6b5a9a8 (run 19) and release 1.0 from commit 15e13c7 (run 16). The
RTL is frozen from commit c382ed4; three changes followed, each with its
reason (specification, "RTL freeze"), and releases 1.3's and 1.4's changes
are patches in `eco/`.

## Targets

Each figure names the run record (`runs/`) that made it. Run 32 is the
release run of 1.4, commit d818c10, and release 1.3's figures of the same
run, equal to run 27's, stand in parentheses where they differ. Release 1.4's
tile is release 1.3's.

| target (requirements) | measured, release 1.4 (release 1.3) | source |
| --- | --- | --- |
| core clock 140 MHz at the slow corner with 5% OCV, setup uncertainty 215 ps | setup +0.406 ns tile, +0.224 ns (+0.225) top, +0.205 ns flat | run 32 |
| register clock 50 MHz, setup uncertainty 600 ps | setup +6.682 ns (+6.690) at the slow corner, hold +0.146 ns at the fast corner, flat | run 32 |
| hold at the fast corner, 50 ps uncertainty | +0.091 ns tile, +0.122 ns top, +0.098 ns flat, both modes | run 32 |
| port budgets (sample 2.5 ns, tick 3.6 ns, dump 3.2 ns, register 9 ns) | met, at the mean clock arrival | run 32 |
| epoch's work within 1,400 cycles | 271 cycles | testbench workload run, run 32 |
| outline 1.4:1, notch 40% x 45% | 2,810.40 x 2,010.96 um, notch 1,124.16 x 903.42 um (final DEF, kept by both ECOs); box 5,651,602 um2 against the goal of 5,790,000 | runs 25 and 32 |
| tile at 58% utilization | 58.3% in 646.08 x 926.10 um, 598,335 um2 against the goal of 623,000 | run 32 |
| top with its SRAMs at 52% | 52.1% (52.0%) | run 32 |
| channels between tiles at most 40 um | 4.80 um | runs 25 and 32 |
| tile on Metal1 to Metal4; top on Metal1 to Metal5, grid on Metal5, TopMetal1, TopMetal2 | met | run 32 |
| static IR drop at most 3% per rail (1.5% per level) | 0.024% tile, 0.119% top | run 32 |
| full-load standard-cell power (at most release 1.1's 38.67 mW) | 38.37 mW, against 38.67 mW in 1.1 and 46.87 mW in 1.0 | runs 32, 19 and 16 |
| idle power at most 15% of full load | 6.0% | run 32 |
| two channels at most 45% of full load | 44.3% | run 32 |
| at least 90% of flops behind clock gates | 97.4% (tile 97.6%, top 96.3%); the ECOs add no flop | run 25, `make ci-clock-gating` |
| about 103,000 placed cells | 109,771 (5 x 18,698 + 16,281); release 1.3 109,642 | run 32 |
| mutants and coverage no lower than release 1.2 | tile equal (90.0/75%); top 90.0/85% against 90.0/95%, missed (`signoff/pending`) | run 32 |

The ECOs' own goals, set from each patch's size in its sign-off
configurations (runs 26 and 31). The second ECO leaves the tile as the first
left it.

| ECO figure | tile, first ECO (goal) | top, first ECO (goal) | top, second ECO (goal) |
| --- | --- | --- | --- |
| cells added | 1,146 (1,250) | 66 (100) | 194 (250) |
| cells removed | 924 (963) | 14 (18) | 65 (143) |
| cells moved | 0 (0) | 0 (0) | 0 (0) |
| nets rerouted | 3,302 (4,000) | 246 (400) | 471 (800) |

The tile's area, against release 1.1 and the specification's plan:

| figure | plan | release 1.1 (run 19) | release 1.2 (run 25) | release 1.3 (run 27) | release 1.4 (run 32) |
| --- | --- | --- | --- | --- | --- |
| tile's placed standard cells | about 15,000 | 19,814 cells, 361,342 um2 | 18,476 cells, 347,028 um2 | 18,698 cells, 348,994 um2 | as release 1.3 (aim: at most 325,000 um2, missed) |
| top's own placed cells | about 13,000 | 16,634 | 16,100 | 16,152 | 16,281 |
| the block's placed cells | about 103,000 | 115,704 | 108,480 | 109,642 | 109,771 |

The tile count is 5: six tiles would have placed about 125,000 cells (run 01,
and the specification's "Tile count"). The power figures are standard-cell
power at the typical corner (1.2 V, 25 C), 140 MHz, from the testbench's
idle, two-channel and five-channel workload runs on the final netlists, with
sign-off's parasitics, over the steady window from the workload's second to
its fourth epoch boundary. Idle means every channel disabled, both clocks
running and the register port quiet. Release 1.4 draws 32.0 mA at full load
and 1.9 mA in idle at the typical corner, and 35.5 mA and 2.1 mA at the fast
corner, the highest. Sign-off's own timer puts the flops' internal power
higher than the kit's Liberty does (run record "Scan flop internal power
from the Liberty"), and the integration guide sizes the supply on that
higher figure. The outline and both utilizations are derived in the
floorplan document.

## Using the repository

- `make ci` runs what CI runs, and is the test command: the model's tests,
  the committed cases against a fresh generation and the rates case's fault
  check, the testbench, coverage and mutation check at release 1.2's levels
  and at the second ECO's (on the patched sources of `make eco2-source`,
  which hold the first ECO's patch too), the fine clock gates' proofs, the
  register unit's proof against release 1.1's and the control bus watcher's
  failing case, both levels' flows through placement with the tile's
  equivalence proof, the early sign-off checks, the floorplan checks, the
  clock-gating share, and the check of the model memories' input registers
  on the patched top and on release 1.3's, which must fail. The first ECO's
  levels are judged by `make signoff` alone. From a clean checkout of commit
  9a349f8, with an empty home folder, it took 2,119 s on an idle machine,
  over the 20-minute aim: the mutation checks of the second ECO's levels take
  most of it (2,265 s at commit d818c10 beside the release run, 1,158 s at
  commit f218acd with the first ECO's levels in place of the second's).
- `make signoff` builds release 1.2's levels to GDS, runs the sign-off command
  on the tile and then on the top, and runs `make measure` (power, reset from
  X, scan shift, flat timing, utilization, the tile's placed area). It then
  applies the ECO to those routed layouts (`make eco1-layouts`), checks the
  frozen items and the supply feed points, signs off `olt_tile_eco1` and
  `olt_top_eco1` and measures them, and does the same for the second ECO on
  those layouts (`make eco2-layouts`, `olt_tile_eco2` and `olt_top_eco2`),
  after the check of the model memories' input registers. It exits with an
  error while the area measurement fails, as it does at every release. `make
  signoff-eco1` and `make signoff-eco2` sign off and measure one ECO's levels
  alone.
- `make handoff-eco2` writes and checks the hand-off views of release 1.4 in
  `build/handoff_eco2`: GDS, LEF, Liberty at three corners from sign-off's
  parasitics, netlists, the flat netlist, parasitics, and the constraints of
  each mode. `make handoff` and `make handoff-eco1` do the same for releases
  1.2 and 1.3. `make view-check-eco2` (and `view-check`, `view-check-eco1`)
  compares the top's timing views with flat timing at the slow, typical and
  fast corners.
- `make formal-gating` proves that the tile's fine clock gates drop no
  change, and `make formal-regs` that the tile's register unit behaves as
  release 1.1's after reset; `make formal-gating-case` and `make
  formal-regs-case` show each proof failing a broken gate. All run in CI.
- `make flop-power`, after `make signoff`, computes the scan flops' internal
  power by hand from the kit's Liberty and compares it with sign-off's and
  `make power`'s figures.
- `make exceptions` lists each timing exception with its endpoints, and
  `make antenna-strict-olt_top`, `make antenna-strict-eco1` and `make
  antenna-strict-eco2` run the kit's antenna deck with only real diodes
  counted.
- `make eco1-images` and `make eco2-images` draw the ECO levels' pictures
  with the new cells marked.
- `make sim` and `make sim-verilator` run the testbench in the project's
  simulator and in Verilator.

The sign-off command `signoff` (installed on the build machine) is a tool that
the project needs: its configurations are `signoff/olt_tile.toml`,
`signoff/olt_top.toml`, `signoff/olt_tile_eco1.toml`,
`signoff/olt_top_eco1.toml`, `signoff/olt_tile_eco2.toml` and
`signoff/olt_top_eco2.toml`, with the specification's limits in
`signoff/*.limits.toml`. Only SIGNOFF PASS at every level, with the project's
measurements passing, signs the design off. The tools behind each step, and
their versions, are listed in `tools/README.rst`.

Beyond the synthesis, layout, simulation and equivalence tools and the
sign-off command, `make signoff` needs Python 3.11 or later, KLayout, the Z3
SMT solver (`z3`, for the ECO patch's proofs), GNU patch, rsync and the usual
POSIX utilities, and the sign-off command itself calls Verilator, Yosys,
OpenROAD, KLayout, Magic and Netgen. `make ci` needs SymbiYosys with
yosys-smtbmc and Yices instead of KLayout, Magic, Netgen and the solver.
`make ci`, `make signoff`, `make signoff-eco1`, `make signoff-eco2`, `make
handoff`, `make handoff-eco1` and `make handoff-eco2` look up their programs first and stop before the first stage,
naming each one that is missing (commit 98f2a5e, run 29). `make
tool-versions` prints the version of every program, and `tools/README.rst`
lists them with the steps that use them.

## Checked once, and not checked

Release 1.3's top GDS passed the kit's extra DRC rules once (`-D
decks=release`, run 28), as release 1.2's did in run 25. `make signoff`
leaves them out at the top, as the sign-off command allows above 10,000
cells, and runs them at the tile. The strict antenna deck found no violation
in either level's GDS at releases 1.2 and 1.3 (runs 25 and 28). Neither was
run on release 1.4's top, and release 1.4's tile is release 1.3's. The
typical-corner views are compared with flat timing by `make view-check`, as
the other two corners are. Not run: the density rules. The block has no
memory test and no scan patterns.

Open (`signoff/pending`): the tile's placed area misses release 1.2's aim of
325,000 um2 at 348,994 um2 (347,028 um2 in release 1.2, run record "Tile
area recovery"). The tile's control mutation score is 75% against release
1.1's 80%, at every release since 1.2: of its five survivors, two hold a fine
clock gate open, which the project's gate probe fails, and three cannot
change what the block does (run 25). At release 1.4's top, the patched
feeder's text draws another set of mutants, and three of the 20 control
mutants survive (85% against release 1.2's 95%), with three of the 30 others:
two hold the tiles' trunk gates open, which the gate probe fails, and two,
a feeder that repeats a host's model memory access and a CORDIC angle
register enabled outside its run, were not analysed; none has a new test yet
(run 32). Sign-off's power (version 1.6d, tried again in run 32) still
charges each scan flop pin's default Liberty table on top of the one that
applies, which puts the tile at 8.34 mW where the Liberty and `make power`
give 6.95 mW for the tile that draws the most. The two-channel share is 0.7
points under its limit, and full load 0.8% under release 1.1's. The bench's
runs leave parts of release 1.3's change unseen, and the scan test reaches
the assertions' guard after test mode only through the RTL's timing at the
end of its fixed shift (verification document). The identification word
does not tell release 1.4 from release 1.3. Earlier survivors are listed
with their dispositions in run 11.

## Documents

- `doc/spec.rst`: the specification, with the pipeline, the tile count and the
  bit-exact signal processing.
- `doc/interface.rst`: ports, registers, the record and the reset outcomes.
- `doc/floorplan.rst`: floorplan, grid and the derived sizes.
- `doc/verification.rst`: the model, the testbench and its runs.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/integration.rst`: the integrator's guide.
- `doc/release_notes.rst`: releases 1.4, 1.3, 1.2, 1.1 and 1.0, with their open items.
- `runs/`: the table of runs and a record of each run that decided something.
