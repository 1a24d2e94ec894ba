Count-limit change in spare cells
=================================

The count-limit flag and the revision change of release 1.2 are made on the routed netlist of release 1.1 with 19
spare gates and three spare flops from four spare groups. No cell is added, removed or moved. The pins and nets are
listed in ``count_limit.tsv``, one line per pin (group, instance, pin, net), where group ``-`` marks a cell of the
design whose D pin moves to a new net. New nets are named ``eco_``.

The change has three parts:

* The row state. The flop of group 14 takes the QN net of ``upper_info[0]`` through a spare inverter, so it holds
  the carry stage's ``row_was_open``, and a second inverter gives that value to group 6. A flop that held the
  complement would leave the equivalence check without a partner for the register. Synthesis of release 1.1 had
  dropped that register, since only ``carried_row`` used the bit, one stage earlier.
* The set register. The flop of group 6, near the reducer, takes ``eco_count_set``, which is the D input of
  ``count_limit`` in the patched reducer: a valid beat of a count column whose row was open before the beat, with
  its depth-1 list neither null nor frozen, and the saturation compare that the count step selects.
* The sticky bit. The flop of group 5 holds ``ERRORS[5]``. Its D input is ``!core_reset & (count_limit |
  (errors[5] & !clear))``, where the clear is a write of ``ERRORS`` with ``access_wdata[5]`` set. A set and a clear
  in the same cycle leave the bit set.
* The read data. The D inputs of ``response_rdata`` bits 0, 1 and 5 move to new nets in group 13. Bit 0 is cleared
  and bit 1 is set when ``ID`` is read, and bit 5 takes the sticky bit when ``ERRORS`` is read, so ``ID`` reads
  ``0x4E504502``.

Every spare flop has an inverted output only. Each of the three flops therefore holds the value of its RTL register
on D, and each QN net, which also feeds the next scan input of its chain, carries the complement to the gates that
read it. Clock, scan enable and scan input of both flops keep their nets, so the clock tree and the scan chains are
unchanged.

Gates by group
--------------

A group's ``OAI22`` serves as a NOR2 with B1 and B2 tied high, and its ``AO22`` as an OR2 (A2 and B2 high), as an
AND-OR (bit 0) or as an AO21 (B2 high). The wire length is the half perimeter of the cell origins of each new net,
and for an existing net the distance from each added pin to the nearest pin that the net already had.

.. list-table::
   :header-rows: 1

   * - group
     - place (um)
     - cells used
     - gates
     - flops
     - wire (um)
   * - 6
     - 172.3, 61.8
     - ``nor2_1``, ``nor2_2``, ``nand2_1``, ``nand2_2``, ``ao22_1``, ``oai22_1``, ``flop_1``
     - 6
     - 1
     - 121.1
   * - 14
     - 172.4, 80.2
     - ``inv_1``, ``inv_2``, ``flop_1``
     - 2
     - 1
     - 20.4
   * - 5
     - 146.3, 61.8
     - ``nor2_1``, ``ao22_1``, ``aoi22_1``, ``inv_1``, ``flop_1``
     - 4
     - 1
     - 162.6
   * - 13
     - 146.3, 80.2
     - ``nand2_1``, ``nor2_1``, ``nor2_2``, ``ao22_1``, ``ao22_2``, ``aoi22_1``, ``inv_1``
     - 7
     - 0
     - 156.8
   * - total
     -
     -
     - 19
     - 3
     - 460.9

The set logic is the AND of seven terms in NOR2, AND2 (the ``AO22``) and NAND2 gates and one NOR2 (the
``OAI22``):

.. list-table::
   :header-rows: 1

   * - cell
     - output
     - function
   * - ``spare_06_nor2_1``
     - ``eco_count_beat``
     - ``beat_valid & op_count``, from the QN nets of both registers
   * - ``spare_06_nor2_2``
     - ``eco_count_open``
     - ``!list_null[1] & !list_frozen[1]`` of the current context
   * - ``spare_06_nand2_1``
     - ``eco_count_full_n``
     - ``!(list_frozen[1] | saturated)``, saturated being the compare that the count step selects
   * - ``spare_06_ao22_1``
     - ``eco_count_carried``
     - ``eco_count_open & row_was_open``, the second term from group 14's ``inv_2``
   * - ``spare_06_nand2_2``
     - ``eco_count_live_n``
     - ``!(eco_count_beat & eco_count_carried)``
   * - ``spare_06_oai22_1``
     - ``eco_count_set``
     - ``!eco_count_full_n & !eco_count_live_n``, the D input of the set flop
   * - ``spare_05_ao22_1``
     - ``eco_limit_hold_n``
     - ``!errors[5] | clear``
   * - ``spare_05_aoi22_1``
     - ``eco_limit_next``
     - ``!(count_limit_n & eco_limit_hold_n | core_reset)``, the D input of the sticky flop
   * - ``spare_05_inv_1``
     - ``eco_limit``
     - ``errors[5]``
   * - ``spare_13_nand2_1``
     - ``eco_read_global_n``
     - ``!(load & global_hit)``, load being a read in the execute state
   * - ``spare_13_nor2_1``
     - ``eco_read_id``
     - a read of ``ID``
   * - ``spare_13_nor2_2``
     - ``eco_read_errors``
     - a read of ``ERRORS``
   * - ``spare_13_ao22_1``
     - ``eco_rdata_0``
     - bit 0 of 1.1, cleared on a read of ``ID``
   * - ``spare_13_ao22_2``
     - ``eco_rdata_1``
     - bit 1 of 1.1, set on a read of ``ID``
   * - ``spare_13_aoi22_1``, ``spare_13_inv_1``
     - ``eco_rdata_5``
     - bit 5 of 1.1, or ``errors[5]`` on a read of ``ERRORS``

The saturation compare has no net of its own. Synthesis merged the plain compare with the frozen term
(``_040888_`` is ``count_step | saturated_plain | list_frozen[1]``) and the compare of the count plus one with the
step and the frozen term (``_040886_`` is ``saturated_more | list_frozen[1] | !count_step``). Their AND is
``list_frozen[1] | (count_step ? saturated_more : saturated_plain)``, because a count that saturates also saturates
plus one, and the frozen term drops out with ``eco_count_open``.

Spares within reach
-------------------

The reducer's context registers stand around (167, 50) um and the configuration registers around (142, 84) um. Seven
groups lie within about 45 um of either (4, 5, 6, 7, 12, 13 and 14), with 112 logic cells and seven flops. The change
uses 18 logic cells and three flops of them, so it fits with room to spare. The longest new connection is the set
flop's QN net from group 6 to group 5 (about 26 um), which needs no buffer. The row state is registered in group 14,
the free flop nearest to both ``upper_info[0]`` (161.6, 67.2 um) and group 6.

No tie cell loses every load. After the change the tie nets of the used groups keep these loads:

.. list-table::
   :header-rows: 1

   * - group
     - ``TIEHI`` loads
     - ``TIELO`` loads
   * - 5
     - 8
     - 13
   * - 6
     - 2
     - 16
   * - 13
     - 7
     - 8
   * - 14
     - 8
     - 20

Group 6 keeps its ``TIEHI`` only for B1 and B2 of its ``OAI22``. The free spares are all cells of the other 20
groups, and in the used groups: ``inv_2``, ``inv_3``, the three buffers, both ``NAND2``, ``nor2_2``, ``oai22_1``
and ``ao22_2`` of group 5; the three inverters, the three buffers, ``ao22_2`` and ``aoi22_1`` of group 6;
``inv_2``, ``inv_3``, the three buffers, ``nand2_2``, ``oai22_1`` and ``flop_1`` of group 13; and every cell of
group 14 but ``inv_1``, ``inv_2`` and ``flop_1``.

Source nets
-----------

Register outputs keep their names in the routed netlist and are taken by name (``beat_valid`` QN ``_010162_``,
``summary_info[5]`` (op_count) QN ``_007581_``, ``upper_info[0]`` (row_was_open one stage ahead) QN
``_007634_``). Every other source net was found by function and its cone proved
against the RTL expression over the same registers.

``scripts/eco_cones.py find`` simulates the flat netlist with biased random values on every register, port and
macro output, evaluates each target expression on the same register values, and lists the nets that equal it or its
complement. Forced registers and a care condition (``target@care``) find nets that equal a target only where it
matters, such as a compare merged with the frozen term. ``scripts/eco_cones.py prove`` takes a net's combinational
cone back to register outputs, writes it with the RTL expression into one module, and proves them equal with
yosys's SAT solver, the cell functions coming from the kit's Liberty files. A cone that reaches a register outside
the expression's words cannot be proved. ``scripts/eco_cone_proofs.sh`` runs every proof below, and three that must
fail.

.. list-table::
   :header-rows: 1

   * - net
     - function (RTL)
     - cone
     - result
   * - ``_027624_``
     - ``current.list_null[1]``
     - 6 cells, 3 inputs
     - PROVED
   * - ``net5252``
     - ``current.list_frozen[1]``
     - 8 cells, 3 inputs
     - PROVED
   * - ``_040888_``
     - ``count_step | count_plain >= 0xFFFE | current.list_frozen[1]``
     - 135 cells, 69 inputs
     - PROVED
   * - ``_040886_``
     - ``count_more >= 0xFFFE | current.list_frozen[1] | !count_step``
     - 144 cells, 69 inputs
     - PROVED
   * - ``_032003_``
     - ``write_cycle && global_hit && global_index == ADDR_ERRORS``
     - 17 cells, 18 inputs
     - PROVED
   * - ``_016855_``
     - ``access_wdata[5]``
     - 1 cell, 1 input
     - PROVED
   * - ``net1937``
     - ``state == EXECUTE && !access_write``
     - 4 cells, 4 inputs
     - PROVED
   * - ``_024674_``
     - ``global_hit``
     - 5 cells, 10 inputs
     - PROVED
   * - ``_031738_``
     - ``global_index != ADDR_ID``
     - 6 cells, 4 inputs
     - PROVED
   * - ``_031992_``
     - ``global_index != ADDR_ERRORS``
     - 5 cells, 4 inputs
     - PROVED
   * - ``net3014``
     - ``core_reset`` (``!released`` of the core stretch)
     - 2 cells, 1 input
     - PROVED

The clear decode ``_032003_`` and the first choice of the core reset, ``net3010``, both carry M7 wire in release
1.1, and a net that gains a pin is routed again on M2 to M6, which would change M7. The decode is therefore built
again from its two inputs in group 5's ``nor2_1`` (``eco_clear_errors``, the NOR of ``_031992_`` and
``_032002_``, neither with M7 wire), and the core reset is taken from ``net3014``, a branch of the same buffer tree
about 17 um from group 5 without M7 wire. The routed lengths are in the ECO stage's report.

The new nets were proved the same way on the routed ECO netlist, with the spare flops taken as the registers
``count_limit``, ``errors[5]`` and ``row_was_open``:

.. list-table::
   :header-rows: 1

   * - net
     - function (patched RTL)
     - cone
     - result
   * - ``eco_clear_errors``
     - ``write_cycle && global_hit && global_index == ADDR_ERRORS``
     - 17 cells, 18 inputs
     - PROVED
   * - ``eco_count_carried``
     - ``row_was_open & !current.list_null[1] & !current.list_frozen[1]``
     - 14 cells, 6 inputs
     - PROVED
   * - ``eco_count_set``
     - D of ``count_limit``
     - 164 cells, 74 inputs
     - PROVED
   * - ``eco_limit_next``
     - D of ``errors[5]``
     - 23 cells, 22 inputs
     - PROVED
   * - ``eco_read_id``
     - a read of ``ID`` in the execute state
     - 17 cells, 18 inputs
     - PROVED
   * - ``eco_read_errors``
     - a read of ``ERRORS`` in the execute state
     - 16 cells, 18 inputs
     - PROVED

The proof fails, as it must, on wrong nets: ``_027756_`` as the selected compare (it holds the frozen term), ``_031738_``
as the ``ERRORS`` index, ``eco_count_full_n`` as the set, and ``eco_count_open`` (the open lists without the row
state, which was the set of the first change) as ``eco_count_carried``.

Whole change
------------

``scripts/eco_apply.py`` applies ``count_limit.tsv`` to a copy of the routed netlist. It refuses a pin listed
twice, an instance or pin that is not in the netlist, a spare pin that the file leaves out, a tie net of another
group and a new net not named ``eco_``, and with ``--def`` it gives the figures of each group above.

The netlist patched by the first choice of source nets was given to the project's equivalence script
(``tools/equiv.sh``) against the patched RTL, with ``scan_en`` and ``test_mode`` held at 0. It gave no answer
(``equiv: FAIL``, no proof within the wall budget) twice: with the stages of the patched synthesis as hints (900 s,
four threads) and with the stages of release 1.1 (1,200 s, two threads). Both runs found no counterexample and left
585 registers without a partner, the first suspects lying in the term table, which the change does not touch. The
same script proved the routed netlist of release 1.1 equal to the RTL of 1.1 in about a minute. The sign-off
command's ``equiv`` and ``rtl`` checks both passed on the routed ECO layout (6 of 6 items each, runs/eco1_first.rst).

The routed netlist keeps the register names of the release 1.1 synthesis, except for the three registers that the
change adds, which are spare flops. ``count_limit_registers.tsv`` names them: ``errors[5]`` is ``spare_05_flop_1``,
``count_limit`` is ``spare_06_flop_1`` and ``summary_info[0]`` (the row state) is ``spare_14_flop_1``. ``make
eco-equiv`` gives the equivalence tool the patched synthesis's stages with those three registers given their spare
flops, as search hints that it does not believe, and proves the patched RTL equal to its synthesis and to the
routed ECO netlist of the second change (47 s for both at two threads). Against a copy of the patched RTL that keeps
the ID of release 1.1, ``make eco-equiv-fails`` does not pass: the tool gives no answer in its 300 s, with the two
ID bits as the only undecided points.

The scan shift of the patched netlist (``make scan-sim``) passed on all sixteen chains (``scan-sim: PASS``, no wrong
bit in any chain), so the used spare flops still shift.

Open items
----------

* The proof against the RTL with the wrong ID ends without an answer rather than with a difference, since a read of
  ``ID`` lies many cycles deep behind the AHB crossing.
* The instance names in the file are those of the netlist. The database holds the same names with the brackets
  escaped (``response_rdata\[0\]``), and the ECO stage finds either.
* The three D nets of ``response_rdata`` that the change leaves in place now drive only the new gates.
