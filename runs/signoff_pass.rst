Whole sign-off on the denser grid
=================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=8 THREADS=8`` ran from a clean clone of ``479e4d2`` with an
empty home folder. It rebuilt every stage from synthesis to the views in 9 minutes and ran the whole sign-off
command in 58 minutes. The verdict was SIGNOFF PASS with 27 checks passed. lock, frozen, antenna, rebuilt, levels,
faults and record were not applicable: the clone had no lock folder beside it to compare (``signoff lock`` in the
main checkout gave LOCK PASS), nothing is frozen, the kit has no antenna rules, the block has no hardened macro of
its own and no planted faults, and record wrote ``runs/signoff.csv`` rather than comparing with it. The excerpt::

    PASS  slack        48 of 48 items passed
            setup/func/SS: 0.057765 ns, u_level_path.u_aligner.beat[83] to u_lanes.g_lane[1].u_lane.g_term[0].u_term.hi_below_q[0]
    PASS  clocks       16 of 16 items passed
            port_skew/func/SS/clk: 0.0088131 ns (at most 0.05); slew/func/TT: 41.427 ps (at most 60)
    PASS  electrical   13 of 13 items passed
    PASS  ir           2 of 2 items passed
            drop/VDD: 1.2777 % (at most 2), 8.94 mV at u_term_table.g_table[1].u_sram.u_macro
            drop/VSS: 1.4259 % (at most 2), 9.98 mV at u_term_table.g_table[1].u_sram.u_macro
    PASS  power        4 of 4 items passed
            total: 163.3 mW on the run test=workload, mode func, corner TT
    PASS  gatesim      22 of 22 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
            all: 86.667 % (at least 85), 26 of 30 caught; control: 90 % (at least 70), 18 of 20 caught
    SIGNOFF PASS tulle_npe: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The static drop fell from 6.35% and 7.28% on the first grid (:doc:`signoff_drop`) to 1.28% and 1.43%. Timing moved
little against that run:

.. list-table::
   :header-rows: 1

   * - figure
     - ``83ade37``, first grid
     - ``479e4d2``, denser grid
   * - setup, func at SS (ps)
     - +59.9
     - +57.8
   * - hold, func and shift at FF (ps)
     - +7.8
     - +7.9
   * - setup, shift at SS (ps)
     - +651.6
     - +665.1
   * - static drop, VDD and VSS
     - 6.35%, 7.28%
     - 1.28%, 1.43%
   * - cells, cell area (um2)
     - 59,956, 8,715
     - 60,604, 8,729
   * - router violations, DRC markers
     - 0, 0
     - 0, 0

``clk`` has 268 ps of insertion at SS and 8.8 ps of skew at its port registers. The shift-mode slack is large
because both clocks run at 10 ns there. The timing of every path that touches an SRAM rests on its typical-only
view and is an estimate, and the SRAMs' power in the drop solve is the specification's figure on top of the view's.

The mutants figure is from the bench at ``479e4d2``. The test added in ``5647c1a`` raised it to 27 of 30 and 19 of
20 in a run of the mutants check alone; survivors 17, 28, 31 and 93 remain and are listed in the README.

The project's own checks then ran in the same target on the routed block and passed::

    PASS clock_trunk_layers   0 violations, 0 of 38 trunk nets unrouted (clk 36, hclk 2), 6082 pin access shapes below M5
    PASS padding              0 violations among 31340 cells with 5 or more signal pins, site 0.054 um
    PASS reserved_m7_tracks   0 shapes on reserved tracks in R0, 0 in MY; 834 tracks every 0.256 um from 0.016 um
    PASS utilization          51.17% (target 52%): 52062 cells of 8045.5 um2 in 15724.2 um2 of core less 19 macros and halos
    PASS slvt_share           2.10% of 60604 cells (limit 25%): LVT 4259, RVT 55075, SLVT 1270, other 0
    sim-x: PASS
    scan-sim: 16 chains of 84 to 685 flops
    scan-sim: PASS

The idle-power check in that target read the placed netlist, because make had fixed its stage before the clean
rebuild made the routed one. Run again on the routed netlist with extracted parasitics (``make idle-power
POWER_STAGE=final`` on the same build), it gave::

    POWER workload standard cells 33.388 mW (sequential 15.356, combinational 12.534, clock 5.498), macros 53.671 mW
    POWER idle     standard cells 0.242 mW (sequential 0.069, combinational 0.051, clock 0.123), macros 2.449 mW
    PASS idle_power          idle 0.242 mW is 0.7% of full load 33.388 mW (limit 15%)

Its activity comes from the RTL run of the workload, annotated by name on registers, clock-gate outputs, macro
outputs and inputs, with the rest propagated by the timer, so the figure is an estimate. ``make signoff`` now passes
the routed stage to the check.

With the bench of ``92ae2cc`` (which adds the test of ``5647c1a``), ``signoff run --only gatesim,bench`` on the same
build passed bench 15 of 15 and gatesim 22 of 22, so the new test also holds on the synthesized and routed netlists
from every start.
