Release 1.2: record, proof and release runs
===========================================

This session started on a new machine with an empty build folder. Every figure below names the build it comes from:
the session build (``build/`` of the working copy) or a clean clone beside the lock, built by ``make`` with an
empty home folder. The base of each build matched both hashes of ``eco/base.sha256`` and the ECO DEF was
``f4ef0536...`` in each. Every timing and power figure rests on the typical-only SRAM views and is an estimate.

Record
------

The bench and power figures of ``tulle_npe_eco1`` were missing from ``runs/signoff.csv``, so a release run could not
compare them. They were written by ``signoff run signoff/tulle_npe_eco1.toml --only bench --record -j 4`` (16 of 16,
1,017 s) and ``--only power --record -j 4`` (4 of 4, 1,254 s) on the ECO layout of a clean clone of ``56d9caf``
(``5ec3771``): twelve bench figures equal to release 1.1's and ``power_mw`` 163.625.

Equivalence of the routed ECO netlist
-------------------------------------

The routed netlist keeps the register names of the release 1.1 synthesis, but the change's three registers are
spare flops. The ladder of the patched synthesis differs from release 1.1's in exactly three registers:
``errors[5]`` and ``count_limit`` (new) and ``summary_info[0]`` (the row state, which release 1.1's synthesis had
removed). Runs on the clean clone's ECO layout, four or three threads:

.. list-table::
   :header-rows: 1

   * - proof
     - hints
     - answer
   * - routed ECO netlist against the patched RTL
     - stages of the patched synthesis
     - no answer at 2,410 s; one undecided point, ``errors[5]``
   * - routed ECO netlist against the patched synthesis
     - the same stages
     - no answer at 2,936 s
   * - either, with ``unread: spare``
     -
     - refused: the key wants every register to have a reset
   * - routed ECO netlist against the patched RTL
     - the stages, with the three registers given ``spare_05_flop_1``, ``spare_06_flop_1`` and ``spare_14_flop_1``
     - proved in 14 s
   * - the same against the patched RTL with release 1.1's ``ID``
     - the same
     - no answer at 589 s; undecided points the two ``ID`` bits

``make eco-equiv`` now runs the last form (``tools/equiv_hints.py``, ``eco/count_limit_registers.tsv``) after the
proof of the patched RTL against its synthesis: both passed in 47 s at two threads in the session build
(``7dcae4a``). ``make eco-equiv-fails`` runs the spoiled form with 300 s and does not pass (no answer, the same two
points). The tool believes nothing in its hints, so a wrong table can leave it without an answer but cannot make it
pass. The project's ``eco-equiv`` row left ``signoff/pending``, which is empty again.

Picture
-------

``make eco-picture`` draws the ECO layout with only the wiring of the 49 nets that the change names (clock nets
aside). Its scaled copy is ``runs/tulle_npe_eco1_nets.png``: the change lies right of the die's centre, between the
reducer and the configuration registers.

.. image:: tulle_npe_eco1_nets.png

First release run
-----------------

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=8`` on a clean clone of ``5ec3771`` rebuilt the base, the ECO
layout and the views in 10 minutes and ran the sign-off command:

.. code-block:: text

   SIGNOFF FAIL tulle_npe_eco1 (not signed off): 31 passed; failed: faults; not applicable: antenna, levels
   ERROR faults       7 of 8 items passed, 1064 s
           error stock_abstract: the command fails without the fault: Error: check_abstract.tcl, 26 couldn't open
           "build/flow/views/tulle_npe.lef": no such file or directory

``make signoff`` exports its variables, among them its own defaults of the abstract's path and the checks' folder,
to the sign-off command, whose fault commands then took them in place of the defaults that follow ``BUILD``. The
clean run of the stock-abstract fault so read the base's abstract, which a clean clone does not build (the earlier
session build had it). The configuration now gives both paths in full (``3648f60``). Every other check passed,
among them ``record`` 27 of 27, ``goals`` 7 of 7, ``slack`` 48 of 48 (setup +56.4 ps at SS, hold +14.1 ps at FF,
shift setup +670.0 ps), ``coverage`` (99.68% lines, 99.08% branches), ``mutants`` (96.7% of the draw, 100% of
control), ``gatesim`` 24 of 24, ``power`` (163.6 mW) and ``ir`` (1.42% at most). The project's own checks on that
build all passed.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=8`` on a clean clone of ``3648f60`` beside the lock, with an
empty home folder, ran from 01:10 to 02:57 and exited 0. It rebuilt the base (both hashes matched), the ECO layout
(DEF ``f4ef0536...``) and the views (equal to ``views/eco1``), and the sign-off command ended:

.. code-block:: text

   PASS  frozen      14 of 14        PASS  slack       48 of 48
   PASS  equiv        6 of 6         PASS  rtl          6 of 6
   PASS  bench       16 of 16        PASS  gatesim     24 of 24
   PASS  coverage     3 of 3         PASS  mutants      2 of 2
   PASS  faults       8 of 8         PASS  goals        7 of 7
   PASS  record      27 of 27        PASS  rebuilt      4 of 4
   PASS  drc          3 of 3         PASS  lvs          7 of 7
   SIGNOFF PASS tulle_npe_eco1: 32 passed; not applicable: antenna, levels

Its figures: setup +56.4 ps at SS and hold +14.1 ps at FF in func, shift setup +670.0 ps; 46 nets rerouted and no
cell added, removed, moved or resized; wire 480,535 um; coverage 99.68% of lines and 99.08% of branches; mutants
29 of 30 in the draw over all modules (96.7%, 3 proved equivalent, 1 and 25 set aside and redrawn, survivor 28) and
20 of 20 in control; power 163.6 mW with the macros; static drop 1.25% on VDD and 1.42% on VSS. The project's own
checks in the same target then passed on the ECO layout: rules (clock trunks, padding, reserved M7 tracks, 0
violations each), utilization 52.00%, SLVT 2.32% of 60,159 cells, idle power 0.7% (0.231 of 33.459 mW, an
estimate), ``sim-x``, ``scan-sim`` 16 of 16 chains, abstract 8 of 8, views SDC and timing, timing classes, timing
correlation (against this run's report), decap figures, hand-off reports with the spare report (22 of 408 spare
cells used, 386 free, as ``eco/count_limit.tsv`` lists), the wake estimate (10% droop after 185 ps at full load with
the decaps) and ``eco-equiv`` (both proofs).

After the release run, ``make eco-cones`` in the session build (``c8cc635``) proved the eleven source nets and six
new nets again and failed on the four wrong nets, as it must (108 s).
