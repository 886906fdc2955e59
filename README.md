# Atemoya-PCR

Atemoya-PCR is a RANSAC point-cloud registration engine for the processor of
a 3D bin-picking camera. It stores up to 512 matched point pairs from the
feature matcher, draws random triples, solves each triple that passes an
edge-length check for a rigid pose in closed form, scores the poses in four
scoring lanes with a sequential probability ratio test, and sends the best
pose with its inlier count to the pose-fusion block. It is built in the sky130
PDK (sky130_fd_sc_hd) as one top level (`pcr_top`) with eight SRAM macros and
four copies of one hardened scoring partition (`pcr_lane`). The present
design is the 100 MHz speed grade, for a depth sensor with a 50 MHz pixel
clock; release 1.3 is the 83.33 MHz grade.

![Routed top level of the 100 MHz grade](runs/images/pcr_top_route.png)

## Status

**Release 1.4** is the 100 MHz speed grade: a new full-layer implementation
of release 1.3's function in release 1.3's outline, macro places and pin
plan, so that it drops into the parent's slot unchanged. Both ECO patches of
release 1.3 are folded into the RTL, testbench, model and tests (run
fold-1), and the RTL differs from release 1.3's only in the pose output,
which finds the largest quaternion term by six compares side by side. The
equivalence checker proves the grade's top netlist equal to release 1.3's
twice-patched RTL from its commit (`make equiv-fold`), so `ID` reads
0x50435203 as before. Both levels were synthesized and laid out again for
10.0 ns (run grade-timing-1), with the spare islands placed by logic density
so that every logic cell has a spare of each type within 150 um (run
spares-2). The sign-off configurations `signoff/pcr_lane_100mhz.toml` and
`signoff/pcr_top_100mhz.toml` include the locked limits of the same names,
and both give SIGNOFF PASS with the release bars in one run from a clean
checkout (record `runs/records/release-7.rst`, excerpts
`runs/reports/*/signoff-release-7.txt`). `make handoff` gives the grade's
views, and the integration notes are made from the grade's layout.

The releases are given in the following table. No release is tagged in the
repository; each is named by its commit, from which make rebuilds it.
Releases up to 1.3 were signed off with the testbench of their commit.
Release 1.3 and its ECOs are rebuilt and signed off from their commit by
`make release-signoff RELEASE_COMMIT=910b4c3`, in `build/release/910b4c3`;
that rebuild was not run in this release's work. The `.ci/run` of 0212c4d
does not install `patch`, which its ECO copy needs; 668e295 added it. CI
(`.ci/run`) of commit ba0bcb6, which records release 1.4, passed on a fresh
clone with an empty HOME in 610 s.

| Release | Commit | Grade | Sign-off run | Power on the workload |
|---|---|---|---|---|
| 1.0 | fa56766 | 83.33 MHz | release-2 | 163.6 mW |
| 1.1 | f22c934 | 83.33 MHz | release-4 | 131.0 mW |
| 1.2 | 0212c4d | 83.33 MHz | release-5 | 132.6 mW (ECO 1; base 132.4) |
| 1.3 | 910b4c3 | 83.33 MHz | release-6 | 132.6 mW (ECO 2) |
| 1.4 | effb096 | 100 MHz | release-7 | 164.4 mW |

The grade is set against release 1.3 in the following table (sign-off
figures at ss_100C_1v60 for setup and the worst corner for hold; release
1.3 from run release-6, the grade from run release-7).

| Figure | Release 1.3 (83.33 MHz) | Release 1.4 (100 MHz) |
|---|---|---|
| Core clock period | 12.0 ns | 10.0 ns |
| Setup slack, lane / top | +0.538 / +0.672 ns | +0.281 / +0.444 ns |
| Hold slack, lane / top | +0.094 / +0.095 ns | +0.098 / +0.080 ns |
| Flat timing with the four lanes, setup ss / hold ff | +0.247 / +0.088 ns | +0.166 / +0.092 ns |
| Cells after synthesis, lane / top (sign-off count) | 7,598 / 42,726 | 8,121 / 46,572 |
| Placed cells, lane / top, final | 11,150 / 101,599 | 11,959 / 110,527 |
| Standard-cell area and utilization, lane / top | 95,111 um2, 58% / 3,134,173 um2, 53% | 97,679 um2, 60% / 3,185,905 um2, 54% |
| Outline, top / lane | 5,950,672 / 171,772 um2 | the same (pin and macro checks pass) |
| Power on the workload at tt, SRAMs at 6 / 7.2 mW | 132.6 mW (goal 145) | 164.4 mW (goal 174) |
| Power of one lane | | 10.02 mW |
| Static IR drop, top / lane | 0.408% / 0.006% | 0.502% / 0.007% |
| Clock-pin slew at tt, top / lane | 142.5 / 92.1 ps | 129.1 / 94.9 ps |
| Matcher port registers from the mean arrival, ss | 0.375 ns (0.35 ns advance) | 0.324 ns (0.25 ns advance) |
| Spare islands, top / lane | 48 / 7, 1% of placed cells | 176 / 10, 3.55% / 1.44% |
| Farthest logic cell from a spare, top / lane | 852 / 175 um | 134.3 / 131.9 um |

Closed for this release:

- The fold: ECO 1 and ECO 2 are in the mainline, the lock passes with the
  locked testbench, and the top netlist is proved equal to release 1.3's
  twice-patched RTL (`make equiv-fold`, 2,180 of 2,180 points).
- Timing at 10 ns on both levels, in three attempts of run grade-timing-1:
  synthesis for 10 ns closed the lane as it was; the top needed two sites of
  padding in the solver datapath and parallel compares in the pose output
  (its worst path after routing in the second attempt); high-effort
  synthesis, release 1.3's outline and pins, and routing reserves followed.
  No setup repair by the routed ECO stage was needed.
- Outline, macro places and pin plan: both floorplans take release 1.3's
  outline and signal pins from committed pin lists generated from release
  1.3's abstracts, and `make pin-check` and `make macro-check` compare the
  grade's abstracts and top DEF with them (each seen to fail on a moved pin
  or lane). No pin had to move.
- Spares within the 150 um reach over every logic cell (`make spare-reach`,
  seen to fail with one island removed), with the same island mix and the
  revision tie cells reading 0x03.
- The fresh review of the grade's specification and constraints (findings
  G1 to G16 in `doc/design_review.rst`), answered in the documents.
- Mutants on the grade (run mutants-grade-1): the survivors are release
  1.3's; lane 97 and top 105 proved, top 108 caught by `make
  test-bound-computing`.

The targets of the specification against the measured results of the
grade are given in the following table; each figure names the run that made
it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at ss_100C_1v60 | 10.0 ns, slack >= 0 | lane +0.281 ns, top +0.444 ns (sign-off); flat top with lanes +0.166 ns | release-7 |
| Hold, all corners and modes | slack >= 0 | lane +0.098 ns, top +0.080 ns (sign-off); flat top with lanes +0.092 ns | release-7 |
| Lane port budgets at all four instances | 6.5 ns in, 3.5 ns out | inputs 3.75 to 4.38 ns, outputs 1.73 to 1.85 ns | release-7 (flat timing) |
| Matcher inputs to their capture registers, ss | slack >= 0 | +0.63 to +0.70 ns | release-7 (`make matcher-paths`) |
| Port registers from the mean clock arrival | 0.5 ns | 0.324 ns at ss | release-7 |
| Clock-pin slew at tt | 150 ps | top 129.1 ps, lane 94.9 ps | release-7 |
| Power on the workload at tt, SRAMs at 7.2 mW | goal 174 mW | 164.4 mW (estimate: SRAM power from the limit's figure) | release-7 |
| Static IR drop, top | 2% per rail | 0.502% | release-7 |
| Static IR drop, lane | 1% per rail | 0.007% | release-7 |
| Scoring, four hypotheses against 512 matches | <= 544 cycles | 520 cycles | bench run `throughput` |
| Solver rate | <= 40 cycles per hypothesis | 40 cycles | bench run `solver` |
| SRAM read address to lane input register | <= 5 cycles | 4 cycles | `make latency` |
| Lane reject flag to next hypothesis, no contention | <= 7 cycles | 3 cycles | `make latency` |
| The same, behind a busy bound unit | <= 7 cycles | 3 cycles | bench run `reload_busy` |
| Drain after a stop with steps owed | <= 3 cycles | 3 cycles | bench run `reload_busy`, pass `owed_steps` |
| Function of release 1.3 | proof | top netlist equal to release 1.3's RTL, 2,180 of 2,180 points | release-7 (`make equiv-fold`) |
| Outline, macro places, pins of release 1.3 | equal | outline and 320 + 375 pins, 12 macros equal | release-7 (`make pin-check macro-check`) |
| Spares of each type within reach of every logic cell | 150 um | top 134.3 um, lane 131.9 um | release-7 (`make spare-reach`) |
| Lane size | limit 32,000 (sign-off allows 48,000 after synthesis) | 8,121 cells after synthesis | release-7 |
| Top's own size | limit 34,000 (sign-off allows 51,000 after synthesis) | 46,572 cells after synthesis | release-7 |
| Outline, top | goal 5,951,000 um2 | 5,950,672 um2 | release-7 |
| Outline, lane | goal 176,000 um2 | 171,772 um2, 60% utilization routed | release-7 |
| Mutants caught, lane | 85% of 30, 70% of 20 | 96.7% and 80% by the top testbench | mutants-grade-1 |
| Mutants caught, top | 85% of 30, 70% of 20 | 86.7% and 85% by the top testbench | mutants-grade-1 |
| RTL coverage of the top, lines and branches | 90% | 99.2% and 97.9% | release-7 |
| Equivalence of the final netlists with the RTL | proof | lane and top proved, no point left; each check fails on a changed gate | release-7 |
| Scan shift through every chain | all 7 chains | pass | release-7 |
| No unknown control output after reset | four-state run | pass on RTL and the placed netlist | release-7 |

The worst setup paths at 10 ns are in `runs/reports/pcr_top/worst-paths-release-7.txt`
and `runs/reports/pcr_lane/worst-paths-release-7.txt`.

What is proven and what is simulated: sign-off's `rtl` check proves most
compare points of each level's synthesized netlist against the RTL and
leaves the rest to random runs (350 of 25,264 at the top); its `equiv` check
proves the final netlist against the synthesized one. The equivalence
checker of the project's flow proves both final netlists against their RTL,
and the top's synthesized netlist against release 1.3's RTL, with the SRAMs
and lanes compared at their pins, scan held off and registers free. Not
proven: scan and test mode, glitches and the crossings between `clk` and
`reg_clk`, and the inside of the SRAMs.

Known weaknesses and open items, each written in its run record or the
review:

- The spares are 3.55% of the top's placed cells (176 islands), where the
  specification's earlier share was 1%; a reach of 250 um would have needed
  about 63 islands (run spares-2). The reach is met as measured on the final
  layout, not by construction, and the metal-only ECO rule (spare origin to
  every pin it joins) is a separate per-ECO rule that the check does not
  bound.
- `ID` is 0x50435203 in both grades, so software cannot tell them apart;
  only the release commit does.
- The scan enable tree and the `test_mode` bypass are timed in no mode, and
  no capture cycle or ATPG was run; the scan chains are new, so release
  1.3's chain reports and patterns do not apply.
- The lane's locked unit testbenches run at their own 12 ns period; the top
  testbench runs at 10 ns.
- The run `reload_busy` is left out of the bench at 3 lane multipliers: its
  frame orders its first results by the schedule at 9 and 5, and at 3 the
  first result is a reject (run fold-1).
- Mutants: lane 104 and top 3 and 106 stay undecided at 600 s (2,400 s in
  release 1.3); top 9 is different only under a control reset of one tick,
  shorter than the specification's 4. Top 108 survives the sign-off draw and
  is caught by the project's bound unit test. The top's draw is one mutant
  above its bar by its own bench.
- Review finding D11 stays open for a run that ends at the triple limit; the
  worst drain tail after any stop is 164 cycles, as in release 1.3.
- Timing, power and IR through the SRAMs rest on their typical-only views
  with a 10% derate; the SRAM capture time at 10 ns (about 3.2 ns) is an
  estimate from those views.
- Metal density is below the kit's tiled minimum in every window; fill must
  be added over the block before tape-out (integration notes).
- The hand-off SDC's output slacks lie below sign-off's for want of
  reconvergence credit, as in earlier releases.
- `solver_cycles` is exactly at its limit of 40.
- Release 1.3's rebuild from its commit (`make release-signoff`) was not run
  in this release's work.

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
| `make ci` | The test command: the project's regression, the sign-off function checks of both levels, the lane flow through placement with its checks and equivalence, the short scan capture check of the routed lane, and the early sign-off of both levels |
| `make test` | The project's own regression: unit testbenches against the model, the top testbench at LANE_MULTS 9, 5 and 3, and the latency testbench |
| `make bench-kit-sram` | The top testbench on the PDK's own SRAM models, read from `$PDK_ROOT`, after the SRAM model unit testbench on them |
| `make place-lane place-top` | Synthesis, floorplan and placement of each level |
| `make signoff` | A check of the free disk space, both levels of the 100 MHz grade from a clean checkout to GDS, then the sign-off command on `pcr_lane_100mhz` and `pcr_top_100mhz` and the project's own checks (equivalence of both final netlists with their RTL with a changed gate of each, the top netlist against release 1.3's RTL, regression with the latency bench, four-state reset, floorplan, spare and scan targets, clock arrivals, flat timing, scan shift, scan capture, matcher paths, pins, outline and macro places against release 1.3, spare reach, hand-off read-back) |
| `make release-signoff RELEASE_COMMIT=910b4c3` | Release 1.3 with ECO 1 and ECO 2 rebuilt and signed off from its commit in `build/release/910b4c3`, with that commit's testbench, limits and flow |
| `make equiv-fold` | The equivalence checker on the grade's synthesized top netlist against release 1.3's RTL with both ECO patches, unpacked from its commit; the lane's RTL compared as text |
| `make pin-check pin-check-bad macro-check macro-check-bad` | The grade's abstracts against release 1.3's committed pin lists (edge, order, position, layer, outline) and its top's SRAMs and lanes against release 1.3's places, and each once on a moved pin or lane, which must fail (`make pin-lists-release macro-list-release` remake the lists from release 1.3's rebuild) |
| `make spare-reach spare-reach-bad` | Distance from every logic cell of both final layouts to a spare of each type against 150 um, and once with one island removed, which must fail |
| `make unit-slack-lane unit-slack-top STAGE=place` | Worst setup slack and failing endpoints by unit for a saved stage |
| `make mutant-patches mutant-patches-bad` | Every mutant patch applies at its own lines, and the check fails on a moved copy |
| `make mutant-proofs-eco1 test-bound-computing test-bound-computing-mutant` | Proofs of ECO 1's survivors, and the bound unit test that catches mutant 108, once on that mutant, which must fail |
| `make mutant-proofs mutant-proofs-bad` | Proofs of mutant survivors against the unchanged RTL from reset, unit by unit behind the reset synchronizer, and on caught mutants, which must fail |
| `make spare-tables` | Tables of the spare islands of both final layouts in `doc/generated` |
| `make equiv-lane equiv-top equiv-fault-lane equiv-fault-top` | The equivalence checker on each level's final netlist against the RTL, and once on each level's netlist with one gate changed, which must fail |
| `make activity` | The workload on the RTL with a probe that counts how often each unit, register bank and SRAM port is in use |
| `make power-breakdown` | Sign-off's power by class, SRAM port, unit and register bank (`POWER_SIGNOFF` names the sign-off folder) |
| `make sram-port-check sram-port-check-bad` | The workload with a checker of the SRAM port clocks at every macro, and once on RTL whose gate is always enabled, which must fail |
| `make handoff-check-bad-sdc` | The hand-off read-back on an SDC made optimistic by 0.05 ns, which must fail |
| `make scan-capture scan-capture-bad` | Random loads through every chain of the routed lane and top, each captured once (stuck-at) and once as a launch and a capture at the functional period, on clk or on reg_clk, with the outputs and the unloaded chains compared against the synthesized netlist given the same state (lane 2 to 3 s, top 60 to 82 s with four simulator threads), then once on two exchanged chain entries and once on a tied data input at each level, and on the lane with a flop list that gives no reasons, each of which must fail (60 to 67 s); `make scan-capture-short` is the lane with 16 patterns, as CI runs it |
| `make matcher-paths` | Setup, hold and hold-cell delay of the matcher inputs at both corners in both modes |
| `make handoff` | Hand-off views of the grade's top and lane in `build/handoff` (14 s on a built layout): GDS, LEF, Liberty and SPEF for each corner, routed netlists, stand-alone SDC by mode and corner, flat timing reports, RTL file lists |
| `make handoff-check` | Reads every hand-off view back into timing and the layout viewer, and fails on any read that fails (18 s) |
| `make integration-tables` | The figure tables of the integration notes in `doc/generated`, from the layouts and their sign-off reports (1 minute) |

Build results go to `build/`, which can be a link to a scratch disk. `make
signoff SIGNOFF_FLAGS=--release` from a clean checkout (run release-7)
rebuilds both levels and passes every step in one go; it stops at its start
unless 60 GB are free under the build folder and the temporary folder
(`SIGNOFF_MIN_FREE_GB`). `SIGNOFF_FLAGS=--record` renews the recorded
figures in `runs/signoff.csv` after a change that moves them; run the lane
before the top, whose levels and power checks read the lane's report.
Releases 1.0 to 1.3 stay buildable from their commits fa56766, f22c934,
0212c4d and 910b4c3 (`make release-signoff RELEASE_COMMIT=...`).
