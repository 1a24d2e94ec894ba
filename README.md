# Tulle-NPE

Tulle-NPE is the nested-array predicate evaluator of one scan pipeline in the columnar scan accelerator. It takes
the repetition and definition levels and the non-null values of each page from the page decoder, evaluates range
terms or a dictionary membership test on every value in eight lanes, reduces the results over up to four nesting
depths, and returns one 16-bit result per row. Configuration arrives over AHB-Lite on the fabric clock. The block is
hardened once as the flat level `tulle_npe` on ASAP7 at 1.0 GHz with 19 SRAM macros, and placed sixteen times.

![placed layout](runs/tulle_npe_placed.png)

The block is not signed off. It is placed, and the clock tree, routing and sign-off are still open.

## Targets and measured results

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS, func mode | 1.0 GHz, WNS >= 0 | +34.3 ps, placed, ideal clocks (estimate) | [outline](runs/outline.rst), `4a42f80` |
| hold at FF | WNS >= 0 | -6.7 ps, placed, before hold repair (estimate) | [outline](runs/outline.rst), `4a42f80` |
| starting utilization | 52% | 51.9% | [outline](runs/outline.rst), `4a42f80` |
| placed cells | about 50,000 | 55,043 at `TERMS` = 2 | [outline](runs/outline.rst), `4a42f80` |
| SLVT share of instances | at most 25% | 2.1% in synthesis | [TERMS trial](runs/terms_trial.rst), `ad907e0` |
| sustained rate | at most 520 cycles a page | 514 (workload), 513 (4,096 rows), 514 (2,049 rows) | bench on `f70a043`, [record](runs/value_window_rate.rst) |
| static IR drop | 2% per rail | not run | |
| idle standard-cell power | at most 15% of full load | not run | |
| clock trunks on M5 and above | zero violations | not routed | |
| padding on cells with five or more signal pins | zero violations | applied in placement, not yet checked after routing | |
| reserved M7 tracks | zero violations | every fourth track blocked before routing | |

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
