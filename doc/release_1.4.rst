Release 1.4
===========

Release 1.4 of ``tulle_npe`` is the routed block built from commit ``883c003``. One layout serves two speed grades:
the 1.0 GHz part, signed off by ``signoff/tulle_npe.toml``, and the 1.2 GHz part, signed off by
``signoff/tulle_npe_1g2.toml`` at a ``clk`` period of 0.833 ns. The function and the ports are release 1.3's, with
two port-input paths restructured for the faster grade and the result path's credit mended. The units, the macros,
the fabric and scan clocks and every target of release 1.3 stay. The release run was
``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=8`` on a clean clone of that commit, beside the lock, with an
empty build folder and an empty home folder. It rebuilt every stage from synthesis to the views at the default
eight threads, ran the sign-off command with the release bars for each configuration on the same DEF and GDS, and
then the project's own checks at both grades.

Verdict
-------

The sign-off command's last lines were::

    SIGNOFF PASS tulle_npe: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS tulle_npe_1g2: 31 passed; not applicable: frozen, antenna, levels

The 1.0 GHz run had record 27 of 27, rebuilt 4 of 4, faults 8 of 8 and goals 2 of 2 (die area 30,275 of at most
30,406 um2, 514 cycles a page of at most 520). The 1.2 GHz run gave the same counts. The
project's own checks then ran on the routed block in the same target, at both grades where they depend on the core
clock, and all passed, ``change-trial-fails`` among them, so the target exited 0 after 13,476 s. The rebuilt DEF was byte-equal to the session
build's. After the run, ``make released-hashes`` wrote the SHA-256 of the DEF and of the GDS with its record dates
cleared to ``flow/released.sha256``, for the base check of the next metal-only change (``make change-base``).

An excerpt of the 1.0 GHz run::

    PASS  slack        48 of 48 items passed
            setup/func/SS: 0.14751 ns, res_ready to u_result_path.u_drain.slots_q[1]$_SDFF_PP0_/D
            hold/func/FF: 0.010622 ns, u_result_path.u_result_fifo.address_q[0]$_DFF_P_/QN to
                          u_result_path.u_result_fifo.data_q[63]$_DFFE_PP_/SI
    PASS  clocks       16 of 16 items passed
            port_skew/func/SS/clk: 0.012807 ns (at most 0.05), mean 0.2727
    PASS  ir           2 of 2 items passed
            drop/VDD: 1.2433 % (at most 2); drop/VSS: 1.365 % (at most 2)
    PASS  mutants      2 of 2 items passed
            all: 96.667 % (at least 85), 29 of 30 caught (3 others proved equivalent, 2 set aside)
            control: 100 % (at least 70), 20 of 20 caught

Changes from release 1.3
------------------------

.. list-table::
   :header-rows: 1

   * - area
     - change
     - commit
   * - configuration
     - ``signoff/tulle_npe_1g2.toml`` and ``design_1g2.json`` beside the 1.0 GHz ones, sharing ``signoff/block.toml``
     - ``6d650ff``
   * - constraints
     - ``func.sdc`` takes the core period from ``CORE_PERIOD_PS``; stream budgets of 40% in and 45% out; every
       ``set_max_delay`` at 833 ps in both modes
     - ``6d650ff``
   * - RTL, port inputs
     - ``res_ready`` selects between next states formed from registers; the value window's beat registers load on
       ``val_ready`` alone
     - ``b051e72``
   * - RTL, result path credit
     - a page descriptor kept for the beat issued while the credit is formed; no write-slot refund from the packer
     - ``94cb479``
   * - bench
     - short pages behind a stalled ``res_ready``, in the ``backpressure`` run
     - ``8ec5f7c``
   * - build
     - ``make signoff`` runs both configurations on one layout and the clock-dependent own checks at both grades;
       CI in three lanes
     - ``e5b1121``, ``9d164f1``
   * - own checks
     - ``sim-crossing-grade``, ``rtl-change-proof``, ``rtl-change-proof-mutant``, ``result-credit-proof``,
       ``vt-cones``
     - ``9d164f1``, ``e5b1121``, ``eda10c1``, ``25dbfd6``, ``94cb479``

Releases 1.3, 1.2, 1.1 and 1.0 are built from their commits, ``756ce4d``, ``5d3cb5b``, ``a514931`` and ``bdc8a73``.

The credit mend
---------------

The result path's ``credit`` is registered from ``issue``, which the value aligner registers from its decision, so
the credit formed in a cycle counts the beats up to the cycle before. The page term kept a descriptor for only one
of the two beats that it has not counted. Behind a stalled ``res_ready``, a page closing at the credit's limit let
a one-beat page start a ninth page in eight descriptors, and the oldest waiting page's beats came out with the count,
``res_last`` and column of another page. The write-slot debt took back the slots that a page had left unused about
ten cycles after the page, when the debt they were charged to had already run down, so that the one-beat pages that
followed were not charged and could overrun the packer's four word buffers. Release 1.3 has both faults. The page
term now needs ``pages_needed < 8`` and the refund is removed, which takes 30 flops out. The FIFO space term is
unchanged, since its margin of 24 results leaves two words for the two beats (specification, pipeline).

The bench's stalled-pages test fires the drain's descriptor assertion on the old page term and passes on the mended
one at both periods. ``make result-credit-proof`` proves the packer's buffers (PDR) and the page descriptors
(induction) safe under the credit, and gave a counterexample at the packer's assertion in 28 cycles on the old debt.
From ``450d478`` on, with the RTL of the release, the same target also proves the FIFO space term by induction,
``result-credit-proof-fails`` sees each of the three proofs fail on a spoiled copy, and ``make result-source-proof``
(``9dbf386``) proves the eight-cycle source that these proofs assume.

Outline and pins
----------------

The netlist synthesized at 833 ps has 52,460 cells and 7,301.6 um2, and 8,099.3 um2 scan-inserted with its spare
cells, which would fill release 1.3's outline to 52.12%. The outline search of release 1.1 ran unchanged and picked
831 M7 groups by 511 rows: 212.768 x 142.290 um (30,274.8 um2, under the limit of at most 30,406 um2) at 51.93%. The
block keeps release 1.3's width and south edge and is one row taller. 785 of the 825 side-edge pins move north by up
to 0.256 um, 218 of them between M4 and M6; the 34 south test pins stay. The reserved M7 tracks keep their rule and
number (832). The integration notes give the slot, and ``make check-abstract`` holds the abstract to it.

Timing by class
---------------

``make timing-correlation`` in the release run compares the flow's timer on the routed block with the sign-off
command's endpoint slacks, class by class, at each grade. Hold does not depend on the period, so it is given once
(diff is sign-off less flow at the worst endpoint):

.. list-table::
   :header-rows: 1

   * - class
     - setup at 1.0 GHz (flow, sign-off, diff ps)
     - setup at 1.2 GHz (flow, sign-off, diff ps)
     - hold, func at FF (flow, sign-off, diff ps)
   * - registers on ``clk``
     - 196.4, 204.2, +7.7
     - 29.4, 37.2, +7.7
     - 19.1, 18.4, -0.7
   * - registers on ``hclk``
     - 1,827.8, 1,835.4, +7.6
     - 1,827.8, 1,835.4, +7.6
     - 21.3, 21.2, -0.1
   * - root gate enable
     - 555.3, 558.3, +3.0
     - 388.3, 391.3, +3.0
     - 171.2, 170.6, -0.6
   * - SRAM inputs
     - 483.7, 486.2, +2.5
     - 316.7, 319.2, +2.5
     - 21.6, 20.5, -1.1
   * - SRAM outputs
     - 314.3, 302.8, -11.5
     - 147.3, 135.8, -11.5
     - not a hold class
   * - port inputs
     - 145.7, 147.5, +1.8
     - 45.5, 47.3, +1.8
     - 17.9, 16.6, -1.3
   * - port outputs
     - 152.8, 187.8, +35.0
     - 60.9, 95.9, +35.0
     - 46.2, 56.2, +9.9
   * - scan chains
     - 537.1, 539.9, +2.8
     - 516.7, 528.2, +11.5
     - 11.2, 10.6, -0.6

The flow reads every setup class tighter than sign-off but the SRAM outputs, where the worst endpoint differs between
the two timers and sign-off reads 11.5 ps less; the class keeps over 135 ps at 1.2 GHz. For hold the flow errs the
other way by at most 1.3 ps, which the ECO stage's hold margin of 8 ps covers. At 1.2 GHz the worst path runs from
the issued beat's page bit, which selects the term set, into a range term (+37.2 ps), ahead of a crossbar value into
a range term (+37.6 ps), and the port-input class is led by ``res_ready`` into the drain's slot count (+47.3 ps); at
1.0 GHz that port path is the worst (+147.5 ps). Sign-off at both grades: hold +10.6 ps at FF (a scan input), removal
+22.5 ps, shift setup +471.5 ps.

Figures that moved
------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (``043ff59``)
     - release 1.4 (``883c003``)
     - cause
   * - die
     - 212.768 x 142.020 um, 30,217.3 um2
     - 212.768 x 142.290 um, 30,274.8 um2
     - one more row for the netlist synthesized at 833 ps
   * - starting utilization
     - 51.97%
     - 51.93%
     - the new outline
   * - synthesized cells, routed cells
     - 51,990, 60,581
     - 52,460, 61,744
     - synthesis and repair at 833 ps, less the 30 flops of the credit mend
   * - setup at SS, 1.0 GHz
     - +55.4 ps
     - +147.5 ps
     - the layout is closed at 833 ps
   * - hold at FF
     - +15.2 ps
     - +10.6 ps
     - new placement and tree; hold repaired to 8 ps on extracted wires
   * - shift setup at SS
     - +671.6 ps
     - +471.5 ps
     - every ``set_max_delay`` at 833 ps, the reset synchronizer's path among them
   * - full-load power at 1.0 GHz, drop VDD and VSS
     - 164.0 mW, 1.24%, 1.44%
     - 163.6 mW, 1.24%, 1.37%
     - new placement and wires
   * - SLVT share, idle power at 1.0 GHz
     - 2.53%, 0.7%
     - 4.47%, 0.8% (0.287 of 34.296 mW)
     - the threshold-voltage plan at 833 ps
   * - mean ``clk`` insertion at SS, port-register skew
     - 257 ps, 9.9 ps
     - 273 ps, 12.8 ps
     - new tree
   * - coverage, mutants
     - 99.68/99.08%, 29 of 30 and 20 of 20
     - 99.68/99.09%, 29 of 30 and 20 of 20
     - new tests; mutant 12 is drawn elsewhere on the mended RTL

Every timing and power figure rests on the typical-only SRAM views and is an estimate.

Open
----

- Mutant 28 survives the sign-off bench, and the README gives the reason that no stimulus at the ports reaches it at
  the specified clocks at either grade; ``make sim-crossing`` and ``make sim-crossing-grade`` catch it.
- The port-input class at both grades is led by ``res_ready`` into the drain's slot count through ``take``, which is
  the worst setup path at 1.0 GHz.
- No bench test reaches the packer overrun of the old refund; the proof shows it.
- The stalled-pages test shares the ``backpressure`` run, since the sign-off bench takes twelve runs at most.
- Global routing leaves 7 gcell edges one track over capacity, which detailed routing clears.
- Every timing and power figure rests on the typical-only SRAM views and is an estimate.
