# Tulle-NPE

Tulle-NPE is the nested-array predicate evaluator of one scan pipeline in the columnar scan accelerator. It takes
the repetition and definition levels and the non-null values of each page from the page decoder, evaluates range
terms or a dictionary membership test on every value in eight lanes, reduces the results over up to four nesting
depths, and returns one 16-bit result per row. Configuration arrives over AHB-Lite on the fabric clock. The block is
hardened once as the flat level `tulle_npe` on ASAP7 with 19 SRAM macros, and placed sixteen times. One layout serves
two speed grades, the 1.0 GHz part and the 1.2 GHz part, each with its own sign-off configuration.

![routed layout](runs/tulle_npe_routed.png)

Release 1.4 is signed off and is the last signed-off release: `make signoff SIGNOFF_FLAGS=--release` on a clean
clone of `883c003`, beside the lock and with an empty home folder, rebuilt every stage to GDS and views and ended
SIGNOFF PASS for `signoff/tulle_npe.toml` (1.0 GHz) and for `signoff/tulle_npe_1g2.toml` (1.2 GHz), each with 31
checks passed, the record of `runs/signoff.csv` (27 of 27) and faults (8 of 8) among them, on one DEF and GDS.
Every project check in the same target passed too, at both grades where the check depends on the core clock
(`wake-droop` and `change-trial-fails` among them), so the target exited 0 after 13,476 s
([release notes](doc/release_1.4.rst), [run record](runs/closure_1_4.rst)). Release 1.4 is release 1.3's function with a 1.2 GHz grade of the same
instance, two port-input paths restructured for it, and the result path's credit mended (RTL freeze section); release
1.3 has the credit's faults. Releases 1.3 (`756ce4d`), 1.2 (`5d3cb5b`), 1.1 (`a514931`) and 1.0 (`bdc8a73`) stay
buildable from their commits. Every timing and power figure rests on the typical-only SRAM views and is an estimate.

## RTL freeze

The RTL was frozen at `f70a043`. The changes since then are given here. The configuration crossing loads its request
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
three changed modules equal to release 1.3's in every cycle, with the credit mends below applied to both.

Release 1.4 also mends two terms of the result path's credit (`94cb479`), for a failing bench test and a failing
proof. The credit is formed from the beats issued up to the cycle before, so it does not count the beat issued
while it is formed. The page term kept a descriptor for only one of the two beats it has not counted, so behind a
stalled `res_ready` a one-beat page could start a ninth page in eight descriptors, and the oldest waiting page's
beats then came out with another page's count, `res_last` and column. The term now needs `pages_needed < 8`. The
write-slot debt took back, about ten cycles after a page, the slots that the page left unused, by which time the debt
they were charged to had run down, which could overrun the packer's four word buffers; the refund is removed. The
stalled-pages test of the bench (in the `backpressure` run, `8ec5f7c`) fails on the old page term at the drain's
descriptor assertion, and `make result-credit-proof` gives a counterexample at the packer's buffer assertion on the
old debt. Release 1.3 has both faults. The mends remove 30 flops (the packer's page counts and refund);
synthesis at 833 ps gives 7,301.6 um2 and 52,460 cells, and the outline becomes 831 groups by 511 rows, 212.768 um
by 142.290 um (30,274.8 um2). `make rtl-change-proof` compares the changed modules with release 1.3's with the same
mends applied (`tests/formal/result_path_mends.patch`).

## Targets and measured results

Figures come from the release run of release 1.4 on a clean clone of `883c003` and the project's own checks in the
same target; its DEF was byte-equal to the session build's. Every timing and power figure rests on the typical-only
SRAM views and is an estimate.

| target | limit | 1.0 GHz (`tulle_npe`) | 1.2 GHz (`tulle_npe_1g2`) | run |
|---|---|---|---|---|
| core clock, setup at SS, func mode | WNS >= 0 at 1.0 and 0.833 ns | +147.5 ps (`res_ready` into the drain's slot count) | +37.2 ps (the issued beat's term-set select into a range term) | release run, `883c003` |
| hold at FF, both modes | WNS >= 0 | +10.6 ps (removal +22.5 ps) | +10.6 ps (removal +22.5 ps) | release run, `883c003` |
| shift mode, setup at SS | WNS >= 0 | +471.5 ps | +471.5 ps | release run, `883c003` |
| `clk` insertion at SS | under 350 ps | 273 ps mean at the port registers, all within 12.8 ps of it | same layout | sign-off clocks, release run, `883c003` |
| die area | at most 30,406 um2 | 30,274.8 um2 (212.768 x 142.290 um) | same layout | goals, release run, `883c003` |
| starting utilization | 52% | 51.93% with the spare cells (window of the check 51% to 52%) | same layout | `make check-utilization`, release run |
| placed cells | about 50,000 | 52,460 synthesized, 61,744 placed and routed (without fill and taps; 408 of them spares, all free), at `TERMS` = 2 | same layout | release run, `883c003` |
| SLVT share of instances | at most 25% | 4.47% of 61,744 routed cells (LVT 13.6%) | same layout | `make check-slvt`, release run |
| sustained rate | at most 520 cycles a page | 514 (workload, 4,096 rows, 2,049 rows) | 514 (the same three) | bench of each configuration, release run |
| static IR drop | 2% per rail | 1.24% VDD, 1.37% VSS | 1.48% VDD, 1.63% VSS | release run, `883c003` |
| idle standard-cell power | at most 15% of full load | 0.8% (0.287 of 34.296 mW) | 0.8% (0.311 of 41.069 mW) | `make idle-power`, release run (estimate) |
| full-load power | none | 163.6 mW, macros included | 195.8 mW, macros included | release run, `883c003` |
| clock trunks on M5 and above | zero violations | 0 (38 trunk nets) | same layout | `make check-rules`, release run |
| padding on cells with five or more signal pins | zero violations | 0 (31,689 cells) | same layout | `make check-rules`, release run |
| reserved M7 tracks | zero violations | 0 in both orientations, and open in the abstract (832 tracks) | same layout | `make check-rules`, `make check-abstract`, release run |
| scan shift through the sixteen chains | every chain passes | 16 of 16 on the routed netlist (16 chains of 99 to 685 flops) | same layout | `make scan-sim`, release run |
| no control output unknown after reset | four-state simulation | pass | same RTL | `make sim-x`, release run |
| coverage | 90% of lines and branches | 99.68% lines, 99.09% branches | 99.68% lines, 99.09% branches | release run, `883c003` |
| mutants | 85% of 30, 70% of 20 in control | 96.7% (29 of 30, survivor 28) and 100% (20 of 20) | 96.7% (29 of 30, survivor 28) and 100% (20 of 20) | release run, `883c003` |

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

## Release 1.4

Release 1.4 closes one instance under the mission's configuration (`signoff/tulle_npe.toml`, 1.0 GHz) and the
grade's (`signoff/tulle_npe_1g2.toml`, 1.2 GHz), on one DEF and GDS, and carries the mend of the result path's
credit. The function, the units, the macros, the ports and their cycle behaviour, the fabric and scan clocks, the
rules and every target of the mission stay. [doc/release_1.4.rst](doc/release_1.4.rst) gives the changes, the
outline and pins, the timing by class and the figures that moved; [runs/closure_1_4.rst](runs/closure_1_4.rst) the
layout runs.

- `constraints/func.sdc` takes the core period from `CORE_PERIOD_PS` (1000 or 833), which each configuration sets
  for its `func` mode, and the page-decoder and result budgets as 40% in and 45% out of it. Every `set_max_delay`
  in both modes is 833 ps. The two configurations share `signoff/block.toml`, and the grade's has a design file of
  its own (`design_1g2.json`) with `clk` at 0.833 ns, so the locked bench runs at 1.2 GHz there (cases Y1 and Y6).
  The sign-off command reports that its runs apply 0.834 ns.
- Before any layout work the locked bench ran its twelve runs at 0.833 ns on release 1.3's RTL and passed every
  one, with 514 cycles a page, so no design fault showed at the new clock ratio.
- `make sim-crossing-grade` sweeps the phase of `hclk` against a 0.833 ns `clk` and pulses either reset against
  pending reads and writes, with the request synchronizer also forced four core edges late, the margin at the grade
  (case Y4). `sim-crossing-grade-fails` sees it fail on three spoiled copies.
- The two port-input changes of the RTL freeze section (case Y3), with `make rtl-change-proof`.
- The layout is built from synthesis on at 833 ps. The threshold-voltage plan, the budgets at 833 ps and the outline
  are in the specification; `make vt-cones` gives the flavours by timing cone. The outline search chose 831 groups
  by 511 rows, release 1.3's width one row taller, so the side pins move north by up to 0.256 um and some change
  between M4 and M6 (integration notes).
- The result path's credit keeps room for the two beats it has not counted in each of its terms, and unused write
  slots are no longer returned (RTL freeze section). `make result-credit-proof` proves the packer's buffers, the
  page descriptors and the FIFO safe under the credit, and `result-credit-proof-fails` sees each of its three proofs
  fail on a spoiled copy. The FIFO space term is unchanged, and its proof is an induction over lemmas that account
  for the space count exactly (1,062 s). `make result-source-proof` proves the source that the credit proof
  assumes: the value aligner issues only in the cycle after the credit, and the lanes and the reducer deliver one
  row beat, with its last flag, eight cycles after each issue. `result-source-proof-fails` sees each of its four
  assertions fail on a spoiled RTL copy.
- The credit mend was laid out by a new run of the flow from synthesis, not by an ECO. The metal-only scripts of
  `flow/change.mk` stay in the tree, outside the build and CI; `flow/released.sha256` now holds the hashes of
  release 1.4's routed block from its release run, so `make change-base` and `make change` run on the layout of
  `883c003`. Release 1.2's routed ECO stays with that release (`5d3cb5b`).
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

- Mutant 12 of the sign-off draw on `b051e72` inverts bit 2 of `pages_needed` in the credit's page term. Under the
  term that compared up to eight it held the credit back at exactly eight pages needed, which is the mend of
  `94cb479`. Under the mended term, which compares below eight and reads bit 3 alone since the count never passes
  nine, it changes nothing: `make rtl-change-proof-mutant` proves it equal to the result path in every output and
  cycle. The draw on the mended RTL (release run of `883c003`) puts no mutant on `pages_needed`; its mutant 12 is a
  stuck crossbar value bit, which the bench catches.
- Mutant 28 survives the sign-off bench. It removes the clear of the request synchronizer's second stage while the
  other side is in reset, which matters only if a request toggle is still in the first stage at the edge where the clear ends. At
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
- The revision in `ID` reads 2 in releases 1.2 to 1.4, so software cannot tell release 1.4's mended credit from
  release 1.3 by a register.
- The stalled-pages test runs after the backpressure test inside the `backpressure` run, not as a run of its own,
  because the sign-off bench takes twelve runs at most.
- No bench test reaches the packer buffer overrun of the old write-slot refund; only the proof of
  `make result-credit-proof` shows it (a counterexample in 28 cycles on the result path before `94cb479`).
- The space spoil of `result-credit-proof-fails` removes the whole margin of 24 results, because a bounded run did
  not reach the overrun of a margin of 8 in the time tried. By the argument in the specification a margin of 17 would
  hold, so the margin of 24 has about 7 results to spare, which no run has measured.
- The bench's set-and-clear sweep cannot tell which of a set and a clear in one cycle wins; the proof of
  `make inside-checks` shows it. The bench judges the flag's timing by an AHB read launched when the row's result
  shows at the port, which would also pass a set a few cycles after the FIFO push; the bound checker of
  `make inside-checks` sees each set reach `ERRORS[5]` 2 to 4 edges before the push, on the 7 saturated results of
  the run only, and the reducer proof asks for the flag in the cycle the result leaves the carry stage, which is
  stricter than the specification's bound.
- The wake step of the root gate is estimated only to first order (`make wake-droop`): the rail capacitance with
  the decaps carries it for about 0.18 ns at 1.0 GHz and 0.15 ns at 1.2 GHz before the droop reaches 10% of the
  supply, so the chip's grid and package must respond within that time. No dynamic drop was computed.
- The idle-power check takes its activity from the RTL simulation of the workload, mapped onto the routed netlist
  with extracted parasitics, so its figure is an estimate. The kit has no Liberty view of the decap cells; their
  leakage comes from SPICE runs of the kit's cell netlists (`make decap-figures`).
- `fakeram_256x64` and `fakeram_32x46` have no layout in the kit. DRC and LVS take them as black boxes with their LEF
  pins.
- The trunk's non-default rule doubles the spacing only, because the kit's width tables allow no doubled width on M5
  to M7.
- The reserved M7 tracks are shown legal for a chip wire against the abstract by a design-rule check of wires drawn
  on them; a chip router was not seen to use them unprompted.
- Global routing leaves 7 gcell edges one track over capacity, which detailed routing clears with no violation.
- The port-input class is led by `res_ready` into the drain's slot count through `take`, which the change of
  `b051e72` did not split: +47.3 ps at 1.2 GHz, where the worst path runs from the issued beat's term-set
  select into a range term (+37.2 ps), and +147.5 ps at 1.0 GHz, where it is the worst path. `(* keep *)` on the drain's two pop nets holds the
  structure against synthesis; a change of synthesis settings should be followed by a look at the port class.
- The value window's beat registers now follow `val_data` whenever `val_ready` is high. A page decoder that toggles
  `val_data` while `val_valid` is low raises dynamic and idle power; the bench holds the data between beats, so its
  workload does not show it.
- CI took 1,314 s on a clean clone of `b365b6c` with an empty home folder and nothing else running
  (`ci: 8 passed, 0 failed`), and 1,340 s on `372a6dd` while formal proofs shared the machine, so it misses the aim
  of 20 minutes here. The landing of `b34de75` passed CI in 1,138 s. About
  20 minutes of each function lane is the C++ build of the sign-off bench, whose tests share one process. A process
  per test builds in 91 s with the same output, but the bench is a locked sign-off file and keeps its form
  ([runs/bench_build.rst](runs/bench_build.rst)).
- In the flow's timer the SRAM-output class reads 11.5 ps looser than sign-off at 1.2 GHz (+147.3 against
  +135.8 ps); every other setup class reads tighter in the flow (`make timing-correlation`).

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
`make rtl-change-proof`, `make rtl-change-proof-mutant`, `make result-credit-proof`, `make result-source-proof`, `make reducer-unit`, `make aligner-unit`, `make vt-cones` and `make bench
BENCH_PERIOD_NS=0.833` run outside CI. The targets `check-fails`, `check-rules-fails`, `check-utilization-fails`,
`check-slvt-fails`, `idle-power-fails`, `sim-x-fails`, `check-abstract-fails`, `spare-report-fails`,
`formal-fails`, `inside-checks-fails`, `reducer-unit-fails`, `sim-crossing-fails`, `sim-crossing-grade-fails`,
`rtl-change-proof-fails`, `result-credit-proof-fails`, `result-source-proof-fails`, `change-trial-fails` and `make scan-sim SCAN_SPOIL=1` run a check on a spoiled copy or a
bad input, where it must fail. `timing-correlation` and `wake-droop` were shown by hand to fail on a missing or
cut-short input and on a report of the other grade's period, and `check-views-sdc` failed on the stale shift SDC of
the record run in [runs/closure_1_1.rst](runs/closure_1_1.rst) and on the release 1.3 layout before `f9da809`
([runs/closure_1_3.rst](runs/closure_1_3.rst)).
`check-views-timing`, `timing-classes` and `decap-figures` have no failing run of their own. The sign-off faults in
`signoff/tulle_npe.toml` plant the design review's hazards and damaged layouts for the bench and the rule and
abstract checks to catch.
