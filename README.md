# Hollandite-OLT

Hollandite-OLT is an open-loop tracker for the Galileo E5 AltBOC signal, for a
low-orbit radio-occultation receiver, hardened on IHP SG13G2 at 140 MHz. Five
tracking tiles (`olt_tile`, one channel each) sit under a top level (`olt_top`)
that feeds them samples and a host-supplied Doppler model, collects their
correlator sums once per epoch, unwraps the carrier phase of both lobes with a
CORDIC, and streams 26-word records to the SoC's DMA.

![Routed top level: three tiles along the north edge, two in the east arm, the SRAM column over the notch](runs/images/olt_top_route.png)

**The design is signed off.** `make signoff` from a clean checkout of commit
15e13c7 gives SIGNOFF PASS for the tile and for the top, and every one of the
project's own measurements passes (release run, run 16, in 21 minutes).
`signoff/pending` is empty. The RTL is frozen from commit c382ed4; one change
followed, for the two-channel power (commit 2b7e67d, specification "RTL
freeze").

## Targets

Each figure names the commit and the run record (`runs/`) that made it. The
release run is run 16, commit 15e13c7.

| target (requirements) | measured | source |
| --- | --- | --- |
| core clock 140 MHz at the slow corner with 5% OCV, setup uncertainty 215 ps | setup +0.423 ns (tile), +0.493 ns (top), +0.494 ns flat | run 16 |
| register clock 50 MHz, setup uncertainty 600 ps | setup +7.258 ns at the slow corner, hold +0.125 ns at the fast corner | run 16 |
| hold at the fast corner, 50 ps uncertainty | +0.081 ns (tile), +0.104 ns (top), +0.096 ns flat | run 16 |
| port budgets (sample 2.5 ns, tick 3.6 ns, dump 3.2 ns, register 9 ns) | met, at the mean clock arrival | run 16 |
| epoch's work within 1,400 cycles | 271 cycles | testbench workload run, run 16 |
| outline 1.4:1, notch 40% x 45% | 2,843.04 x 2,033.64 um, notch 1,137.12 x 914.76 um; box 5,782,696 um2 against the goal of 5,790,000 | runs 12 and 16 |
| tile at 58% utilization | 58.4% (658.56 x 941.22 um, 619,850 um2 against the goal of 623,000) | run 16 |
| top with its SRAMs at 52% | 52.2% | run 16 |
| channels between tiles at most 40 um | 4.80 um | run 12 |
| tile on Metal1 to Metal4; top on Metal1 to Metal5, grid on Metal5, TopMetal1, TopMetal2 | met | run 16 |
| static IR drop at most 3% per rail (1.5% per level) | 0.018% (tile), 0.092% (top) | run 16 |
| idle power at most 15% of full load | 4.6% (2.17 of 46.87 mW) | run 16 |
| two channels at most 45% of full load | 43.3% (20.29 mW) | run 16 |
| at least 90% of flops behind clock gates | 97.5% | run 16, `make ci-clock-gating` |
| about 103,000 placed cells | 115,437 (5 x 19,803 + 16,422) | run 16 |

The tile count is 5: six tiles would have placed about 125,000 cells (run 01,
and the specification's "Tile count"). The power figures are standard-cell
power at the typical corner (1.2 V, 25 C), 140 MHz, from the testbench's
idle, two-channel and five-channel workload runs on the final netlists, with
sign-off's parasitics. Idle means every channel disabled, both clocks running
and the register port quiet. The outline and both utilizations are derived
in the floorplan document.

## Using the repository

- `make ci` runs what CI runs, and is the test command: the model's tests and
  the committed cases against a fresh generation, the testbench, coverage and
  mutation check at both levels, both levels' flows through placement with the
  tile's equivalence proof, the early sign-off checks, the floorplan checks and
  the clock-gating share.
- `make signoff` builds both levels to GDS, runs the sign-off command on the
  tile and then on the top, and runs `make measure` (power, reset from X, scan
  shift, flat timing, utilization).
- `make handoff` writes and checks the hand-off views of both levels in
  `build/handoff`: GDS, LEF, Liberty at three corners from sign-off's
  parasitics, netlists, the flat netlist, parasitics, and the constraints of
  each mode. `make view-check` compares the top's timing views with flat
  timing.
- `make exceptions` lists each timing exception with its endpoints, and
  `make antenna-strict-olt_top` runs the kit's antenna deck with only real
  diodes counted.
- `make sim` and `make sim-verilator` run the testbench in the project's
  simulator and in Verilator.

The sign-off command `signoff` (installed on the build machine) is a tool that
the project needs: its configurations are `signoff/olt_tile.toml` and
`signoff/olt_top.toml`, with the specification's limits in
`signoff/*.limits.toml`. Only SIGNOFF PASS at both levels, with the project's
measurements passing, signs the design off. The tools behind each step, and
their versions, are listed in `tools/README.rst`.

## Checked once, and not checked

The top's GDS of the release run passed the kit's extra DRC rules once
(`-D decks=release`, run 16); `make signoff` leaves them out at the top, as
the sign-off command allows above 10,000 cells. The strict antenna deck found
no violation in either level's GDS (run 16). Not run: the density rules, and
a comparison of the typical-corner views. The lock check is not applicable in
a clone without the locked limits beside it. The block has no memory test and
no scan patterns. Remaining mutation survivors are listed with their
dispositions in run 11.

## Documents

- `doc/spec.rst`: the specification, with the pipeline, the tile count and the
  bit-exact signal processing.
- `doc/interface.rst`: ports, registers, the record and the reset outcomes.
- `doc/floorplan.rst`: floorplan, grid and the derived sizes.
- `doc/verification.rst`: the model, the testbench and its runs.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/integration.rst`: the integrator's guide.
- `doc/release_notes.rst`: release 1.0.
- `runs/`: the table of runs and a record of each run that decided something.
