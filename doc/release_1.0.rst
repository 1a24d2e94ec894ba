Release 1.0
===========

Release 1.0 of ``tulle_npe`` is the routed block built from commit ``bdc8a73``. It is the instance that is placed
sixteen times in the columnar scan accelerator. The release run was ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_CORES=8 THREADS=8`` on a clean clone of that commit, with an empty build folder and an empty home folder. It
rebuilt every stage from synthesis to the views and ran the sign-off command with the release bars, the record of
``runs/signoff.csv`` compared, and then the project's own checks.

Verdict
-------

The sign-off command's last line was::

    SIGNOFF PASS tulle_npe: 31 passed; not applicable: frozen, antenna, levels

The project's own checks then ran on the routed block in the same target. The three manufacturability rules gave
no violation, the abstract passed its seven items with every reserved M7 track open in R0 and MY, the hand-off SDC
read back with the project SDC's slack, the functional timing views agreed with the flat block within 0.8 ps, and
the SLVT share (2.40%), the four-state run, the scan shift through all sixteen chains, the idle power (0.7% of full
load), the timing classes, the decap figures and the hand-off reports passed. ``check-utilization`` failed::

    FAIL utilization          50.99% (target 52%): 51906 cells of 8017.6 um2 in 15724.2 um2 of core less 19 macros and halos

so the target as a whole exited with an error. The miss is listed below and in ``signoff/pending``.

Delivered
---------

The committed views are in ``views/`` and the sign-off command proved them equal to the ones of the release build.
The others are build outputs of ``make views`` in ``build/flow/views``; a rebuild of ``bdc8a73`` at eight threads gave
a DEF and views byte-equal to those of an earlier build of the same inputs.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - size (bytes)
     - where
   * - abstract
     - ``tulle_npe.lef``
     - 198,364
     - ``views/``
   * - timing, ``func`` at SS, TT and FF
     - ``tulle_npe_slow.lib``, ``tulle_npe_typical.lib``, ``tulle_npe_fast.lib``
     - 2,289,296, 2,282,985, 2,298,077
     - ``views/``
   * - timing, ``shift`` at SS, TT and FF
     - ``tulle_npe_shift_slow.lib`` and the like
     - 2,327,350, 2,320,697, 2,335,497
     - build
   * - layout
     - ``tulle_npe.gds``
     - 91,086,062
     - build
   * - netlist
     - ``tulle_npe.v``
     - 8,117,776
     - build
   * - parasitics
     - ``tulle_npe.spef``
     - 80,074,746
     - build
   * - constraints
     - ``func.sdc``, ``shift.sdc`` and one of each mode for each corner
     - 170,598 and 170,259
     - build
   * - reports
     - rules, idle power, static drop, scan chains (:doc:`../runs/handoff_reports`)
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
   * - setup at SS, ``func``
     - 1.0 GHz, slack >= 0
     - +60.6 ps
   * - hold at FF, both modes
     - slack >= 0
     - +11.0 ps
   * - setup at SS, ``shift``
     - 100 MHz, slack >= 0
     - +617.0 ps
   * - ``clk`` insertion at SS, port-register skew
     - under 350 ps, 5% of the period
     - 273 ps, 9.3 ps
   * - die area
     - at most 30,406 um2
     - 30,405.2 um2 (213.280 x 142.560 um)
   * - cells
     - about 50,000 placed
     - 51,906 synthesized, 60,744 placed and routed
   * - SLVT share
     - at most 25%
     - 2.40%
   * - sustained rate
     - at most 520 cycles a page
     - 514
   * - static drop
     - 2% per rail
     - 1.28% VDD, 1.43% VSS
   * - power at full load, idle standard-cell power
     - idle at most 15% of full load
     - 163.4 mW; 0.240 of 33.305 mW (0.7%)
   * - manufacturability rules
     - zero violations
     - 0, 0, 0
   * - coverage, mutants
     - 90%; 85% of 30 and 70% of 20
     - 99.68% lines, 99.08% branches; 28 of 30, 20 of 20
   * - DRC, LVS, router violations
     - none
     - none (SRAMs as black boxes)

Every timing and power figure rests on the typical-only Liberty of the SRAM macros, with a 10% derate on their
delays, and is an estimate. The decap leakage comes from SPICE runs of the kit's cell netlists, since the kit has no
Liberty view of the decap cells.

Open items
----------

- The starting utilization of the current netlist is 50.99% against the window of 51% to 52% of the project's own
  check. The outline is fixed since the RTL freeze, where the netlist gave 51.2%, and the netlist after the
  held-fields change synthesizes 28 um2 smaller. The next smaller outline that keeps 3:2 would give about 54%. The
  miss stands in ``signoff/pending``.
- Mutants 21 and 28 survive the sign-off bench. 21 is proved equivalent by ``make formal``. 28 shows only with a
  request synchronizer six cycles late, which ``make sim-crossing`` forces and catches.
- The shift-mode timing views read up to 194 ps of setup and 110 ps of hold tighter than the flat block, which costs
  the chip margin but is safe.
- The reserved M7 tracks were shown legal for a chip wire against the abstract by a design-rule check of wires drawn
  on them, and no chip router was seen to use them unprompted.
- The SRAM macros have no layout in the kit and are black boxes in DRC and LVS.
- No dynamic drop of the wake step and no flat timing of the block inside a chip were computed.
