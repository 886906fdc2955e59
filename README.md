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

Both levels are **signed off**. The scoring partition `pcr_lane` gives
SIGNOFF PASS in its whole sign-off run (`runs/reports/pcr_lane/signoff-pass.txt`),
and the top level `pcr_top` gives SIGNOFF PASS with 30 checks passed on
layout D' of run pcr_top-route-2 (`runs/reports/pcr_top/signoff-pass.txt`):
DRC, LVS, antennas, slew and load, timing in both modes at three corners,
clocks, IR drop, power, mutants, coverage, equivalence and gate-level
simulation. `signoff/pending` is empty. The top's last violations (antennas
into one queue macro, slew on the scan enable tree and at the lanes' scan
outputs, ports without an input buffer, clock-pin slew at two leaves) were
closed by floorplan fixes and a scripted ECO stage on the routed database
(`flow/eco.tcl`), as the run record describes.

The RTL is frozen at commit 831eecd. Later RTL changes need a reason from a
report, a review finding or a failing test. The outline that the frozen RTL
needs is the plan's first sizing, 3,085.7 um by 1,928.5 um (5.95 mm2), set by
the macro column and row, as the specification derives in its floorplan
section. The targets of the specification against the measured results are
given in the following table; each figure names the run that made it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at ss_100C_1v60 | 12.0 ns, slack >= 0 | lane +0.480 ns, top +0.317 ns (sign-off); flat top with lanes +0.221 ns | sign-off, pcr_top-route-2, flat-2 |
| Hold, all corners and modes | slack >= 0 | lane +0.105 ns, top +0.077 ns (sign-off); flat top with lanes +0.078 ns | sign-off, pcr_top-route-2, flat-2 |
| Lane port budgets at all four instances | 8.0 ns in, 4.0 ns out | inputs 4.02 to 4.93 ns, outputs 1.45 to 1.59 ns | flat-2 |
| Scoring, four hypotheses against 512 matches | <= 544 cycles | 520 cycles | bench run `throughput` |
| Solver rate | <= 40 cycles per hypothesis | 40 cycles | bench run `solver` |
| SRAM read address to lane input register | <= 5 cycles | 4 cycles | `make latency` |
| Lane reject flag to next hypothesis in the lane, no contention | <= 7 cycles | 3 cycles | `make latency` |
| Lane size | about 16,000 cells (limit 32,000) | 7,898 cells after synthesis | size-1 |
| Top's own size | about 17,000 cells (synthesis limit 51,000) | 42,188 cells after synthesis | size-1 |
| Placed cells, whole block | about 81,000 | 100,769, taps excluded (top 65,157, lanes 4 x 8,903) | pcr_top-route-2, pcr_lane-route-1 |
| Partition starting utilization | 50% | 50% start; 56% routed | pcr_lane-route-1 |
| Plain channels between partitions | <= 30 um | 30 um | `make check-floorplan`, checks-2 |
| Lane routing layers | met1 to met4 | met1 to met4 | lane sign-off |
| Static IR drop per rail | lane 1%, top 2% | lane pass; top 0.48% | sign-off, pcr_top-route-2 |
| Mutants caught, lane | 85% of 30, 70% of 20 | 100% of 30, 80% of 20 by the top testbench (90% with the lane testbench) | mutants-2 |
| Mutants caught, top | 85% of 30, 70% of 20 | 93% of 30, 90% of 20 | sign-off, pcr_top-route-2 |
| RTL coverage of the top, lines and branches | 90% | 99.2% and 97.6% | sign-off `coverage` of pcr_top |
| Scan shift through every chain | all 7 chains | pass, 3,822, 3,823, 83 and 4 x 1,087 flops | checks-2 |
| No unknown control output after reset | four-state run | pass on RTL and placed netlist | checks-1, checks-2 |

The figures come from the runs named in `runs/runs.rst`, on the commit that
holds this table.

Known weaknesses, each written in its run record:

- The flow's own antenna check at the top still reports 4 nets into lane
  pins (`bc_data[31]`, `hyp_data[58]`) at a met2 side-area ratio of up to
  493 against 400. The metal lies inside the lane, whose input buffer stands
  about 140 um from those pins; sign-off's antenna check passes them.
- Timing through the SRAMs rests on their typical-only views with a 10%
  derate, so those paths and the IR and power figures are estimates.
- The scan check shifts only: no capture cycle or ATPG was run.
- Metal density is below the kit's tiled minimum (700 um windows, 35%, met5
  45%) in every window of every layer, down to 5.2% on met4. The kit's
  KLayout deck does not code that rule, so sign-off passes it. Fill must be
  added over the block before tape-out (run handoff-1).
- The hand-off SDC carries the mean clock arrival without the derated spread
  that the working SDC applies, so its port slacks differ from sign-off's by
  up to 0.37 ns at ss.
- The lane is 7,898 cells at the plan's 9 multipliers and the top's own
  logic 42,188 against the plan's 17,000; nothing was added or removed for
  size.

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
| `make signoff` | Every level from a clean checkout to GDS, then the sign-off command on each level and the project's own checks (regression, four-state reset, floorplan and scan targets, clock arrivals, flat timing, scan shift) |
| `make handoff` | Hand-off views of both levels in `build/handoff` (14 s on a built layout): GDS, LEF, Liberty and SPEF for each corner, routed netlists, stand-alone SDC by mode and corner, flat timing reports, RTL file lists |
| `make handoff-check` | Reads every hand-off view back into timing and the layout viewer, and fails on any read that fails (18 s) |
| `make integration-tables` | The figure tables of the integration notes in `doc/generated`, from the layouts and their sign-off reports (1 minute) |

Build results go to `build/`, which can be a link to a scratch disk. `make
signoff` was run once from a clean checkout (run clean-1): it rebuilt the
same layout byte for byte and passed every step in 52 minutes.
