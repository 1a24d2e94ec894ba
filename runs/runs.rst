Runs
====

Each row is one run of the flow from synthesis. Setup is at SS in func mode and hold at FF. Rows that stop at
detailed placement have ideal clocks, and routed rows give the sign-off command's extracted figures. Every figure
rests on the typical-only SRAM views, so all are estimates. Area is the standard-cell area without taps, placed or
routed as the stage says. ``signoff.csv`` holds the main figures of the last whole run and is written by
``make signoff SIGNOFF_FLAGS=--record``.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - cells
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
   * - :doc:`terms_trial` at ``TERMS`` = 4
     - ``ad907e0`` with ``TERMS`` = 4
     - detailed placement
     - 67,987
     - +41.0
     - 0
     - -6.5
     - not routed
     - not routed
     - 9,650
   * - :doc:`terms_trial` at ``TERMS`` = 3
     - ``ad907e0`` with ``TERMS`` = 3
     - detailed placement
     - 61,568
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 8,943
   * - :doc:`terms_trial` at ``TERMS`` = 2
     - ``ad907e0``
     - detailed placement
     - 54,177
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 8,076
   * - :doc:`outline`
     - ``4a42f80``
     - detailed placement
     - 55,043
     - +34.3
     - 0
     - -6.7
     - not routed
     - not routed
     - 8,130
   * - :doc:`signoff_first`
     - before ``f70a043``
     - GDS, whole sign-off
     - not recorded
     - +63.1 (sign-off)
     - 0
     - +10.4 (sign-off)
     - none
     - 0
     - 8,472
   * - :doc:`signoff_first`, rebuild
     - ``ef305a0``
     - GDS and views
     - 59,757
     - +49.6
     - 0
     - +7.3
     - none
     - 0
     - 8,691
   * - :doc:`signoff_drop`
     - ``83ade37``
     - GDS, whole sign-off
     - 59,956
     - +59.9 (sign-off)
     - 0
     - +7.8 (sign-off)
     - none
     - 0
     - 8,715
   * - :doc:`signoff_pass`
     - ``479e4d2``
     - GDS, whole sign-off, SIGNOFF PASS
     - 60,604
     - +57.8 (sign-off)
     - 0
     - +7.9 (sign-off)
     - none
     - 0
     - 8,729
   * - :doc:`closure`, run A
     - ``bdc8a73`` (layout of ``c08d496``)
     - GDS, whole sign-off, FAIL on sdc (``hresetn`` had no port budget; passed after ``cf96b83``)
     - 60,744
     - +60.6 (sign-off)
     - 0
     - +11.0 (sign-off)
     - none
     - 0
     - 8,703
   * - :doc:`../doc/release_1.0`
     - ``bdc8a73``, clean clone
     - GDS, views, whole sign-off with the release bars, SIGNOFF PASS
     - 60,744
     - +60.6 (sign-off)
     - 0
     - +11.0 (sign-off)
     - none
     - 0
     - 8,703
   * - :doc:`closure_1_1`, placement of the single-row outline
     - ``6980072``
     - detailed placement, floorplan check pass
     - 55,935
     - +20.3 (ideal clocks)
     - 0
     - -6.2 (before the clock tree)
     - not routed
     - not routed
     - 8,411
   * - :doc:`closure_1_1`, record run
     - ``883f01e``
     - GDS, views, whole sign-off, SIGNOFF PASS, ``runs/signoff.csv`` renewed
     - 60,159
     - +56.4 (sign-off)
     - 0
     - +14.1 (sign-off)
     - 2 gcell edges one track over after global route
     - 0
     - 8,732
   * - first release run of 1.1
     - ``95fa885``, clean clone
     - GDS, views, whole sign-off with the release bars, SIGNOFF PASS; own checks passed but ``decap-figures`` and
       ``wake-droop``, which stopped on the unset ``PDK_ROOT`` and passed when run again on the same build
     - 60,159
     - +56.4 (sign-off)
     - 0
     - +14.1 (sign-off)
     - 2 gcell edges one track over after global route
     - 0
     - 8,732
   * - :doc:`../doc/release_1.1`
     - ``a514931``, clean clone
     - GDS, views, whole sign-off with the release bars, SIGNOFF PASS, every own check passed, exit 0
     - 60,159
     - +56.4 (sign-off)
     - 0
     - +14.1 (sign-off)
     - 2 gcell edges one track over after global route
     - 0
     - 8,732
   * - :doc:`eco1_first`
     - ``54f98f8``, session build
     - release 1.2 change on the release 1.1 base, whole sign-off without a verdict (design, bench, gatesim, power,
       ir and coverage fail on the draft bench and the ``count_clear`` fault)
     - 60,159
     - +34.9 (flow)
     - 0
     - +14.8 (flow)
     - none (40 nets routed, frozen layers unchanged)
     - 0
     - 8,732
   * - :doc:`eco1_second`
     - ``1429295`` to ``2ff40a6``, session build and clean clone
     - release 1.2 change with the row state, sign-off by check groups with the record, release sign-off not
       finished in the session
     - 60,159
     - +56.4 (sign-off)
     - 0
     - +14.1 (sign-off)
     - none (46 nets routed, frozen layers unchanged)
     - 0
     - 8,732
   * - :doc:`eco1_release`
     - ``3648f60``, clean clone
     - release 1.2: record completed, routed ECO netlist proved against the patched RTL, whole sign-off with the
       release bars, SIGNOFF PASS, every own check passed, exit 0 (first release run on ``5ec3771`` failed
       ``faults``, 7 of 8)
     - 60,159
     - +56.4 (sign-off)
     - 0
     - +14.1 (sign-off)
     - none (46 nets routed, frozen layers unchanged)
     - 0
     - 8,732
   * - :doc:`closure_1_3`, first layout of the folded RTL
     - ``720ba57``, session build
     - routed and filled; sign-off layout and timing groups only (stopped in ``drc`` once the next layout was
       built)
     - 60,320
     - +55.4 (sign-off)
     - 0
     - +5.2 (sign-off)
     - 12 gcell edges one track over after global route
     - 0
     - 8,735 (flow)
   * - :doc:`closure_1_3`, ECO round on hold under 8 ps
     - ``a38d837`` to ``f9da809``, session build
     - routed and filled; sign-off layout and timing groups 20 passed (goals left the bench out); then the record
       run on the same build with the bench of ``0cabc1c``, 28 passed
     - 60,581
     - +55.4 (sign-off)
     - 0
     - +15.2 (sign-off)
     - 12 gcell edges one track over after global route
     - 0
     - 8,753
   * - :doc:`../doc/release_1.3`
     - ``043ff59``, clean clone
     - release 1.3: whole sign-off with the release bars, SIGNOFF PASS, every own check passed, exit 0
     - 60,581
     - +55.4 (sign-off)
     - 0
     - +15.2 (sign-off)
     - 12 gcell edges one track over after global route
     - 0
     - 8,753
   * - :doc:`closure_1_4`, release 1.3's RTL at the 1.2 GHz grade's constraints
     - ``6d650ff``, session build
     - routed and filled; the grade's sign-off timing groups only (``--only``), 8 passed
     - 61,872
     - +33.0 at 833 ps (sign-off)
     - 0
     - +12.9 (sign-off)
     - not read
     - 0
     - not read
   * - :doc:`closure_1_4`, port-input changes
     - ``b051e72`` (layout inputs of ``9e5be04``), session build and a fresh build folder
     - routed and filled; whole sign-off of both configurations with the record; faults run again with the fault R1
       of ``9e5be04``
     - 62,029
     - +136.8 at 1.0 ns, +36.6 at 833 ps (sign-off)
     - 0
     - +14.2 (sign-off)
     - 2 gcell edges one track over after global route
     - 0
     - 8,819
   * - :doc:`closure_1_4`, credit page term only
     - ``41e8fad`` with the page term of ``94cb479``, session build
     - routed and filled; sign-off with ``--record`` of size, placement, slack, power, exceptions and constrained for
       both configurations, and the layout groups of ``signoff/tulle_npe.toml`` up to DRC; replaced by the next row
     - not read
     - +162.0 at 1.0 ns, +51.5 at 833 ps (sign-off)
     - 0
     - +14.8 (sign-off)
     - not read
     - 0
     - 8,800
   * - :doc:`closure_1_4`, both credit mends
     - ``94cb479`` (layout inputs of ``883c003``), session build
     - routed and filled; sign-off with ``--record`` of size, placement, slack, power, exceptions and constrained for
       both configurations
     - 61,673
     - +147.5 at 1.0 ns, +37.2 at 833 ps (sign-off)
     - 0
     - +10.6 (sign-off)
     - 7 gcell edges one track over after global route
     - 0
     - 8,798
   * - release run of release 1.4 (:doc:`closure_1_4`)
     - ``883c003``, clean clone beside the lock
     - routed and filled; whole sign-off of both configurations at the release bars, SIGNOFF PASS (31 passed each),
       and the own checks
     - 61,744
     - +147.5 at 1.0 ns, +37.2 at 833 ps (sign-off)
     - 0
     - +10.6 (sign-off)
     - 7 gcell edges one track over after global route
     - 0
     - 8,798
