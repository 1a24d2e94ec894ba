# Tulle-NPE

Tulle-NPE is the nested-array predicate evaluator of one scan pipeline in the columnar scan accelerator. It takes
the repetition and definition levels and the non-null values of each page from the page decoder, evaluates range
terms or a dictionary membership test on every value in eight lanes, reduces the results over up to four nesting
depths, and returns one 16-bit result per row. Configuration arrives over AHB-Lite on the fabric clock. The block is
hardened once as the flat level `tulle_npe` on ASAP7 with 19 SRAM macros, and placed sixteen times. One layout serves
two speed grades, the 1.0 GHz part and the 1.2 GHz part, each with its own sign-off configuration.

![routed layout](runs/tulle_npe_routed.png)

Release 1.3 is signed off and is the last signed-off release: `make signoff SIGNOFF_FLAGS=--release` on a clean
clone of `043ff59`, beside the lock and with an empty home folder, rebuilt every stage to GDS and views and ended
SIGNOFF PASS for `signoff/tulle_npe.toml` with 31 checks passed, the record of `runs/signoff.csv` (27 of 27) among
them, and every project check in the same target passed, so the target exited 0 ([release notes](doc/release_1.3.rst),
[run record](runs/closure_1_3.rst)). Release 1.3 has release 1.2's function, the count-limit flag `ERRORS[5]` and `ID`
`0x4E504502`, in its RTL and bench, laid out again on every layer with all 24 spare groups free. Releases 1.2
(`5d3cb5b`), 1.1 (`a514931`) and 1.0 (`bdc8a73`) stay buildable from their commits. Every timing and power figure
rests on the typical-only SRAM views and is an estimate.

Main holds the work of release 1.4 beyond release 1.3: a 1.2 GHz grade of the same instance, signed off by its own
configuration `signoff/tulle_npe_1g2.toml` beside `signoff/tulle_npe.toml`. The layout is built at the grade's
constraints, and both configurations were run whole on it in a session build: `signoff/tulle_npe_1g2.toml` ended
SIGNOFF PASS (30 passed), and `signoff/tulle_npe.toml` passed every check but `faults`, whose fault R1 no longer
applied to the changed result path (7 of 8); with the fault rewritten (`9e5be04`), `--only faults` passed 8 of 8
(table below, [runs/closure_1_4.rst](runs/closure_1_4.rst)). The release run of
release 1.4, `make signoff SIGNOFF_FLAGS=--release` from a clean checkout, has not been made, so release 1.4 is not
signed off.

## RTL freeze

The RTL was frozen at `f70a043`. Since then two changes were made. The configuration crossing loads its request
fields only when the request toggles (case L3 of [doc/design_review.rst](doc/design_review.rst), `21bd11b`), which
adds a 15-bit address-phase register. Release 1.3 folds in the count-limit flag of release 1.2 (`720ba57`), for the
specification change of release 1.2: `ERRORS[5]` `COUNT_LIMIT` and `ID` `0x4E504502`. It is the only RTL change of
release 1.3, and it is the RTL patch of release 1.2 applied in place. Release 1.1 changed no RTL.

Release 1.4 changes two port-input paths for the 1.2 GHz grade (`b051e72`), for case Y3 of the design review and
the flow's timing report of release 1.3's RTL at 833 ps, whose worst path was `res_ready` to the result path's
credit register at +31.4 ps with 11 of its 14 cells SLVT and its capture clock 44 ps ahead of the port budget's
mean ([runs/closure_1_4.rst](runs/closure_1_4.rst)). `res_ready` now only selects between next states formed from
registers for both of its values, and the value window's beat registers load on `val_ready` alone, so `val_valid`
reaches only the valid bits. No flop is added, and synthesis at 833 ps gives 7,295.4 um2 against 7,313.4 um2. The
locked bench passes its twelve runs at 1.0 and 0.833 ns, and `make rtl-change-proof` proves every output of the
three changed modules equal to release 1.3's in every cycle. The outline of main, 213.024 um by 142.020 um
(30,253.7 um2, under the die-area limit of at most 30,406 um2), is derived in the specification's floorplan section
from the 8,051.8 um2 of the scan-inserted netlist and the 43.4 um2 of spare cells.

## Targets and measured results

Figures for main come from the whole sign-off of each configuration on the session build of the layout of
`b051e72` (the layout inputs are unchanged up to `9e5be04`) and from the project's own checks on the same
build; they are not from a release run. Every timing and power figure rests on the typical-only SRAM views and is an
estimate.

| target | limit | 1.0 GHz (`tulle_npe`) | 1.2 GHz (`tulle_npe_1g2`) | run |
|---|---|---|---|---|
| core clock, setup at SS, func mode | WNS >= 0 at 1.0 and 0.833 ns | +136.8 ps | +36.6 ps (`res_ready` into the drain's slot count) | sign-off, session build |
| hold at FF, both modes | WNS >= 0 | +14.2 ps (removal +16.5 ps) | +14.2 ps | sign-off, session build |
| shift mode, setup at SS | WNS >= 0 | +517.8 ps | +517.8 ps | sign-off, session build |
| `clk` insertion at SS | under 350 ps | 278 ps mean at the port registers, all within 7.6 ps of it | same layout | sign-off clocks, session build |
| die area | at most 30,406 um2 | 30,253.7 um2 (213.024 x 142.020 um) | same layout | goals, session build |
| starting utilization | 52% | 52.00% with the spare cells (51.996%; window of the check 51% to 52%) | same layout | `make check-utilization` |
| placed cells | about 50,000 | 52,453 synthesized, 62,029 routed (without fill and taps; 408 of them spares), at `TERMS` = 2 | same layout | sign-off, `make check-slvt` |
| SLVT share of instances | at most 25% | 3.46% of 62,029 routed cells (LVT 11.2%) | same layout | `make check-slvt`, `make vt-cones` |
| sustained rate | at most 520 cycles a page | 514 (workload, 4,096 rows, 2,049 rows) | 514 (the same three) | bench of each configuration |
| static IR drop | 2% per rail | 1.28% VDD, 1.44% VSS | 1.53% VDD, 1.72% VSS | sign-off, session build |
| idle standard-cell power | at most 15% of full load | 0.8% (0.280 of 34.082 mW) | 0.8% (0.306 of 40.820 mW) | `make idle-power`, session build (estimate) |
| full-load power | none | 163.7 mW, macros included | 195.9 mW, macros included | sign-off, session build |
| clock trunks on M5 and above | zero violations | 0 (39 trunk nets) | same layout | `make check-rules` |
| padding on cells with five or more signal pins | zero violations | 0 (31,837 cells) | same layout | `make check-rules` |
| reserved M7 tracks | zero violations | 0 in both orientations, and open in the abstract (833 tracks) | same layout | `make check-rules`, `make check-abstract` |
| scan shift through the sixteen chains | every chain passes | 16 of 16 on the routed netlist (15 chains of 686 or 687 flops, 1 of 99) | same layout | `make scan-sim` |
| no control output unknown after reset | four-state simulation | pass | same RTL | `make sim-x` |
| coverage | 90% of lines and branches | 99.68% lines, 99.10% branches | 99.68% lines, 99.10% branches | sign-off, session build |
| mutants | 85% of 30, 70% of 20 in control | 93.3% (28 of 30, survivors 12 and 28) and 100% (20 of 20) | 93.3% (28 of 30, survivors 12 and 28) and 100% (20 of 20) | sign-off, session build |

Flat timing across a hierarchy does not apply: the block is one flat level.

### Release 1.3

Figures come from the release run of release 1.3 on a clean clone of `043ff59` and its own checks, whose DEF and GDS
were byte-equal to the session build's.
Every timing and power figure rests on the typical-only SRAM views and is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS, func mode | 1.0 GHz, WNS >= 0 | +55.4 ps | release run, `043ff59` |
| hold at FF, both modes | WNS >= 0 | +15.2 ps (removal +18.5 ps) | release run, `043ff59` |
| shift mode, setup at SS | WNS >= 0 | +671.6 ps | release run, `043ff59` |
| `clk` insertion at SS | under 350 ps | 257 ps mean over all registers; port registers within 9.9 ps of their mean of 259 ps | hand-off SDC and sign-off clocks, release run, `043ff59` |
| die area | at most 30,406 um2 | 30,217.3 um2 (212.768 x 142.020 um) | goals, release run, `043ff59` |
| starting utilization | 52% | 51.97% with the spare cells (window of the check 51% to 52%) | `make check-utilization`, release run |
| placed cells | about 50,000 | 51,990 synthesized, 60,581 placed and routed (without fill and taps; 408 of them spares, all free), at `TERMS` = 2 | release run, `043ff59` |
| SLVT share of instances | at most 25% | 2.53% of 60,581 routed cells | `make check-slvt`, release run, `043ff59` |
| sustained rate | at most 520 cycles a page | 514 (workload), 514 (4,096 rows), 514 (2,049 rows) | bench, release run, `043ff59` |
| static IR drop | 2% per rail | 1.24% VDD, 1.44% VSS | release run, `043ff59` |
| idle standard-cell power | at most 15% of full load | 0.7% (0.253 of 34.783 mW), routed netlist with extracted parasitics and RTL activity (estimate) | `make idle-power`, release run, `043ff59` |
| full-load power | none | 164.0 mW, macros included | release run, `043ff59` |
| clock trunks on M5 and above | zero violations | 0 (44 trunk nets) | `make check-rules`, release run, `043ff59` |
| padding on cells with five or more signal pins | zero violations | 0 (31,404 cells) | `make check-rules`, release run, `043ff59` |
| reserved M7 tracks | zero violations | 0 in both orientations, and open in the abstract (832 tracks) | `make check-rules`, `make check-abstract`, release run, `043ff59` |
| scan shift through the sixteen chains | every chain passes | 16 of 16 on the routed netlist (15 chains of 686 or 687 flops, 1 of 99) | `make scan-sim`, release run, `043ff59` |
| no control output unknown after reset | four-state simulation | pass | `make sim-x`, release run, `043ff59` |
| coverage | 90% of lines and branches | 99.68% lines, 99.08% branches | release run, `043ff59` |
| mutants | 85% of 30, 70% of 20 in control | 96.7% (29 of 30, survivor 28) and 100% (20 of 20) | release run, `043ff59` |

Flat timing across a hierarchy does not apply: the block is one flat level. The mutant figure depends on whether
the sign-off command's own proof of mutant 21 finishes in its time: a release run of release 1.0's inputs on
`1e81658` settled 21 as equivalent and read 29 of 30, as did the release runs of releases 1.2 and 1.3; the release runs of
release 1.1 read 28 of 30.

## Release 1.4, in progress

Release 1.4 closes one instance under the mission's configuration (`signoff/tulle_npe.toml`, 1.0 GHz) and the
grade's (`signoff/tulle_npe_1g2.toml`, 1.2 GHz), on one DEF and GDS. The function, the units, the macros, the ports
and their cycle behaviour, the fabric and scan clocks, the rules and every target of the mission stay.
[runs/closure_1_4.rst](runs/closure_1_4.rst) gives the layout runs.

- `constraints/func.sdc` takes the core period from `CORE_PERIOD_PS` (1000 or 833), which each configuration sets
  for its `func` mode, and the page-decoder and result budgets as 40% in and 45% out of it. Every `set_max_delay`
  in both modes is 833 ps. The two configurations share `signoff/block.toml`, and the grade's has a design file of
  its own (`design_1g2.json`) with `clk` at 0.833 ns, so the locked bench runs at 1.2 GHz there (cases Y1 and Y6).
- Before any layout work the locked bench ran its twelve runs at 0.833 ns on release 1.3's RTL and passed every
  one, with 514 cycles a page, so no design fault showed at the new clock ratio.
- `make sim-crossing-grade` sweeps the phase of `hclk` against a 0.833 ns `clk` and pulses either reset against
  pending reads and writes, with the request synchronizer also forced four core edges late, the margin at the grade
  (case Y4). `sim-crossing-grade-fails` sees it fail on three spoiled copies.
- The two port-input changes of the RTL freeze section (case Y3), with `make rtl-change-proof`.
- The layout is built from synthesis on at 833 ps. The threshold-voltage plan, the budgets at 833 ps and the outline
  are in the specification; `make vt-cones` gives the flavours by timing cone. The outline search chose 832 groups
  by 510 rows, so the east pins move 0.256 um with the edge (integration notes).
- `make signoff` runs the whole sign-off of each configuration on the same layout, one after the other, and the
  project's clock-dependent checks at both grades. The hand-off views give an SDC for each grade and mode.
- CI keeps coverage and mutants on the 1.0 GHz configuration and runs the grade's lock, design and bench, and the
  early sign-off of both, beside the flow (case Y5).

## Release 1.3

Release 1.3 is the count-limit flag of release 1.2 in the sources, laid out again on every layer with all 24 spare
groups free. The function, the units, the macros, the ports, the constraints and every target are those of release
1.2. [doc/release_1.3.rst](doc/release_1.3.rst) gives the changes, the outline and pins, the timing by class and
the figures that moved; [runs/closure_1_3.rst](runs/closure_1_3.rst) the layout runs.

- The three patches of release 1.2 are applied in `rtl/`, `tb/` and `design.json` (`720ba57`). make, CI and
  `make signoff` judge one configuration, `signoff/tulle_npe.toml`, on `rtl/` and `tb/`. Releases 1.1 and 1.2
  are built from their commits, `a514931` and `5d3cb5b`, with their own notes
  ([1.1](doc/release_1.1.rst), [1.2](doc/release_1.2.rst)), and release 1.0 from `bdc8a73`
  ([notes](doc/release_1.0.rst)).
- The outline search of release 1.1 picked 831 M7 groups by 510 rows (51.97%), one group wider than release 1.2,
  so the east pins move 0.256 um with the edge. The integration notes give the new slot ([runs/outline.rst](runs/outline.rst)).
- The bench model sets `COUNT_LIMIT` on every beat of a row at `0xFFFE`; inside the `count_limit` run one row held
  at the limit serves the clear sweep and a clear and re-set with the row open, and the depth-2 row of 65,534 true
  elements runs. `make inside-checks` proves that a set in the cycle of a clear keeps each of the six `ERRORS` bits
  set, proves the flag set with the saturated result at the reducer, and checks in the bench that it reaches
  `ERRORS[5]` no later than the result FIFO push; `make inside-checks-fails` sees each fail on a spoiled copy.
- The ECO stage now runs its hold round whenever hold on extracted wires is under 8 ps (`a38d837`), and the hand-off
  SDC is resolved in the standalone timer that the view check and sign-off use (`f9da809`).
- `flow/change.mk` keeps the metal-only scripts for a later change: `make change CHANGE_FILE=...` checks the routed
  block against `flow/released.sha256` (`make change-base`), reconnects the spares and routes only the changed
  nets, compares the result with the base and reports the spares. `make change-trial-fails` shows each step failing
  on a bad input of the trial change file `tests/change/trial.tsv`.

## Open items and known weaknesses

- Mutants 12 and 28 survive the sign-off bench in the whole sign-off of `signoff/tulle_npe.toml` on `b051e72`
  (28 of 30 caught; 21 was proved equivalent in that run). 12 is new with the result path of `b051e72`: it
  inverts bit 2 of `pages_needed` in the credit's page term, which changes the credit only when exactly eight pages
  are needed, and then only holds it back until a page drains. No result or its order changes, and the locked bench
  judges no cycle-exact credit, so it cannot see the mutant. The proof of `make rtl-change-proof` compares every
  output of the result path, `credit` among them, with release 1.3's in every cycle, and
  `make rtl-change-proof-mutant` runs it on the mutant, where it gives a counterexample at `credit` after 16
  cycles and after 26 in a second run (11 and 15 minutes). 28 removes the clear of the request synchronizer's second stage while the other side is in
  reset, which matters only if a request toggle is still in the first stage at the edge where the clear ends. At
  the 1.0 GHz grade the fabric drops a pending toggle within three `hclk` cycles (7.5 ns) of `rst_n` falling,
  while the core's clear lasts until the fourteenth `clk` edge after `rst_n` rises; after a fabric reset the first
  new toggle comes 2.5 ns after the fabric's stretch ends, and the stage that the mutant would pass on was sampled
  at most 1 ns after it. At the 1.2 GHz grade (0.833 ns against 2.5 ns) the toggle is gone by the ninth core sample
  after `rst_n` rises at the latest, and the clear guards up to the thirteenth, so four samples (2.5 ns plus the
  pulse width) separate it from the window, against six at 1.0 GHz with a 0.5 ns pulse; after a fabric reset the
  stage was sampled at most 0.833 ns after the stretch ends. No reset pulse, clock phase or AHB timing at the ports
  puts a toggle in the window at either grade, so no test of the sign-off bench kills it. `make sim-crossing`
  (1.0 ns) and `make sim-crossing-grade` (0.833 ns) force the synchronizer late and catch it. An `hclk` period over
  about four core periods plus a third of the pulse width (below about 300 MHz at the 1.2 GHz grade, 250 MHz at
  1.0 GHz), or a stopped `hclk`, could place a toggle in the window; that is outside the specified clocks and was not
  run.
- The bench's set-and-clear sweep cannot tell which of a set and a clear in one cycle wins; the proof of
  `make inside-checks` shows it. The bench judges the flag's timing by an AHB read launched when the row's result
  shows at the port, which would also pass a set a few cycles after the FIFO push; the bound checker of
  `make inside-checks` sees each set reach `ERRORS[5]` 2 to 4 edges before the push, on the 7 saturated results of
  the run only, and the reducer proof asks for the flag in the cycle the result leaves the carry stage, which is
  stricter than the specification's bound.
- The bench model follows the RTL in setting the flag on a beat that only closes a row standing at `0xFFFE`, which
  the interface text does not spell out; no bench check depends on it.
- The wake step of the root gate is estimated only to first order (`make wake-droop`): the rail capacitance with
  the decaps carries it for about 0.2 ns before the droop reaches 10% of the supply, so the chip's grid and package
  must respond within that time. No dynamic drop was computed.
- The idle-power check takes its activity from the RTL simulation of the workload, mapped onto the routed netlist
  with extracted parasitics, so its figure is an estimate. The kit has no Liberty view of the decap cells; their
  leakage comes from SPICE runs of the kit's cell netlists (`make decap-figures`).
- `fakeram_256x64` and `fakeram_32x46` have no layout in the kit. DRC and LVS take them as black boxes with their LEF
  pins.
- The trunk's non-default rule doubles the spacing only, because the kit's width tables allow no doubled width on M5
  to M7.
- The reserved M7 tracks are shown legal for a chip wire against the abstract by a design-rule check of wires drawn
  on them; a chip router was not seen to use them unprompted.
- Global routing leaves 2 gcell edges one track over capacity, which detailed routing clears with no violation.
- The worst path at 1.2 GHz is again a port input: `res_ready` into the drain's slot count (+36.6 ps at sign-off),
  through `take`, which the change of `b051e72` did not split. `(* keep *)` on the drain's two pop nets holds the
  structure against synthesis; a change of synthesis settings should be followed by a look at the port class.
- The value window's beat registers now follow `val_data` whenever `val_ready` is high. A page decoder that toggles
  `val_data` while `val_valid` is low raises dynamic and idle power; the bench holds the data between beats, so its
  workload does not show it.
- CI took 1,355 s (22 min 35 s) on a clean clone of `5ed0992` with an empty home folder (`ci: 8 passed, 0 failed`),
  while the whole sign-off of the 1.2 GHz configuration shared the machine; 20 minutes is the aim and was missed.
  The 1.0 GHz function checks set the time (1,355 s, most of it the bench, coverage and mutant builds), beside the
  grade's lock, design and bench (1,228 s) and the flow lane (386 s).
## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the specification, the interface, the integration notes, the design review and the release notes, in reStructuredText |
| `rtl/` | SystemVerilog, one module per file, top `rtl/tulle_npe.sv` |
| `tb/` | reference model, top-level bench, power bench, crossing test and the plain-write SRAM models |
| `tests/` | the formal proofs, the inside checks of the count-limit flag, unit benches of the reducer and the aligner, the trial change files and the sign-off faults |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | one Tcl script per layout and view stage and the flow's settings |
| `views/` | the committed LEF abstract and functional Liberty views, generated by `make views` |
| `tools/` | everything that names the team's tools: the make include, the synthesis script and the tool notes |
| `scripts/` | the project's own checks and reports |
| `signoff/` | the sign-off configuration and the locked limits |
| `runs/` | the table of runs, a record of each run that decided something, the last sign-off figures and the layout pictures |

## Building

The installed tools the project needs are the four team tools listed in [tools/README.rst](tools/README.rst),
OpenROAD and OpenSTA, Verilator, KLayout, SymbiYosys, ngspice and the sign-off command `signoff`, which judges the
block. `FLOW_HOME` must point at the flow's platforms (the ASAP7 views), and `make signoff` also needs `PDK_ROOT` with
the ASAP7 kit's SPICE netlists and models, which `decap-figures` reads. `make` runs the flow from synthesis through detailed placement, with the timing report, the floorplan check
and the picture; the build folder is `build/`. `make views` continues through the clock tree, routing, fill, the ECO
stage and the GDS merge to the hand-off views in `build/flow/views`, and `make update-views` copies the abstract and
the functional Liberty views into `views/`. `make runs-pictures` scales the placed and routed pictures for `runs/`
with ImageMagick.

## Checks

`bash .ci/run` runs `make ci`, the test command, in three lanes side by side: the sign-off function checks of the
1.0 GHz configuration (lock, design, bench, coverage, mutants), the lock, design and bench of the 1.2 GHz
configuration, and the flow through detailed placement at the grade's constraints, equivalence of the placed netlist
with the RTL, the early sign-off of both configurations on the placed DEF, and the floorplan check with its run on a
spoiled copy. It ends with one line `ci: N passed, N failed`. `make signoff` rebuilds every stage from a clean build
folder to GDS and views, runs the whole sign-off command for `signoff/tulle_npe.toml` and then for
`signoff/tulle_npe_1g2.toml` on the same DEF and GDS, and then the project's own checks on the routed block:
`check-rules`, `check-utilization`, `check-slvt`, `sim-x`, `scan-sim`, `check-abstract`, `decap-figures` once, and
at both grades (`1g0` and `1g2`, each with its core period) `idle-power`, `check-views-sdc`, `check-views-timing`,
`timing-classes`, `timing-correlation` and `handoff-reports`, and after them `wake-droop`, which reads their
reports, and `change-trial-fails`. Each of these takes a `-1g0` or `-1g2` suffix for one grade. `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, and
`SIGNOFF_FLAGS=--release` applies the release bars. Every layout stage runs at eight threads, the default, so a
rebuild gives the same database. After a release run, `make released-hashes` writes the hashes of its DEF and GDS
to `flow/released.sha256`. `make formal`, `make inside-checks`, `make sim-crossing`, `make sim-crossing-grade`,
`make rtl-change-proof`, `make rtl-change-proof-mutant`, `make reducer-unit`, `make aligner-unit`, `make vt-cones` and `make bench
BENCH_PERIOD_NS=0.833` run outside CI. The targets `check-fails`, `check-rules-fails`, `check-utilization-fails`,
`check-slvt-fails`, `idle-power-fails`, `sim-x-fails`, `check-abstract-fails`, `spare-report-fails`,
`formal-fails`, `inside-checks-fails`, `reducer-unit-fails`, `sim-crossing-fails`, `sim-crossing-grade-fails`,
`rtl-change-proof-fails`, `change-trial-fails` and `make scan-sim SCAN_SPOIL=1` run a check on a spoiled copy or a
bad input, where it must fail. `timing-correlation` and `wake-droop` were shown by hand to fail on a missing or
cut-short input and on a report of the other grade's period, and `check-views-sdc` failed on the stale shift SDC of
the record run in [runs/closure_1_1.rst](runs/closure_1_1.rst) and on the release 1.3 layout before `f9da809`
([runs/closure_1_3.rst](runs/closure_1_3.rst)).
`check-views-timing`, `timing-classes` and `decap-figures` have no failing run of their own. The sign-off faults in
`signoff/tulle_npe.toml` plant the design review's hazards and damaged layouts for the bench and the rule and
abstract checks to catch.
