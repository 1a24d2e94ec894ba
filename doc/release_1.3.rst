Release 1.3
===========

Release 1.3 of ``tulle_npe`` is the routed block built from commit ``043ff59``. Its function is release 1.2's: the
sticky flag ``ERRORS[5]`` ``COUNT_LIMIT`` and ``ID`` ``0x4E504502``. Release 1.2 made the flag in spare cells on the
layout of release 1.1; release 1.3 has it in the RTL and the testbench and lays the block out again on every layer,
with all 24 spare groups free. The units, the macros, the ports, the constraints and every target are unchanged. The
release run was ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=8`` on a clean clone of that commit, beside the
lock, with an empty build folder and an empty home folder. It rebuilt every stage from synthesis to the views at the
default eight threads, ran the sign-off command with the release bars and the record of ``runs/signoff.csv``
compared, and then the project's own checks.

Verdict
-------

The sign-off command's last line was::

    SIGNOFF PASS tulle_npe: 31 passed; not applicable: frozen, antenna, levels

with record 27 of 27, rebuilt 4 of 4, faults 8 of 8 and goals 2 of 2 (die area 30,217 of at most 30,406 um2, 514
cycles a page of at most 520). The project's own checks then ran on the routed block in the same target and all
passed, ``change-trial-fails`` among them, so the target exited 0 after 7,011 s. The rebuilt DEF and GDS were
byte-equal to the session build's. After the run, ``make released-hashes`` wrote their SHA-256 to
``flow/released.sha256`` (DEF ``608be2c4...``, GDS ``8cbdcc60...`` with its record dates cleared); the base check of
the next metal-only change (``make change-base``) uses them.

Changes from release 1.2
------------------------

.. list-table::
   :header-rows: 1

   * - area
     - change
     - commit
   * - RTL, bench, ``design.json``
     - release 1.2's three patches applied in place; the RTL change is the only one of this release, for the
       specification change of release 1.2
     - ``720ba57``
   * - build
     - one configuration, ``signoff/tulle_npe.toml``, on ``rtl/`` and ``tb/`` for make, CI and ``make signoff``;
       ``eco/``, the ECO configuration, its record rows and views, and the cone proofs leave main; the metal-only
       scripts stay in ``flow/change.mk`` with a trial change file and ``change-trial-fails``; every layout stage
       at eight threads, the default
     - ``720ba57``
   * - ECO stage
     - the hold round runs whenever hold on extracted wires is under 8 ps, not only when it is negative
     - ``a38d837``
   * - hand-off SDC
     - resolved in the standalone timer that the view check and sign-off use
     - ``f9da809``
   * - bench
     - ``COUNT_LIMIT`` in the model on every beat of a row at ``0xFFFE``; a clear and re-set with the row open; one
       held row serves the clear sweep; the depth-2 row of 65,534 true elements
     - ``0cabc1c``
   * - inside checks
     - ``make inside-checks`` and ``inside-checks-fails``, outside CI
     - ``059fd97``

Releases 1.1 and 1.2 are built from their commits, ``a514931`` and ``5d3cb5b``, as release 1.0 is from ``bdc8a73``.

Outline and pins
----------------

The folded RTL adds 84 synthesized cells and 15.3 um2 of scan-inserted cell area, which would put release 1.2's
outline at 52.10% of the free core. The outline search of release 1.1 ran unchanged and picked 831 M7 groups by 510
rows: 212.768 x 142.020 um (30,217.3 um2, under the limit of at most 30,406 um2) at 51.97% (:doc:`../runs/outline`).
The block is one M7 group (0.256 um) wider. The west edge, the rows and both macro rows keep their places, the 230
east-edge pins move 0.256 um east with the edge, and 17 of the 34 south test pins move 0.256 um east. The reserved M7
tracks keep their rule and number 832; the M9 straps stay centred, 0.128 um further east of the origin; the M8
straps do not move. The integration notes give the new slot, and ``make check-abstract`` holds the abstract to it.

Verification
------------

The bench of release 1.2 is kept whole and gains inside the ``count_limit`` run, so ``design.json`` keeps its twelve
runs. The model sets ``COUNT_LIMIT`` on every beat of a row whose open depth-1 count list stands at ``0xFFFE`` and
when such a row closes. One row of 65,533 elements is sent once and then released one element at a time around a
timed clear (offsets -8 to +1): the flag reads clear up to one offset and set from the next. The row then stays open
at ``0xFFFE``: the flag reads clear, is set by a beat of false elements, is cleared, and is set again by the row's last
beats and the chunk end. The depth-2 row of 65,534 true elements, whose last count arrives with the chunk end's
close, runs, and the whole run ends at 132 us of its 200 us watchdog. Each new check failed on a spoiled copy of the
carry stage.

The sweep can't show which of a set and a clear in one cycle wins. ``make inside-checks`` proves it on the
configuration registers: from reset, with every input free, a set in the cycle of a clear leaves each of the six
``ERRORS`` bits set, and covers show the coincidence; ``make inside-checks-fails`` gives a counterexample on each of
six copies in which one bit's clear wins. A second proof shows the reducer's ``count_limit`` in the cycle that a
saturated result leaves the carry stage (on the real package, and on a copy with a limit of 14 that also gives
covers). A checker bound into the design and run with the sign-off bench's ``count_limit`` run shows each of the 7
saturated results reaching ``ERRORS[5]`` 2 to 4 edges before the result FIFO push; the proof and the checker fail on
a copy whose set is three edges late, where the sign-off bench alone still passes. Both targets took under 2.5
minutes.

Mutant 28 survives the sign-off bench, and the README gives the reason that no stimulus at the ports can reach it at
the specified clocks; ``make sim-crossing`` catches it.

Timing by class
---------------

``make timing-correlation`` in the release run compares the flow's timer on the routed block with the sign-off
command's endpoint slacks, class by class (diff is sign-off less flow at the worst endpoint):

.. list-table::
   :header-rows: 1

   * - class
     - setup, func at SS (flow, sign-off, diff ps)
     - hold, func at FF (flow, sign-off, diff ps)
   * - registers on ``clk``
     - 33.7, 55.4, +21.7
     - 18.6, 18.2, -0.4
   * - registers on ``hclk``
     - 1,553.0, 1,568.9, +15.9
     - 18.8, 18.5, -0.3
   * - root gate enable
     - 543.6, 547.0, +3.3
     - 174.7, 173.6, -1.1
   * - SRAM inputs
     - 467.1, 470.4, +3.3
     - 22.4, 19.6, -2.8
   * - SRAM outputs
     - 244.3, 250.8, +6.6
     - not a hold class
   * - port inputs
     - 66.9, 67.3, +0.4
     - 17.9, 17.8, -0.1
   * - port outputs
     - 126.5, 161.3, +34.8
     - 48.6, 60.9, +12.3
   * - scan chains
     - 282.3, 294.7, +12.4
     - 15.5, 15.2, -0.2

The flow reads every setup class tighter than sign-off, so closing setup on the flow's figure is safe. For hold it
errs the other way in six classes, by at most 2.8 ps at the SRAM inputs (1.5 ps in release 1.2) and 1.1 ps at the
root gate's enable; the ECO stage's hold margin of 8 ps covers that. Shift mode gives the same hold classes and
setup classes of the same sign. Sign-off: setup +55.4 ps at SS, hold +15.2 ps at FF (a scan input),
removal +18.5 ps, shift setup +671.6 ps.

Figures that moved
------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (``3648f60``)
     - release 1.3 (``043ff59``)
     - cause
   * - die
     - 212.512 x 142.020 um, 30,181.0 um2
     - 212.768 x 142.020 um, 30,217.3 um2
     - one more M7 group for the flag's cells
   * - starting utilization
     - 52.00%
     - 51.97%
     - the new outline
   * - synthesized cells, routed cells
     - 51,990 (patched RTL), 60,159
     - 51,990, 60,581
     - a new placement and 261 hold buffers of the ECO round
   * - spares used
     - 22 of 408
     - 0 of 408
     - the flag is in the RTL
   * - setup at SS, hold at FF
     - +56.4 ps, +14.1 ps
     - +55.4 ps, +15.2 ps
     - new placement; hold repaired to 8 ps on extracted wires
   * - shift setup at SS
     - +670.0 ps
     - +671.6 ps
     - new placement
   * - full-load power, drop VDD and VSS
     - 163.6 mW, 1.25%, 1.42%
     - 164.0 mW, 1.24%, 1.44%
     - new wires and hold buffers
   * - SLVT share, idle power
     - 2.32%, 0.7%
     - 2.53%, 0.7% (0.253 of 34.783 mW)
     - new placement
   * - mean ``clk`` insertion at SS
     - 267 ps
     - 257 ps
     - new tree
   * - coverage, mutants
     - 99.68/99.08%, 29 of 30 and 20 of 20
     - 99.68/99.08%, 29 of 30 and 20 of 20
     - unchanged

Every timing and power figure rests on the typical-only SRAM views and is an estimate.

Open
----

- Mutants 21 and 28 survive the sign-off bench (21 proved equivalent by ``make formal``, 28 caught by
  ``make sim-crossing``).
- The bound checker sees the flag's timing on the bench's 7 saturated results only, and the reducer proof asks for
  the flag in the cycle the result leaves the carry stage, which is stricter than the specification.
- The bench model sets the flag on a beat that only closes a row standing at ``0xFFFE``, as the RTL does; the
  interface text does not spell that case out.
- Global routing leaves 12 gcell edges one track over capacity, which detailed routing clears.
- The causes of the 10 ns later workload start and of the one more cycle a page in the 4,096-row run were not traced.
- Every timing and power figure rests on the typical-only SRAM views and is an estimate.
