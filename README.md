# Atemoya-PCR

Atemoya-PCR is a RANSAC point-cloud registration engine for the processor of
a 3D bin-picking camera. It stores up to 512 matched point pairs from the
feature matcher, draws random triples, solves each triple that passes an
edge-length check for a rigid pose in closed form, scores the poses in four
scoring lanes with a sequential probability ratio test, and sends the best
pose with its inlier count to the pose-fusion block. It is built in the sky130
PDK (sky130_fd_sc_hd) for an 83.33 MHz core clock, as one top level
(`pcr_top`) with eight SRAM macros and four copies of one hardened scoring
partition (`pcr_lane`).

![Routed top level](runs/images/pcr_top_route.png)

## Status

The mainline holds release 1.3's function: both ECO patches are folded into
the RTL, testbench, model and tests, and the equivalence checker proves the
folded top's netlist equal to release 1.3's twice-patched RTL (`make
equiv-fold`, run fold-1). Work on the 100 MHz speed grade, release 1.4,
continues from here. Release 1.3 and its ECOs are rebuilt and signed off
from their commit by `make release-signoff RELEASE_COMMIT=910b4c3`, in a
folder of their own; releases up to 1.3 were signed off with the testbench
of their commit.

**Release 1.3** is ECO 2, a metal-only change made on the spare cells of
release 1.2's top (ECO 1 on the base layout), with the base lane. It fixes
review finding D11 for stops by bound or hypothesis limit: after such a stop
the termination controller's bound unit no longer takes the steps that it
owes, so the drain no longer waits for them. `ID` reads 0x50435203. ECO 2 is
made by a scripted stage on ECO 1's final database, rebuilt by make from the
unchanged base and ECO 1 files: a spare inverter and a spare NAND2 of the
controller's island are connected, ECO 1's inverter of the owed count is
moved behind them, revision bit 0 moves to the other output of its tie cell,
and only the changed nets are routed again. No cell is added, removed, moved
or resized, and filler cells and metal fill stay. Its sign-off
configuration, `signoff/pcr_top_eco2.toml` (name `pcr_top-eco2`), holds the
final layout to ECO 1's base layers, placement, ports, pins, pin order and
outline with no exception, and gives SIGNOFF PASS together with `pcr_lane`,
the base `pcr_top` and `pcr_top-eco1` in one run from a clean checkout
(record `runs/records/release-6.rst`, excerpts
`runs/reports/*/signoff-release-6.txt`). The hand-off views of `make
handoff` are those of ECO 2's top with the base lane. The spares that it
used are marked in the integration notes, and the picture below shows them
(in a highlight colour of their own, in the island at the right end of the
changed nets, which are green) over the final top.

![Spares used by ECO 2](runs/images/pcr_top_eco2.png)

The releases are given in the following table. No release is tagged in
the repository; each is named by its commit, from which make rebuilds it.
The `.ci/run` of 0212c4d does not install `patch`, which the ECO's copy of
the sources needs, so CI of release 1.2 passes only on a machine that has
it; 668e295 added it. CI (`.ci/run`) of release 1.3's commit 910b4c3
passed on a fresh clone with an empty HOME in 446 s.

| Release | Commit | Sign-off run | Power on the workload |
|---|---|---|---|
| 1.0 | fa56766 | release-2 | 163.6 mW |
| 1.1 | f22c934 | release-4 | 131.0 mW |
| 1.2 | 0212c4d | release-5 | 132.6 mW (ECO 1; base 132.4) |
| 1.3 | 910b4c3 | release-6 | 132.6 mW (ECO 2) |

The ECOs against their start are given in the following table (runs
pcr_top-eco1-1 and pcr_top-eco2-1, sign-off figures at ss_100C_1v60 and
ff_n40C_1v95). ECO 1's stage lists 190 new instances other than filler
cells (84 gates and 7 registers of new logic, the rest repair, hold, clock
and tie cells and one antenna diode). Sign-off's frozen check reads
`cells_added` 189 and `cells_removed` 1 for the same two layouts; the
project does not restate how the sign-off command counts.

| Figure | Base | ECO 1 | ECO 2 |
|---|---|---|---|
| Cells added | | 190 by the stage's list, 189 by sign-off | 0 |
| Cells moved, removed or resized | | 0 moved, 27 dead cells kept in place | 0 |
| Spares used | | none (did not fit) | 2: inv_2 and nand2_2 of `spare_sprt_ctrl_4` |
| Nets rerouted (frozen check) | | 463 | 10 (7 whose pins changed, 3 beside them) |
| Layers changed | | li1 to met4 with their cuts | mcon to met4 with their cuts |
| Layers unchanged | | via4, met5 | li1, via4, met5 |
| Revision bits rewired in metal | 0x01 | 0x02 (bits 0 and 1) | 0x03 (bit 0) |
| Setup, ss / ff | +0.830 / +2.881 ns | +0.672 / +2.881 ns | +0.672 / +2.881 ns |
| Hold, ss / ff | +0.485 / +0.095 ns | +0.485 / +0.095 ns | +0.485 / +0.095 ns |
| Setup through the changed logic, ss (flow timer) | | +3.37 ns | +2.49 ns |
| Flat timing with the lanes, setup ss / hold ff | +0.247 / +0.107 ns | +0.247 / +0.088 ns | +0.247 / +0.088 ns |
| Reload behind a busy bound unit | 29 cycles | 3 cycles | 3 cycles |
| Drain tail, bench pass `owed_steps` | | 6 cycles | 3 cycles |

Closed for this release:

- Review finding D11 for stops by bound or hypothesis limit, with the
  bench's pass `owed_steps` (6 cycles on ECO 1's RTL, which fails, 3 on ECO
  2's) and the controller's flow test, which checks each stop kind.
- The metal-only ECO path on the spares: two spares chosen by query, the
  edit in `flow/eco2/layout.tcl`, antennas cured by metal bridges alone, and
  the equivalence checker's proof of ECO 2's final netlist against the
  twice-patched RTL (`make equiv-eco2`), which fails on a netlist with one
  spare input miswired (`make equiv-eco2-bad`).
- The review of ECO 2's changed specification (findings E1 to E15 in
  `doc/design_review.rst`): E1 changed the RTL from `draw_enable` to
  `load_allow`, so the triple limit keeps release 1.2's counting.
- The release 1.2 review: the cell counts of ECO 1 are given with their
  sources above, the release table says what CI of 1.2 needs, `make
  signoff` checks the free disk space first (`SIGNOFF_MIN_FREE_GB`, 60 GB),
  and release-6 ran from a clean checkout to its end in one go.
- Mutant survivors: top 98 and 105 proved equivalent at their units behind
  the reset synchronizer, ECO 1's 108 caught by `make
  eco-test-bound-computing` (run mutant-proofs-2).

The targets of the specification against the measured results of the
released top (ECO 2) and lane are given in the following table; each
figure names the run that made it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at ss_100C_1v60 | 12.0 ns, slack >= 0 | lane +0.538 ns, top +0.672 ns (ECO 1 +0.672, base +0.830) (sign-off); flat top with lanes +0.247 ns | release-6 |
| Hold, all corners and modes | slack >= 0 | lane +0.094 ns, top +0.095 ns (sign-off); flat top with lanes +0.088 ns | release-6 |
| Lane port budgets at all four instances | 8.0 ns in, 4.0 ns out | inputs 3.39 to 4.08 ns, outputs 1.70 to 1.83 ns | release-6 (flat timing) |
| Port registers from the mean clock arrival | 0.5 ns | 0.375 ns at ss | release-6 |
| Clock-pin slew at tt | 150 ps | top 142.5 ps, lane 92.1 ps | release-6 |
| Power on the workload | goal 145 mW | 132.6 mW (base 132.4; SRAMs at 6 mW each added, estimate) | release-6 |
| Scoring, four hypotheses against 512 matches | <= 544 cycles | 520 cycles | bench run `throughput` |
| Solver rate | <= 40 cycles per hypothesis | 40 cycles | bench run `solver` |
| SRAM read address to lane input register | <= 5 cycles | 4 cycles | `make latency` |
| Lane reject flag to next hypothesis in the lane, no contention | <= 7 cycles | 3 cycles | `make latency` |
| The same, behind a busy bound unit | <= 7 cycles (goal of `pcr_top-eco1`) | 3 cycles (base RTL: 29) | bench run `reload_busy` |
| Drain after a stop with steps owed | <= 3 cycles (goal of `pcr_top-eco2`, the specification's tail with the bound unit free) | 3 cycles (ECO 1's RTL: 6) | bench run `reload_busy`, pass `owed_steps` |
| ECO 1: base cells moved | 0 (goal of `pcr_top-eco1`) | 0, frozen check passes | release-6 |
| ECO 2: cells added, removed, moved, resized | 0 each (goals of `pcr_top-eco2`) | 0 each, frozen check passes with no exception | release-6 |
| Lane size | about 16,000 cells (limit 32,000) | 7,598 cells after synthesis, 9,000 placed without taps, spares included | release-6 |
| Top's own size | about 17,000 cells (synthesis limit 51,000) | 42,726 cells after synthesis of ECO 2's RTL (42,443 without buffers and ties), 61,016 placed without taps, spares included | release-6 |
| Placed cells, whole block | about 81,000 | 97,016 without taps (top 61,016, lanes 4 x 9,000) | release-6 |
| Spare cells | about 1% of placed cells | top 624 in 48 islands, lane 91 in 7 | spares-1 |
| Outline, top | goal 5,951,000 um2 | 5,950,672 um2 | release-6 |
| Outline, lane | goal 176,000 um2 | 171,772 um2, 58% utilization routed | release-6 |
| Static IR drop, top | 2% per rail | 0.408% (base 0.407%) | release-6 |
| Static IR drop, lane | 1% per rail | 0.006% | release-6 |
| Mutants caught, lane | 85% of 30, 70% of 20 | 97% and 80% by the top testbench | release-6 |
| Mutants caught, top | 85% of 30, 70% of 20 | ECO 2 87% and 85%, ECO 1 87% and 80%, base 87% and 85%, by the top testbench | release-6 |
| RTL coverage of the top, lines and branches | 90% | ECO 2 99.2% and 97.9%, ECO 1 98.3% and 96.9% | release-6 |
| Equivalence of the final netlists with the RTL | proof | lane, base top, ECO 1 and ECO 2 proved, no point left | release-6 (`make equiv-lane equiv-top equiv-eco1 equiv-eco2`) |
| Scan shift through every chain | all 7 chains | pass, 3,835, 3,828, 83 and 4 x 1,087 flops (ECO 2, as ECO 1) | release-6 |
| No unknown control output after reset | four-state run | pass on RTL, the placed base netlist and the final netlists of ECO 1 and ECO 2 | release-6 |

What is proven and what is simulated: sign-off's `rtl` check proves most
compare points of each level's synthesized netlist against the RTL and
leaves the rest to 64 random runs of 20,000 cycles; its `equiv` check proves
the final netlist against the synthesized one. The equivalence checker of
the project's flow then proves the lane's, the base top's, ECO 1's and ECO
2's final netlists against their RTL in full, with the SRAMs and lanes
compared at their pins and scan held off. Not proven: scan and test mode,
glitches and the crossings between `clk` and `reg_clk`, and the inside of
the SRAMs.

Known weaknesses and open items, each written in its run record:

- Review finding D11 stays open for a run that ends at the triple limit:
  results are still counted there, so every owed step is taken and the run
  ends after them, as in release 1.2 (up to about 156 cycles). The worst
  drain tail after any stop is 164 cycles, set by a steps computation that
  the stopping result starts, as before ECO 2.
- The drain tail of ECO 2 is shown by one bench pass with 3 cycles of margin
  either way, and a single owed step left after a stop would not show in it
  (the controller's flow test counts every step). No top-bench pass stops by
  the bound or at the triple limit with steps owed: the bench holds 12 runs,
  its maximum.
- ECO 2's spares stand up to 195 um from the pins that they join and its
  inverter 416 um from its driver, beyond the 150 um reach of the ECO
  procedure, recorded as exceptions with their slack. Only an inverter and
  a NAND2 of the island mix have been rewired.
- The proof of ECO 2's netlist with a miswired spare fails without a
  decided difference (no answer, exit 2), since no trace from reset reaches
  the difference within the checker's search.
- Mutants by the top testbench alone: ECO 2 26 of 30 and 17 of 20, ECO 1
  26 of 30 and 16 of 20, base top 26 of 30 and 17 of 20, lane 29 of 30 and
  16 of 20. Top 98 and 105 are proved equivalent at their units and ECO 1's
  108 is caught by `make eco-test-bound-computing` (mutant-proofs-2). Lane
  104 and top 3 and 106 are still undecided at 2,400 s; top 9 is unproved,
  and the checker found it different only under a control reset shorter
  than the specification's 4 cycles.
- After ECO 1 a stop by the bound may come up to 52 results after the result
  that set the final best, and results counted while the bound unit catches
  up can bring a better best than release 1.1 would have found.
- ECO 1 is an all-layer ECO, not metal-only.
- Metal density is below the kit's tiled minimum in every window of every
  layer; fill must be added over the block before tape-out (integration
  notes).
- Timing, power and IR through the SRAMs rest on their typical-only views
  with a 10% derate.
- The scan check shifts only: no capture cycle or ATPG was run.
- The hand-off SDC's output slacks lie up to 0.20 ns below sign-off's at ss,
  for want of reconvergence credit; sign-off's own output slacks may be
  optimistic by that credit for a parent.
- The integration notes' clock, pin and constraint tables were made on ECO
  1's top, which ECO 2 keeps but for ten nets.
- `solver_cycles` is exactly at its limit of 40.

## Documents

| Document | Contents |
|---|---|
| [doc/spec.rst](doc/spec.rst) | Specification: frame operation, scoring, units, clocks, resets, floorplan and budgets |
| [doc/interface.rst](doc/interface.rst) | Ports, data formats, registers and concurrent requests |
| [doc/integration.rst](doc/integration.rst) | Integration notes for the parent chip |
| [doc/design_review.rst](doc/design_review.rst) | Review findings with their fixes and covering tests |
| [runs/runs.rst](runs/runs.rst) | Table of implementation runs, with a record of each |

## Building and testing

The tools that the project needs are the synthesis, place-and-route,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
OpenROAD and KLayout for pictures and the GDS merge, the sky130A PDK under
`$PDK_ROOT`, and the sign-off command `signoff`, which makes every sign-off
check. Only its verdict SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | The test command: the project's regression, the sign-off function checks of both levels, the lane flow through placement with its checks and equivalence, and the early sign-off of both levels |
| `make test` | The project's own regression: unit testbenches against the model, the top testbench at LANE_MULTS 9, 5 and 3, and the latency testbench |
| `make bench-kit-sram` | The top testbench on the PDK's own SRAM models, read from `$PDK_ROOT`, after the SRAM model unit testbench on them |
| `make place-lane place-top` | Synthesis, floorplan and placement of each level |
| `make signoff` | A check of the free disk space, both levels from a clean checkout to GDS, then the sign-off command on the lane and the top and the project's own checks (equivalence of both final netlists with their RTL, regression, four-state reset, floorplan, spare and scan targets, clock arrivals, flat timing, scan shift, matcher paths, hand-off read-back) |
| `make release-signoff RELEASE_COMMIT=910b4c3` | Release 1.3 with ECO 1 and ECO 2 rebuilt and signed off from its commit in `build/release/910b4c3`, with that commit's testbench, limits and flow |
| `make equiv-fold` | The equivalence checker on the top's synthesized netlist against release 1.3's RTL with both ECO patches, from its commit; the lane's RTL compared as text |
| `make mutant-proofs-eco1 test-bound-computing test-bound-computing-mutant` | Proofs of ECO 1's survivors, and the bound unit test that catches mutant 108, once on that mutant, which must fail |
| `make mutant-proofs mutant-proofs-bad` | Proofs of mutant survivors against the unchanged RTL from reset, unit by unit behind the reset synchronizer, and on caught mutants, which must fail |
| `make spare-tables` | Tables of the spare islands of both final layouts in `doc/generated` |
| `make equiv-lane equiv-top equiv-fault-lane` | The equivalence checker on each level's final netlist against the RTL, and once on a lane netlist with one gate changed, which must fail |
| `make activity` | The workload on the RTL with a probe that counts how often each unit, register bank and SRAM port is in use |
| `make power-breakdown` | Sign-off's power by class, SRAM port, unit and register bank (`POWER_SIGNOFF` names the sign-off folder) |
| `make sram-port-check sram-port-check-bad` | The workload with a checker of the SRAM port clocks at every macro, and once on RTL whose gate is always enabled, which must fail |
| `make handoff-check-bad-sdc` | The hand-off read-back on an SDC made optimistic by 0.05 ns, which must fail |
| `make matcher-paths` | Setup, hold and hold-cell delay of the matcher inputs at both corners in both modes |
| `make handoff` | Hand-off views of ECO 2's top and the lane in `build/handoff` (14 s on a built layout): GDS, LEF, Liberty and SPEF for each corner, routed netlists, stand-alone SDC by mode and corner, flat timing reports, RTL file lists |
| `make handoff-check` | Reads every hand-off view back into timing and the layout viewer, and fails on any read that fails (18 s) |
| `make integration-tables` | The figure tables of the integration notes in `doc/generated`, from the layouts and their sign-off reports (1 minute) |

Build results go to `build/`, which can be a link to a scratch disk. `make
signoff SIGNOFF_FLAGS=--release` from a clean checkout of 910b4c3 (run
release-6) rebuilt the lane, the base top, ECO 1 and ECO 2 and passed every
step in one go, in about an hour on 8 layout threads, with 15 GB in the build
folder at the end. It stops at its start unless 60 GB are free under the
build folder and the temporary folder (`SIGNOFF_MIN_FREE_GB`).
`SIGNOFF_FLAGS=--record` renews the recorded figures in `runs/signoff.csv`
after a change that moves them; run the lane before the tops, whose levels
and power checks read the lane's report. Releases 1.0, 1.1 and 1.2 stay
buildable from their commits fa56766, f22c934 and 0212c4d.
