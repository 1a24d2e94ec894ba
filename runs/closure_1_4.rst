Closure of the 1.2 GHz grade
============================

Release 1.4 lays the block out again from synthesis on at the 1.2 GHz grade's constraints (``clk`` at 833 ps, the
stream budgets at 40% in and 45% out, every ``set_max_delay`` at 833 ps), and signs the one layout off under both
configurations. The floorplan rules, the spare grid, the straps, the reserved tracks and every stage script of
release 1.3 were kept. Every layout stage ran at eight threads in a session build folder.

Release 1.3's RTL at 833 ps
---------------------------

The first build synthesized release 1.3's RTL at 833 ps (constraints of ``6d650ff``). Synthesis gave 52,227 cells and
7,313.4 um2 (51,990 and 7,276.5 um2 at 1.0 GHz), with 8.4% LVT and 5.2% SLVT, and read its usual pessimistic
estimate (-420 ps on the reader's pointer into the window occupancy, where release 1.3 read -219 ps at 1.0 GHz and
closed with margin). The scan-inserted netlist with spares came to 8,113.2 um2, and the outline search chose 833
groups by 510 rows. Placement repair reached +38.9 ps of setup at SS on ideal clocks, the built tree +22.1 ps before
repair, and the routed block:

.. list-table::
   :header-rows: 1

   * - figure
     - flow, after the ECO stage
     - sign-off timing groups (``--only``)
   * - setup, func at SS, 833 ps
     - +31.4 ps (``res_ready`` to ``u_result_path.credit``)
     - +33.0 ps (crossbar value to range term)
   * - hold, func at FF
     - +14.8 ps
     - +12.9 ps (``val_data`` into the spare register)

The sign-off command's timing, clocks, electrical, sdc, constrained and exceptions groups of the grade passed (48 of
48 slack items). The flow's worst path was the port path that the plan expected to fail::

    Startpoint: res_ready (input port clocked by clk)
    Endpoint: u_result_path.credit$_SDFF_PP0_
                      333.2  614.1 ^ input external delay
         1    1.2   33.1   40.4  664.1 ^ hold9064/Y (HB1xp67_ASAP7_75t_R)
         3    6.3   17.3   22.0  686.1 ^ input130/Y (BUFx6f_ASAP7_75t_SL)
         ...
                25.5    0.0  994.0 v u_result_path.credit$_SDFF_PP0_/D (SDFHx2_ASAP7_75t_SL)
                              31.4   slack (MET)

Eleven of its fourteen cells were SLVT already, and its capture clock arrived 44 ps before the mean from which the
port budget counts, so the layout had no lever left on it. The ECO and final stages were run a second time on this
routed database after an edit of the settings, and read +24.8 ps and +9.1 ps; the cause of that difference was not
traced, and the sign-off figures above are from the second database.

Port-input changes
------------------

``b051e72`` takes ``res_ready`` off the adders and wide enables of the result path and ``val_valid`` off the
enables of the value window's beat registers (specification, pipeline). No flop was added, and synthesis at 833 ps
gave 52,453 cells and 7,295.4 um2. The scan-inserted netlist with spares is 8,095.2 um2, and the outline search chose
832 groups by 510 rows (52.00% of 15,568.8 um2 of free core, 30,253.7 um2 of die). The run from synthesis was built
twice, in the session folder and in a fresh one, and the two DEF files were byte-equal.

.. list-table::
   :header-rows: 1

   * - stage (flow)
     - setup at SS, 833 ps
     - hold at FF
   * - tree built, before repair
     - +16.9 ps
     - -25.0 ps
   * - clock tree stage
     - +25.9 ps
     - +15.7 ps
   * - global route
     - +21.5 ps
     - +15.7 ps
   * - detailed route
     - +32.3 ps
     - +14.6 ps
   * - after the ECO stage
     - +32.1 ps
     - +14.6 ps

Global routing left 2 gcell edges one track over capacity after its incremental passes, and detailed routing ended
with no violation. The port-input class read +36.2 ps in the flow, now on ``res_ready`` into the drain's slot count
through RVT cells, and the worst path moved to the range terms behind the crossbar (+32.1 ps in the flow).

The whole sign-off of both configurations ran on this layout, one after the other, with ``--record``:

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - ``tulle_npe``, 1.0 GHz
     - ``tulle_npe_1g2``, 1.2 GHz
   * - setup, func at SS
     - +136.8 ps (``res_ready`` into ``u_drain.slots_q``)
     - +36.6 ps (the same path)
   * - crossbar to range terms, setup at SS
     - +207.3 ps
     - +40.3 ps
   * - hold at FF, both modes
     - +14.2 ps
     - +14.2 ps
   * - shift setup at SS
     - +517.8 ps
     - +517.8 ps
   * - static drop, VDD and VSS
     - 1.28% and 1.44%
     - 1.53% and 1.72%
   * - power at full load, macros included
     - 163.7 mW
     - 195.9 mW

The 1.0 GHz run ended with every check passed but ``faults``, whose patch of fault R1 no longer applied to the new
result path (7 of 8)::

    ERROR faults       7 of 8 items passed, 1211 s
            error result_page_release: patch exited with 1: 3 out of 4 hunks FAILED

``9e5be04`` writes the fault again for the new result path (the FIFO space given back a whole page at a time); the
``rows`` run then stalls with 1,536 level beats left, and ``signoff run --only faults`` of the 1.0 GHz configuration
passed 8 of 8. The 1.2 GHz run reached its faults after the rewrite and ended ``SIGNOFF PASS tulle_npe_1g2: 30
passed``. The sign-off
mutants read 28 of 30, with 12 and 28 surviving: 12 is new with the changed credit expression and is caught by
``make rtl-change-proof-mutant`` (README).

Threshold voltages
------------------

``make vt-cones`` on the routed block gives 62,029 cells, 11.2% LVT and 3.46% SLVT (release 1.3: 7.5% and 2.53%).
LVT and SLVT gather in the range terms behind the crossbar (23.4% and 5.9%), the aligner (11.0% and 5.5%) and the
level reader (11.0% and 3.4%), and stay under 4% in the result path, the term table and the control. The
specification gives the table.

Clock tree
----------

The tree clocks the crossbar's value registers about 40 ps later than the range-term registers they feed, which
takes that time from the crossbar-to-term paths and gives it to the reader's paths into the crossbar. In release
1.3's RTL at 833 ps the sign-off command read +46.5 ps on the reader's paths into the crossbar, +33.0 ps on the
crossbar's paths into the terms and +115.7 ps on the reader's context into the lanes' bitmap select. A trial build
of the tree with 25 ps of useful skew allowed gave the same clock arrivals and 2.4 ps less setup after repair, so the
stock balance was kept.

Credit mends
------------

A bench test of short pages behind a stalled ``res_ready`` fired the drain's descriptor assertion on ``b051e72``'s
RTL: the credit registered from ``issue`` does not see the beat issued while it is formed, and the page term kept
room for only one of the two beats that it has not counted, so a one-beat page could start a ninth page in eight
descriptors. With assertions off, the model comparison saw a page's last beat with ``res_count`` 8 and ``res_last``
0 where it had five results left. The page term was changed to ``pages_needed < 8``. A proof of the write-slot debt
against the packer's buffers (``make result-credit-proof``, with rows arriving eight cycles after issue, as the
lanes and the reducer deliver them, which a scratch proof of the level path, lanes and reducer outside the
repository confirmed, since brought in as ``make result-source-proof`` in ``9dbf386``) then gave a counterexample in 28 cycles that did not depend on the lag. A page's unused slots
came back from the packer about ten cycles after the page, after its charge had drained, and cancelled the charge
of five one-beat pages that followed, so a fifth word buffer was needed. The refund was removed (``94cb479``); the buffer proof then passed by
PDR in 338 s and the page proof by induction, and the cover run reached a debt of three, four buffers and eight
pages. The space term was kept on its argument; PDR gave no answer in 15 minutes and induction none in 30. Lemmas
that account for the space count exactly (``npe_result_credit_check.sv``, TERM 3) later made it inductive at depth
one, and its induction passed in 1,062 s and 1,317 s in two runs on the RTL of ``883c003``.

Both builds ran from synthesis at eight threads in the session folder:

.. list-table::
   :header-rows: 1

   * - figure
     - page term only
     - both mends (``94cb479``)
   * - synthesis at 833 ps
     - 53,553 cells, 7,330.5 um2
     - 52,460 cells, 7,301.6 um2, 30 flops fewer
   * - scan-inserted with spares
     - 8,130.3 um2
     - 8,099.3 um2
   * - outline
     - 834 groups by 510 rows, 30,326.4 um2
     - 831 groups by 511 rows, 30,274.8 um2
   * - setup, func at SS, 833 ps (flow / sign-off)
     - +43.0 / +51.5 ps
     - +29.4 / +37.2 ps
   * - setup, func at SS, 1.0 ns (sign-off)
     - +162.0 ps
     - +147.5 ps
   * - hold, func at FF (flow / sign-off)
     - +15.2 / +14.8 ps
     - +11.2 / +10.6 ps
   * - full-load power, 1.0 and 1.2 GHz
     - 163.5 and 195.7 mW
     - 163.6 and 195.8 mW

The page term alone moved synthesis by 1,100 cells and 35 um2 and the outline by two groups, a change of mapping
rather than of logic; the second mend brought both back near ``b051e72``'s. On the first build the sign-off
command's lock, structure, grid, LVS, equivalence, parasitics, electrical, corners, crossings, RTL, macros, routing,
clocks, sdc and DRC groups all passed before the run was stopped for the second mend. The sign-off figures of the
second build come from ``--only`` runs with ``--record`` (size, placement, slack, power, exceptions, constrained),
which renewed ``signoff.csv``.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=8`` ran on a clean clone of ``883c003`` beside the lock, with
an empty build folder and an empty home folder. The rebuilt DEF was byte-equal to the session build's; the GDS
differed only as its record dates do. Both configurations ended SIGNOFF PASS with 31 checks passed (record 27 of 27,
faults 8 of 8, rebuilt 4 of 4); frozen, antenna and levels were not applicable::

    SIGNOFF PASS tulle_npe: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS tulle_npe_1g2: 31 passed; not applicable: frozen, antenna, levels
            setup/func/SS: 0.037153 ns, u_level_path.u_aligner.beat[83]$_DFF_P_/QN to
                           u_lanes.g_lane[2].u_lane.g_term[1].u_term.lo_above_q[1]$_DFFE_PP_/D
            drop/VSS: 1.628 % (at most 2), 11.4 mV at u_term_table.g_table[1].u_sram.u_macro

The project's own checks ran in the same target and all passed: rules, utilization (51.93%), SLVT (4.47% of 61,744
cells), four-state, scan shift (16 chains), abstract, the view checks, timing classes, timing correlation, idle
power (0.8% at both grades) and the hand-off reports at each grade, the decap figures, ``wake-droop`` (184 ps to a
10% droop at 1.0 GHz and 154 ps at 1.2 GHz, full load with decaps) and ``change-trial-fails``. The target exited 0
after 13,476 s, of which each whole sign-off took about 90 minutes. ``make released-hashes`` then wrote
``flow/released.sha256`` from the clone's build; the session build's DEF and date-cleared GDS give the same
hashes.
