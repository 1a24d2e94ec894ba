# Tulle-NPE

Tulle-NPE is the nested-array predicate evaluator of one scan pipeline in the columnar scan accelerator. It takes
the repetition and definition levels and the non-null values of each page from the page decoder, evaluates range
terms or a dictionary membership test on every value in eight lanes, reduces the results over up to four nesting
depths, and returns one 16-bit result per row. Configuration arrives over AHB-Lite on the fabric clock. The block is
hardened once as the flat level `tulle_npe` on ASAP7 at 1.0 GHz with 19 SRAM macros, and placed sixteen times.

![routed layout](runs/tulle_npe_routed.png)

Release 1.2 is signed off and is the last signed-off release: `make signoff SIGNOFF_FLAGS=--release` on a clean
clone of `3648f60` rebuilt the base of release 1.1 (held to the hashes of its DEF and GDS), applied the metal-only
change with the spare cells, rebuilt the views and ended SIGNOFF PASS for `signoff/tulle_npe_eco1.toml` with 32
checks passed, the record of `runs/signoff.csv` (27 of 27) among them, and every project check in the same target
passed, so the target exited 0 ([release notes](doc/release_1.2.rst), [run record](runs/eco1_release.rst)). Release
1.2 adds the sticky flag `ERRORS[5]` `COUNT_LIMIT` and reads `ID` as `0x4E504502`; nothing else changes. Its RTL and
bench changes are the patches of `eco/`, applied by make to copies, so `rtl/`, `tb/`, `constraints/` and the base
flow stay as in release 1.1 (`a514931`, [release notes](doc/release_1.1.rst)), which `make signoff-base` still
judges with `signoff/tulle_npe.toml`. Release 1.0 (`bdc8a73`, [release notes](doc/release_1.0.rst)) stays buildable
from its commit. Every timing and power figure rests on the typical-only SRAM views and is an estimate.

## RTL freeze

The RTL was frozen at `f70a043`. Since then one change was made for a reason from the design review: the
configuration crossing loads its request fields only when the request toggles (case L3 of
[doc/design_review.rst](doc/design_review.rst), `21bd11b`), which adds a 15-bit address-phase register. Release 1.1
changed no RTL. Its outline, 212.512 um by 142.020 um (30,181.0 um2, under the die-area limit of at most 30,406
um2), is derived in the specification's floorplan section from the 8,017.6 um2 of the scan-inserted netlist and the
43.4 um2 of spare cells.

## Targets and measured results

Figures come from the release run of release 1.2 on a clean clone of `3648f60` and its own checks, unless a row
names release 1.1 (`a514931`), whose base layout release 1.2 keeps below M7 with its clock tree. Every timing and
power figure rests on the typical-only SRAM views and is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS, func mode | 1.0 GHz, WNS >= 0 | +56.4 ps | release 1.2, `3648f60` |
| hold at FF, both modes | WNS >= 0 | +14.1 ps (removal at `hresetn` +16.7 ps in release 1.1) | release 1.2, `3648f60` |
| shift mode, setup at SS | WNS >= 0 | +670.0 ps (+676.9 in release 1.1) | release 1.2, `3648f60` |
| `clk` insertion at SS | under 350 ps | 267 ps mean over all registers; port registers within 7.2 ps of their mean of 269 ps | hand-off SDC and sign-off clocks, release 1.1, `a514931`; the tree is frozen in release 1.2 |
| die area | at most 30,406 um2 | 30,181.0 um2 (212.512 x 142.020 um) | release goals, release 1.2, `3648f60` |
| starting utilization | 52% | 52.00% with the spare cells (window of the check 51% to 52%) | `make check-utilization`, release 1.2, `3648f60` |
| placed cells | about 50,000 | 51,990 synthesized from the patched RTL (51,906 in release 1.1), 60,159 placed and routed (without fill and taps; 408 of them spares, 22 used), at `TERMS` = 2 | release 1.2, `3648f60` |
| SLVT share of instances | at most 25% | 2.32% of 60,159 routed cells | `make check-slvt`, release 1.2, `3648f60` |
| sustained rate | at most 520 cycles a page | 514 (workload), 513 (4,096 rows), 514 (2,049 rows) | bench in the release, release 1.2, `3648f60` |
| static IR drop | 2% per rail | 1.25% VDD, 1.42% VSS | release 1.2, `3648f60` |
| idle standard-cell power | at most 15% of full load | 0.7% (0.231 of 33.459 mW), routed netlist with extracted parasitics and RTL activity (estimate); decap leakage 0.28 uW from SPICE in release 1.1 | `make idle-power`, release 1.2, `3648f60` |
| full-load power | none | 163.6 mW, macros included | release 1.2, `3648f60` |
| clock trunks on M5 and above | zero violations | 0 (37 trunk nets) | `make check-rules`, release 1.2, `3648f60` |
| padding on cells with five or more signal pins | zero violations | 0 (31,446 cells, two free sites between padded neighbours) | `make check-rules`, release 1.2, `3648f60` |
| reserved M7 tracks | zero violations | 0 in both orientations, and open in the abstract | `make check-rules`, `make check-abstract`, release 1.2, `3648f60` |
| scan shift through the sixteen chains | every chain passes | 16 of 16 on the routed netlist (15 chains of 686 or 687 flops, 1 of 99) | `make scan-sim`, release 1.2, `3648f60` |
| no control output unknown after reset | four-state simulation | pass | `make sim-x`, release 1.2, `3648f60` |
| coverage | 90% of lines and branches | 99.68% lines, 99.08% branches | release 1.2, `3648f60` |
| mutants | 85% of 30, 70% of 20 in control | 96.7% (29 of 30, survivor 28) and 100% (20 of 20) | release 1.2, `3648f60` |

Flat timing across a hierarchy does not apply: the block is one flat level. The functional and shift timing views
read port slack within 0.8 ps of the flat block (`make check-views-timing`, release 1.1 run). The mutant figure depends on whether
the sign-off command's own proof of mutant 21 finishes in its time: a release run of release 1.0's inputs on
`1e81658` settled 21 as equivalent and read 29 of 30, as did the release run of release 1.2; the release runs of
release 1.1 read 28 of 30.

## Release 1.2

The RTL change is `eco/rtl.patch` and the bench change `eco/tb.patch` with `eco/design.patch`. Make applies them to
copies of `rtl/`, `tb/` and `design.json` in `build/flow/eco1/source` (`make eco-source`), whose resynthesized
netlist is the equivalence reference (`make eco-synth`). `rtl/`, `tb/`, `constraints/`, the base flow's stage scripts
and `signoff/tulle_npe.toml` are as released. `make base` rebuilds release 1.1 at eight threads and fails unless
its DEF and GDS match `eco/base.sha256`; a four-thread build of `315e9c6` on another machine gave the released DEF
byte for byte (`1a4466b4...`). `make eco-layout` runs the `eco_spares` stage on that base with
`eco/count_limit.tsv`: 19 spare gates and 3 spare flops in groups 5, 6, 13 and 14, 46 nets routed again on M2 to
M6, and nothing changed on V6 and above. The set is qualified by the row being open before the beat, since the
carry stage's context store keeps a column's last row across a core reset; the first change lacked that term, and
its layout ([runs/eco1_first.rst](runs/eco1_first.rst)) carries the fault. [doc/release_1.2.rst](doc/release_1.2.rst)
gives the change, the timing by class and the frozen figures; [runs/eco1_second.rst](runs/eco1_second.rst) and
[runs/eco1_release.rst](runs/eco1_release.rst) the runs.

The table gives what is particular to the change; the targets above hold for release 1.2. Figures come from the
release run on a clean clone of `3648f60` unless the row names another run.

| item | result | run |
|---|---|---|
| base rebuild | DEF `1a4466b4...` and GDS `dd891f69...` equal to release 1.1 | `make base`, release run |
| ECO layout | DEF `f4ef0536...`, the same in every build since `1429295` | `make eco-layout`, release run |
| cells added, removed, moved, resized | 0, 0, 0, 0 | sign-off `frozen` 14 of 14 and `goals` 7 of 7 |
| nets rerouted | 46 of at most 46, on M2 to M6; V6 to Pad unchanged | sign-off `frozen`, `eco_spares` report |
| spares used | 19 gates and 3 flops of 408 spare cells, groups 5, 6, 13 and 14; 386 free | `eco/count_limit.rst`, spare report of `handoff-reports` |
| sign-off timing | setup +56.4 ps (SS), hold +14.1 ps (FF), shift setup +670.0 ps | sign-off `slack` 48 of 48 |
| flow timing | setup 34.9 ps, hold 14.8 ps, shift 664.5 ps (671.4 on the base) | `eco_spares` stage, `make timing-classes` |
| equivalence | sign-off `equiv` 6 of 6 and `rtl` 6 of 6; `make eco-equiv` proves the patched RTL equal to its synthesis and to the routed ECO netlist | release run (47 s at two threads in the session build) |
| bench | 12 runs, 16 of 16 items; gate-level 24 of 24; faults 8 of 8 | sign-off `bench`, `gatesim`, `faults` |
| sign-off | SIGNOFF PASS, 32 passed, record 27 of 27 | `make signoff SIGNOFF_FLAGS=--release`, exit 0 |

The picture shows only the wiring of the nets that the change names (`make eco-picture`):

![ECO nets](runs/tulle_npe_eco1_nets.png)

Open in release 1.2:

- `make eco-equiv-fails` shows the ECO proof failing on an RTL with release 1.1's `ID` only by giving no answer in
  its 300 s (the two `ID` bits undecided), not by a difference.
- The bench model sets `COUNT_LIMIT` only on a true element, where the RTL sets it on every beat of a row whose
  count stands at `0xFFFE`; no test reaches a row held at the limit after a clear. The flag's timing is judged by an
  AHB read launched when the row's result appears, which would also pass a set a few cycles after the FIFO entry.
  The depth-2 case with 65,534 true elements was left out of the run to stay within the bench's watchdog.
- Each build of the patched bench takes about 17 to 27 minutes. CI passed in 2,581 s with the merged bench.

## Open items and known weaknesses

- Mutants 21 and 28 survive the bench. 21 removes the `released` term of the reset stretch's `ending`, which the
  count already excludes once released; `make formal` proves it equivalent for both instances, and the sign-off
  command's own proof settles it only when it finishes in its time. 28 removes the clear of the request synchronizer
  while the other side is in reset; it shows only when that synchronizer resolves six core cycles late, which the
  sign-off bench cannot force. `make sim-crossing` forces that delay and catches it (`sim-crossing-fails`).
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
- The spare flops are exercised only by the scan shift and the netlist runs of the sign-off bench; no metal-only
  change was tried on them.
- CI took 22 minutes 3 seconds on a clean clone of `95fa885` with an empty home folder (`ci: 6 passed, 0
  failed`), while the release run shared the machine; 20 minutes is the aim. Most of it is the bench, coverage and
  mutant builds (987 s) and the early sign-off (250 s).

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the specification, the interface, the integration notes, the design review and the release notes, in reStructuredText |
| `rtl/` | SystemVerilog, one module per file, top `rtl/tulle_npe.sv` |
| `tb/` | reference model, top-level bench, power bench, crossing test and the plain-write SRAM models |
| `tests/` | the formal proofs, unit benches of the reducer and the aligner, and the sign-off faults |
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

`bash .ci/run` runs `make ci`, the test command: the patched copy of release 1.2 and its resynthesis, the sign-off
function checks of `signoff/tulle_npe_eco1.toml` on that copy (lock, design, bench, coverage, mutants), the flow through detailed placement, equivalence of the placed netlist with the RTL, the early sign-off on
the placed DEF, and the floorplan check with its run on a spoiled copy. It ends with one line `ci: N passed, N
failed`. `make signoff` rebuilds every stage of the base from a clean build folder and holds it to the released
hashes, applies the change of release 1.2 and builds its views, runs the whole sign-off command on the ECO
configuration, and then the project's own checks on the ECO layout (`make eco-checks`): `check-rules`, `check-utilization`, `check-slvt`,
`idle-power`, `sim-x`, `scan-sim`, `check-abstract`, `check-views-sdc`, `check-views-timing`, `timing-classes`,
`timing-correlation`, `decap-figures` and `handoff-reports`, and after them `wake-droop`, which reads their
reports. `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` applies the release bars.
`make formal`, `make sim-crossing`, `make reducer-unit` and `make aligner-unit` run outside CI. The targets
`check-fails`, `check-rules-fails`, `check-utilization-fails`, `check-slvt-fails`, `idle-power-fails`,
`sim-x-fails`, `check-abstract-fails`, `spare-report-fails`, `formal-fails`, `reducer-unit-fails`,
`sim-crossing-fails` and `make scan-sim SCAN_SPOIL=1` run a check on a spoiled copy, where it must fail.
`timing-correlation` and `wake-droop` were shown by hand to fail on a missing or cut-short input, and
`check-views-sdc` failed on the stale shift SDC of the record run in [runs/closure_1_1.rst](runs/closure_1_1.rst).
`check-views-timing`, `timing-classes` and `decap-figures` have no failing run of their own. The sign-off faults in `signoff/tulle_npe.toml` plant the design review's hazards and
damaged layouts for the bench and the rule and abstract checks to catch.
