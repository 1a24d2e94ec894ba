Release 1.2
===========

Release 1.2 of ``tulle_npe`` is the layout of release 1.1 changed in metal only with its spare cells. It adds the
sticky flag ``ERRORS[5]`` ``COUNT_LIMIT``, set when a row's depth-1 count on a count column reaches ``0xFFFE``, and
reads ``ID`` as ``0x4E504502``, whose low byte says that the flag exists. No other function, unit, macro, port,
constraint or target changes. The RTL, the testbench, the constraints, the base flow's stage scripts and
``signoff/tulle_npe.toml`` are those of release 1.1. The RTL and bench change are the patches of ``eco/``, which make
applies to a copy in the build folder, and the gate change is ``eco/count_limit.tsv``, which the ``eco_spares``
stage applies to the routed and filled database of release 1.1.

Status
------

Release 1.2 is signed off. ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=8`` on a clean clone of ``3648f60``
beside the lock, with an empty home folder, rebuilt the base (both hashes matched), applied the change (ECO DEF
``f4ef0536...``), rebuilt the views (equal to ``views/eco1``) and ended ``SIGNOFF PASS tulle_npe_eco1: 32 passed;
not applicable: antenna, levels``, with ``record`` 27 of 27, ``faults`` 8 of 8 and ``goals`` 7 of 7. Every own
check of the same target passed on the ECO layout, ``eco-equiv`` among them, and the target exited 0
(runs/eco1_release.rst).

The release's figures: setup +56.4 ps at SS, hold +14.1 ps at FF, shift setup +670.0 ps; 0 cells added, removed,
moved or resized and 46 nets rerouted; coverage 99.68% of lines and 99.08% of branches; mutants 29 of 30 (96.7%) and
20 of 20 in control; power 163.6 mW with the macros and static drop 1.25% (VDD) and 1.42% (VSS), which rest on the
typical-only SRAM views and are estimates.

An earlier release run on ``5ec3771`` failed ``faults`` (7 of 8): under ``make signoff`` the sign-off command
inherited make's exported defaults of the abstract's path and the checks' folder, so the clean run of the
stock-abstract fault read the base's abstract, which a clean clone does not build. The ECO configuration now gives
both in full. Before that, the record lacked the bench and power figures of the ECO configuration, which
``--record`` runs of those groups wrote (``5ec3771``); a release run cannot record.

Base
----

``make base`` rebuilds release 1.1 from synthesis to the filled database at eight threads, whatever the caller
gives, and fails unless the DEF and the GDS (with the record dates of its library and structures cleared) match
``eco/base.sha256``:

.. code-block:: text

   final.def  1a4466b4319ac0f6c90411b3889d1a7c4a2f0ca663141dc224e506419dc2ab4c
   final.gds  dd891f69b8aef1890abed4e6594df845b226264cf9b96f890635fd02756aa445

The DEF of the four-thread release build of ``315e9c6`` on another machine has the same hash, so it is the released
DEF. The base was rebuilt three times in the build folder of this release's work and matched both hashes each time.

The change
----------

The RTL patch registers the set once in the carry stage of the reducer:
``count_limit <= beat_valid && row_was_open && op_count && !list_null[1] && !list_frozen[1] && sum_count ==
COUNT_MAX``, where ``sum_count`` is the count that the count step selects and ``row_was_open`` says that the beat
continues a row that was open before it. The row term is needed because the carry stage's context store has no reset
and keeps a column's last row across a core reset. The configuration registers widen ``ERRORS`` and its clear mask to
six bits and change ``ID``. The patched RTL is synthesized only as the reference for equivalence.

In the gates the change uses 19 spare gates and 3 spare flops of four groups near the reducer and the configuration
registers, and moves the D pins of three read-data registers (``eco/count_limit.rst`` gives each pin and net):

.. list-table::
   :header-rows: 1

   * - group
     - part of the change
     - gates
     - flops
     - estimated wire (um)
   * - 5
     - the sticky bit with its clear and the core reset
     - 4
     - 1
     - 162.6
   * - 6
     - the set and its register
     - 6
     - 1
     - 121.1
   * - 13
     - read data bits 0, 1 and 5
     - 7
     - 0
     - 156.8
   * - 14
     - the row's open state, one stage on
     - 2
     - 1
     - 20.4
   * - total
     -
     - 19
     - 3
     - 460.9

The ECO stage connected 19 new nets and changed the pins of 27 others, and routed exactly those 46 nets again on M2
to M6, with every other net held. They now carry 658.2 um of wire (116.0 um on the new nets), and the block's total
grew by 425 um, from 480,110 um to 480,535 um. No cell was added, removed,
moved or resized, no tie cell lost every load, fill and decaps stayed, and V6 to Pad are unchanged. The 20 other
spare groups and the rest of the four used groups remain free (the spare report lists each cell as used or free).

Frozen figures
--------------

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - ECO layout
   * - cells added, removed, moved, resized
     - 0 each
     - 0, 0, 0, 0
   * - nets rerouted
     - at most 46, the nets that the change file names
     - 46
   * - ports, pins, pin order, outline, clock tree, base layers
     - kept
     - kept
   * - layers V6, M7, V7, M8, V8, M9, V9 and Pad
     - frozen
     - unchanged

Timing
------

Sign-off timing of the ECO layout equals release 1.1's: setup +56.4 ps at SS in ``func``, hold +14.1 ps at FF, with
44,646 timed endpoints against 44,640. The flow's timer read these worst
slacks by endpoint class before and after the change (``make timing-classes``, ps):

.. list-table::
   :header-rows: 1

   * - class
     - setup SS, 1.1
     - setup SS, 1.2
     - hold FF, 1.1
     - hold FF, 1.2
   * - register, ``clk``
     - 34.9
     - 34.9
     - 15.6
     - 15.6
   * - register, ``hclk``
     - 1,730.9
     - 1,730.9
     - 21.5
     - 21.5
   * - port inputs
     - 63.1
     - 63.4
     - 14.6
     - 14.8
   * - port outputs
     - 94.8
     - 95.1
     - 46.4
     - 46.5
   * - SRAM inputs
     - 528.3
     - 528.3
     - 18.1
     - 18.1
   * - SRAM outputs
     - 262.0
     - 262.0
     - 192.4
     - 192.4
   * - crossing ``clk`` to ``hclk``
     - 741.4
     - 741.4
     - no hold relation
     - no hold relation
   * - crossing ``hclk`` to ``clk``
     - 671.4
     - 664.5
     - no hold relation
     - no hold relation
   * - scan chains
     - 612.5
     - 612.5
     - 14.8
     - 14.8
   * - shift, worst setup
     - 671.4
     - 664.5
     - 14.8
     - 14.8

The only class that moved by more than a picosecond is the crossing into ``clk``, whose worst path ends at
``access_wdata[5]``: the bit now also feeds the clear of the sticky flag, and its net was routed again.

Flow against sign-off
---------------------

``make timing-correlation`` on the ECO layout gives, for each class, the worst slack of the flow's timer less that
of sign-off. The flow reads every setup class tighter than sign-off, so closure on the flow's figure is safe for
setup. For hold the flow reads kinder than sign-off by up to 1.6 ps in five classes (``hclk`` registers 0.3 ps, the
root gate's enable 1.6 ps, SRAM inputs 1.5 ps, port inputs 0.6 ps, ``hresetn`` removal 0.5 ps), tighter at port
outputs by 11.2 ps, and the same on ``clk`` registers (0.7 ps tighter) and scan chains.

The split was repeated by giving the flow's timer the sign-off extraction (SS for setup, FF for hold). With it every
class but two agrees within 0.6 ps, so the hold differences above are all the flow's extraction. The ``clk``
register class keeps 12.7 ps of its 21.5 ps (its median falls from 10.6 to 0.4 ps), because the two timers put the
worst path at different endpoints of one lane's range term, whose cells the two timer releases evaluate differently.
The port outputs keep about 29 ps of setup and 12 ps of hold, because their budget counts from a reference register
near the mean clock arrival, which the two timers pick differently.

Verification
------------

The bench patch keeps every test of release 1.1, with the clear mask of six bits and the new ``ID`` in the model
and the bench, and adds one run, ``count_limit``, which checks ``ERRORS`` and ``ID`` over AHB only. It covers rows
that reach ``0xFFFE`` by the plain sum and by the step of a closing depth-2 list, depth-1 rows of 65,534 and 65,535
true elements, rows that end at ``0xFFFD``, an all and an any column and null and empty depth-1 lists of 65,540
elements each, seven interleaved columns, a sweep of the clear's phase against the row's last element (the flag
reads clear up to one offset and set from the next, but the RTL sets the flag again on the row's flush beat, so the
sweep does not show which of a set and a clear in one cycle wins; the proof ``errors_sticky`` of ``make
inside-checks`` in release 1.3 shows that the set wins for each of the six bits), a clear alone, ``ID``, and a core reset while a row stands at ``0xFFFE`` followed by a short row on the same column.
Each result of ``0xFFFE`` at the result port launches a read that must find the flag set, and the cases that must
not set it are read after each result. The run fails on the RTL of release 1.1. On the first RTL patch, the failing
run was the draft test ``count_clear`` (a core reset while a row stands at ``0xFFFE``) in the whole sign-off run of
the ECO configuration recorded in ``runs/eco1_first.rst``; the merged ``count_limit`` run was written after the fix
and was not run on the first patch. The four-state run reads ``ERRORS`` and ``ID`` known after reset.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - run
   * - sign-off ``design``
     - 14 of 14, 12 runs
     - release run, ``3648f60``
   * - sign-off ``bench``
     - 16 of 16
     - release run, ``3648f60``
   * - sign-off ``gatesim``
     - 24 of 24
     - release run, ``3648f60``
   * - sign-off ``coverage``
     - 99.68% lines, 99.08% branches
     - release run, ``3648f60``
   * - sign-off ``mutants``
     - 29 of 30 (survivor 28), control 20 of 20
     - release run, ``3648f60``
   * - ``make sim-x``
     - pass
     - release run, ``3648f60``
   * - ``make eco-cones``
     - 11 source and 6 new nets proved, 4 wrong nets fail (108 s)
     - session build, ``c8cc635``
   * - ``make eco-equiv``
     - patched RTL equal to its synthesis and to the routed ECO netlist, with the change's three spare flops named as
       search hints (``eco/count_limit_registers.tsv``); 47 s at two threads in the session build
     - release run, ``3648f60``
   * - ``make eco-equiv-fails``
     - the proof does not pass against the patched RTL with release 1.1's ``ID`` (no answer in 300 s, the two ``ID``
       bits undecided)
     - session build, ``ff9bb88``

Differences from release 1.1
----------------------------

.. list-table::
   :header-rows: 1

   * - item
     - release 1.1
     - release 1.2
   * - ``ERRORS``
     - five sticky bits
     - six, with ``COUNT_LIMIT`` at bit 5
   * - ``ID``
     - ``0x4E504501``
     - ``0x4E504502``
   * - spare cells used
     - none of 408
     - 22 (19 gates and 3 flops in groups 5, 6, 13 and 14)
   * - nets changed
     -
     - 19 added and 27 reconnected, routed on M2 to M6
   * - wire length
     - 480,110 um
     - 480,535 um
   * - layers changed
     -
     - M2 to M6 and V1 to V5 on the 46 nets
   * - views
     - committed in ``views/``
     - the abstract of ``views/``; the functional timing views in ``views/eco1`` (``make eco-update-views``)

Open items
----------

- ``make eco-equiv-fails`` shows the proof failing on a wrong ``ID`` by giving no answer, not by a difference: a read
  of ``ID`` lies many cycles deep behind the AHB crossing.
- The bench model sets ``COUNT_LIMIT`` only on a true element, where the RTL sets it on every beat of a row that
  stands at ``0xFFFE``; no test reaches such a row after a clear. The flag's timing is judged by an AHB read that
  starts when the row's result appears at the port, which would also accept a set a few cycles after the result
  enters the FIFO. The depth-2 case of 65,534 true elements is not in the run.
- Mutant 28 survives, as in release 1.1, and is caught by ``make sim-crossing``.
- Every timing and power figure rests on the typical-only SRAM views and is an estimate.
