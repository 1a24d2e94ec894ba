Release 1.2: first ECO layout
=============================

The count-limit change of ``eco/count_limit.tsv`` was applied to the routed and filled base of release 1.1 (the
build whose DEF and GDS match ``eco/base.sha256``) by the ``eco_spares`` stage, and the ECO layout was judged by
the sign-off configuration ``signoff/tulle_npe_eco1.toml``. The ECO layout of this record was routed at four
threads, before the stage was pinned at eight; a second run of the stage at eight threads is compared below.

Change and route
----------------

The first change file tapped two nets, the ``ERRORS`` clear decode ``_032003_`` and the core reset branch
``net3010``, that carry M7 wire in release 1.1. A net that gains a pin is routed again on M2 to M6, so the stage's
own frozen check failed on M7. The decode is now built again from its two inputs in a spare ``NOR2`` of group 5,
and the reset is taken from ``net3014`` of the same buffer tree, neither with M7 wire. With every other net held
as a special net, the stage then routed exactly the nets whose pins changed:

.. code-block:: text

   changes 71 lines from eco/count_limit.tsv, 61 of them moving a pin
   nets routed 40
   rule_markers 0
   wiring_faults 0
   cells_added 0  cells_removed 0  cells_resized 0  cells_moved 0
   nets_rerouted 40
   frozen_layer_nets_changed 0
   frozen check PASS
   runtime 90 s

The 16 new nets take 88.3 um of wire and the 24 existing nets that gained or lost pins 513.6 um, all on M2 to M6.

Timing in the stage
-------------------

The stage times the base and the ECO layout on their extracted wires, with the root gate's test pin unknown in
shift. The layout tool's session of both modes already passes the clock through the gate in shift with the pin held,
so the shift figures of the flow covered the registers behind the gate before the setting too (671.4 ps setup and
14.8 ps hold in both readings on the base; a path into ``errors[0]`` behind the gate is timed at 9,345.9 ps in
shift either way).

.. list-table::
   :header-rows: 1

   * - layout
     - setup func SS
     - setup shift SS
     - hold func FF
     - hold shift FF
   * - release 1.1 base
     - 34.9 ps
     - 671.4 ps
     - 14.8 ps
     - 14.8 ps
   * - ECO
     - 34.9 ps
     - 664.5 ps
     - 14.8 ps
     - 14.8 ps

No repair was needed. The worst paths of the stage's reports are those of release 1.1; no path through a new net
is among them. No picture of the change was made, since it adds 600 um of wire to a die of 480,000 um.

Sign-off
--------

``signoff run signoff/tulle_npe_eco1.toml --only frozen,goals,structure,equiv,rtl,crossings`` on this layout:
frozen 14 of 14, structure 7 of 7, crossings 6 of 6, equiv 6 of 6 and rtl 6 of 6 passed, and the goals on the
frozen figures passed (cells added, removed, moved and resized 0, nets rerouted 40 of at most 40).

The whole run, ``signoff run signoff/tulle_npe_eco1.toml -j 8 -D flow=build/flow --record`` on the same layout and
the patched copy of ``54f98f8`` to ``13feeed`` (the same patches), gave these results before mutants, faults and
the record had finished; the run was stopped there, so it has no verdict:

.. code-block:: text

   PASS  lock         2 of 2        PASS  lvs          7 of 7
   PASS  rebuilt      4 of 4        PASS  crossings    6 of 6
   PASS  placement    4 of 4        PASS  macros      11 of 11
   PASS  grid         7 of 7        PASS  equiv        6 of 6
   PASS  size         2 of 2        PASS  rtl          6 of 6
   PASS  structure    7 of 7        PASS  routing      6 of 6
   FAIL  design      12 of 14       PASS  drc          3 of 3
   PASS  frozen      14 of 14       PASS  exceptions   3 of 3
   PASS  parasitics   3 of 3        PASS  clocks      16 of 16
   PASS  electrical  13 of 13       PASS  constrained 19 of 19
   PASS  slack       48 of 48       PASS  sdc         23 of 23
   PASS  corners     11 of 11       PASS  goals        7 of 7
   ERROR gatesim      0 of 2        FAIL  bench       18 of 19
   ERROR power        0 of 1        ERROR ir           0 of 1
   ERROR coverage     1 of 2

The committed views equal those built from the ECO layout (``rebuilt`` 4 of 4), so release 1.2 needs no new views.
``design`` fails on the draft bench patch, which adds four runs (15 against at most 12) and reads the ``ERRORS``
register and the result FIFO's push inside the design; for the second reason the netlist benches and the activity
run behind ``power`` and ``ir`` do not build. ``bench`` passes every test of release 1.1 and the new
``count_limit``, ``count_never`` and ``identity``, and fails ``count_clear``. The mutants' bench, built on the
flattened design, stopped on the same inside reads, so ``mutants`` could not pass either:

.. code-block:: text

   fail run/test=count_clear: Assertion failed in tulle_npe_tb.fail: COUNT_LIMIT set at 48065000 where no row may
   set it

The case is a core reset while a count row stands at ``0xFFFE``, then a new page of the same column. The context
store of the carry stage has no reset, so the first beat of the new row forms its compare from the count of before
the reset and sets the flag, although that list belongs to no open row. The set of the RTL patch must also take the
reducer's ``row_open`` state of the column, which changes the patch, the change file and the layout. ``coverage``
stops on the same test.

The project's own checks on this layout passed where they were run: ``check-rules`` (3 of 3),
``check-utilization`` (52.00%), ``check-slvt`` (2.32%), ``sim-x``, ``scan-sim`` (16 of 16 chains) and
``check-abstract`` (8 of 8). ``make eco-cones`` proved the eleven source nets and five new nets and failed on the
three wrong ones, as it must. ``make eco-equiv`` gave no answer within 2,700 s (no counterexample). Not run on this
layout: ``idle-power``, ``check-views-sdc``, ``check-views-timing``, ``timing-classes``, ``timing-correlation``
(so the correlation split of W7 is not redone), ``decap-figures``, ``handoff-reports`` and ``wake-droop``.

A second run of the stage at eight threads wrote a DEF byte-equal to this one.
