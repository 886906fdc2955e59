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

**Release 1.2** is ECO 1 on a new base layout. The base carries spare-cell
islands at both levels and a metal-programmable revision field (bits 7:0 of
`ID` from eight tie cells), and is signed off on its own: `pcr_lane` and
`pcr_top` give SIGNOFF PASS (runs spares-1 and release-5). ECO 1 is
made on the base's final top database by a scripted stage, rebuilt by make
from the unchanged base files, and fixes review finding C5: a lane's reject
that came while the termination controller's bound unit worked on another
lane's new best waited up to about 140 cycles (29 in the bench run
`reload_busy` on the base RTL), and now reloads in 3. `ID` reads 0x50435202.
Its own sign-off configuration, `signoff/pcr_top_eco1.toml` (name
`pcr_top-eco1`), holds the final layout to the base's cells, places, ports,
pins and outline, and gives SIGNOFF PASS in the same run
(`runs/reports/*/signoff-release-5.txt`, record `runs/records/release-5.rst`).
The hand-off views of `make
handoff` are those of the ECO'd top with the base lane.

The change did not fit the spare cells: its 84 gates and 7 scan registers,
of some 30 cell types, faced 163 spare cells of 9 types within 150 um, and
spare registers have no scan pins. ECO 1 is therefore an all-layer
functional ECO that moves no base cell: its cells stand in free sites, the
27 base cells that it no longer needs stay where they stood as dead cells,
and only the revision bits are changed in metal alone (run
pcr_top-eco1-1).

The releases are given in the following table. No release is tagged in
the repository; each is named by its commit, from which make rebuilds it.

| Release | Commit | Sign-off run | Power on the workload |
|---|---|---|---|
| 1.0 | fa56766 | release-2 | 163.6 mW |
| 1.1 | f22c934 | release-4 | 131.0 mW |
| 1.2 | 0212c4d | release-5 | 132.6 mW (ECO 1; base 132.4) |

ECO 1 against its base is given in the following table (run
pcr_top-eco1-1, sign-off figures at ss_100C_1v60 and ff_n40C_1v95).

| Figure | Base | ECO 1 |
|---|---|---|
| Cells added | | 190 (84 gates and 7 registers of new logic, the rest repair, hold, clock and tie cells and one diode) |
| Base cells moved or removed | | 0, and 27 dead cells kept in place |
| Nets rerouted (frozen check) | | 463 |
| Layers changed | | li1 to met4 with their cuts; via4 and met5 unchanged |
| Revision bits rewired in metal | 0x01 | 0x02 (bits 0 and 1) |
| Setup, ss / ff | +0.830 / +2.881 ns | +0.672 / +2.881 ns |
| Hold, ss / ff | +0.485 / +0.095 ns | +0.485 / +0.095 ns |
| Flat timing with the lanes, setup ss / hold ff | +0.247 / +0.107 ns | +0.247 / +0.088 ns |
| Reload behind a busy bound unit | 29 cycles | 3 cycles |

Closed for this release:

- Spare islands at both levels: 48 islands (624 usable cells) at the top
  and 7 (91) in each lane, 1% of the placed cells, spread over every unit's
  logic (spares-1, integration notes).
- The revision field, kept through synthesis and layout, rewired in metal
  by ECO 1.
- The ECO path of the requirements: the patch `eco/eco1.patch`, the copy in
  `build/eco1/src`, the ECO stage `flow/eco1/`, its sign-off configuration
  with a `[frozen]` table and its own goals (`bench_reload_busy_cycles` at
  most 7, no base cell moved), and the equivalence checker's proof of the
  ECO's final netlist against the patched RTL in `make signoff`.
- Review finding C5, with the bench run `reload_busy` (fails on the base RTL
  with 29 cycles, passes on ECO 1 with 3).
- The spares, the revision field, the ECO procedure and ECO 1 were reviewed
  like the plan (findings D1 to D14 in `doc/design_review.rst`).
- Lane mutant survivor 97 is proved equivalent at the lane's ports from
  reset (mutant-proofs-1, `make mutant-proofs`).

The targets of the specification against the measured results of the
released top (ECO 1) and lane are given in the following table; each
figure names the run that made it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at ss_100C_1v60 | 12.0 ns, slack >= 0 | lane +0.538 ns, top +0.672 ns (base +0.830) (sign-off); flat top with lanes +0.247 ns | release-5 |
| Hold, all corners and modes | slack >= 0 | lane +0.094 ns, top +0.095 ns (sign-off); flat top with lanes +0.088 ns | release-5 |
| Lane port budgets at all four instances | 8.0 ns in, 4.0 ns out | inputs 3.39 to 4.08 ns, outputs 1.70 to 1.83 ns | release-5 (flat timing) |
| Port registers from the mean clock arrival | 0.5 ns | 0.374 ns at ss | release-5 |
| Clock-pin slew at tt | 150 ps | top 142.2 ps, lane 92.1 ps | release-5 |
| Power on the workload | goal 145 mW | 132.6 mW (base 132.4; SRAMs at 6 mW each added, estimate) | release-5 |
| Scoring, four hypotheses against 512 matches | <= 544 cycles | 520 cycles | bench run `throughput` |
| Solver rate | <= 40 cycles per hypothesis | 40 cycles | bench run `solver` |
| SRAM read address to lane input register | <= 5 cycles | 4 cycles | `make latency` |
| Lane reject flag to next hypothesis in the lane, no contention | <= 7 cycles | 3 cycles | `make latency` |
| The same, behind a busy bound unit | <= 7 cycles (goal of `pcr_top-eco1`) | 3 cycles (base RTL: 29) | bench run `reload_busy` |
| ECO: base cells moved | 0 (goal of `pcr_top-eco1`) | 0, frozen check passes | release-5 |
| Lane size | about 16,000 cells (limit 32,000) | 7,598 cells after synthesis, 9,000 placed without taps, spares included | release-5 |
| Top's own size | about 17,000 cells (synthesis limit 51,000) | 42,312 cells after synthesis, 61,016 placed without taps, spares included | release-5 |
| Placed cells, whole block | about 81,000 | 97,016 without taps (top 61,016, lanes 4 x 9,000) | release-5 |
| Spare cells | about 1% of placed cells | top 624 in 48 islands, lane 91 in 7 | spares-1 |
| Outline, top | goal 5,951,000 um2 | 5,950,672 um2 | release-5 |
| Outline, lane | goal 176,000 um2 | 171,772 um2, 58% utilization routed | release-5 |
| Static IR drop, top | 2% per rail | 0.408% (base 0.407%) | release-5 |
| Static IR drop, lane | 1% per rail | 0.006% | release-5 |
| Mutants caught, lane | 85% of 30, 70% of 20 | 97% and 80% by the top testbench | release-5 |
| Mutants caught, top | 85% of 30, 70% of 20 | ECO 1 87% and 80%, base 87% and 85%, by the top testbench | release-5 |
| RTL coverage of the top, lines and branches | 90% | ECO 1 98.3% and 96.9%, base 99.2% | release-5 |
| Equivalence of the final netlists with the RTL | proof | lane, base top and ECO 1 proved, no point left | release-5 (`make equiv-lane equiv-top equiv-eco1`) |
| Scan shift through every chain | all 7 chains | pass, 3,835, 3,828, 83 and 4 x 1,087 flops (ECO 1) | release-5 |
| No unknown control output after reset | four-state run | pass on RTL, the placed base netlist and ECO 1's final netlist | release-5 |

What is proven and what is simulated: sign-off's `rtl` check proves most
compare points of each level's synthesized netlist against the RTL and
leaves the rest to 64 random runs of 20,000 cycles; its `equiv` check proves
the final netlist against the synthesized one. The equivalence checker of
the project's flow then proves the lane's, the base top's and ECO 1's final
netlists against their RTL in full, with the SRAMs and lanes compared at
their pins and scan held off. Not proven: scan and test mode, glitches and
the crossings between `clk` and `reg_clk`, and the inside of the SRAMs.

Known weaknesses and open items, each written in its run record:

- ECO 1 is not metal-only: the change did not fit the spares within reach,
  and it was made as an all-layer ECO that moves no base cell. The spares'
  own rewiring has not been exercised.
- Mutants by the top testbench alone: base top 26 of 30 and 17 of 20, ECO 1
  26 of 30 and 16 of 20, lane 29 of 30 and 16 of 20. Survivors: top 3, 9
  (all) and 98, 105, 106 (control); ECO 1 adds 108 (the bound unit's
  `computing` stuck at 0, which only matters if a result came within the
  limit's 35 setup cycles, while the first result comes after at least the
  sampler, edge check and solver); lane 97 (proved equivalent) and 104.
  Proofs of lane 104 and top 105 and 106 were undecided within their
  budgets; top 3, 9, 98 and ECO 108 are argued without proof.
- Review finding D11: owed steps are still taken after a stop, so a drain
  can take up to about 156 cycles more. The pose is unchanged.
- After ECO 1 a stop by the bound may come up to 52 results after the result
  that set the final best, and results counted while the bound unit catches
  up can bring a better best than release 1.1 would have found.
- Metal density is below the kit's tiled minimum in every window of every
  layer; fill must be added over the block before tape-out (integration
  notes).
- Timing, power and IR through the SRAMs rest on their typical-only views
  with a 10% derate.
- The scan check shifts only: no capture cycle or ATPG was run.
- The hand-off SDC's output slacks lie up to 0.20 ns below sign-off's at ss,
  for want of reconvergence credit; sign-off's own output slacks may be
  optimistic by that credit for a parent.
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
| `make signoff` | A check of the free disk space, every level from a clean checkout to GDS, ECO 1 and ECO 2 included, then the sign-off command on the lane, the base top, ECO 1 and ECO 2 and the project's own checks (equivalence of the four final netlists with their RTL and of a miswired ECO 2, regression, four-state reset, floorplan, spare and scan targets, clock arrivals, flat timing, scan shift, matcher paths, spare reach and changed layers of the ECOs, hand-off read-back) |
| `make eco-source eco-bench eco-tests` | The patched copy of the sources in `build/eco1/src`, its twelve bench runs and its changed tests (`eco-reload-frozen` checks that the run `reload_busy` fails on the base RTL) |
| `make eco1-gds` | ECO 1 on the base's final top: synthesis of the patched RTL, the base's chains and spares, the ECO stage, fill, final database and GDS |
| `make signoff-eco1 equiv-eco1 eco-reach` | ECO 1's sign-off, its equivalence proof against the patched RTL, and its cells against the spares within reach with the layers it changed |
| `make eco2-source eco2-bench eco2-tests` | The copy with both patches in `build/eco2/src`, its twelve bench runs and its tests (`eco2-drain-eco1` checks that the run `reload_busy` fails on ECO 1's RTL) |
| `make eco2-gds` | ECO 2 in metal on ECO 1's final top: the spare edit, the route of the changed nets, final database and GDS |
| `make signoff-eco2 equiv-eco2 equiv-eco2-bad eco2-layers` | ECO 2's sign-off, its equivalence proof against the twice-patched RTL, the same proof on a netlist with the spare's input miswired, which must fail, and the layers it changed |
| `make mutant-proofs mutant-proofs-bad` | Proofs of mutant survivors against the unchanged RTL from reset, and once on a caught mutant, which must fail |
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
signoff SIGNOFF_FLAGS=--release` from a clean checkout of 0212c4d (run
release-5) rebuilt the lane, the base top and ECO 1 and passed every step;
the disk filled during the tops' first sign-off, which was run again from
the same build (record release-5). A whole sign-off writes several GB a
level, so keep 40 GB free. `SIGNOFF_FLAGS=--record` renews the recorded
figures in `runs/signoff.csv` after a change that moves them; run the lane
before the tops, whose levels and power checks read the lane's report.
Releases 1.0 and 1.1 stay buildable from their commits fa56766 and f22c934.
