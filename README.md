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

**Release 1.1**, commit f22c934. Both levels give SIGNOFF PASS with the
release bars (`signoff run --release`) from a clean checkout of that commit,
run release-4 (`runs/records/release-4.rst`): the scoring partition
`pcr_lane` on the layout of run pcr_lane-route-4, and the top level
`pcr_top` on layout G of run pcr_top-route-5
(`runs/reports/pcr_lane/signoff-release-4.txt`,
`runs/reports/pcr_top/signoff-release-4.txt`). An earlier commit of the
release, afeedb7, had passed the same run (release-3) at 131.9 mW, before
the lane's match register joined its clock gate. Every step of `make signoff`
passes in the same run, the project's own checks included.
`signoff/pending` is empty. The commits after f22c934 add run records,
report excerpts, pictures and documents only.

Release 1.1 lowers the power on the workload from 163.6 to 131.0 mW against
the goal of 145 mW, with every other target held. It clocks each SRAM port
through its own gate, clocks the register banks that hold most of the time
through gates, and packs the top's band so that its clock tree is smaller
and shorter. The clocking change was reviewed like the first plan (findings
C1 to C8 in `doc/design_review.rst`).

The releases are given in the following table. No release is tagged in
the repository; each is named by its commit, from which make rebuilds it.

| Release | Commit | Sign-off run | Power on the workload |
|---|---|---|---|
| 1.0 | fa56766 | release-2 | 163.6 mW |
| 1.1 | f22c934 | release-4 | 131.0 mW |

The power of the top on the workload (func, tt_025C_1v80) is given by class
in the following table, from sign-off's instance table
(`make power-breakdown`, runs power-1 and pcr_top-route-5).

| Class | Release 1.0 (mW) | Release 1.1 (mW) |
|---|---|---|
| SRAM macros, Liberty | 30.0 | 11.3 |
| SRAM macros, 6 mW each added | 48.0 | 48.0 |
| Clock tree and clock gates | 12.4 | 9.6 |
| Registers | 13.7 | 11.3 |
| Combinational | 18.7 | 17.6 |
| Lanes, 4 x own run | 40.9 (4 x 10.22) | 33.2 (4 x 8.29) |
| Total | 163.6 | 131.0 |

Closed for this release:

- Each SRAM port in use is clocked only in its access cycles and the cycle
  after each, through a gate in its wrapper (specification, section
  Memories). The queue's SRAM power fell from 16.0 to 0.8 mW and the match
  store's from 14.0 to 10.5 mW.
- The lane's hypothesis input registers and hypothesis registers, the match
  input's skid and write stage, the live configuration and served read data,
  the pose fields and the lane result counts run on gated clocks (run
  power-1 found them clocked in every cycle and loaded in under 10% of
  them). A lane spends 8.29 mW, was 10.22. The lane's match register,
  which feeds its multipliers, holds while the lane is idle; that saved
  only 0.04 mW a lane, since most idle cycles fall where the broadcast is
  idle too (pcr_lane-route-4).
- The top's clock tree drove five sinks a leaf because four fifths of its
  registers sit behind gates whose registers spread over the whole band.
  The band is now placed at a density of 0.40, with a site of room around
  the solver's datapath cells, and the tree built with larger leaves:
  1,523 buffers (was 2,017), mean insertion 5.57 ns at ss (was 6.44), clock
  power 9.6 mW (was 12.4) (pcr_top-route-4, pcr_top-route-5).
- The stand-alone hand-off SDC now takes the reference register's early and
  late arrival, so no hand-off port slack is above the working SDC's at any
  level, mode or corner (handoff-2, was up to 0.32 ns).
- Both levels' final netlists are proved equal to the RTL by the
  equivalence checker in `make signoff` (equiv-1), where sign-off's own
  RTL check leaves some compare points on random simulation (below).

The targets of the specification against the measured results are given in
the following table; each figure names the run that made it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at ss_100C_1v60 | 12.0 ns, slack >= 0 | lane +0.870 ns, top +0.727 ns (sign-off); flat top with lanes +0.460 ns (flow extraction) | release-4 |
| Hold, all corners and modes | slack >= 0 | lane +0.089 ns, top +0.103 ns (sign-off); flat top with lanes +0.094 ns | release-4 |
| Lane port budgets at all four instances | 8.0 ns in, 4.0 ns out | inputs 3.17 to 4.32 ns, outputs 1.69 to 1.82 ns | release-4 (flat timing) |
| Port registers from the mean clock arrival | 0.5 ns | 0.456 ns at ss (matcher registers, early by design) | release-4 |
| Clock-pin slew at tt | 150 ps | top 127.4 ps, lane 93.6 ps | release-4 |
| Power on the workload | goal 145 mW | 131.0 mW (SRAMs at 6 mW each added, estimate) | release-4 |
| Scoring, four hypotheses against 512 matches | <= 544 cycles | 520 cycles | bench run `throughput` |
| Solver rate | <= 40 cycles per hypothesis | 40 cycles | bench run `solver` |
| SRAM read address to lane input register | <= 5 cycles | 4 cycles | `make latency` |
| Lane reject flag to next hypothesis in the lane, no contention | <= 7 cycles | 3 cycles | `make latency` |
| Lane size | about 16,000 cells (limit 32,000) | 7,598 cells after synthesis, 8,915 placed without taps | release-4 |
| Top's own size | about 17,000 cells (synthesis limit 51,000) | 42,422 cells after synthesis, 61,306 placed without taps | release-4 |
| Placed cells, whole block | about 81,000 | 96,966 without taps (top 61,306, lanes 4 x 8,915) | release-4 |
| Outline, top | goal 5,951,000 um2 | 5,950,672 um2 | release-4 |
| Outline, lane | goal 176,000 um2 | 171,772 um2, 58% utilization routed | release-4 |
| Plain channels between partitions | <= 30 um | 30 um | `make check-floorplan`, release-4 |
| Lane routing layers | met1 to met4 | met1 to met4 | release-4 |
| Static IR drop, top | 2% per rail | VPWR 0.406%, VGND 0.403% | release-4 |
| Static IR drop, lane | 1% per rail | 0.006% | release-4 |
| Mutants caught, lane | 85% of 30, 70% of 20 | 97% and 80% by the top testbench (100% and 90% with the lane testbenches) | release-4 |
| Mutants caught, top | 85% of 30, 70% of 20 | 87% and 90% by the top testbench (93% and 90% with the SRAM port checker) | release-4 |
| RTL coverage of the top, lines and branches | 90% | 99.2% and 97.6% | release-4 |
| Equivalence of the final netlists with the RTL | proof | both levels proved, no point left | release-4 (`make equiv-lane equiv-top`) |
| Scan shift through every chain | all 7 chains | pass, 3,828, 3,828, 83 and 4 x 1,087 flops | release-4 |
| No unknown control output after reset | four-state run | pass on RTL and placed netlist | release-4 |

The size plan of the specification's floorplan section is corrected by the
measured design: the lane is about 7,600 cells after synthesis against the
first estimate of 16,000, and the top's own logic about 43,000 against
17,000.

What is proven and what is simulated: sign-off's `rtl` check proves most
compare points of each level's synthesized netlist against the RTL and
leaves the rest (the lane's multiplier products, the top's edge-check
squares) to 64 random runs of 20,000 cycles; its `equiv` check proves the
final netlist against the synthesized one. The equivalence checker of the
project's flow then proves each level's final netlist against the RTL in
full, with the SRAMs and lanes compared at their pins and scan held off
(run equiv-1 and `make signoff`). Not proven: scan and test mode, glitches
and the crossings between `clk` and `reg_clk`, and the inside of the
SRAMs.

Known weaknesses, each written in its run record:

- The mutant draw moved with the gated RTL. By the top testbench alone,
  which is what a release counts and which is locked for this release, the
  top catches 26 of 30 (release 1.0: 28) and the lane 29 of 30 (release
  1.0: 30), below release 1.0's figures; the control draws (top 18 of 20,
  lane 16 of 20) equal them. The new survivors (a match port's gate stuck
  enabled, a port 1 chip select stuck low, an SPRT step bit) show at no
  port of the block; the SRAM port clock checker and the wide SPRT step
  vectors, new extra benches, catch them (pcr_lane-route-3, release-4).
  Top survivors 3, 9, 105 and 106 and lane survivors 97 and 104 are argued
  to show at no port, without a formal proof; lane survivors 99 and 105
  are caught by the lane testbench.
- A lane reload can wait for the termination controller's bound unit for up
  to 140 cycles when another lane has just found a new best (review finding
  C5, which predates this release). The latency limit of 7 cycles is taken
  to hold without that contention; no test measures it.
- Metal density is below the kit's tiled minimum (700 um windows, 35%, met5
  45%) in every window of every layer, down to 5.3% on met3 and met4. The
  kit's KLayout deck does not code that rule, so sign-off passes it. Fill must be added over the block before
  tape-out (integration notes, section 7).
- Timing, power and IR through the SRAMs rest on their typical-only views
  with a 10% derate. Their Liberty charges each port's clock edge alike
  whether the port is selected or not, so the SRAM saving is a saving of
  the modelled figure; what a deselected cycle costs in silicon is not
  known.
- The scan check shifts only: no capture cycle or ATPG was run.
- The matcher registers stand 0.456 ns from the mean at ss against the
  0.5 ns allowed, the smallest margin of the clock checks.
- The hand-off SDC's output slacks lie up to 0.20 ns below sign-off's at ss,
  for want of the reconvergence credit that the working SDC gets from the
  tree the launching and reference registers share. A parent's register
  shares no tree with the block, so sign-off's output slacks may be
  optimistic by that credit.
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
| `make signoff` | Every level from a clean checkout to GDS, then the sign-off command on each level and the project's own checks (equivalence of both final netlists with the RTL, regression, four-state reset, floorplan and scan targets, clock arrivals, flat timing, scan shift, matcher paths, hand-off read-back) |
| `make equiv-lane equiv-top equiv-fault-lane` | The equivalence checker on each level's final netlist against the RTL, and once on a lane netlist with one gate changed, which must fail |
| `make activity` | The workload on the RTL with a probe that counts how often each unit, register bank and SRAM port is in use |
| `make power-breakdown` | Sign-off's power by class, SRAM port, unit and register bank (`POWER_SIGNOFF` names the sign-off folder) |
| `make sram-port-check sram-port-check-bad` | The workload with a checker of the SRAM port clocks at every macro, and once on RTL whose gate is always enabled, which must fail |
| `make handoff-check-bad-sdc` | The hand-off read-back on an SDC made optimistic by 0.05 ns, which must fail |
| `make matcher-paths` | Setup, hold and hold-cell delay of the matcher inputs at both corners in both modes |
| `make handoff` | Hand-off views of both levels in `build/handoff` (14 s on a built layout): GDS, LEF, Liberty and SPEF for each corner, routed netlists, stand-alone SDC by mode and corner, flat timing reports, RTL file lists |
| `make handoff-check` | Reads every hand-off view back into timing and the layout viewer, and fails on any read that fails (18 s) |
| `make integration-tables` | The figure tables of the integration notes in `doc/generated`, from the layouts and their sign-off reports (1 minute) |

Build results go to `build/`, which can be a link to a scratch disk. `make
signoff SIGNOFF_FLAGS=--release` from a clean checkout (run release-4)
rebuilt both levels and passed every step in 34.3 minutes; `SIGNOFF_FLAGS=--record`
renews the recorded figures in `runs/signoff.csv` after a change that moves
them. Release 1.0 stays buildable from its commit fa56766.
