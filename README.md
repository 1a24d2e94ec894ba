# Tulle-NPE

Tulle-NPE is the nested-array predicate evaluator of one scan pipeline in the columnar scan accelerator. It takes
the repetition and definition levels and the non-null values of each page from the page decoder, evaluates range
terms or a dictionary membership test on every value in eight lanes, reduces the results over up to four nesting
depths, and returns one 16-bit result per row. Configuration arrives over AHB-Lite on the fabric clock. The block is
hardened once as the flat level `tulle_npe` on ASAP7 at 1.0 GHz with 19 SRAM macros, and placed sixteen times.

![routed layout](runs/tulle_npe_routed.png)

Release 1.0 is signed off: `make signoff SIGNOFF_FLAGS=--release` on a clean clone of `bdc8a73` rebuilt every
stage to GDS and views and ended SIGNOFF PASS with 31 checks passed, the record of `runs/signoff.csv` and the
committed views among them ([release notes](doc/release_1.0.rst)). The project's own checks ran after it in the same
target; all passed but `check-utilization`, which reads 50.99% against its window of 51% to 52% and stands in
`signoff/pending`. Every timing and power figure rests on the typical-only SRAM views and is an estimate.

## RTL freeze

The RTL was frozen at `f70a043`. Since then one change was made for a reason from the design review: the
configuration crossing loads its request fields only when the request toggles (case L3 of
[doc/design_review.rst](doc/design_review.rst), `21bd11b`), which adds a 15-bit address-phase register. The outline
stays 213.280 um by 142.560 um (30,405.2 um2, the die-area limit of at most 30,406 um2), derived in the
specification's floorplan section from the 8,045.5 um2 of the scan-inserted netlist at the freeze.

## Targets and measured results

Figures come from the release run on a clean clone of `bdc8a73` and its own checks. Run A of
[runs/closure.rst](runs/closure.rst), on a byte-equal layout built earlier from the same inputs, gave the same
figures. Every timing and power figure rests on the typical-only SRAM views and is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS, func mode | 1.0 GHz, WNS >= 0 | +60.6 ps | release, `bdc8a73` |
| hold at FF, both modes | WNS >= 0 | +11.0 ps (removal at `hresetn` +17.7 ps) | release, `bdc8a73` |
| shift mode, setup at SS | WNS >= 0 | +617.0 ps | release, `bdc8a73` |
| `clk` insertion at SS | under 350 ps | 273 ps, 9.3 ps of port-register skew | release, `bdc8a73` |
| die area | at most 30,406 um2 | 30,405.2 um2 | release goals, `bdc8a73` |
| starting utilization | 52% | 50.99%, under the check's window of 51% to 52% (listed miss; 51.2% at the freeze) | `make check-utilization`, `bdc8a73` |
| placed cells | about 50,000 | 51,906 synthesized, 60,744 placed and routed (without fill and taps), at `TERMS` = 2 | release, `bdc8a73` |
| SLVT share of instances | at most 25% | 2.40% of 60,744 routed cells | `make check-slvt`, `bdc8a73` |
| sustained rate | at most 520 cycles a page | 514 (workload), 513 (4,096 rows), 514 (2,049 rows) | bench in the release, `bdc8a73` |
| static IR drop | 2% per rail | 1.28% VDD, 1.43% VSS | release, `bdc8a73` |
| idle standard-cell power | at most 15% of full load | 0.7% (0.240 of 33.305 mW), routed netlist with extracted parasitics and RTL activity (estimate); decap leakage 0.30 uW from SPICE | `make idle-power`, `bdc8a73` |
| full-load power | none | 163.4 mW, macros included | release, `bdc8a73` |
| clock trunks on M5 and above | zero violations | 0 (39 trunk nets) | `make check-rules`, `bdc8a73` |
| padding on cells with five or more signal pins | zero violations | 0 (31,305 cells, two free sites between padded neighbours) | `make check-rules`, `bdc8a73` |
| reserved M7 tracks | zero violations | 0 in both orientations, and open in the abstract | `make check-rules`, `make check-abstract`, `bdc8a73` |
| scan shift through the sixteen chains | every chain passes | 16 of 16 on the routed netlist (15 chains of 685 flops, 1 of 99) | `make scan-sim`, `bdc8a73` |
| no control output unknown after reset | four-state simulation | pass (14 unknowns on the spoiled copy of `make sim-x-fails`) | `make sim-x`, `bdc8a73` |
| coverage | 90% of lines and branches | 99.68% lines, 99.08% branches | release, `bdc8a73` |
| mutants | 85% of 30, 70% of 20 in control | 93.3% (28 of 30) and 100% (20 of 20) | release, `bdc8a73` |

Flat timing across a hierarchy does not apply: the block is one flat level.

## Open items and known weaknesses

- Mutants 21 and 28 survive the bench. 21 removes the `released` term of the reset stretch's `ending`, which the
  count already excludes once released; `make formal` proves it equivalent for both instances, where the sign-off
  command's own proof ran out of time. 28 removes the clear of the request synchronizer while the other side is in
  reset; it shows only when that synchronizer resolves six core cycles late, which the sign-off bench cannot force.
  `make sim-crossing` forces that delay and catches it (`sim-crossing-fails`).
- The shift-mode timing views keep functional arcs that case analysis removes in the flat block, so they read up to
  194 ps of setup and 110 ps of hold tighter than the block (`make check-views-timing`). They are safe for the chip
  but cost it margin. The functional views agree with the block within 0.8 ps.
- The idle-power check takes its activity from the RTL simulation of the workload, mapped onto the routed netlist
  with extracted parasitics, so its figure is an estimate. The kit has no Liberty view of the decap cells; their
  leakage (0.30 uW at TT) comes from SPICE runs of the kit's cell netlists (`make decap-figures`).
- `fakeram_256x64` and `fakeram_32x46` have no layout in the kit. DRC and LVS take them as black boxes with their LEF
  pins.
- The trunk's non-default rule doubles the spacing only, because the kit's width tables allow no doubled width on M5
  to M7.
- The reserved M7 tracks are shown legal for a chip wire against the abstract by a design-rule check of wires drawn
  on them; a chip router was not seen to use them unprompted.
- CI took 23 minutes 29 seconds on a clean clone of `68fbf52` with an empty home folder (`ci: 6 passed, 0
  failed`), while the release run shared the machine; 20 minutes is the aim. Most of it is the bench, coverage and
  mutant builds (975 s) and the early sign-off (342 s).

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
block. `make` runs the flow from synthesis through detailed placement, with the timing report, the floorplan check
and the picture; the build folder is `build/`. `make views` continues through the clock tree, routing, fill, the ECO
stage and the GDS merge to the hand-off views in `build/flow/views`, and `make update-views` copies the abstract and
the functional Liberty views into `views/`. `make runs-pictures` scales the placed and routed pictures for `runs/`
with ImageMagick.

## Checks

`bash .ci/run` runs `make ci`, the test command: the sign-off function checks (lock, design, bench, coverage,
mutants), the flow through detailed placement, equivalence of the placed netlist with the RTL, the early sign-off on
the placed DEF, and the floorplan check with its run on a spoiled copy. It ends with one line `ci: N passed, N
failed`. `make signoff` rebuilds every stage from a clean build folder to GDS and views, runs the whole sign-off
command, and then the project's own checks on the routed block: `check-rules`, `check-utilization`, `check-slvt`,
`idle-power`, `sim-x`, `scan-sim`, `check-abstract`, `check-views-sdc`, `check-views-timing`, `timing-classes`,
`decap-figures` and `handoff-reports`. `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, and
`SIGNOFF_FLAGS=--release` applies the release bars. `make formal`, `make sim-crossing`, `make reducer-unit` and
`make aligner-unit` run outside CI. Each own check has a `-fails` target (`make scan-sim SCAN_SPOIL=1` for the scan
shift) in which it must fail on a spoiled copy, and the sign-off faults in `signoff/tulle_npe.toml` plant the
design review's hazards and damaged layouts for the bench and the rule and abstract checks to catch.
