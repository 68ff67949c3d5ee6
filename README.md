# Hollandite-OLT

Hollandite-OLT is an open-loop tracker for the Galileo E5 AltBOC signal, for a
low-orbit radio-occultation receiver, hardened on IHP SG13G2 at 140 MHz. Five
tracking tiles (`olt_tile`, one channel each) sit under a top level (`olt_top`)
that feeds them samples and a host-supplied Doppler model, collects their
correlator sums once per epoch, unwraps the carrier phase of both lobes with a
CORDIC, and streams 26-word records to the SoC's DMA.

![Placed top level, five tiles](runs/images/olt_top_place.png)

The design is **not signed off**. It has reached placement at both levels;
clock trees, routing, GDS and the full sign-off run are the next work.

## Targets

Figures name the commit and the run record (`runs/`) that made them. "Placed"
figures have ideal clocks and no extracted parasitics.

| target (requirements) | measured | source |
| --- | --- | --- |
| core clock 140 MHz, slow corner, setup uncertainty 215 ps, 5% OCV | tile placed WNS +0.513 ns; top placed WNS -0.301 ns (reset net), +0.242 ns after a trial global route | 2d00e0f, runs 02b, 03d, 03e |
| register clock 50 MHz, 600 ps uncertainty | constrained; no failing path at placement | run 03 |
| hold at the fast corner, 50 ps | not yet measured (no clock tree) | open |
| port budgets (sample 2.5 ns, tick 3.6 ns, dump 3.2 ns, register 9 ns) | in the constraints; early sign-off checks pass | `signoff --early`, runs 02 and 03 |
| epoch's work within 1,400 cycles | 271 cycles | testbench workload run, 37f92cb |
| L outline 1.4:1, notch 40% x 45% | 3,228.0 x 2,305.8 um, notch 1,291.2 x 1,039.5 um | run 03 |
| tile utilization 58% | 52.3% of the die at placement (final layout not yet built) | run 02b |
| top utilization 52% | 30.0%, a miss | run 03d, `signoff/pending` |
| channels between tiles at most 40 um | 20.16 um | run 03 |
| routing layers: tile Metal1 to Metal4, top Metal1 to Metal5 | set in the flow and held by the CI floorplan check | run 02 |
| static IR drop at most 3% per rail (1.5% per level) | not yet measured | open |
| idle power at most 15% of full load | not yet measured | open |
| two channels at most 45% of full load | not yet measured | open |
| at least 90% of flops behind clock gates | 97.5% (tile 97.7%, top 96.4%) | `scripts/clock_gating.py` on the synthesized netlists |
| about 103,000 placed cells | 107,803 with five tiles (5 x 18,637 + 14,618) | run 03d |

## Using the repository

- `make ci` runs what CI runs: the model's tests and the committed cases
  against a fresh generation, the testbench and mutation check at both levels,
  the tile's flow through placement with its equivalence proof, the early
  sign-off checks of both levels, the floorplan check and the clock-gating
  share. This is the test command.
- `make synth-tile place-tile` and `make synth-top floorplan-top place-top`
  build each level up to placement in `build/`.
- `make sim` and `make sim-verilator` run the testbench in the project's
  simulator and in Verilator.

The sign-off command `signoff` (installed on the build machine) is the
project's sign-off; its configurations are `signoff/olt_tile.toml` and
`signoff/olt_top.toml`, with the specification's limits in
`signoff/*.limits.toml`. Only a run that prints SIGNOFF PASS at both levels
signs the design off. The tools behind each step, and their versions, are
listed in `tools/README.rst`.

## Documents

- `doc/spec.rst`: the specification, with the pipeline, the tile count and the
  bit-exact signal processing.
- `doc/interface.rst`: ports, registers, the record and the reset outcomes.
- `doc/floorplan.rst`: floorplan, grid and the derived sizes.
- `doc/verification.rst`: the model, the testbench and its runs.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/integration.rst`: notes for chip integration.
- `runs/`: the table of runs and a record of each run that decided something.
