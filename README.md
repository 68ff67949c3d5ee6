# Hollandite-OLT

Hollandite-OLT is an open-loop tracker for the Galileo E5 AltBOC signal, for a
low-orbit radio-occultation receiver, hardened on IHP SG13G2 at 140 MHz. Five
tracking tiles (`olt_tile`, one channel each) sit under a top level (`olt_top`)
that feeds them samples and a host-supplied Doppler model, collects their
correlator sums once per epoch, unwraps the carrier phase of both lobes with a
CORDIC, and streams 26-word records to the SoC's DMA.

![Routed top level: three tiles along the north edge, two in the east arm, the SRAM column over the notch](runs/images/olt_top_route.png)

**Release 1.3 is signed off at the specification's targets at all four
levels, and still misses release 1.2's area aim.** Release 1.3 is release
1.2's routed layout with a small change of function made as an ECO: a chip
index above 10,229 and a secondary index past its code's last chip now wrap
to 0, and the identification word carries a revision field
(`doc/release_notes.rst`). `make signoff` from a clean checkout of commit
6110737 gives SIGNOFF PASS for release 1.2's tile and top and for the ECO
levels `olt_tile_eco1` and `olt_top_eco1`, lock check included, and every
measurement of a requirement passes at both releases (release run, run 27).
Run 28 repeated it from commit c9f0872 with the same figures, and run 30
from commit 98f2a5e, which checks for every program that the build needs
before its first stage (run 29), with every recorded figure equal. The project's
area measurement fails, as listed in `signoff/pending`: the ECO tile has
348,994 um2 of placed cells against release 1.2's aim of 325,000 um2.
Release 1.2 is what `make` builds from the RTL (commit a754b0c, run 25);
release 1.1 stays buildable from commit 6b5a9a8 (run 19) and release 1.0
from commit 15e13c7 (run 16). The RTL is frozen from commit c382ed4; three
changes followed, each with its reason (specification, "RTL freeze"), and
release 1.3's change is a patch in `eco/`.

## Targets

Each figure names the run record (`runs/`) that made it. Run 27 is the
release run of 1.3, commit 6110737, and release 1.2's figures of the same
run, equal to run 25's, stand in parentheses where they differ.

| target (requirements) | measured, release 1.3 (release 1.2) | source |
| --- | --- | --- |
| core clock 140 MHz at the slow corner with 5% OCV, setup uncertainty 215 ps | setup +0.406 ns (+0.455) tile, +0.225 ns (+0.203) top, +0.205 ns (+0.206) flat | run 27 |
| register clock 50 MHz, setup uncertainty 600 ps | setup +6.690 ns (+6.713) at the slow corner, hold +0.146 ns at the fast corner, flat | run 27 |
| hold at the fast corner, 50 ps uncertainty | +0.091 ns (+0.094) tile, +0.122 ns top, +0.098 ns (+0.094) flat, both modes | run 27 |
| port budgets (sample 2.5 ns, tick 3.6 ns, dump 3.2 ns, register 9 ns) | met, at the mean clock arrival | run 27 |
| epoch's work within 1,400 cycles | 271 cycles | testbench workload run, run 27 |
| outline 1.4:1, notch 40% x 45% | 2,810.40 x 2,010.96 um, notch 1,124.16 x 903.42 um (final DEF, kept by the ECO); box 5,651,602 um2 against the goal of 5,790,000 | runs 25 and 27 |
| tile at 58% utilization | 58.3% (58.0%) in 646.08 x 926.10 um, 598,335 um2 against the goal of 623,000 | run 27 |
| top with its SRAMs at 52% | 52.0% | run 27 |
| channels between tiles at most 40 um | 4.80 um | runs 25 and 27 |
| tile on Metal1 to Metal4; top on Metal1 to Metal5, grid on Metal5, TopMetal1, TopMetal2 | met | run 27 |
| static IR drop at most 3% per rail (1.5% per level) | 0.024% tile, 0.119% (0.118%) top | run 27 |
| full-load standard-cell power (at most release 1.1's 38.67 mW) | 38.37 mW (38.07), against 38.67 mW in 1.1 and 46.87 mW in 1.0 | runs 27, 19 and 16 |
| idle power at most 15% of full load | 6.0% | run 27 |
| two channels at most 45% of full load | 44.3% (44.1%) | run 27 |
| at least 90% of flops behind clock gates | 97.4% (tile 97.6%, top 96.3%); the ECO adds no flop | run 25, `make ci-clock-gating` |
| about 103,000 placed cells | 109,642 (5 x 18,698 + 16,152); release 1.2 108,480 | run 27 |
| mutants and coverage no lower than release 1.2 | equal: mutants tile 90.0/75%, top 90.0/95%; coverage tile 100/100%, top 99.3/99.0% | run 27 |

The ECO's own goals, set from the patch's size in its sign-off
configurations (run 26):

| ECO figure | tile (goal) | top (goal) |
| --- | --- | --- |
| cells added | 1,146 (1,250) | 66 (100) |
| cells removed | 924 (963) | 14 (18) |
| cells moved | 0 (0) | 0 (0) |
| nets rerouted | 3,302 (4,000) | 246 (400) |

The tile's area, against release 1.1 and the specification's plan:

| figure | plan | release 1.1 (run 19) | release 1.2 (run 25) | release 1.3 (run 27) |
| --- | --- | --- | --- | --- |
| tile's placed standard cells | about 15,000 | 19,814 cells, 361,342 um2 | 18,476 cells, 347,028 um2 | 18,698 cells, 348,994 um2 (aim: at most 325,000 um2, missed) |
| top's own placed cells | about 13,000 | 16,634 | 16,100 | 16,152 |
| the block's placed cells | about 103,000 | 115,704 | 108,480 | 109,642 |

The tile count is 5: six tiles would have placed about 125,000 cells (run 01,
and the specification's "Tile count"). The power figures are standard-cell
power at the typical corner (1.2 V, 25 C), 140 MHz, from the testbench's
idle, two-channel and five-channel workload runs on the final netlists, with
sign-off's parasitics, over the steady window from the workload's second to
its fourth epoch boundary. Idle means every channel disabled, both clocks
running and the register port quiet. Release 1.3 draws 32.0 mA at full load
and 1.9 mA in idle at the typical corner, and 35.5 mA and 2.1 mA at the fast
corner, the highest. Sign-off's own timer puts the flops' internal power
higher than the kit's Liberty does (run record "Scan flop internal power
from the Liberty"), and the integration guide sizes the supply on that
higher figure. The outline and both utilizations are derived in the
floorplan document.

## Using the repository

- `make ci` runs what CI runs, and is the test command: the model's tests,
  the committed cases against a fresh generation and the rates case's fault
  check, the testbench, coverage and mutation check at all four levels (the
  ECO levels on the patched sources of `make eco1-source`), the fine clock
  gates' proofs, the register unit's proof against release 1.1's and the
  control bus watcher's failing case, both levels' flows through placement
  with the tile's equivalence proof, the early sign-off checks, the floorplan
  checks and the clock-gating share. From a clean checkout of commit
  f218acd, with an empty home folder, it took 1,158 s (1,092 s at commit
  98f2a5e beside a sign-off run, 897 s at commit 6345961).
- `make signoff` builds release 1.2's levels to GDS, runs the sign-off command
  on the tile and then on the top, and runs `make measure` (power, reset from
  X, scan shift, flat timing, utilization, the tile's placed area). It then
  applies the ECO to those routed layouts (`make eco1-layouts`), checks the
  frozen items and the supply feed points, signs off `olt_tile_eco1` and
  `olt_top_eco1` and measures them. It exits with an error while the area
  measurement fails, as it does at both releases. `make signoff-eco1` signs
  off and measures the ECO levels alone, on release 1.2's routed layouts.
- `make handoff` and `make handoff-eco1` write and check the hand-off views
  of release 1.2 and of release 1.3 in `build/handoff` and
  `build/handoff_eco1`: GDS, LEF, Liberty at three corners from sign-off's
  parasitics, netlists, the flat netlist, parasitics, and the constraints of
  each mode. `make view-check` and `make view-check-eco1` compare the top's
  timing views with flat timing at the slow, typical and fast corners.
- `make formal-gating` proves that the tile's fine clock gates drop no
  change, and `make formal-regs` that the tile's register unit behaves as
  release 1.1's after reset; `make formal-gating-case` and `make
  formal-regs-case` show each proof failing a broken gate. All run in CI.
- `make flop-power`, after `make signoff`, computes the scan flops' internal
  power by hand from the kit's Liberty and compares it with sign-off's and
  `make power`'s figures.
- `make exceptions` lists each timing exception with its endpoints, and
  `make antenna-strict-olt_top` and `make antenna-strict-eco1` run the kit's
  antenna deck with only real diodes counted.
- `make eco1-images` draws the ECO levels' pictures with the new cells
  marked.
- `make sim` and `make sim-verilator` run the testbench in the project's
  simulator and in Verilator.

The sign-off command `signoff` (installed on the build machine) is a tool that
the project needs: its configurations are `signoff/olt_tile.toml`,
`signoff/olt_top.toml`, `signoff/olt_tile_eco1.toml` and
`signoff/olt_top_eco1.toml`, with the specification's limits in
`signoff/*.limits.toml`. Only SIGNOFF PASS at every level, with the project's
measurements passing, signs the design off. The tools behind each step, and
their versions, are listed in `tools/README.rst`.

Beyond the synthesis, layout, simulation and equivalence tools and the
sign-off command, `make signoff` needs Python 3.11 or later, KLayout, the Z3
SMT solver (`z3`, for the ECO patch's proofs), GNU patch, rsync and the usual
POSIX utilities, and the sign-off command itself calls Verilator, Yosys,
OpenROAD, KLayout, Magic and Netgen. `make ci` needs SymbiYosys with
yosys-smtbmc and Yices instead of KLayout, Magic, Netgen and the solver.
`make ci`, `make signoff`, `make signoff-eco1`, `make handoff` and `make
handoff-eco1` look up their programs first and stop before the first stage,
naming each one that is missing (commit 98f2a5e, run 29). `make
tool-versions` prints the version of every program, and `tools/README.rst`
lists them with the steps that use them.

## Checked once, and not checked

The ECO top's GDS passed the kit's extra DRC rules once (`-D decks=release`,
run 28), as release 1.2's did in run 25; `make signoff` leaves them out at
the top, as the sign-off command allows above 10,000 cells, and runs them at
the tile. The strict antenna deck found no violation in either level's GDS
at either release (runs 25 and 28). The typical-corner views are compared with flat timing by `make
view-check`, as the other two corners are. Not run: the density rules. The
block has no memory test and no scan patterns.

Open (`signoff/pending`): the ECO tile's placed area misses release 1.2's
aim of 325,000 um2 at 348,994 um2 (347,028 um2 in release 1.2, run record
"Tile area recovery"). The tile's control mutation score is 75% against
release 1.1's 80%, at both releases: of its five survivors, two hold a fine
clock gate open, which the project's gate probe fails, and three cannot
change what the block does (run 25). Sign-off's power (version 1.6d, tried again in run 28) still charges each
scan flop pin's default Liberty table on top of the one that applies, which
puts the ECO tile at 8.34 mW where the Liberty and `make power` give 6.95 mW
for the tile that draws the most. The two-channel share is 0.7
points under its limit, and full load 0.8% under release 1.1's. The bench's
runs leave parts of release 1.3's change unseen (verification document,
"Reference model and cases"). Earlier survivors are listed with their
dispositions in run 11.

## Documents

- `doc/spec.rst`: the specification, with the pipeline, the tile count and the
  bit-exact signal processing.
- `doc/interface.rst`: ports, registers, the record and the reset outcomes.
- `doc/floorplan.rst`: floorplan, grid and the derived sizes.
- `doc/verification.rst`: the model, the testbench and its runs.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/integration.rst`: the integrator's guide.
- `doc/release_notes.rst`: releases 1.3, 1.2, 1.1 and 1.0, with their open items.
- `runs/`: the table of runs and a record of each run that decided something.
