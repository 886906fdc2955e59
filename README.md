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
clock, and its layout is also signed off at the 83.33 MHz operating point of
release 1.3.

![Routed top level of the 100 MHz grade](runs/images/pcr_top_route.png)

## Status

**Work toward release 1.6** (not released; release 1.5 below stays the
signed-off layout). The flow now builds both clock trees by script from the
placement (specification, section 7.3): clock gates are split into copies
by their registers' places, every register sits one leaf driver below
levels of 16x clock buffers with matched repeaters, and the top's routed
ECO stage balances the leaf drivers again, gives a gate copy of the largest
size a clock buffer in front of its group, and gives outputs short of hold
margin a delay cell. Every lane pin has a budget in every mode whose shares
add up to the period, with a reset branch that brings `rst_n` to lane 0 at
2.45 ns in place of 7.46 ns (run budgets-1). Chains 3 to 6 pass their lane
and then 915 top registers, so the longest chain holds 2,002 flops and a
load takes 80.08 us at 25 MHz in place of 153.28 us (run chains-1). The
designed trees' figures, against release 1.5 (lane from run clock-trees-1,
top from run signoff-trees-1, flow's clock report):

| Figure | Release 1.5 | Designed trees | Target |
|---|---|---|---|
| Top register mean insertion, ss / tt / ff | 5.858 ns at ss, 2.123 ns at ff | 4.877 / 2.635 / 1.726 ns | 4.0 ns at ss |
| Top register spread, ss / tt / ff | 0.551 ns at ss | 0.979 / 0.457 / 0.282 ns | 0.40 ns at ss |
| Lane register mean insertion, ss / tt / ff | 2.393 ns at ss | 2.005 / 1.087 / 0.722 ns | 1.5 ns at ss |
| Lane register spread at ss | 0.102 ns | 0.326 ns | 0.10 ns |
| Clock gates ahead of the mean, top ss / tt / ff | up to 3.3 ns | 0.983 / 0.506 / 0.330 ns | 1.5 ns |
| Clock gates ahead of the mean, lane ss / tt / ff | -- | 0.580 / 0.301 / 0.194 ns | 1.5 ns |
| Port registers from the mean, top ss / tt / ff | 0.316 ns at ss | 0.392 / 0.185 / 0.114 ns | 0.5 ns |
| Clock-pin slew at tt, top / lane | 108.3 / 103.1 ps | 131.5 / 147.3 ps | 150 ps |
| Power on the workload at tt, top at 100 MHz / lane | 167.0 / 10.01 mW | 185.29 / 11.36 mW | below release 1.5's |
| Top clock power at tt, 100 MHz | 17.4 mW | 29.13 mW | below 17.4 mW |
| Top sign-off slack, setup ss / hold ff, 100 MHz | +0.297 / +0.097 ns | +0.284 / +0.106 ns | >= 0 |
| Flat timing, setup ss at 100 / 83.33 MHz, hold ff | +0.099 / +1.292 / +0.084 ns | +0.041 / +0.741 / +0.099 ns | >= 0, budgets |

The workload on the top's final netlist failed in sign-off's gate-level run
because the scan stitching left each lane's scan output on a net named
after the port that moved to the end of its top segment, and sign-off's
reader joined port and net by that name; the final stage now renames such
nets and an own check fails on them (`make def-port-nets`, review J20). The
project's equivalence check now merges the copies of split gates into their
gates, after tracing their inputs to the gate's, and proves both final
netlists (lane 8 s, top 37 s; review J19). The top's first sign-off then
failed clock slew at tt on 750 register pins behind gate copies of the
largest size; the routed ECO stage buffers those copies (review J6), and
puts a delay cell ahead of 64 outputs that flat timing read 14 ps short of
hold (review J21). Both lanes then give SIGNOFF PASS at both operating points, and
the top passes every check but one at both points: its power on the
workload, 185.29 mW at 100 MHz and 154.97 mW at 83.33 MHz, is over the
goals of 174 and 145 mW, since the 1,684 gate copies raise the clock power
from 17.4 to 29.13 mW (review J22), so the top is not signed off: the goal
stands in `signoff/pending` with its figures, and the top's verdict is
SIGNOFF OPEN at both points (run signoff-trees-1, figures recorded with
`--record`; run clean-checkout-1). On that layout flat timing passes in
all 12 runs with every lane budget met, scan shift and the scan capture
test pass at both levels, and the matcher inputs have setup +0.375 ns at ss
and hold +0.176 ns at ff (record `runs/records/signoff-trees-1.rst`,
excerpts `runs/reports/*/signoff-signoff-trees-1-*.txt`).

`make signoff` from a clean checkout of commit 9761680, with no build
folder, rebuilt both levels and ran all 23 steps in one go in 5,699 s (run
clean-checkout-1, record `runs/records/clean-checkout-1.rst`, excerpts
`runs/reports/*/signoff-clean-checkout-1-*.txt`): both lanes SIGNOFF PASS,
both tops SIGNOFF OPEN on the power goal alone, with the figures of run
signoff-trees-1, and 22 steps pass; `equiv-fault-top` fails (no answer in
88 s), so `make signoff` exits with 2, and that miss stands in
`signoff/pending` under the key `equiv-fault-top` with its figure.

Open for release 1.6: the top's power goal at both points (J22), which
needs a gate split with fewer copies and so a new layout; the release run
(`SIGNOFF_FLAGS=--release`), `make handoff` and the integration notes were
not run; the insertion and spread
targets are missed at both levels, and the top's spread is wider than
release 1.5's (limits in records clock-trees-1 and signoff-trees-1); the
top's equivalence fault case gives no answer (`make equiv-fault-top`
fails; row `equiv-fault-top` in `signoff/pending`). The review of release 1.6 is in
`doc/design_review.rst` (findings J1 to J22).

**Release 1.5** completes the test modes of the 100 MHz grade's layout and
signs off the same layout at the 83.33 MHz operating point, so that one die
serves both clocks. The RTL, function, outline, macro places and pin plan
are release 1.4's. The constraints now name three modes at each level:
`func`, `shift`, in which `scan_en` is timed from its pin through its buffer
tree to every scan flop and clock gate and both resets reach every reset pin
through the `test_mode` bypass, and `capture`, which times launch and
capture at the functional periods (specification, sections 7.5 and 7.6).
The flow closes one merged constraint set with `scan_en` and `test_mode`
free, so the scan enable tree and the bypass are repaired with the
functional paths, and both levels were laid out again from it (run
test-modes-1). The routed ECO stage of the top now adds a spare island
beside any cell that the tree and later repairs put beyond the 150 um reach;
the first release run (release-8) failed that check on one repair buffer,
and the layout of the release has one such island. Four sign-off configurations judge the one layout:
`signoff/pcr_lane_100mhz.toml` and `signoff/pcr_top_100mhz.toml` at 10 ns,
and `signoff/pcr_lane.toml` and `signoff/pcr_top.toml` at 12 ns with the
83.33 MHz budgets, each including the locked limits of its name. `make
signoff` from a clean checkout gives SIGNOFF PASS with the release bars on
all four and passes every project check in one run (record
`runs/records/release-9.rst`, excerpts `runs/reports/*/signoff-release-9*.txt`,
worst paths of every mode `runs/reports/*/worst-paths-release-9*.txt`, flat
timing `runs/reports/flat/release-9-*.txt`).
A scan capture test applies random patterns to each level's routed netlist
(`make scan-capture`). Release 1.3's rebuild from its commit was run and
passes with DEFs equal to its release run (run rebuild-1.3-1).

The releases are given in the following table. No release is tagged in the
repository; each is named by its commit, from which make rebuilds it.
Releases up to 1.3 were signed off with the testbench of their commit.
Release 1.3 and its ECOs are rebuilt and signed off from their commit by
`make release-signoff RELEASE_COMMIT=910b4c3`, in `build/release/910b4c3`
(run rebuild-1.3-1). The `.ci/run` of 0212c4d does not install `patch`,
which its ECO copy needs; 668e295 added it. CI (`.ci/run`) of commit
ca008b0, release 1.5, passed on a fresh clone with an empty HOME in 701 s,
that of commit 680d533, with the designed trees, in 1,343 s, and that of
commit 37c8ce5, with the gate-copy merge and the DEF port-net check, in
1,410 s, that of commit 243b057, run signoff-trees-1, in 1,261 s, that
of commit 5158604, which changes documents only, in 1,315 s, and that of
commit 9761680, run clean-checkout-1, in 970 s (10 of 10 steps), and that
of commit 7ccd01b, its record, in 857 s (10 of 10 steps), and that of
commit d9c7150, which lists `equiv-fault-top` in `signoff/pending`, with
10 of 10 steps taking 805 s.

| Release | Commit | Grade | Sign-off run | Power on the workload |
|---|---|---|---|---|
| 1.0 | fa56766 | 83.33 MHz | release-2 | 163.6 mW |
| 1.1 | f22c934 | 83.33 MHz | release-4 | 131.0 mW |
| 1.2 | 0212c4d | 83.33 MHz | release-5 | 132.6 mW (ECO 1; base 132.4) |
| 1.3 | 910b4c3 | 83.33 MHz | release-6 | 132.6 mW (ECO 2) |
| 1.4 | effb096 | 100 MHz | release-7 | 164.4 mW |
| 1.5 | ca008b0 | 100 MHz, also signed off at 83.33 MHz | release-9 | 167.0 mW at 100 MHz, 139.7 mW at 83.33 MHz |

What each mode times is given in the following table (both levels; the
lane's own budgets are in the specification, section 6.2).

| Mode | Clocks | `scan_en` | `test_mode` | Resets | Ports | Between `clk` and `reg_clk` |
|---|---|---|---|---|---|---|
| `func` | 10.0 and 20.0 ns (12.0 and 20.0 ns at 83.33 MHz) | 0 by case analysis | 0 by case analysis | Asynchronous, through their synchronizers, bounded by one core period | Matcher, pose, register port, scan pins at the specification's budgets | Bounded by one core period, no hold |
| `shift` | Both 40.0 ns, one tester edge | Timed from its pin to every scan flop and clock gate, setup and hold, on both clocks, 10.0 ns at the pin | 1 by case analysis (static) | Through the bypass to every reset pin, recovery and removal | Every port 10.0 ns at the top, 20.0 ns at the lane | Setup at the shift period, no hold |
| `capture` | As `func` | 0 by case analysis | 1 by case analysis | Held inactive by case analysis, as the test protocol keeps them | As `func` | As `func` |

The targets of the specification against the measured results are given in
the following table; each figure names the run that made it. Release-9 is
the sign-off run of the release commit from a clean checkout.

| Target | Limit | 100 MHz | 83.33 MHz | Run |
|---|---|---|---|---|
| Setup at ss_100C_1v60, func and capture | slack >= 0 | lane +0.400 ns, top +0.297 ns | lane +1.171 ns, top +1.329 ns | release-9 |
| Setup at ss_100C_1v60, shift | slack >= 0 | lane +16.484 ns, top +16.833 ns | the same | release-9 |
| Hold, every corner and mode | slack >= 0 | lane +0.078 ns, top +0.097 ns | the same | release-9 |
| Flat timing of the top with its lanes, 12 runs | slack >= 0, lane budgets | setup +0.099 ns (func, capture), +16.800 ns (shift); hold +0.084 ns; budgets pass | setup +1.292 ns; hold +0.084 ns; budgets pass | release-9 (`make flat-timing`) |
| `scan_en` from its pin, shift | slack >= 0 | setup +23.00 ns at ss, hold +0.20 ns at ff, 821 buffers in 14 levels | the same | test-modes-1 |
| Port registers from the mean clock arrival | 0.5 ns | 0.316 ns at ss | the same | release-9 |
| Clock-pin slew at tt | 150 ps | top 108.3 ps, lane 103.1 ps | the same | release-9 |
| Power on the workload at tt | goal 174 mW / 145 mW | 167.0 mW (lane 10.01 mW), SRAMs at 7.2 mW | 139.7 mW (lane 8.38 mW), SRAMs at 6 mW | release-9 |
| Static IR drop, top / lane | 2% / 1% per rail | 0.507% / 0.007% | 0.425% / 0.006% | release-9 |
| Scoring, four hypotheses against 512 matches | <= 512 x ceil(9 / LANE_MULTS) + 32 cycles (544 at LANE_MULTS 9, as built) | 520 cycles | 520 cycles | release-9 (bench) |
| Solver rate | <= 40 cycles per hypothesis | 40 cycles | 40 cycles | release-9 (bench) |
| Scan capture of the routed netlists | no mismatch | lane and top, 64 patterns each, 0 mismatches | the same netlists | release-9 (`make scan-capture`) |
| Function of release 1.3 | proof | top netlist equal to release 1.3's RTL | the same | release-9 (`make equiv-fold`) |
| Outline, macro places, pins of release 1.3 | equal | equal | the same | release-9 (`make pin-check macro-check`) |
| Spares of each type within reach of every logic cell | 150 um | top 140.6 um with 171 islands, lane 130.1 um with 10 | the same | release-9 (`make spare-reach`) |
| Lane size after synthesis | 32,000 | 8,123 cells | the same | release-9 |
| Top's own size after synthesis | 34,000 | 46,740 cells | the same | release-9 |
| Outline, top / lane | 5,951,000 / 176,000 um2 | 5,950,672 / 171,772 um2 | the same | release-9 |

Release 1.5 is set against release 1.4 in the following table (sign-off
figures; release 1.4 from run release-7, release 1.5 from run release-9;
release 1.4 was not judged in capture, and its shift held `scan_en`).

| Figure | Release 1.4 | Release 1.5 |
|---|---|---|
| Setup slack at ss, func, lane / top | +0.281 / +0.444 ns | +0.400 / +0.297 ns |
| Setup slack at ss, shift, lane / top | +25.213 / +2.308 ns | +16.484 / +16.833 ns |
| Setup slack at ss, capture, lane / top | not judged | +0.400 / +0.297 ns |
| Hold slack at ff, every mode judged, lane / top | +0.098 / +0.080 ns | +0.078 / +0.097 ns |
| Flat timing, setup ss / hold ff | +0.166 / +0.092 ns (func) | +0.099 / +0.084 ns (all modes) |
| Cells after synthesis, lane / top (sign-off count) | 8,123 / 46,978 | 8,123 / 46,740 |
| Placed cells, lane / top (sign-off count) | 9,809 / 69,754 | 9,564 / 71,258 |
| Standard-cell area, lane / top | 94,989 / 640,638 um2 | 95,625 / 649,050 um2 |
| Power on the workload at tt | 164.4 mW | 167.0 mW |
| Static IR drop, top | 0.502% | 0.507% |
| `scan_en` tree of the top | 844 buffers, 37 levels, setup +11.99 ns and hold +0.08 ns under the shift constraints of 1.5 | 821 buffers, 14 levels, setup +23.00 ns and hold +0.20 ns |
| Matcher register advance, port register spread at ss | 0.25 ns, 0.324 ns | 0.20 ns, 0.316 ns |
| Spare islands, top / lane | 176 / 10 | 171 (one added by the routed ECO stage) / 10 |

Closed for this release:

- Test modes (review findings G2 to G5 and H2): shift times `scan_en` and
  the reset bypass, capture times launch and capture at speed, both levels
  and both operating points sign off in all three modes, flat timing runs
  in all three modes at both points (`make flat-timing`, 12 runs), and the
  lane's shift budget is derived from the top's (20.0 ns).
- Scan capture test of each routed netlist (`make scan-capture`): at least
  64 random patterns, stuck-at and launch-off-capture, compared bit by bit
  and at every output against the synthesized netlist before scan
  insertion; seen to fail on two exchanged chain entries and on a tied data
  input at each level (`make scan-capture-bad`). A short form runs in CI.
- The 83.33 MHz operating point on the grade's layout (H3), with the
  hand-off SDC of both points and all modes (`make handoff`).
- Release 1.3's rebuild from its commit (H1, run rebuild-1.3-1).
- The fresh review of the test section and constraints (findings H4 to H14
  in `doc/design_review.rst`), answered in the constraints and documents.
- Mutants were not run again, since the RTL did not change.

What is proven and what is simulated: sign-off's `rtl` check proves most
compare points of each level's synthesized netlist against the RTL and
leaves the rest to random runs; its `equiv` check proves the final netlist
against the synthesized one. The equivalence checker of the project's flow
proves both final netlists against their RTL, and the top's synthesized
netlist against release 1.3's RTL, with the SRAMs and lanes compared at
their pins, scan held off and registers free. The scan capture test
simulates scan and capture on the routed netlists against the synthesized
ones from random states; it proves nothing. Not proven: scan and test
mode, glitches and the crossings between `clk` and `reg_clk`, and the
inside of the SRAMs.

Known weaknesses and open items, each written in its run record or the
review:

- ATPG patterns and fault coverage are not part of this release. The scan
  capture test uses random states, which leave some registers unexercised:
  a data input tied to 0 on a bound-unit register behind a clock gate, and
  on a plain register of the edge check, passed 8 and 64 patterns, so the
  test's fault case uses a matcher input register. At the top 1.1% of the
  compared chain bits are unknown on both sides (SRAM read data after an
  edge without a read), and the `reg_clk` chain changes in few bits.
- In func the top delivers the lane's `rst_n` to lane 0 8.24 ns after that
  lane's mean clock arrival, beyond the lane's 6.5 ns input budget; only
  the whole path is held, by flat timing and the top's sign-off through the
  lane's view (run test-modes-1).
- The lane's scan pins in func and capture: the lane's and the top's 5.0 ns
  budgets at their pins do not add up for `scan_out`, and the top times
  `scan_in` through the lane's view with an arc that `scan_en` low disables
  in the lane (review H5).
- The spares are about 3.4% of the top's placed cells (171 islands) for
  the 150 um reach. Islands are planned at placement and topped up in the
  routed ECO stage, so the reach is met on the final layout and not by
  construction, and the metal-only ECO rule (spare origin to every pin it
  joins) is not bounded by the check.
- `ID` is 0x50435203 in both grades and at both operating points, so
  software cannot tell them apart; only the release commit does.
- The lane's locked unit testbenches run at their own 12 ns period. Sign-off
  runs the top testbench at its 12 ns default in both configurations and its
  workload bench at each operating point's period; the project's bench runs
  at 10 ns.
- The run `reload_busy` is left out of the bench at 3 lane multipliers (run
  fold-1).
- Mutants: lane 104 and top 3 and 106 stay undecided; top 9 is different
  only under a one-tick control reset; top 108 survives the sign-off draw
  and is caught by the project's bound unit test; the top's draw is one
  mutant above its bar by its own bench (run mutants-grade-1, RTL unchanged
  since).
- Review finding D11 stays open for a run that ends at the triple limit; the
  worst drain tail after any stop is 164 cycles.
- Timing, power and IR through the SRAMs rest on their typical-only views
  with a 10% derate; the SRAM capture time at 10 ns (about 3.2 ns) is an
  estimate from those views.
- Metal density is below the kit's tiled minimum in every window; fill must
  be added over the block before tape-out (integration notes).
- The hand-off SDC's output slacks lie below sign-off's for want of
  reconvergence credit.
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
| `make ci` | The test command: the free-space check in a scratch folder, the project's regression, the sign-off function checks of both levels, the lane flow through placement with its checks and equivalence, the short scan capture check of the routed lane, and the early sign-off of both levels |
| `make test` | The project's own regression: unit testbenches against the model, the top testbench at LANE_MULTS 9, 5 and 3, and the latency testbench |
| `make bench-kit-sram` | The top testbench on the PDK's own SRAM models, read from `$PDK_ROOT`, after the SRAM model unit testbench on them |
| `make place-lane place-top` | Synthesis, floorplan and placement of each level |
| `make signoff` | A check of the free disk space under the build folder, made first where it does not exist, and the temporary folder, both levels of the 100 MHz grade from a clean checkout to GDS, then the sign-off command on `pcr_lane_100mhz` and `pcr_lane` side by side, then on `pcr_top_100mhz` and `pcr_top`, and the project's own checks (equivalence of both final netlists with their RTL with a changed gate of each, the top netlist against release 1.3's RTL, regression with the latency bench, four-state reset, floorplan, spare and scan targets, clock arrivals, flat timing in three modes at both operating points, scan shift, scan capture and its faults, matcher paths, pins, outline and macro places against release 1.3, spare reach, hand-off read-back) |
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
| `make disk-space disk-space-test` | The free space under the build folder (made where it does not exist, a link followed to its target) and the temporary folder against `SIGNOFF_MIN_FREE_GB`; the test runs it in a scratch folder on a build folder that does not exist and on a link to a missing folder, which must pass, and on a bar of 1,000,000 GB and a missing temporary folder, which must fail |
| `make handoff-check-bad-sdc` | The hand-off read-back on an SDC made optimistic by 0.05 ns, which must fail |
| `make scan-capture scan-capture-bad` | Random loads through every chain of the routed lane and top, each captured once (stuck-at) and once as a launch and a capture at the functional period, on clk or on reg_clk, with the outputs and the unloaded chains compared against the synthesized netlist given the same state (lane 1 to 3 s, top 25 to 82 s with four simulator threads), then once on two exchanged chain entries and once on a tied data input at each level, once at the top on the last two registers ahead of lane 0 exchanged, and on the lane with a flop list that gives no reasons, each of which must fail (35 to 67 s); `make scan-capture-short` is the lane with 16 patterns, as CI runs it |
| `make clock-report-top clock-check-top clock-report-lane` | Clock arrivals at the registers (mean, range), clock gates ahead of the mean against 1.5 ns, macro and lane clock pins and port registers against the register mean; `CLOCK_STAGE` picks the stage and `CLOCK_CORNER=typical` one corner from the views' extraction |
| `make matcher-paths` | Setup, hold and hold-cell delay of the matcher inputs at both corners in every mode |
| `make flat-timing` | The routed top with its four routed lanes timed flat in func, shift and capture at both corners and both operating points (12 runs, under a minute), with the lane pins held to the lane's budgets |
| `make handoff` | Hand-off views of the top and lane in `build/handoff`: GDS, LEF, Liberty and SPEF for each corner, routed netlists, stand-alone SDC of both operating points by mode and corner, flat timing reports, RTL file lists |
| `make handoff-check` | Reads every hand-off view back into timing and the layout viewer, and fails on any read that fails (18 s) |
| `make integration-tables` | The figure tables of the integration notes in `doc/generated`, from the layouts and their sign-off reports (1 minute) |

Build results go to `build/`, which can be a link to a scratch disk. `make
signoff SIGNOFF_FLAGS=--release` from a clean checkout of release 1.5 (run
release-9) rebuilds both levels and passes every step in one go; on the
present main line, `make signoff` does the same with one step failing (run
clean-checkout-1, above); it stops at its start
unless 60 GB are free under the build folder and the temporary folder
(`SIGNOFF_MIN_FREE_GB`), and makes the build folder first where a clean
checkout has none. `SIGNOFF_FLAGS=--record` renews the recorded
figures in `runs/signoff.csv` after a change that moves them; run the lane
before the top, whose levels and power checks read the lane's report.
Releases 1.0 to 1.3 stay buildable from their commits fa56766, f22c934,
0212c4d and 910b4c3 (`make release-signoff RELEASE_COMMIT=...`).
