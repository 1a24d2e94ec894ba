# Tulle-NPE

Tulle-NPE is the nested-array predicate evaluator of one scan pipeline in the columnar scan accelerator. It takes
the repetition and definition levels and the non-null values of each page from the page decoder, evaluates range
terms or a dictionary membership test on every value in eight lanes, reduces the results over up to four nesting
depths, and returns one 16-bit result per row. Configuration arrives over AHB-Lite on the fabric clock. The block is
hardened once as the flat level `tulle_npe` on ASAP7 at 1.0 GHz with 19 SRAM macros, and placed sixteen times.

![routed layout](runs/tulle_npe_routed.png)

The block is signed off: `make signoff` from a clean checkout of `479e4d2` rebuilt every stage to GDS and views and
ended SIGNOFF PASS with 27 checks passed ([record](runs/signoff_pass.rst)). `signoff/pending` is empty. The
project's own checks ran after it in the same target and passed. The idle-power check there read the placed netlist
by mistake (fixed in the target since), so its figure below comes from a rerun on the routed netlist of the same
layout. All timing and power figures rest on the typical-only SRAM views and are estimates.

## RTL freeze

The RTL is frozen as it stands since `f70a043`, and later changes need a reason from a report, a review row or a
failing test. The scan-inserted netlist has 8,045.5 um2 of standard cells (52,062 cells after synthesis, flops
counted as scan flops). At 52% starting utilization this gives the outline of 213.280 um by 142.560 um (30,405.2
um2), with 51.2% measured because the width moves in groups of four M7 tracks and the height in groups of eight
rows. The die-area goal can join the locked limits from these figures.

## Targets and measured results

Figures from the sign-off command come from the whole run on `479e4d2`; the project's own checks ran on the same
layout in the same `make signoff`.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS, func mode | 1.0 GHz, WNS >= 0 | +57.8 ps | [sign-off](runs/signoff_pass.rst), `479e4d2` |
| hold at FF, both modes | WNS >= 0 | +7.9 ps | [sign-off](runs/signoff_pass.rst), `479e4d2` |
| shift mode, setup at SS | WNS >= 0 | +665.1 ps | [sign-off](runs/signoff_pass.rst), `479e4d2` |
| `clk` insertion at SS | under 350 ps | 268 ps, 8.8 ps of port-register skew | [sign-off](runs/signoff_pass.rst), `479e4d2` |
| starting utilization | 52% | 51.2% | `make check-utilization` in `make signoff`, `479e4d2` |
| placed cells | about 50,000 | 52,062 synthesized, 60,604 routed, at `TERMS` = 2 | [sign-off](runs/signoff_pass.rst), `479e4d2` |
| SLVT share of instances | at most 25% | 2.1% routed | `make check-slvt` in `make signoff`, `479e4d2` |
| sustained rate | at most 520 cycles a page | 514 (workload), 513 (4,096 rows), 514 (2,049 rows) | bench in the sign-off run, `479e4d2` |
| static IR drop | 2% per rail | 1.28% VDD, 1.43% VSS | [sign-off](runs/signoff_pass.rst), `479e4d2`; [first grid](runs/signoff_drop.rst) |
| idle standard-cell power | at most 15% of full load | 0.7% (0.242 of 33.388 mW), routed netlist with extracted parasitics and RTL activity (estimate) | `make idle-power POWER_STAGE=final` on the layout of `479e4d2` |
| clock trunks on M5 and above | zero violations | 0 (38 trunk nets) | `make check-rules` in `make signoff`, `479e4d2` |
| padding on cells with five or more signal pins | zero violations | 0 (31,340 cells) | `make check-rules` in `make signoff`, `479e4d2` |
| reserved M7 tracks | zero violations | 0 in both orientations | `make check-rules` in `make signoff`, `479e4d2` |
| scan shift through the sixteen chains | every chain passes | 16 of 16 on the routed netlist (15 chains of 685 flops, 1 of 84) | `make scan-sim` in `make signoff`, `479e4d2` |
| no control output unknown after reset | four-state simulation | pass (14 unknowns on the spoiled copy of `make sim-x-fails`) | `make sim-x` in `make signoff`, `479e4d2` |
| coverage | 90% of lines and branches | 99.7% lines, 99.1% branches | [sign-off](runs/signoff_pass.rst), `479e4d2` |
| mutants | 85% of 30, 70% of 20 in control | 90.0% and 95.0% (`5647c1a`, mutants check alone); 86.7% and 90.0% in the whole run | [sign-off](runs/signoff_pass.rst) |

Flat timing across a hierarchy does not apply: the block is one flat level.

## Open items and known weaknesses

- Four mutants of the sign-off draw survive the bench. 17 and 93 only keep the core clock running while idle, so
  the first transfer after idle comes two cycles after valid instead of three, which the interface allows. 28
  removes the clear of the request synchronizer while the other side is in reset; it shows only if the
  reset-release synchronizer resolves a cycle before the request synchronizer, which equal two-flop synchronizers
  in simulation never do, so that guard against a replayed access is untested. 31 needs a live value slot after
  dead ones, which the level reader, read line by line, never produces; no proof of that was run. No formal check
  of the handshake with uneven synchronizer delay has been run either.
- The idle-power check takes its activity from the RTL simulation of the workload, mapped onto the routed netlist
  with extracted parasitics, so its figure is an estimate.
- `fakeram_256x64` and `fakeram_32x46` have no layout in the kit. DRC and LVS take them as black boxes with their LEF
  pins.
- The trunk's non-default rule doubles the spacing only, because the kit's width tables allow no doubled width on M5
  to M7.
- CI took 19 minutes 51 seconds on a clean clone of `57a054e` with an empty home folder (`ci: 6 passed, 0
  failed`), at the 20 aimed at. Most of it is the bench, coverage and mutant builds (845 s) and the early sign-off
  (263 s).

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the specification, the interface and the design review, in reStructuredText |
| `rtl/` | SystemVerilog, one module per file, top `rtl/tulle_npe.sv` |
| `tb/` | reference model, top-level bench and the plain-write SRAM models |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | one Tcl script per layout stage and the flow's settings |
| `tools/` | everything that names the team's tools: the make include, the synthesis script and the tool notes |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration and the locked limits |
| `runs/` | the table of runs, a record of each run that decided something, the last sign-off figures and the layout pictures |

## Building

The installed tools the project needs are the four team tools listed in [tools/README.rst](tools/README.rst),
OpenROAD, Verilator, KLayout and the sign-off command `signoff`, which judges the block. `make` runs the flow from
synthesis through detailed placement, with the timing report, the floorplan check and the picture; the build folder
is `build/`. `make views` continues through the clock tree, routing, fill, the ECO stage and the GDS merge to the
hand-off views, and `make runs-pictures` scales the placed and routed pictures for `runs/` with ImageMagick.

## Checks

`bash .ci/run` runs `make ci`, the test command: the sign-off function checks (lock, design, bench, coverage,
mutants), the flow through detailed placement, equivalence of the placed netlist with the RTL, the early sign-off on
the placed DEF, and the floorplan check with its run on a spoiled copy. It ends with one line `ci: N passed, N
failed`. `make signoff` rebuilds every stage from a clean build folder to GDS and views, runs the whole sign-off
command, and then the project's own checks on the routed block: `check-rules`, `check-utilization`, `check-slvt`,
`idle-power`, `sim-x` and `scan-sim`. `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. Each own check has a
`-fails` target (`make scan-sim SCAN_SPOIL=1` for the scan shift, `make check-fails` for the floorplan check) in
which it must fail on a spoiled copy.
