# Hollandite-OLT

Hollandite-OLT is an open-loop tracker for the Galileo E5 AltBOC signal, for a
low-orbit radio-occultation receiver, hardened on IHP SG13G2 at 140 MHz. Five
tracking tiles (`olt_tile`, one channel each) sit under a top level (`olt_top`)
that feeds them samples and a host-supplied Doppler model, collects their
correlator sums once per epoch, unwraps the carrier phase of both lobes with a
CORDIC, and streams 26-word records to the SoC's DMA.

![Routed top level, five tiles](runs/images/olt_top_route.png)

Both levels reach GDS, and the sign-off command gives **SIGNOFF PASS** for the
tile and for the top (commit 22ceecc, run 09). The design is **not signed
off**, because two of the project's own measurements miss: the tile's
utilization (54.2% against 58%) and the top's (30.7% against 52%). Both stand
in `signoff/pending` with their causes. The RTL is frozen from commit
c382ed4 on: later changes go through an ECO.

## Targets

Figures name the commit and the run record (`runs/`) that made them.

| target (requirements) | measured | source |
| --- | --- | --- |
| core clock 140 MHz at the slow corner with OCV, setup uncertainty 215 ps | setup +0.701 ns (tile), +1.106 ns (top), +0.758 ns flat | 22ceecc, runs 09 and 10 |
| register clock 50 MHz, 600 ps uncertainty | met within the top's run | run 09 |
| hold at the fast corner, 50 ps uncertainty | +0.085 ns (tile), +0.016 ns (top and flat) | runs 09 and 10 |
| port budgets (sample 2.5 ns, tick 3.6 ns, dump 3.2 ns, register 9 ns) | met, at the mean clock arrival | run 09 |
| epoch's work within 1,400 cycles | 271 cycles | testbench workload run, run 09 |
| L outline 1.4:1, notch 40% x 45% | 3,228.0 x 2,305.8 um, notch 1,291.2 x 1,039.5 um | run 03 |
| tile utilization 58% | 54.2%, a miss | run 10, `signoff/pending` |
| top utilization 52% | 30.7%, a miss | run 10, `signoff/pending` |
| channels between tiles at most 40 um | 20.16 um | run 03 |
| routing layers: tile Metal1 to Metal4, top Metal1 to Metal5 with its grid up to TopMetal2 | met | run 09 |
| static IR drop at most 3% per rail (1.5% per level) | 0.017% (tile), 0.084% (top) | run 09 |
| idle power at most 15% of full load | 4.0% (1.89 of 46.57 mW) | run 10 |
| two channels at most 45% of full load | 44.8% (20.89 mW) | run 10 |
| at least 90% of flops behind clock gates | 97.5% (tile 97.7%, top 96.4%), with every tile tree also behind a trunk gate | `make ci-clock-gating` |
| about 103,000 placed cells | 113,849 (5 x 19,620 + 15,749) | run 09 |

The tile count is 5: six tiles would have placed about 125,000 cells (run 01,
and the specification's "Tile count"). The power figures are at the typical
corner from the testbench's idle, two-channel and workload runs on the final
netlists, with the parasitics that sign-off extracted.

## Using the repository

- `make ci` runs what CI runs, and is the test command: the model's tests and
  the committed cases against a fresh generation, the testbench, coverage and
  mutation check at both levels, both levels' flows through placement with the
  tile's equivalence proof, the early sign-off checks, the floorplan checks and
  the clock-gating share.
- `make signoff` builds both levels to GDS, runs the sign-off command on the
  tile and then on the top, and runs `make measure` (power, reset from X, scan
  shift, flat timing, utilization).
- `make handoff` collects GDS, LEF, Liberty at three corners, netlists, the
  flat netlist, parasitics and constraints of both levels in `build/handoff`.
- `make sim` and `make sim-verilator` run the testbench in the project's
  simulator and in Verilator.

The sign-off command `signoff` (installed on the build machine) is the
project's sign-off; its configurations are `signoff/olt_tile.toml` and
`signoff/olt_top.toml`, with the specification's limits in
`signoff/*.limits.toml`. Only SIGNOFF PASS at both levels, with the own
measurements passing, signs the design off. The tools behind each step, and
their versions, are listed in `tools/README.rst`.

## Not yet checked

The top's run leaves out the kit's extra DRC rules (as the command allows above
10,000 cells), and neither level has been checked against the density rules or
the stricter antenna deck. The top's hold margin at the fast corner is 16 ps,
and the two-channel power is 0.2 points under its limit.

## Documents

- `doc/spec.rst`: the specification, with the pipeline, the tile count and the
  bit-exact signal processing.
- `doc/interface.rst`: ports, registers, the record and the reset outcomes.
- `doc/floorplan.rst`: floorplan, grid and the derived sizes.
- `doc/verification.rst`: the model, the testbench and its runs.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/integration.rst`: notes for chip integration.
- `runs/`: the table of runs and a record of each run that decided something.
