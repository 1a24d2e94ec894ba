Release 1.1
===========

Release 1.1 of ``tulle_npe`` is the routed block built from commit ``a514931``. It keeps the RTL, the constraints
and the testbench of release 1.0 and lays the block out again in an outline at the starting utilization, with spare
cells for later metal-only changes and vertical supply straps that keep their places in a mirrored copy. The release
run was ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=8 THREADS=8`` on a clean clone of that commit, with an
empty build folder and an empty home folder. It rebuilt every stage from synthesis to the views and ran the sign-off
command with the release bars, the record of ``runs/signoff.csv`` compared, and then the project's own checks.

Verdict
-------

The sign-off command's last line was::

    SIGNOFF PASS tulle_npe: 31 passed; not applicable: frozen, antenna, levels

with record 27 of 27, rebuilt 4 of 4 (the committed LEF and three functional Liberty views), faults 8 of 8 and goals
2 of 2 (die area 30,181 of at most 30,406 um2). The project's own checks then ran on the routed block in the same
target and all passed, so the target exited 0. The three manufacturability rules gave no violation, the
utilization read 52.00% (window 51% to 52%), the abstract passed its eight items with every reserved M7 track open
and every supply strap in place in R0 and MY, the hand-off SDC read back with the project SDC's slack in both modes,
the functional and shift timing views agreed with the flat block within 0.8 ps, and the SLVT share (2.32%), the
four-state run, the scan shift through all sixteen chains, the idle power (0.7% of full load), the timing classes
and their correlation with sign-off, the decap figures, the wake-droop estimate and the hand-off reports with the
spare report passed.

An earlier release run on ``95fa885``, with the same build inputs, gave the same sign-off verdict and figures and a
byte-equal DEF, but its environment did not set ``PDK_ROOT``, so ``decap-figures`` stopped
(``decap_figures: PDK_ROOT is not set``) and ``wake-droop`` after it, and the target exited with an error. Both passed
when run again on that build with ``PDK_ROOT`` set. The target now stops at its start when ``PDK_ROOT`` holds no kit
(``8a5f91b``), and ``a514931`` adds only that check and documents to ``95fa885``.

Differences from release 1.0
----------------------------

.. list-table::
   :header-rows: 1

   * - change
     - release 1.0
     - release 1.1
   * - outline
     - 213.280 x 142.560 um (30,405.2 um2), core height in groups of eight rows
     - 212.512 x 142.020 um (30,181.0 um2), core height in single rows, the north macro row on the M4 pitch
   * - starting utilization
     - 50.99%, a listed miss
     - 52.00%, spares included
   * - spare cells
     - none
     - 24 groups of 17 cells (408 cells, 43.4 um2), the spare flops on the scan chains
   * - M9 supply straps
     - VDD and VSS pairs from 4.0 um, off their places in a mirrored copy
     - 55 straps centred on the die, VSS and VDD alternating, the same in R0 and MY
   * - abstract check
     - seven items
     - eight, with the supply straps under mirroring
   * - shift hand-off SDC and view check
     - port budgets from the ungated registers' mean arrival; shift views read up to 194 ps tighter than a flat block
       in which the registers behind the root gate were untimed
     - every register clocked in both; shift views within 0.8 ps of the flat block
   * - new reports
     -
     - spare-cell report, flow-to-sign-off timing correlation by class, first-order wake droop

The RTL, the constraints, the testbench (now locked with the limits) and every unit and macro are those of release
1.0. Release 1.0 stays buildable from ``bdc8a73``.

Delivered
---------

The committed views are in ``views/`` and the sign-off command proved them equal to the ones of the release build.
The others are build outputs of ``make views`` in ``build/flow/views``, with the hand-off reports of
:doc:`../runs/handoff_reports`.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - size (bytes)
     - where
   * - abstract
     - ``tulle_npe.lef``
     - 200,614
     - ``views/``
   * - timing, ``func`` at SS, TT and FF
     - ``tulle_npe_slow.lib``, ``tulle_npe_typical.lib``, ``tulle_npe_fast.lib``
     - 2,305,180, 2,296,915, 2,315,441
     - ``views/``
   * - timing, ``shift`` at SS, TT and FF
     - ``tulle_npe_shift_slow.lib`` and the like
     - 2,343,199, 2,334,584, 2,352,394
     - build
   * - layout
     - ``tulle_npe.gds``
     - 90,375,548
     - build
   * - netlist
     - ``tulle_npe.v``
     - 8,052,280
     - build
   * - parasitics
     - ``tulle_npe.spef``
     - 79,762,035
     - build
   * - constraints
     - ``func.sdc``, ``shift.sdc`` and one of each mode for each corner
     - 170,598 and 170,259
     - build
   * - reports
     - rules, idle power, static drop, scan chains, spare cells
     -
     - build

:doc:`integration` says how the views are used. The specification, the interface and the design review complete
the hand-off.

Figures
-------

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 1.0
     - release 1.1
   * - setup at SS, ``func``
     - 1.0 GHz, slack >= 0
     - +60.6 ps
     - +56.4 ps
   * - hold at FF, both modes
     - slack >= 0
     - +11.0 ps
     - +14.1 ps
   * - setup at SS, ``shift``
     - 100 MHz, slack >= 0
     - +617.0 ps
     - +676.9 ps
   * - port-register skew of ``clk`` at SS
     - 5% of the period
     - 9.3 ps
     - 7.2 ps
   * - die area
     - at most 30,406 um2
     - 30,405.2 um2
     - 30,181.0 um2
   * - starting utilization
     - 52% (check window 51% to 52%)
     - 50.99%
     - 52.00%
   * - cells
     - about 50,000 placed
     - 51,906 synthesized, 60,744 placed and routed
     - 51,906 synthesized, 60,159 placed and routed (408 spares)
   * - SLVT share
     - at most 25%
     - 2.40%
     - 2.32%
   * - sustained rate
     - at most 520 cycles a page
     - 514
     - 514
   * - static drop
     - 2% per rail
     - 1.28% VDD, 1.43% VSS
     - 1.25% VDD, 1.42% VSS
   * - power at full load, idle standard-cell power
     - idle at most 15% of full load
     - 163.4 mW; 0.240 of 33.305 mW (0.7%)
     - 163.6 mW; 0.231 of 33.458 mW (0.7%)
   * - manufacturability rules
     - zero violations
     - 0, 0, 0
     - 0, 0, 0
   * - coverage, mutants
     - 90%; 85% of 30 and 70% of 20
     - 99.68% lines, 99.08% branches; 28 of 30, 20 of 20
     - 99.68% lines, 99.08% branches; 28 of 30, 20 of 20
   * - DRC, LVS, router violations
     - none
     - none (SRAMs as black boxes)
     - none (SRAMs as black boxes)

Every timing and power figure rests on the typical-only Liberty of the SRAM macros, with a 10% derate on their
delays, and is an estimate. :doc:`../runs/closure_1_1` gives the cause of each moved figure. The decap fill holds
35,607 cells, 82.6 pF at TT, with 0.28 uW of leakage from SPICE runs of the kit's cell netlists. A first-order
estimate of the wake step (``make wake-droop``) gives a droop of 10% of the supply after 185 ps at full load with the
decaps and after 63 ps without them, so the chip's grid and package must respond within about 0.2 ns.

Open items
----------

- Mutants 21 and 28 survive the sign-off bench. 21 is proved equivalent by ``make formal``, and the sign-off
  command's own proof settles it only when it finishes in its time, so the figure reads 28 or 29 of 30. 28 shows only
  with a request synchronizer six cycles late, which ``make sim-crossing`` forces and catches.
- The wake droop is a first-order estimate and no dynamic drop was computed.
- The spare flops and gates were not used in a trial metal-only change.
- The reserved M7 tracks were shown legal for a chip wire against the abstract by a design-rule check of wires drawn
  on them, and no chip router was seen to use them unprompted.
- The SRAM macros have no layout in the kit and are black boxes in DRC and LVS.
- No flat timing of the block inside a chip was computed.
