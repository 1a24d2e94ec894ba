Integration
===========

The block is placed sixteen times, once in each scan pipeline, as the hard macro ``tulle_npe``. This chapter gives
what chip integration needs beyond :doc:`interface` and :doc:`specification`. Figures that rest on the SRAM macros'
typical-only Liberty are estimates.

Views
-----

``make views`` builds the hand-off views in ``build/flow/views`` from the committed sources: the GDS, the LEF
abstract, a Liberty timing view for each mode and corner, the netlist, the extracted SPEF and an SDC for each mode.
The abstract and the three functional Liberty views are also committed in ``views/``, and the sign-off command holds
them equal to a fresh build. ``make handoff-reports`` writes the rule report, the idle-power report, the static-drop
summary of each rail, the scan chain table and the spare-cell report beside the views.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``tulle_npe.gds``, ``tulle_npe.v``, ``tulle_npe.spef``
     - layout, netlist without fill and taps, parasitics extracted from the routed block
   * - ``tulle_npe.lef``
     - abstract, also in ``views/``
   * - ``tulle_npe_slow.lib``, ``tulle_npe_typical.lib``, ``tulle_npe_fast.lib``
     - ``func`` timing views, also in ``views/``
   * - ``tulle_npe_shift_slow.lib``, ``tulle_npe_shift_typical.lib``, ``tulle_npe_shift_fast.lib``
     - ``shift`` timing views
   * - ``func_1g0.sdc``, ``func_1g2.sdc``, ``shift.sdc``
     - port budgets as numbers, setup delays at SS and hold delays at FF, ``func`` at each speed grade
   * - ``func_1g2_slow.sdc`` and the like
     - port budgets of one mode and grade at one corner
   * - ``tulle_npe_1g0_idle_power.rpt``, ``tulle_npe_1g2_idle_power.rpt``, ``tulle_npe_1g0_static_drop.rpt``,
       ``tulle_npe_1g2_static_drop.rpt``
     - idle power and static drop at each grade's workload and macro power
   * - ``tulle_npe_rules.rpt``, ``tulle_npe_scan_chains.rpt``, ``tulle_npe_spares.rpt``
     - hand-off reports

A chip that runs the core clock at 1.0 GHz uses ``func_1g0.sdc`` and one that runs it at 1.2 GHz uses
``func_1g2.sdc``. Both describe the same layout, and the timing views serve both, since the Liberty arcs do not
depend on the period. Only the ``minimum_period`` of ``clk`` (804 ps at SS) moves with the grade at which the views
are written, and by well under a picosecond.

Abstract and placement
----------------------

The abstract is a ``CLASS BLOCK`` macro of 212.768 um by 142.290 um with ``ORIGIN 0 0`` and ``SYMMETRY Y``. The block
may be placed as R0 or mirrored about its vertical axis (MY), and in no other orientation. Its origin must be placed
at a multiple of 0.256 um on the chip's M7 grid. The 832 reserved M7 tracks then lie at 0.016 um plus multiples of
0.256 um from the block origin in both orientations, and they are the chip's reserved tracks.

The abstract's pins are the block's own shapes: the stream and configuration pins on M4 and M6 at the west and east
edges, the test pins on M7 at the south edge (on tracks halfway between reserved tracks), and VDD and VSS as the M8
and M9 straps with ``USE POWER`` and ``USE GROUND``. M1 to M9 are obstructed over the whole block except the access
of each pin and the reserved M7 tracks. The kit's technology LEF sets ``USEMINSPACING OBS OFF``, so every opening
keeps the spacing of a wide obstruction, 0.072 um on M4 to M7, and each reserved track is open over the full height
in a strip of 0.176 um. A chip wire of minimum width on a reserved track is then legal against the abstract in both
orientations. Chip routes use no other M7 track over the block, and no M8 or M9 except the supply straps.

Supplies
--------

VDD and VSS are the block's M8 and M9 straps (1.6 um wide). The horizontal M8 straps come in VDD and VSS pairs every
7.2 um. The 55 vertical M9 straps alternate between VSS and VDD every 3.712 um, centred on the block's vertical
centre line with a VSS strap at each end (the first at 6.160 um from the block origin), so a mirrored copy has the
same straps at the same places on the same nets. A chip grid that meets one copy therefore meets all sixteen in
either orientation, and ``make check-abstract`` holds the abstract to this. The chip grid must drop onto every strap.
The block's static drop was signed off at 2% of the 0.7 V supply on each rail, measured from those pins, with 5 mW
added to the Liberty power of each ``fakeram_256x64`` and 1 mW to each ``fakeram_32x46`` at 1.0 GHz, and 6 mW and 1.2 mW
at 1.2 GHz. The macros then draw 136.7 mW and 163.5 mW in the workload of the release run. The measured drop is
given in the README's table. The drop of the chip's own grid down to the straps adds to it, and the chip's budget
must leave room for both. The fill holds 35,969 decap cells, 82.8 pF between the rails at TT. The specification's
power grid section estimates the droop of the wake step, which the chip's grid and package must carry within about
0.18 ns at 1.0 GHz and 0.15 ns at 1.2 GHz.

Clocks
------

``clk`` (1.0 GHz, or 1.2 GHz in the faster grade) and ``hclk`` (400 MHz) are asynchronous to each other and enter on
M6, ``clk`` at the middle of the west edge and ``hclk`` at the middle of the east edge. The chip's clock trunk to
each port must also stay on M5 and above. The Liberty views hold the insertion delay inside their arcs. The chip's
tree balances to the mean insertion from the clock port to the register clock pins:

.. list-table::
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - ``clk``, ``func`` and ``shift``
     - 273 ps
     - 202 ps
     - 162 ps
   * - ``hclk``
     - 106 ps
     - 77 ps
     - 61 ps

These are the mean arrivals that the hand-off SDC of each corner states in its first line, from the release run of
release 1.4 on ``883c003``, and the sign-off command reads the same. In ``shift`` they are the same as in ``func``,
because every register is clocked in both (see Port timing).

Resets
------

``rst_n`` may be asserted and released at any time; it is released through a two-flop synchronizer. ``hresetn`` may be
asserted at any time and must be released synchronously to ``hclk`` within the AHB-Lite input budget (1.0 ns after
the edge), because its first synchronizer stage drives the address-phase capture and ``ahb_hreadyout``. The release is
timed as an AHB-Lite input.

Scan
----

In scan shift ``test_mode`` and ``scan_en`` are 1 and both clock ports carry the 100 MHz scan clock. The block has
sixteen chains: fifteen of 684 or 685 flops on ``clk`` (the 24 spare flops included) and one of 99 flops on
``hclk``. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. The data inverts at each flop, so a chain of odd length
shifts out the complement of what was shifted in and a chain of even length shifts it out unchanged.
``tulle_npe_scan_chains.rpt`` gives the length and the first and last register of each chain. The reset
synchronizers and stretch counters are not on a chain.

Port timing
-----------

The port budgets count from the mean clock arrival at the block's registers. Page-decoder inputs, and ``res_ready``,
may arrive 40% of the core period after the clock edge (400 ps at 1.0 GHz, 333 ps at 1.2 GHz); result outputs,
``lvl_ready`` and ``val_ready`` are valid 45% of the period before the next edge (450 ps and 375 ps). AHB-Lite has 1.0 ns each way on ``hclk``, ``hresetn`` included. In ``shift`` every port has 3.0 ns each
way. The hand-off SDC gives each budget as a number from the clock edge at the port, which is the budget plus the
insertion of the register nearest the mean, late for setup and early for hold. ``func_1g0.sdc``, ``func_1g2.sdc``
and ``shift.sdc`` are exact for setup at SS and hold at FF; a scenario at another corner uses the SDC of that corner.

The Liberty views are written without the outside driver, so the chip's own cells drive the block's inputs, clock
ports included, and the chip applies its 5% derate to the block's arcs as to any other cell. In the release run of
release 1.4 ``make check-views-timing`` read the port slack of the functional and the shift views within 0.81 ps of
the flat block, setup at SS and hold at FF. In ``shift`` the root gate's test pin is held at 1, and OpenSTA then
passes no rising edge through the gate, so a chip that times the netlist flat in ``shift`` with that timer leaves
every register behind the gate untimed. The view step and the check set that pin to unknown ahead of the constraints,
which clocks those registers as the sign-off command does, and a chip timing the netlist flat must do the same. Ports
that are only bounded in length (``rst_n``, and ``scan_out`` in ``func``) keep that bound in the SDC, but the views
time them as ordinary paths. A chip that times the block flat reads its hold 4 to 6 ps worse than the block alone, so
hold is repaired 16 ps beyond the uncertainty.

Spare cells
-----------

Twenty-four groups of spare cells allow a later change in the metal layers only: sixteen on a grid over the band
between the macro rows and one in each pair channel. A group holds two ``INVx2``, an ``INVx4``, two ``BUFx2``, a
``BUFx4``, two ``NAND2x1``, two ``NOR2x1``, an ``AOI22x1``, an ``OAI22x1``, two ``AO22x1`` (a multiplexer is an
``AO22`` and an inverter, since the kit has none), a ``TIEHIx1``, a ``TIELOx1`` and a scan flop, 408 cells and
43.4 um2 in all. Logic inputs are tied within the group and outputs are open. The spare flop is clocked by a leaf of
the gated core tree and sits on a scan chain. A change rewires its D input and its output, and the scan chain stays
as it is. ``tulle_npe_spares.rpt`` lists each spare with its group, cell, location and orientation, and the clock
buffer of each spare flop.

Release 1.2 (``5d3cb5b``) made the ``COUNT_LIMIT`` flag and the ``ID`` revision with 19 gates and 3 flops of groups
5, 6, 13 and 14, as its change file ``eco/count_limit.tsv`` at ``5d3cb5b`` gives them, and changed only M1 to M6 and
V1 to V5 of release 1.1's layout. Releases 1.3 and 1.4 have the flag in their RTL and leave all 24 groups free.
Software tells the releases with ``COUNT_LIMIT`` in ``ERRORS[5]`` by the low byte of ``ID``: 1 in releases 1.0 and
1.1, and 2 in releases 1.2 to 1.4, so releases 1.3 and 1.4 read the same. ``make change`` makes a later metal-only
change from a change file (``CHANGE_FILE``), after ``make change-base`` has found the routed block equal to the
released one (``flow/released.sha256``).

Release 1.4 outline
-------------------

Release 1.4 is a new slot in the accelerator. The netlist synthesized at the 1.2 GHz grade's period would fill
release 1.3's outline to 52.12%, so the outline search added one row: 212.768 um by 142.290 um (30,274.8 um2) in
place of 212.768 um by 142.020 um. The width, the west and east edges and the south edge stay, and the core is one
row (0.27 um) taller. The pins of the two side edges are spread again over the taller edges. ``make pin-moves
PIN_RELEASE=756ce4d`` compares the abstract's pins with release 1.3's:

.. list-table::
   :header-rows: 1

   * - pins
     - count
     - move
   * - west edge: ``clk``, ``rst_n``, ``lvl_*``, ``val_*``
     - 595
     - 567 move north by up to 0.256 um, and 159 of them change between M4 and M6
   * - east edge: ``hclk``, ``hresetn``, ``ahb_*``, ``res_*``
     - 230
     - 218 move north by up to 0.256 um, and 59 of them change between M4 and M6
   * - south edge: ``scan_en``, ``scan_in``, ``scan_out``, ``test_mode``
     - 34
     - none

The reserved M7 tracks keep their rule (0.016 um plus multiples of 0.256 um from the origin in R0 and MY) and their
number (832), and the M9 straps stay centred on the vertical centre line at the 3.712 um pitch. ``make check-abstract`` holds the outline, the pins, the straps
in MY and the open reserved tracks in both orientations.

Power
-----

Full-load power and the idle standard-cell power are given in the README's table, from the sustained workload of the
bench on the routed netlist with extracted parasitics. The SRAM power rests on the allowances above, and the decap
leakage, which the kit's Liberty does not model, is 0.3 uW at TT from SPICE.
