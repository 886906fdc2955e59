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

**Release 1.0.** Both levels give SIGNOFF PASS with the release bars
(`signoff run --release`) from a clean checkout of commit fa56766, run
release-2 (`runs/records/release-2.rst`): the scoring partition `pcr_lane`
on the layout of run pcr_lane-route-2, and the top level `pcr_top` on layout
E of run pcr_top-route-3 (`runs/reports/pcr_lane/signoff-release.txt`,
`runs/reports/pcr_top/signoff-release.txt`). DRC, LVS, antennas, slew and
load, timing in both modes at three corners, clocks, IR drop, power,
mutants, coverage, equivalence and gate-level simulation all pass, and so
does every check of the project's own in the same run. `signoff/pending` is
empty. The release is tagged `v1.0`; the commits between fa56766 and the tag
change documents and run records only.

The RTL is frozen at commit 831eecd and did not change for the release. The
outline of each level is the specification's goal, which sign-off's `goals`
check holds: the top is 3,085.68 um by 1,928.48 um (5,950,670 um2, goal
5,951,000 um2) and the lane 367.54 um by 478.72 um (175,949 um2, goal
176,000 um2).

Closed for this release:

- Every lane input meets a buffer of its own, and every output leaves from
  one, within 30 um of the pin; the lane's abstract states their gate areas.
  The flow's own antenna check is clean at both levels (pcr_lane-route-2).
- The matcher's capture registers are clocked 0.35 ns ahead of the tree.
  Setup of the matcher inputs at ss rose from +0.37 to +0.99 ns and their
  hold delay cells fell from 1.96 to 0.74 ns (pcr_top-route-3).
- The routed top is also checked for antennas in OpenROAD before its ECO,
  which found a net into an SRAM pin that the router's check had passed.
- The testbench passes on the PDK's own SRAM models, and the project's
  simulation models now match them where the design can tell
  (sram-model-1).
- New frames at the SPRT limit and at the residual saturation, and the
  lane's own testbench as an extra sign-off bench, catch five of the lane's
  surviving mutants; the other six survivors of both levels are argued to
  show at no port (mutants-2).
- The flow's final slack and sign-off's differ by the extraction, as
  pcr_top-route-3 shows (flow 0.33 ns more pessimistic at ss).
- `make handoff` gathers both levels' views, stand-alone SDC, flat timing
  and RTL lists, `make handoff-check` reads them back, and the integration
  notes give pins, clocks, supply, density, scan and budgets
  (`doc/integration.rst`).

The targets of the specification against the measured results are given in
the following table; each figure names the run that made it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at ss_100C_1v60 | 12.0 ns, slack >= 0 | lane +0.331 ns, top +0.464 ns (sign-off); flat top with lanes +0.132 ns (flow extraction) | release-2 |
| Hold, all corners and modes | slack >= 0 | lane +0.096 ns, top +0.091 ns (sign-off); flat top with lanes +0.071 ns | release-2 |
| Lane port budgets at all four instances | 8.0 ns in, 4.0 ns out | inputs 3.47 to 4.74 ns, outputs 1.53 to 1.57 ns | release-2 (flat timing) |
| Port registers from the mean clock arrival | 0.5 ns | 0.449 ns at ss (matcher registers, early by design) | release-2 |
| Clock-pin slew at tt | 150 ps | 128.3 ps | release-2 |
| Scoring, four hypotheses against 512 matches | <= 544 cycles | 520 cycles | bench run `throughput` |
| Solver rate | <= 40 cycles per hypothesis | 40 cycles | bench run `solver` |
| SRAM read address to lane input register | <= 5 cycles | 4 cycles | `make latency` |
| Lane reject flag to next hypothesis in the lane, no contention | <= 7 cycles | 3 cycles | `make latency` |
| Lane size | about 16,000 cells (limit 32,000) | 7,898 cells after synthesis, 9,162 placed without taps | size-1, release-2 |
| Top's own size | about 17,000 cells (synthesis limit 51,000) | 42,876 cells after synthesis, 63,672 placed without taps | release-2 |
| Placed cells, whole block | about 81,000 | 100,320 without taps (top 63,672, lanes 4 x 9,162) | release-2 |
| Outline, top | goal 5,951,000 um2 | 5,950,670 um2 | release-2 |
| Outline, lane | goal 176,000 um2 | 175,949 um2, 57% utilization routed | release-2 |
| Plain channels between partitions | <= 30 um | 30 um | `make check-floorplan`, release-2 |
| Lane routing layers | met1 to met4 | met1 to met4 | release-2 |
| Static IR drop, top | 2% per rail | VPWR 0.489%, VGND 0.459% | release-2 |
| Static IR drop, lane | 1% per rail | VPWR 0.007%, VGND 0.005% | release-2 |
| Power on the workload | none | 163.6 mW (SRAMs at 6 mW each, estimate) | release-2 |
| Mutants caught, lane | 85% of 30, 70% of 20 | 100% and 80% by the top testbench (90% with the lane testbench) | release-2, mutants-2 |
| Mutants caught, top | 85% of 30, 70% of 20 | 93% and 90% | release-2 |
| RTL coverage of the top, lines and branches | 90% | 99.2% and 97.7% | release-2 |
| Scan shift through every chain | all 7 chains | pass, 3,822, 3,823, 83 and 4 x 1,087 flops | release-2 |
| No unknown control output after reset | four-state run | pass on RTL and placed netlist | release-2 |

The size plan of the specification's floorplan section is corrected by the
measured design: the lane is about 7,900 cells after synthesis against the
first estimate of 16,000, and the top's own logic about 42,000 against
17,000.

Known weaknesses, each written in its run record:

- Metal density is below the kit's tiled minimum (700 um windows, 35%, met5
  45%) in every window of every layer, down to 5.2% on met3 and met4. The
  kit's KLayout deck does not code that rule, so sign-off passes it. Fill
  must be added over the block before tape-out (integration notes,
  section 7).
- Timing through the SRAMs rests on their typical-only views with a 10%
  derate, so those paths and the IR and power figures are estimates.
- The scan check shifts only: no capture cycle or ATPG was run.
- The matcher registers stand 0.449 ns from the mean at ss against the
  0.5 ns allowed, the smallest margin of the clock checks, and lane 0's
  registers 0.48 ns in the flow's own clock report.
- The hand-off SDC carries the mean clock arrival without the derated spread
  that the working SDC applies, so its port slacks differ from sign-off's by
  up to 0.32 ns at ss.
- `solver_cycles` is exactly at its limit of 40.
- Four top mutants and four lane control mutants survive within the bars
  (two of the lane's are caught by its own testbench, which a release does
  not count). They are argued to show at no port, without a formal proof
  (mutants-2).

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
| `make signoff` | Every level from a clean checkout to GDS, then the sign-off command on each level and the project's own checks (regression, four-state reset, floorplan and scan targets, clock arrivals, flat timing, scan shift, matcher paths, hand-off read-back) |
| `make matcher-paths` | Setup, hold and hold-cell delay of the matcher inputs at both corners in both modes |
| `make handoff` | Hand-off views of both levels in `build/handoff` (14 s on a built layout): GDS, LEF, Liberty and SPEF for each corner, routed netlists, stand-alone SDC by mode and corner, flat timing reports, RTL file lists |
| `make handoff-check` | Reads every hand-off view back into timing and the layout viewer, and fails on any read that fails (18 s) |
| `make integration-tables` | The figure tables of the integration notes in `doc/generated`, from the layouts and their sign-off reports (1 minute) |

Build results go to `build/`, which can be a link to a scratch disk. `make
signoff SIGNOFF_FLAGS=--release` from a clean checkout (run release-2)
rebuilt both levels and passed every step; `SIGNOFF_FLAGS=--record` renews
the recorded figures in `runs/signoff.csv` after a change that moves them.
