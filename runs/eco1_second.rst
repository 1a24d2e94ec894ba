Release 1.2: second ECO layout
==============================

The first ECO layout (:doc:`eco1_first`) failed the bench case of a core reset while a count row stood at
``0xFFFE``. The carry stage's context store has no reset, so after the reset the first beat of a new row on the
same column formed its compare from the old count and set ``COUNT_LIMIT``. The RTL patch now also takes
``row_was_open`` of the beat, which the reduction stage already forms for its carried rows, and the gates take it
from the QN net of ``upper_info[0]`` one stage ahead, registered again in the spare flop of group 14.

Change and route
----------------

The first version held the row state in the flop at the complement of its register. The equivalence run of the
routed netlist against the patched synthesis then gave one differing point, at the data of that register, with the
flop named as the suspect ("should be the golden's ``_007636_``"). Two spare inverters of group 14 put the flop at
its register's polarity. The stage's report:

.. code-block:: text

   changes 85 lines from eco/count_limit.tsv
   nets routed 46
   rule_markers 0
   wiring_faults 0
   cells_added 0  cells_removed 0  cells_resized 0  cells_moved 0
   nets_added 19
   nets_rerouted 46
   frozen_layer_nets_changed 0
   frozen check PASS
   eco   setup func_slow 34.9 shift_slow 664.5, hold func_fast 14.8 shift_fast 14.8 ps

The 46 nets carry 658.2 um of wire, 116.0 um of it on the 19 new nets. The ECO DEF was the same byte for byte in
two runs of the stage in the build folder of this work and in the release build of a clean clone
(``f4ef0536...``). ``make eco-cones`` proved the eleven source nets and six new nets, among them
``eco_count_carried`` (the open lists and the row state, 14 cells) and ``eco_count_set`` (165 cells, 74 inputs), and
failed on the four wrong nets, one of them the open lists without the row state.

A target variable that gave ``make eco-equiv`` the patched file list also reached the base synthesis through the
prerequisites, which rebuilt the base from the patched RTL. The list is now given in the recipe alone, and
``make base`` rebuilt the base and matched both hashes again.

Sign-off on the session build
-----------------------------

The layout checks ran as ``signoff run signoff/tulle_npe_eco1.toml --only
lock,placement,grid,size,structure,frozen,parasitics,electrical,slack,corners,lvs,crossings,macros,equiv,rtl,routing,drc,exceptions,clocks,constrained,sdc,goals
-j 4 --record`` and wrote the record's twelve layout and timing figures (``runs/signoff.csv``). All passed but
``goals``, which lacked ``bench_page_cycles`` in a run without the bench:

.. code-block:: text

   PASS  frozen      14 of 14        PASS  slack       48 of 48
   PASS  lvs          7 of 7         PASS  equiv        6 of 6
   PASS  rtl          6 of 6         PASS  drc          3 of 3
   figures: synth_cells=51990 die_area_um2=30181 cell_area_um2=8732.4 wire_length_um=4.8053e+05
   setup_slack_ns=0.056423 hold_slack_ns=0.014135 timed_endpoints=44646

The function checks then ran with ``--only design,bench,gatesim,coverage,mutants,power,ir,faults,rebuilt -j 8
--record``. ``design`` (14 of 14, twelve runs), ``bench`` (16 of 16) and ``coverage`` (99.68% lines, 99.08%
branches) passed. ``rebuilt`` failed on the fast Liberty view, whose table templates now hold one more index set, so
the ECO layout's three functional views are committed under ``views/eco1`` and the ECO configuration compares
against them; ``rebuilt`` then passed 4 of 4.

``gatesim`` passed 24 of 24 (every run on the patched synthesis and on the routed ECO netlist, from three random
starts and all ones), and ``power`` 4 of 4 and ``ir`` 2 of 2 passed on the activity of the workload run (figures
rest on the typical-only SRAM views and are estimates). ``mutants`` passed 2 of 2. Its ``mutants.csv`` lists, in the draw over all modules,
29 caught, 3 proved equivalent, 2 set aside by rule and drawn again (1 and 25) and one survivor (28, the clear of
the request synchronizer stuck at 0, the survivor of release 1.1), and in the control draw 20 caught of 20.
``faults`` was still running when the session ended, so the function figures of the record were not written.

The project's own checks on the ECO layout passed in the session build (``check-rules``, ``check-utilization``
52.00%, ``check-slvt`` 2.32%, ``idle-power`` 0.7% of full load, ``scan-sim`` 16 of 16 chains, ``check-abstract`` 8 of
8, ``check-views-sdc``, ``check-views-timing``, ``timing-classes``, ``decap-figures``) and again in the clean clone,
where ``sim-x`` passed as well.

The flow's timer against sign-off, by class, on this layout (``make timing-correlation``, then with the sign-off
extraction as ``CORRELATION_SPEF``, ps):

.. list-table::
   :header-rows: 1

   * - class
     - check
     - flow less sign-off
     - with the sign-off extraction
   * - register, ``clk``
     - setup
     - 21.5 tighter
     - 12.7 tighter (median 0.4)
   * - port outputs
     - setup
     - 30.3 tighter
     - 29.0 tighter
   * - SRAM inputs
     - setup
     - 7.5 tighter
     - 0.1 tighter
   * - register, ``clk``
     - hold
     - 0.7 tighter
     - 0.0
   * - SRAM inputs
     - hold
     - 1.5 kinder
     - 0.0
   * - root gate enable
     - hold
     - 1.6 kinder
     - 0.0
   * - port inputs
     - hold
     - 0.6 kinder
     - 0.2 tighter
   * - port outputs
     - hold
     - 11.2 tighter
     - 12.0 tighter

Equivalence
-----------

``make eco-equiv`` runs two proofs. The patched RTL against its own synthesis, with the synthesis stages as hints,
was proved in 14 s. The routed ECO netlist against that netlist gave no answer: with the complement row flop it
named the one differing point within 1,460 s; at the right polarity it found no differing point, left the 21 free
spare flops without a partner, and ran out of its search share at 2,222 s (2,700 s budget) and at 4,941 s (6,000 s,
three threads). The first proof and the sign-off command's ``equiv`` and ``rtl`` stand for the change, and the
second stays open in ``signoff/pending``.

Release run
-----------

``make signoff SIGNOFF_FLAGS="--release --record" SIGNOFF_CORES=8`` on a clean clone of ``1429295`` with an empty
home folder rebuilt the base (both hashes matched), the ECO layout (``f4ef0536...``) and the views, and the sign-off
command refused the run:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The project's own checks then ran on the clone's ECO layout and passed, except ``timing-correlation``,
``handoff-reports`` and ``wake-droop``, which read the missing sign-off report. The release sign-off was started on
the same build after the clone was brought to ``2ff40a6``, and had passed 21 checks with no failure when the session
ended; it has no verdict (doc/release_1.2.rst).
