# Tulle-NPE

Tulle-NPE is the nested-array predicate evaluator of one scan pipeline in the columnar scan accelerator. It takes
the repetition and definition levels and the non-null values of each page from the page decoder, evaluates range
terms or a dictionary membership test on every value in eight lanes, reduces the results over up to four nesting
depths, and returns one 16-bit result per row. Configuration arrives over AHB-Lite on the fabric clock. The block is
hardened once as the flat level `tulle_npe` on ASAP7 at 1.0 GHz with 19 SRAM macros, and placed sixteen times.

![placed layout](runs/tulle_npe_placed.png)

The block is not signed off. It is routed to GDS with hand-off views, and the first whole sign-off run (on a layout
older than the RTL) ended SIGNOFF FAIL; the open items stand in `signoff/pending`. The RTL is not frozen.

## Targets and measured results

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS, func mode | 1.0 GHz, WNS >= 0 | +63.1 ps in sign-off (older layout); +49.6 ps routed and extracted on the rebuild (estimates) | [first sign-off](runs/signoff_first.rst), `ef305a0` |
| hold at FF | WNS >= 0 | +10.4 ps in sign-off (older layout); +7.3 ps on the rebuild (estimates) | [first sign-off](runs/signoff_first.rst), `ef305a0` |
| starting utilization | 52% | 51.9% | [outline](runs/outline.rst), `4a42f80` |
| placed cells | about 50,000 | 55,043 placed, 59,757 routed with 3,708 hold cells, at `TERMS` = 2 | [first sign-off](runs/signoff_first.rst), `ef305a0` |
| SLVT share of instances | at most 25% | 2.9% routed | [first sign-off](runs/signoff_first.rst), `ef305a0` |
| sustained rate | at most 520 cycles a page | 514 (workload), 513 (4,096 rows), 514 (2,049 rows) on the RTL | bench on `f70a043`, [record](runs/value_window_rate.rst) |
| static IR drop | 2% per rail | not measured: the sign-off drop check did not run | |
| idle standard-cell power | at most 15% of full load | 0.4% (0.111 of 25.92 mW), placed netlist with RTL activity (estimate) | `make idle-power` on `6d39590` |
| clock trunks on M5 and above | zero violations | 0 on a routed trial layout; not run on the rebuild | `make check-rules` |
| padding on cells with five or more signal pins | zero violations | 0 (29,964 cells) placed | `make check-rules` on `6d39590` |
| reserved M7 tracks | zero violations | 0 placed, in both orientations | `make check-rules` on `6d39590` |

Flat timing across a hierarchy does not apply: the block is one flat level.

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
| `runs/` | the table of runs, a record of each run that decided something, and the layout picture |

## Building

The installed tools the project needs are the four team tools listed in [tools/README.rst](tools/README.rst),
OpenROAD, Verilator, KLayout and the sign-off command `signoff`, which judges the block. `make` runs the flow from
synthesis through detailed placement, with the timing report, the floorplan check and the picture; the build folder
is `build/`.

## Checks

`bash .ci/run` runs `make ci`, the test command: the sign-off function checks (lock, design, bench, coverage,
mutants), the flow through detailed placement, equivalence of the placed netlist with the RTL, the early sign-off on
the placed DEF, and the floorplan check with its run on a spoiled copy. It ends with one line `ci: N passed, N
failed` and takes about 45 minutes, over the 20 aimed at, mostly in the bench build and the mutants. `make signoff`
rebuilds every stage to the views and runs the whole sign-off command. The project's own checks are `make sim-x`,
`scan-sim`, `check-rules`, `check-utilization`, `check-slvt` and `idle-power`, each with a `-fails` target where it
must fail on a spoiled copy.
