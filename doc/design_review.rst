Design review
=============

The plan was reviewed before design work by working concrete cases through it. A second set of cases was worked
through the plan and the requirements later, and one more (A1) came from the bench after the RTL was written. The L
cases come from a reading of the signed-off block and its scripts, each then shown by a check or a test. The V cases
come from a reading of release 1.0, one run of its ``make signoff``, and the plan of release 1.1. The W cases come
from a reading of release 1.1, one clean-clone run of its ``make signoff``, and the plan of release 1.2. The X cases
come from a reading of release 1.2, one clean-clone run of its ``make signoff``, and the plan of release 1.3. The Y
cases come from a reading of release 1.3, one clean-clone run of its ``make signoff``, and the plan of release 1.4,
the 1.2 GHz grade. Each
row gives the failing case, its severity, the fix now in the design, and the bench run or flow run that covers it.
Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A page of 4,096 rows fills a result page of 2,048 at once, and a page of 2,049 rows leaves one result in the
       second page, so whole-page release stalls the next page for up to 259 cycles.
     - high
     - The four result macros form one 256-bit memory of 256 words, used as a circular buffer and freed word by
       word. Words are written on even cycles and read on odd ones.
     - ``rows``: pages of 4,096 and of 2,049 rows, each held to 520 cycles a page
   * - R2
     - The last row of a column chunk closes only on the column's next repetition-0 level, which never comes.
     - high
     - ``lvl_end`` on the last page of a chunk closes the open row at every depth and clears the context.
     - ``short``: chunks ending at every depth, with an empty and a null last row
   * - R3
     - With the core clock gated, the request synchronizer of the crossing gets no edge and an AHB access hangs.
     - high
     - The request and fabric-reset synchronizers sit ahead of the root gate and feed the registered wake flag.
     - ``config``: access after a long idle; ``fabric_reset``: reset pulse during idle
   * - R4
     - A synchronously reset ready flop stays high for up to a cycle into a reset, and a gated fabric clock held
       ``ahb_hreadyout`` low after reset.
     - high
     - ``lvl_ready``, ``val_ready`` and ``res_valid`` are ANDed with the asynchronously asserted reset.
       ``ahb_hreadyout`` is reset to 1 and the fabric clock is never gated.
     - ``core_reset`` and ``fabric_reset``, with assertions that no transfer completes in reset
   * - R5
     - A per-depth carry that does not pass a closing inner list to its parent in the same cycle loses the value of
       an inner list that straddles two beats.
     - medium
     - The carry update is a cascade from depth D to depth 1 in one cycle, ending in the count add at depth 1.
     - ``short``: the row ``[[5,1,1],[5]]`` split at every depth, and the model
   * - R6
     - The kit's SRAM models OR each write into the old word and start at X.
     - medium
     - The project has its own plain-write models with the LEF's pins.
     - ``config``: bitmap rewrite that clears a bit, reuse of each level-buffer page; four-state run
   * - R7
     - A port straight into the root gate's enable has about 550 ps less the insertion delay.
     - medium
     - A wake flag ahead of the gate is registered from the valids; ready outputs are low while the core sleeps.
     - placed timing of the gate enable at SS; ``config``: first beat after sleep
   * - R8
     - A leaf gate in front of the value port registers puts them outside the port-skew window.
     - medium
     - Port registers of an interface sit behind the root gate only, at one gating depth.
     - sign-off clock check and the port-skew figure after the clock tree
   * - R9
     - The cell and density budgets left out hold buffers and padding.
     - medium
     - The budgets include the hold, scan and repair buffers and the padding, and ``TERMS`` is set from the placed
       count.
     - trial placement cell count and density in runs/
   * - R10
     - The trunk-layer rule was applied only below the root gate, while the port-to-gate net started on M4.
     - medium
     - ``clk`` and ``hclk`` enter on M6, and the trunk layers apply from the port.
     - trunk-layer rule check from the clock ports
   * - R11
     - A 0.5 ns core reset during a pending write lets the core perform the write twice.
     - medium
     - Each reset is stretched after release (12 core cycles, 4 fabric cycles) beyond the other side's
       observe-and-clear time, and the crossing is reset by the stretched resets.
     - ``reset_pulse``: 0.5 ns pulse of each reset against a pending read and a pending write
   * - R12
     - An outline width off the reserved-track pitch moves a mirrored copy's reserved M7 tracks off the chip grid.
     - low
     - The outline width keeps the reserved-track pattern in both orientations.
     - floorplan check of the reserved-track pattern
   * - S1
     - A depth-1 column whose last page has 16 levels all at repetition 0 and ``lvl_end`` closes nine rows in its
       second beat, but the packer takes eight a cycle.
     - high
     - The row closed by ``lvl_end`` gets a flush beat of its own after the page's last beat, issued with its own
       credit.
     - ``short``: the nine-results case
   * - S2
     - An AHB write in the first cycle after ``hresetn`` rises is answered OKAY while the subordinate is still in its
       stretched reset, and is lost.
     - high
     - The address-phase capture and ``ahb_hreadyout`` are reset straight from ``hresetn``. The transfer is taken
       and its data phase waits until the stretch ends.
     - ``fabric_reset``: write in the first cycle after reset
   * - S3
     - A table write by the host and a term load meet on the single-port predicate table.
     - medium
     - The table's port is arbitrated. A host access waits while a load uses it.
     - ``config``: table writes during another column's term load
   * - S4
     - After a core reset in mid-traffic the page decoder resumes within a page, and every later page pairs levels
       with another page's values.
     - medium
     - The specification requires the decoder to restart both streams at the first beat of the same page after a
       core reset.
     - ``core_reset``: restart after a reset in mid-traffic
   * - S5
     - A 16-bit count leaves no code for a null row, and null elements had no rule.
     - medium
     - ``0xFFFF`` is null and counts saturate at ``0xFFFE``. A null element or null inner list counts as false in
       its parent, so it is never counted.
     - model and ``short``, ``workload``
   * - A1
     - With a 16-value window that takes a beat only while it holds at most eight values before the cycle's
       consumption, level beats of five to seven non-null slots issue every other cycle: 806 cycles for a page of
       4,096 rows.
     - high
     - The window is read in the issue cycle, a beat moves in once at most eight values remain after consumption,
       and a spare input register keeps ``val_ready`` a flop. Staging grows from 1,536 to 2,048 bits.
     - ``rows`` and ``workload``; the level path's unit rate runs with every count of non-null slots
   * - L1
     - The abstract written with every occupied layer obstructed blocks all of M7 over the block, the reserved
       tracks included, so the chip router cannot cross the block on them.
     - high
     - The abstract step opens every reserved M7 track over the full height (0.176 um, the spacing of a wide
       obstruction on each side) and the access of each pin, and keeps the pins and supply straps exact.
     - ``make check-abstract`` in R0 and MY, which fails on the stock abstract (``check-abstract-fails`` and the
       ``stock_abstract`` sign-off fault)
   * - L2
     - The first fabric reset stage drives the address-phase capture, ``ahb_hreadyout`` and ``ahb_hresp``, which is
       safe only for a release synchronous to ``hclk``, but the SDC bounded ``hresetn`` without latency and dropped
       its hold, so recovery and removal at that stage were never timed.
     - high
     - ``hresetn`` is constrained as an AHB-Lite input on ``hclk`` (1.0 ns), so recovery and removal are timed.
     - sign-off slack check, recovery and removal at FF and SS
   * - L3
     - A pending write with its toggle in flight, a short ``hresetn`` pulse and a new address phase taken at once
       overwrite the held request fields, so the core can perform the new command with the old data.
     - high
     - The address phase has its own register, and the request fields load from it only at the toggle, so they
       stay stable until the acknowledge returns or the request is cleared.
     - ``fabric_reset``: a pending write and a pending read cut by a short pulse, then a TABLE_COMMAND write in the
       first cycle after it
   * - L4
     - The routed padding check let two padded cells share one free site, while the floorplan check and the density
       budget give each padded cell a site of its own on each side.
     - medium
     - The routed check takes the stricter reading (two free sites between padded neighbours).
     - ``make check-rules`` on the routed block and the ``padded_cells_share_a_site`` sign-off fault
   * - L5
     - The SDC handed over sourced a script of the build machine by an absolute path, which the chip's timer cannot
       read.
     - medium
     - ``make views`` writes an SDC of each mode with every port delay resolved to a number and no ``source``.
     - ``make check-views-sdc``: each SDC read back in a fresh timer session, with the project SDC's slack
   * - L6
     - The timing models were written from the functional SDC only, so the chip could not time scan shift over the
       sixteen placements.
     - medium
     - Shift-mode Liberty views are written for each corner too.
     - ``make check-views-timing``, which lists the shift views as pessimistic
   * - L7
     - A root gate that never closes while the block is idle goes unnoticed by the bench, although the idle-power
       target rests on it.
     - medium
     - The specification states the cycles at which the gate closes and opens, and the wake latency after sleep is
       fixed at three cycles.
     - ``workload`` and ``config``: first beat after sleep in exactly the third cycle; the power bench checks the
       gate enable and the gated clock at every edge
   * - L8
     - About 5 W/mm2 and a whole-core wake within three cycles, with no decoupling in the fill.
     - medium
     - Free sites are filled with the kit's decap cells, largest first.
     - ``make decap-figures`` (capacitance and leakage of the fill), static drop and idle power on the routed block
   * - V1
     - The core height moved in steps of eight rows (2.16 um) because the north macro row stood on the core top, and
       within 0.5% of 3:2 that step allowed only about 51% or 54%, so release 1.0 started at 50.99% against 52%.
     - medium
     - The core height moves in single rows (0.27 um), and the outline search takes the smallest outline at or under
       52%: 212.512 x 142.020 um at 52.00%.
     - ``make check-utilization`` on the scan-swap database (window 51% to 52%), and the floorplan's list of
       candidate outlines in runs/outline.rst
   * - V2
     - A north row kept on the eight-row grid can leave up to 1.62 um of strip above it, which the utilization counts
       as free core although no cell can use it.
     - medium
     - The north row stands at the highest multiple of the M4 pitch (0.048 um) under the core top, and its halo covers
       the gap of less than one pitch.
     - the floorplan check (macro halos, pins on their tracks) and ``make check-utilization``
   * - V3
     - The outline search counted the cell area before the spares existed, so an outline chosen at 51.9% would read
       52.4% with them and fail the window.
     - high
     - The spare cells are counted in the cell area before the search, and the spares stage creates them before scan
       swap, so the utilization check reads them.
     - ``make check-utilization``: 8,061.0 um2 with the 43.4 um2 of spares
   * - V4
     - A spare flop with a tied clock is neither swapped nor stitched, and an unclocked register pin fails the
       constrained check.
     - high
     - Each spare flop takes the gated core clock and only its D is tied, so it is swapped, stitched and given a
       nearby leaf of the clock tree like any flop.
     - the scan chain check (10,398 scan flops, chains of 686 and 687), ``make scan-sim``, the spare report's clock
       driver column, and the sign-off equivalence, structure and constrained checks
   * - V5
     - The kit has no 2:1 multiplexer for a spare.
     - low
     - Each group holds two ``AO22`` cells and three inverters, which make a multiplexer.
     - the spare report (``make handoff-reports``)
   * - V6
     - The M9 straps started 4.0 um from the west edge, so a mirrored copy put them off the grid that meets an R0 copy.
     - medium
     - The M9 straps are centred on the die, VSS and VDD alternating at half the pitch with a VSS strap at each end,
       so each keeps its place and net under mirroring.
     - ``make check-abstract`` (``supply_straps``), which fails on release 1.0's abstract (runs/abstract_straps.rst)
   * - V7
     - The README and the integration notes gave different distances of the views from the flat block (194 ps and
       0.8 ps against 166 ps and 0.7 ps), from two runs on two layouts.
     - low
     - Both give one run's figures and name it.
     - ``make check-views-timing`` in the release run
   * - V8
     - The shift views read up to 194 ps tighter than the flat block.
     - low
     - The views were right. In shift the root gate's test pin is held at 1, and the flat reading in the check then
       passed no rising edge through the gate, so all but the ungated registers were untimed. The check clocks them
       as sign-off does, and the shift views agree with the block.
     - ``make check-views-timing``, both modes within its tolerance
   * - V9
     - The flow read register-to-register setup 17 ps tighter than sign-off, and closure rested on the flow's figure.
     - low
     - The correlation is stated by endpoint class: about half the offset is the flow's extraction and half one
       cell's state-dependent arcs in the two timer releases. The flow reads every setup class tighter.
     - ``make timing-correlation`` in runs/closure_1_1.rst
   * - V10
     - No figure gave the droop of the root gate's wake step with and without the decaps.
     - low
     - A first-order estimate from the step current and the rail capacitance is given, marked as an estimate, in
       the specification's power grid section.
     - ``make wake-droop``
   * - W1
     - ``list_count`` accumulates in any and all columns too, the carry stage has two saturation compares chosen by
       the count step, and the context registers without reset feed them in idle cycles, so a tap of one compare
       flags the wrong rows.
     - high
     - The set is a valid beat of a count column whose row was open before the beat, with an open depth-1 list and
       the compare that the step selects, registered once near the reducer (the RTL patch of release 1.2, now in ``rtl/``). The row term keeps
       the context store, which has no reset, from setting the flag on the first beat of a row after a core reset.
       In the gates it is the AND of two merged compare nets whose frozen term drops out with the open-list term
       (``eco/count_limit.rst`` at ``5d3cb5b``).
     - ``make eco-cones`` at ``5d3cb5b`` (the set net proved against the RTL expression, and the open lists without
       the row term seen to fail); the bench run ``count_limit``. On the first RTL patch the draft test ``count_clear``
       failed in the ECO configuration's whole sign-off run recorded in ``runs/eco1_first.rst`` (a core reset left
       0xFFFE in the context store, and the first beat of a new row set the flag)
   * - W2
     - The routed netlist is flat and restructured, so no net carries the compares, the clear decode or the read
       selects by name.
     - high
     - Each source net was found by simulation signatures and its cone proved against the RTL signal with a SAT
       solver; the change is written per spare group with gate count and wire length before the patch was fixed:
       19 gates and 3 flops in groups 5, 6, 13 and 14.
     - At ``5d3cb5b``: ``make eco-cones``, with three wrong nets that must fail; sign-off ``equiv`` and ``rtl`` on
       the ECO layout; ``make eco-equiv`` (the routed ECO netlist proved equal to the patched RTL, with the three
       spare flops named as search hints) and ``make eco-equiv-fails``
   * - W3
     - The spare flop has only QN, and using a group's gates can leave a tie cell without a load.
     - low
     - Each flop holds its RTL register's value on D and its QN net carries the complement to the gates and on to
       the next scan input; the row-state flop takes its D through a spare inverter for that. No tie cell loses
       every load in this change. The ECO stage removes a tie net that
       loses all its loads, and the open output of its tie cell is taken like the other spares' open outputs.
     - At ``5d3cb5b``: sign-off ``structure`` 7 of 7 on the ECO layout; ``make scan-sim`` on the patched netlist;
       the spare report of ``make handoff-reports`` against ``eco/count_limit.tsv``
   * - W4
     - The base rebuild was not pinned: eight threads in the release run against a default of four, no hash of the
       released DEF or GDS.
     - medium
     - Every base stage runs at eight threads whatever the caller gives, and ``make base`` fails when the DEF or the
       GDS (its record dates cleared) differs from ``eco/base.sha256``. A four-thread build on another machine gave
       the released DEF byte for byte.
     - ``make base`` and ``make base-check-fails`` at ``5d3cb5b``; from release 1.3 every layout stage keeps eight
       threads, the default, and ``make change-base`` checks a build against ``flow/released.sha256``
   * - W5
     - The lock compares files at their paths, so the patched bench is not locked, and it must change the clear mask
       and the ID value.
     - medium
     - The bench change is a patch under ``eco/`` that make applies to a copy, and CI runs the function checks of
       the ECO configuration on that copy.
     - ``make ci`` at ``5d3cb5b`` (``eco-source`` and ``function`` steps); release 1.3 folds the patch into
       ``tb/``
   * - W6
     - The flow's shift figures were said to leave the registers behind the root gate untimed.
     - low
     - In the layout tool's session of both modes the gate passes the clock in shift either way, and its shift
       figures (671.4 ps setup, 14.8 ps hold) are the same with the test pin held or unknown. The ECO stage makes
       the pin unknown as the views do.
     - ``eco_spares`` stage report at ``5d3cb5b`` (``runs/eco1_first.rst``)
   * - W7
     - The record called closure on the flow's figure safe, though the flow reads SRAM-input hold kinder than
       sign-off, and the register-class gap grew without a split.
     - low
     - The correlation is given per class for setup and hold on the ECO layout. The flow reads every setup class
       tighter than sign-off, and hold kinder by up to 1.6 ps in five classes (SRAM inputs 1.5 ps, the root gate's
       enable 1.6 ps), which the flow's extraction makes: with the sign-off extraction every hold class but the
       port outputs agrees within 0.2 ps. The register class keeps 12.7 ps of its 21.5 ps of setup on the sign-off
       extraction, at a different worst endpoint of the same range term, and its median falls from 10.6 to 0.4 ps.
     - ``make timing-correlation`` on the ECO layout, and again with ``CORRELATION_SPEF`` set to the sign-off
       extraction (doc/release_1.2.rst)
   * - X1
     - Taking ``eco/`` out of main breaks every build: the Makefile, CI and the early sign-off use its targets, make
       signoff rebuilds a base held to release 1.1's hashes, and the cone proofs name release 1.1's nets.
     - high
     - In the fold's commit (``720ba57``) make, CI and ``make signoff`` return to ``signoff/tulle_npe.toml`` on
       ``rtl/`` and ``tb/``. ``eco/``, the ECO configuration, its record rows, its views and the cone proofs leave
       main. The metal-only scripts stay behind ``flow/change.mk`` (``CHANGE_FILE``), with a trial change file on the
       unread input ``ahb_htrans[0]`` and two spare inverters. After the release run ``make released-hashes`` writes
       the DEF and GDS hashes to ``flow/released.sha256``, which ``make change-base`` checks. W rows that name removed
       targets point to ``5d3cb5b``.
     - ``make ci``; ``make change-trial`` (0 cells moved, 3 nets routed, frozen check PASS) and
       ``make change-trial-fails`` (base check, apply step, frozen check and spare report each fail on a bad input)
   * - X2
     - Only ``design.json``'s ``count_limit`` run calls the count-limit tests, and it comes from the third patch.
     - high
     - The RTL, bench and design patches of release 1.2 are all applied in the fold's commit.
     - sign-off ``design`` (12 runs, ``count_limit`` among them), ``bench``, ``gatesim`` and ``mutants``
   * - X3
     - Release 1.1's outline can't hold 52% with the folded netlist.
     - medium
     - The outline search ran unchanged and picks 831 groups by 510 rows, 212.768 x 142.020 um (30,217.3 um2) at
       51.97%. The west edge, the rows and the macro rows stay; the east pins move 0.256 um with the edge, and 17
       south test pins move 0.256 um. All 24 spare groups stay on their grid rule.
     - ``make check-utilization``; ``make check-abstract``; ``make pin-moves``; ``runs/outline.rst``;
       integration notes of release 1.3 (``756ce4d``), outline section
   * - X4
     - The bench is at the command's twelve runs and CI at 2,581 s, so new tests can't be new runs.
     - medium
     - The new tests run inside ``count_limit``: one row held at ``0xFFFE`` serves the clear sweep and the re-set,
       and the depth-2 row of 65,534 true elements runs with its own watchdog. The inside checks run outside CI.
     - sign-off ``design`` (12 runs) and ``bench``; CI 1,364 s on a clean clone of ``043ff59`` with the release run
       sharing the machine, over the aim of 20 minutes (README)
   * - X5
     - The set-and-clear sweep can't tell whether a set or a clear wins in one cycle, since the RTL sets the flag
       again on the flush beat.
     - medium
     - A proof on the configuration registers shows each of the six ``ERRORS`` bits kept set by a set in the cycle
       of a clear, from reset, with covers of the coincidence. The release 1.2 notes say what the sweep shows.
     - ``make inside-checks`` (``errors_sticky`` prove and cover) and ``make inside-checks-fails`` (six copies in
       which one bit's clear wins, each failing on its own bit)
   * - X6
     - The integration notes gave release 1.2's spare use as two flops and sixteen gates of groups 5, 6 and 13.
     - low
     - They now give the change file's figures: 19 gates and 3 flops of groups 5, 6, 13 and 14.
     - integration notes, spare cells
   * - X7
     - W1's row and the release notes named the ``count_limit`` core-reset case as the run that failed on the first
       RTL patch, where the recorded failure is the draft ``count_clear`` test.
     - low
     - Both name the draft ``count_clear`` test in the ECO configuration's sign-off run of ``runs/eco1_first.rst``.
     - W1 above; release 1.2 notes, verification
   * - X8
     - The README gave two CI times.
     - low
     - The README gives one measured figure with its commit: 1,364 s on ``043ff59``.
     - README, open items
   * - Y1
     - The grade's limits bound the longest ``set_max_delay`` of each mode at 0.833 ns, but both SDC files bounded the
       crossings, ``rst_n`` and ``hresetn`` at 1,000 ps and ``func.sdc`` also bounded ``scan_out`` at 1,000 ps, so a
       layout closed at 1.2 GHz would still fail the grade's constraint check.
     - high
     - Every ``set_max_delay`` in both modes is 833 ps, one core period of the 1.2 GHz grade, which the 1.0 GHz
       limits accept too. ``func.sdc`` takes the core period from ``CORE_PERIOD_PS`` and the stream budgets as 40%
       and 45% of it.
     - sign-off ``sdc``, ``constrained`` and ``exceptions`` of both configurations on one layout (runs/closure_1_4.rst)
   * - Y2
     - The largest 3:2 outline under the die-area goal holds about 8,176 um2 of scan-inserted cells with spares at
       52%, about 100 um2 over release 1.3, and synthesis at 0.833 ns could pass that.
     - high
     - The area is checked at the first synthesis at 0.833 ns. Speed comes from threshold voltage, the clock tree
       and sizing in placement. The two RTL changes add no flop.
     - floorplan report of each layout run (scan-inserted area with spares against 52% of the free core) and the
       ``die_area_um2`` goal of both configurations
   * - Y3
     - The input budget falls by 67 ps where the period falls by 167 ps, so the port-input class, at +67 ps at
       1.0 GHz, would read about -33 ps: ``res_ready`` to the result path's credit and ``val_valid`` through the
       enables of the value window's beat registers.
     - medium
     - ``res_ready`` only selects between next states formed from registers for both of its values, and the beat
       registers load on ``val_ready`` alone, so ``val_valid`` reaches only the valid bits. Each port keeps its cycle
       behaviour.
     - ``make rtl-change-proof`` (every output equal to release 1.3's modules in every cycle) with
       ``rtl-change-proof-fails``; the locked bench at 1.0 and 0.833 ns; port-input timing class
   * - Y4
     - The locked crossing bench fixes its core period at 1.0 ns and its forced delay assumes five core edges of
       margin, where the design has four at 0.833 ns.
     - low
     - A crossing test of the project's own sweeps the phase of ``hclk`` against a 0.833 ns ``clk`` with reset
       pulses of either domain against pending reads and writes, and forces the request synchronizer four edges late.
     - ``make sim-crossing-grade`` and ``sim-crossing-grade-fails`` (three spoiled copies, mutant 28 among them)
   * - Y5
     - Running coverage and mutants for both configurations would take CI to about 2,560 s.
     - low
     - CI keeps coverage and mutants on the 1.0 GHz configuration and runs the grade's lock, design and bench beside
       it, with the flow in a third lane.
     - CI (README gives its time and commit)
   * - Y6
     - Without a locked grade limits file the lock check only notes that the grade's limits are the project's own.
     - low
     - The grade's limits are in the lock and the grade's configuration includes them.
     - sign-off ``lock`` of both configurations
