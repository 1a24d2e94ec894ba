Specification
=============

Tulle-NPE is the predicate evaluator of one scan pipeline of the columnar scan accelerator. It is hardened once as
the flat block ``tulle_npe`` on ASAP7 and placed sixteen times. What it does at its ports is given in
:doc:`interface`. This chapter gives how it is built: the units, their pipeline and interfaces, the clocks and
resets, the memories, the floorplan and the budgets.

Units
-----

The core pipeline never stalls after issue. The value aligner is the single issue point. It issues a beat only when
the beat's levels are in the level buffer, its values are in the staging window, the page's terms are loaded and the
result path holds a credit for it. Every later stage carries a valid bit.

.. list-table::
   :header-rows: 1

   * - block
     - module
     - contents
   * - level path
     - ``npe_level_path``
     - level ingress, level buffer (four ``fakeram_256x64``), value staging and aligner, page contexts
   * - term table
     - ``npe_term_table``
     - predicate table (three ``fakeram_32x46``), two term sets
   * - lanes
     - ``npe_lane_array``
     - eight predicate lanes, each with ``TERMS`` range terms and its own bitmap copy (one ``fakeram_256x64``)
   * - reducer
     - ``npe_reducer``
     - segmented reduction at four depths, column contexts
   * - result path
     - ``npe_result_path``
     - packer, result FIFO (four ``fakeram_256x64``), descriptors, drain
   * - control
     - ``npe_control``
     - clock and reset control, AHB-Lite subordinate, crossing, configuration registers

The top ``tulle_npe`` holds these blocks and nothing else but the reset gating of the three handshake outputs and the
tie of ``scan_out``. Its instances are ``u_level_path``, ``u_term_table``, ``u_lanes``, ``u_reducer``,
``u_result_path`` and ``u_control``. SRAMs sit behind ``npe_sram_256x64`` and ``npe_sram_32x46``, whose macro
instance is ``u_macro``. The parameter ``TERMS`` sets the number of range terms in each lane. It may be 2 to 4 and
is 2, the value whose trial placement came nearest the planned 50,000 cells.

Types shared between blocks are in ``npe_pkg``: ``column_cfg_t`` (a column's registers, decoded), ``page_ctx_t``
(a page's column, ``lvl_end`` flag and copy of its column's registers), ``term_entry_t`` (a predicate-table entry as
stored), ``term_t`` (a term with its bounds turned into unsigned compare keys), ``beat_ctl_t`` (the control part of
an issued beat), ``bitmap_access_t`` and ``row_beat_t``.

Pipeline
--------

A beat passes these stages: level buffer read, null mask and prefix count, window rotation, expansion crossbar
(issue), lane stages with the bitmap read beside them, the reducer's local stages and its carry stage, the packer,
and the result FIFO write. From issue to the FIFO write is about fifteen cycles.

An issued beat (``beat_ctl_t``) carries the page-context slot (``page``), ``first`` and ``last`` flags, and for each
of its eight slots a valid bit, a present bit (non-null value), the repetition and definition levels after the clamp
of :doc:`interface`, and the value steered into the slot (zero when absent). The beat that ends a page with ``lvl_end``
is followed by a flush beat (``flush`` = 1, no valid slot), which closes the open row. The flush beat is then the
page's ``last`` beat. Reserving a cycle for it keeps a beat to at most eight results, where a full beat of new rows
and the closing of the chunk would otherwise give nine.

Values wait in a staging buffer of 2,048 bits: a 512-bit input register, a 512-bit spare register and a window of
sixteen values. The window is read in the issue cycle, and a value beat moves in once at most eight values remain
after that cycle's consumption. The spare register lets ``val_ready`` be a flop and still take a beat every cycle
whatever the number of non-null slots in each level beat.

Two port inputs arrive late in the cycle and reach many registers, so both are kept ahead of as little logic as
possible. The input and spare registers load ``val_data`` at every edge at which ``val_ready`` is high, whether or
not a beat is offered. Their contents are read only while their valid bits are set, and ``val_ready`` is high only
while the spare is empty, so only the two valid bits and ``val_ready`` itself depend on ``val_valid``. In the result
path every register that ``res_ready`` reaches (the output beat, the drain's slot state, the FIFO space count and
``credit``) has its next state formed from registers for both values of ``res_ready``, which then selects one of the
two. Two of them keep logic behind the selection: the drain's slot count adds the selected pop and take, and the
output beat's 128 data bits load under the selected take. The worst port-input path therefore runs from ``res_ready``
through the take into the slot count. Both changes keep every port's cycle behaviour of release 1.3, and ``make
rtl-change-proof`` shows the changed modules equal to release 1.3's, with the credit terms below in both, at their ports
in every cycle.

The result path's ``credit`` is formed from the beats issued up to the cycle before, so each of its terms keeps room
for two beats that it has not counted, the one issued in the cycle in which it is formed and the one it lets issue.
The page term needs a free descriptor for each of them, of eight. The FIFO space is counted in results as an upper
bound on the words that the counted beats will take, and a margin of 24 results leaves two words for the two beats.
Write slots are counted as a debt in half words against one a cycle, and the credit holds while the debt is below
two, so the debt reaches three at most, which the packer's four word buffers hold. Slots that a page leaves unused
are not returned, since the packer knows them only after the debt has run down. ``make result-credit-proof`` proves
the buffer, descriptor and FIFO space bounds for beats that reach the result path eight cycles after they issue, as
``make result-source-proof`` shows that the lanes and the reducer deliver them.

Two page contexts are held, so at most two pages are in the pipeline at once. A context slot, and the term set of
the same index, is reused only after the result path has retired the page that used it.

Block interfaces
----------------

All of the core blocks run on the gated core clock ``clk_core`` from ``npe_control`` and take its synchronous
reset ``core_reset`` (active high, stretched). Pulses last one cycle. A request held high waits for its pulse.

``npe_level_path``

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - description
   * - ``lvl_*``, ``val_*``
     - in
     - the stream ports, ready excepted
   * - ``lvl_ready_q``, ``val_ready_q``
     - out
     - ready flops; a ready flop may rise only while ``ready_enable`` is high
   * - ``ready_enable``
     - in
     - from ``npe_control``; low when the core is about to stop its clock
   * - ``column_cfg[7:0]``
     - in
     - the columns' registers
   * - ``load_req``, ``load_page``, ``load_column``
     - out
     - load the column's four terms into term set ``load_page``; held until ``load_done``
   * - ``load_done``
     - in
     - pulse, the term set is loaded
   * - ``issue``, ``issue_last``
     - out
     - pulse for each beat issued, and whether it is a page's last beat
   * - ``credit``
     - in
     - one more beat may be issued in this cycle
   * - ``retire_valid``, ``retire_page``
     - in
     - pulse, the page in context slot ``retire_page`` has left the reducer
   * - ``bm_req``, ``bm_write``, ``bm_addr[7:0]``, ``bm_wdata[63:0]``
     - in
     - bitmap access; held until ``bm_grant``
   * - ``bm_grant``
     - out
     - pulse, the access is placed in a cycle without a beat
   * - ``beat``, ``value[7:0][63:0]``, ``bm_access``
     - out
     - the issued beat with its slot values, and a bitmap access that travels in a cycle without a beat
   * - ``page_ctx[1:0]``
     - out
     - the two page contexts
   * - ``err_underrun``, ``err_overrun``, ``err_level_range``, ``err_column_change``, ``err_page_overflow``
     - out
     - error pulses
   * - ``busy``
     - out
     - a page, value or beat is held or in flight

``npe_term_table``

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - description
   * - ``load_req``, ``load_page``, ``load_column``, ``load_done``
     - in, out
     - as above; entries 4c to 4c+3 are read, turned into ``term_t`` and written to set ``load_page``
   * - ``terms[1:0][3:0]``
     - out
     - the two term sets
   * - ``pt_req``, ``pt_write``, ``pt_index[4:0]``, ``pt_wdata``
     - in
     - table access from the registers (``term_entry_t``); held until ``pt_done``; waits while a load uses the port
   * - ``pt_done``, ``pt_rdata``
     - out
     - pulse, and the entry read

``npe_lane_array``

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - description
   * - ``beat_in``, ``value_in[7:0][63:0]``, ``bm_access``
     - in
     - from the level path
   * - ``terms``, ``page_ctx``
     - in
     - selected by the beat's ``page``
   * - ``beat_out``, ``match_out[7:0]``
     - out
     - the beat delayed by the lane latency, and a match bit for each slot
   * - ``bm_done``, ``bm_rdata[63:0]``
     - out
     - pulse when a bitmap access has been made in all eight copies; read data from lane 0

``npe_reducer``

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - description
   * - ``beat_in``, ``match_in[7:0]``, ``page_ctx``
     - in
     - from the lanes
   * - ``rows_out``
     - out
     - ``row_beat_t``: for each slot whether a row closed there and its result, in row order; the flush beat's
       result is in slot 0
   * - ``busy``
     - out
     - a beat in flight

``npe_result_path``

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - description
   * - ``rows_in``
     - in
     - from the reducer
   * - ``issue``, ``issue_last``, ``credit``
     - in, in, out
     - credit covers every beat issued and not yet absorbed, page ends and new pages included
   * - ``retire_valid``, ``retire_page``
     - out
     - as above
   * - ``res_valid_q``, ``res_ready``, ``res_data``, ``res_count``, ``res_column``, ``res_last``
     - out, in, out
     - the result stream, valid from a flop
   * - ``busy``
     - out
     - a result held or in flight

``npe_control``

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - description
   * - ``clk``, ``rst_n``, ``hclk``, ``hresetn``, ``test_mode``, ``ahb_*``
     - in, out
     - the ports
   * - ``lvl_valid``, ``val_valid``, ``busy``
     - in
     - wake terms
   * - ``clk_core``, ``core_reset``, ``core_rst_n``, ``ready_enable``
     - out
     - gated core clock, stretched synchronous reset, synchronizer output (asynchronous assertion) for the
       handshake outputs, ready permission
   * - ``column_cfg[7:0]``, ``pt_*``, ``bm_*``
     - out, in
     - registers and memory accesses as above
   * - error pulses
     - in
     - set the sticky bits

Clocks and resets
-----------------

``clk`` passes one root clock gate (``npe_clock_gate``, an ICG whose test enable is ``test_mode``) next to its
port. The wake flag, the synchronizers of the configuration request and of the fabric reset, and the core reset
synchronizer and stretch counter are clocked ahead of the gate. The wake flag is registered from ``lvl_valid``,
``val_valid``, a pending configuration request, the synchronized fabric reset, ``busy`` and the core reset with two
edges after it. ``ready_enable`` is the OR of ``lvl_valid``, ``val_valid`` and ``busy``, all of which also wake the
core, so a ready flop can be high only while the next edge reaches it.

``hclk`` has no gate. The AHB-Lite address phase capture and ``ahb_hreadyout`` are reset from the first stage of
the fabric reset synchronizer, so that a transfer in the first cycle after ``hresetn`` rises is taken. This relies on
AHB releasing ``hresetn`` synchronously to ``hclk``, so the release is timed as an AHB-Lite input (1.0 ns), which
checks recovery and removal at that stage. The rest of the fabric side uses its stretched reset. The crossing is a
toggle request with held data from fabric to core and a toggle acknowledge with held read data back, each through a
two-flop synchronizer. The address phase is captured in a register of its own, and the request's address, direction
and write data load only when the request toggles. They therefore stay stable from the toggle until the acknowledge
returns or the request is cleared, also when a short ``hresetn`` pulse lets a new address phase in meanwhile. Each side clears its handshake state while the other side's reset,
synchronized into its own domain, is asserted, and the stretch of each reset outlasts the other side's
synchronizer, so a short reset pulse cannot replay an access.

Clock gating
------------

The root gate passes an edge of ``clk`` exactly when the wake flag was set at the edge before. The flag is set at
every edge at which one of its terms above is high and cleared at every other edge.

Let T be the edge at which the last result beat is taken, with both input valids low and no configuration access or
reset in progress. ``busy`` falls at T+1 and the flag is cleared at T+2, so the gate passes T+1 and T+2 and stops
every edge from T+3 on. The ready flops, which ``busy`` holds high until then, fall at T+2, so ``lvl_ready`` and
``val_ready`` are low whenever the gate is shut. A configuration access sets the flag at every edge from the one
after its request synchronizer shows the toggle to the one at which the acknowledge toggles, which comes before the
fabric ends the transfer.

A valid that is first high at edge W sets the flag at W. When the gate is shut, it passes W+1, where the ready flop
rises, and the first transfer is taken at W+2, the third edge after the valid rose. A valid first high at T+1 or T+2
finds its ready flop still high and is taken at that edge.

Clock tree
----------

The core tree is built below the root gate and the ungated branch, with insertion at SS held under 350 ps. Trunk
nets, from each clock port through the port buffer and the root gate to the last buffer level ahead of the leaf
clusters, are routed on M5 to M7. Leaf nets use M2 to M4. The trunk's non-default rule doubles the spacing only,
because the kit's width tables allow no doubled width (M5 takes 0.024 or 0.12 um, M6 and M7 0.032 or 0.16 um), so
the trunk keeps the least width.

The SRAM clock pins are taken off the clock net while the tree is built. Afterwards each macro gets a buffer of its
own beside its clock pin, fed from the net ahead of the nearest core leaf buffer, so that the macros are clocked with
the registers that talk to them and not on a tree of their own. ``hclk`` has no gate, and its flops are balanced as
one port-register group.

Memories
--------

Every SRAM is single-port. The level buffer holds two pages of 512 words; the page that fills is written by the
ingress while the other is read by the aligner. Each lane has its own 16,384-bit bitmap copy, written by broadcast in
a cycle without a beat. The result FIFO is one 256-bit memory of 256 words, written on even cycles and read on odd
cycles, and freed word by word. The predicate table holds 32 entries of 138 bits across three 46-bit macros.

Reads take two cycles: the request stands in cycle t, from a register, and the data is in a register in cycle t+2.

The kit's behavioral models OR each write into the old word, so the project has its own plain-write models of both
macros, with the pins and names of the LEF, for RTL and netlist simulation.

Floorplan
---------

Data flows from west to east. The outline is 212.768 um by 142.290 um (3:2, long east-west) with a core margin of
2.16 um. Its width is twice the M7 track offset plus 831 groups of four M7 tracks (0.256 um a group), so that a
mirrored copy keeps every fourth M7 track, counted from its origin, on the chip's grid. The core height is a whole
number of rows (0.27 um), 511 rows here. The M4 tracks lie at 0.012 + 0.048k um, so a macro standing at a multiple
of 0.048 um keeps its M4 pins on their tracks. The south macro row stands on the core's bottom edge (2.160 um), and
the north row at the highest multiple of 0.048 um at or below the core top less the macro height. The gap of less
than 0.048 um above the north row lies inside its halo.

The outline is the smallest within 0.5% of 3:2 at which the standard-cell area of the scan-inserted netlist, with
its spare cells, is at most 52% of the core area less the macros and their halos. The netlist synthesized at the
1.2 GHz grade's period has 8,055.9 um2 of standard cells once its flops are counted as scan flops, and the 24 spare
groups add 43.4 um2, so 8,099.3 um2 at 52% need at least 15,575.6 um2 of free core. The smallest outline that meets
this is 831 groups by 511 rows, which leaves 15,598.0 um2 (51.93%) and has an area of 212.768 x 142.290 =
30,274.8 um2, under the die-area limit of the block (at most 30,406 um2). Release 1.3 had 831 groups by 510 rows.
The largest outline under that limit, 833 groups by 512 rows, would hold at most about 8,176 um2 at 52%, so
the netlist may grow by about 77 um2 before the outline rule and the die-area limit part. The floorplan report
``outline_candidates.rpt`` lists the outlines around it, and ``runs/outline.rst`` gives them.

The sixteen ``fakeram_256x64`` macros stand upright in a north row along the top of the core and a south row along
its bottom. From west to east each row holds a level-buffer pair, two bitmap pairs and a result-FIFO pair. The two
macros of a pair turn their pin edges (all pins are on the macro's west edge, on M4) into a shared channel of 12 um,
so the western macro of each pair is mirrored (MY) and the eastern one is R0. The channel holds each macro's
interface registers, their hold buffers and, for bitmaps, the bit select. Pairs turn their pinless backs to each
other across a gap of 8.89 um. Soft blockages 3 um deep keep band logic out of each channel's mouth. The three
``fakeram_32x46`` macros of the predicate table sit side by side at the centre of the band between the rows. Every
macro has a halo of 1.08 um.

The level-buffer pages are the pairs at the west end and the result FIFO the pairs at the east end. Lanes 0 to 3 read
the northern bitmaps and lanes 4 to 7 the southern ones. The macros are found by their master and instance names,
so the floorplan script holds no list of instances.

Level and value ports are spread along the west edge on M4 and M6, and result and AHB-Lite ports along the east
edge. ``clk`` enters on M6 at the middle of the west edge, next to ``lvl_valid`` and ``val_valid`` and the root clock
gate; ``hclk`` enters on M6 on the east edge. The test ports are on the south edge on M7, on the tracks halfway between reserved tracks. M7 is the only vertical
layer whose tracks stay on the chip's grid in a mirrored copy (the width less twice the M5 track offset is no whole
number of M5 pitches), and these tracks stay clear of the reserved ones in both orientations.

Power grid and routing rules
----------------------------

M1 and M2 rails follow the rows. M5 straps (0.12 um, a VDD and VSS pair every 5.4 um) and M6 straps (0.288 um, a
pair every 2.7 um) cover the core and the macros. Over each macro a denser set of M5 straps (a pair every 1.08 um)
reaches the macros' M4 supply pins and joins the M6 straps, because every ``fakeram_256x64`` draws about 11 mA in
the workload. M7 straps, one track wide, join M6 to M8 with a pair every 5.376 um. VDD and VSS straps of 1.6 um on
M8 (a pair every 7.2 um) and M9 cross the block and are its supply pins. The vertical M9 straps alternate between
VSS and VDD every 3.712 um, so each net repeats every 7.424 um, and an odd number of them is centred on the die with
a VSS strap at each end (55 straps, 28 VSS and 27 VDD). Every M9 strap therefore keeps its place and its net in a
mirrored copy, as the reserved M7 tracks do, and one chip grid meets the block in R0 and MY. An even count, or VDD
and VSS in pairs, would put a VDD strap where a mirrored copy has a VSS strap. The horizontal M8 straps keep their
rows under mirroring. Signals use M1 to
M7 and never M8 or M9. The static drop limit is 2% of the 0.7 V supply on each net.

Every fourth M7 track, counted from the block origin, is blocked over the full height before any routing, for supply
vias as well as signals, so the M7 straps sit between reserved tracks. Every standard cell with five or more signal
pins gets one site of placement padding on each side, which covers the scan flops and most complex gates. Two padded
neighbours are therefore at least two free sites apart.

Free sites are filled with the kit's decap cells, the largest that fits first (``DECAPx10`` down to ``DECAPx1``, in the
threshold flavour of the neighbouring cells), and the gaps of one and two sites with plain fillers. The decaps hold
up the supply when the root gate wakes the whole core within three cycles. The kit has no Liberty view of them, so
their leakage is not in the timing or power reports and is added from SPICE figures of the kit's cell netlists.

When the root gate opens after idle, the whole core clock starts within three cycles, and at 1.0 GHz the standard
cells draw up to 48.6 mA (34.3 mW at 0.70 V in the workload at TT, less the 0.29 mW idle figure). The clock tree and
registers alone draw 28.9 mA while the pipeline is still empty. Until the chip's supply network responds, the charge
comes from the capacitance between the rails: 82.8 pF of decaps, about 43 pF in the cells and about 2 pF between the
supply straps. A first-order estimate (``make wake-droop``) gives a droop of 10% of the supply after 184 ps at full
load with the decaps and after 64 ps without them, so the decaps nearly triple the time the chip's grid has to
respond. At 1.2 GHz the step is 58.1 mA and the droop reaches 10% after 154 ps. The rail capacitance alone cannot
carry the step for a whole cycle (381 mV at full load with the decaps at 1.0 GHz), so the chip's grid and package
must respond within about 0.18 ns at 1.0 GHz and 0.15 ns at 1.2 GHz, or the chip must keep the sixteen instances from
waking in the same cycle. The block's own grid adds about 4 mV of resistive drop (78 mOhm for VDD and VSS together,
from the static drop), and with the rail capacitance it responds in about 10 ps. The SRAMs start drawing with the
first accesses and are not in the step. These figures are estimates: the cell capacitance is half the extracted wire
capacitance and leaves out pin and diffusion capacitance, and the grid capacitance assumes a relative permittivity of
3.0 and a metal thickness of twice the minimum width, which the kit does not give. They are from the release run of
release 1.4 on ``883c003``.

Spare cells
-----------

Spare cells allow a later change to be made in the metal layers only. They stand in 24 groups on a regular grid:
16 over the band between the macro rows (eight columns at one third and two thirds of its height) and one in the
middle of each pair channel. A group holds 17 cells on two or three short rows near its grid point, at least two
free sites apart:

.. list-table::
   :header-rows: 1

   * - cell
     - count
   * - ``INVx2``, ``INVx4``
     - 2, 1
   * - ``BUFx2``, ``BUFx4``
     - 2, 1
   * - ``NAND2x1``, ``NOR2x1``
     - 2, 2
   * - ``AOI22x1``, ``OAI22x1``
     - 1, 1
   * - ``AO22x1``
     - 2
   * - ``TIEHIx1``, ``TIELOx1``
     - 1, 1
   * - ``DFFHQNx1`` (a scan flop after the swap)
     - 1

All are of the RVT flavour. The kit has no 2:1 multiplexer, so a multiplexer is built from an ``AO22`` and an
inverter. The 408 cells take 43.4 um2, 0.5% of the standard-cell area, and count in the utilization, the cell figures
and the padding rule. Logic inputs are tied to the group's tie cells (``NOR2`` and ``OAI22`` inputs high, the others
low) and outputs are open. Spare instance names start with ``spare_`` and give the group (``spare_07_nand2_1``).

The spare flop takes the gated core clock from the root gate and only its D input is tied, so scan swap and stitching
take it like any other flop and the clock tree gives it a nearby leaf. A metal-only change then moves only its D and
its output, which today feeds the next flop's scan input. With its D tied low the flop holds 0 after the first
core clock edge, and in functional mode its output reaches no port or register. The groups are held at their grid
points through global placement and legalized with the other cells. The combinational spares are marked
``dont_touch``, so timing and electrical repair leave them alone. The flops are left free, because the clock tree
builder does not take a ``dont_touch`` sink. ``make handoff-reports`` writes the spare-cell report (group, instance,
cell, location, orientation and clock driver).

The sign-off configuration declares no spare cell. The sign-off command compares the netlist with the RTL register by
register in functional mode, where a spare flop feeds no port or register, and takes cells with tied inputs and open
outputs without an entry in its structure check. Its equivalence, RTL, structure, netlist-bench and constrained-
endpoint checks all passed with the spares in the netlist, and so did the project's own equivalence run of the placed
netlist.

The count-limit change of release 1.2 was made in these cells (``eco/count_limit.tsv``, with its record in
``eco/count_limit.rst``, both at ``5d3cb5b``). Releases 1.3 and 1.4 have the flag in their RTL and leave every spare
free. Each source net was found by function in the routed netlist and proved against its RTL signal, and only nets
without M7 wire gain a pin, since every changed net is routed again on M2 to M6. The ``eco_spares`` stage holds every
other net as a special net while the router connects the changed ones, so that cells, fill, the clock tree and every
shape from V6 up stay as in release 1.1.

Scan
----

Flops are swapped to scan flops after the floorplan and stitched by location after global placement into sixteen
chains: fifteen balanced chains on ``clk`` and one on ``hclk``. The reset synchronizer and stretch flops, which use
asynchronous-reset cells, stay out of the chains, and no chain ends on a synchronizer's first stage. ASAP7 scan flops
have an inverted output only, so the data inverts at every flop of a chain. ``scan_en`` gets its own buffer tree.
``scan_out`` is tied low in the RTL until stitching.

Speed grades
------------

One layout serves two products: the 1.0 GHz part and the 1.2 GHz part, whose core period is 0.833 ns. The fabric
clock, the scan clock and every other target are the same for both. ``constraints/func.sdc`` takes the core period
from the variable ``CORE_PERIOD_PS`` (1000 or 833) and sets the page-decoder and result budgets as 40% of it in and
45% out, the share of the period that the accelerator keeps between its blocks. Every ``set_max_delay`` in both
modes is 833 ps, one core period of the faster grade. The flow builds the layout at 833 ps, whose bounds are all at
least as tight as those of 1.0 GHz, and each grade's sign-off configuration times the same layout at its own period.

Threshold voltages follow the cones that need them, and the flavours share one footprint, so the choice costs no
area. Synthesis is given the RVT, LVT and SLVT cells of every function with a small price on leakage, so it takes a
faster flavour only on a path that misses the period without one, and synthesis fails when SLVT passes 25% of the
cells. Placement and routing repair swap the flavour of a cell only on a path that fails setup, and hold repair adds
delay cells, almost all of them RVT, so short paths keep RVT and hold at FF does not grow with the faster cells. The
flops are RVT scan flops but for those that repair swapped (255 LVT and 51 SLVT of the 10,371 in the layout of
release 1.4), and the clock tree is built of LVT buffers. ``make vt-cones`` counts the flavours of the routed block
by the cone of the registers that each cell feeds, a cell that feeds several cones counting in the first of the
table:

.. list-table::
   :header-rows: 1

   * - cone (endpoint registers)
     - cells
     - LVT
     - SLVT
   * - range terms (``u_lanes.*.u_term``), from the expansion crossbar
     - 11,591
     - 25.6%
     - 6.0%
   * - rest of the lanes, bitmap select and combine
     - 4,663
     - 7.3%
     - 3.0%
   * - aligner, window and crossbar
     - 17,069
     - 18.6%
     - 7.7%
   * - level reader, context to the bitmap address
     - 3,357
     - 10.2%
     - 4.9%
   * - rest of the level path
     - 1,363
     - 5.5%
     - 1.9%
   * - reducer
     - 3,350
     - 12.9%
     - 2.5%
   * - result path (packer, FIFO, drain)
     - 9,852
     - 3.0%
     - 2.2%
   * - term table
     - 2,467
     - 0.3%
     - 0.7%
   * - control, configuration and crossing
     - 4,054
     - 2.2%
     - 2.0%
   * - no register cone (clock tree, port buffers, spares)
     - 3,978
     - 16.6%
     - 0.5%

Of the 61,744 routed cells, 13.6% are LVT and 4.47% SLVT, against the limit of 25% SLVT. The range terms behind
the crossbar are the critical cone, as the timing classes show. The figures are from the layout of release 1.4.

The clock tree spends skew between the two stages around the crossbar: its value registers are clocked later than the
mean, which gives time to the level reader's paths into the crossbar and takes it from the crossbar's paths into the
range terms. On the layout of ``b051e72`` at 833 ps the sign-off command read +40.3 ps on the crossbar's paths into
the range terms, +65.6 ps on the reader's paths into the crossbar and +94.0 ps on the reader's context into the
lanes' bitmap address, all above the worst port path (+36.6 ps), so the tree is left to place that skew itself. A
trial of the tree builder's own useful skew moved no arrival. On the layout of release 1.4 the worst
path at 833 ps runs from the issued beat's page bit, which selects the term set of every lane, into a range term
(+37.2 ps), and the crossbar's paths into the range terms follow at +37.6 ps. Both are below the port path from
``res_ready`` (+47.3 ps), and the tree was again left to place its skew. Port registers take no useful skew and stay
within the port-skew window of the sign-off clocks check.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - item
     - derivation
   * - register to register
     - 1,000 ps less 30 ps of setup uncertainty, 5% late derate and about 60 ps of flop overhead leaves about 850 ps
       of logic and wire at SS; at 833 ps about 700 ps
   * - page-decoder inputs
     - 1,000 ps less the 400 ps input delay leaves 600 ps from the port to the first register, which stands at the
       west edge; at 833 ps the delay is 333 ps and 500 ps remain, 100 ps less where internal paths lose 167 ps
   * - result outputs
     - 1,000 ps less the 450 ps output delay leaves 550 ps from the last register, which stands at the east edge; at
       833 ps the delay is 375 ps and 458 ps remain
   * - AHB-Lite
     - 2,500 ps less 1,000 ps each way leaves 1,500 ps inside the block on the fabric clock
   * - bitmap read
     - 218 ps of macro clock-to-output plus the 10% derate of the typical-only view, the 64:1 bit select and a short
       wire, about 450 ps
   * - hold
     - 50 ps of macro hold at every corner and 8 ps of uncertainty against about 45 ps of flop clock-to-output at FF,
       so every SRAM input needs hold buffers in its channel
   * - root gate enable
     - from the wake flop at the mean insertion M to the gate at the root, about 950 ps less M and the flop and wire
       delay, and about 783 ps less the same at 833 ps
   * - throughput
     - 4,096 levels at eight a cycle is 512 cycles, plus at most eight at a page switch
   * - macro power
     - 16 x 5 mW + 3 x 1 mW = 83 mW at 1.0 GHz, and 16 x 6 mW + 3 x 1.2 mW = 99.6 mW at 1.2 GHz, which the
       sign-off command adds to the macros' Liberty power (136.7 mW and 163.5 mW in all in the workload of the
       release run of release 1.4)
   * - area
     - the die-area limit of 30,406 um2 allows 833 groups by 512 rows, which hold about 8,176 um2 of scan-inserted
       cells with spares at 52%; the netlist has 8,099.3 um2
   * - static IR drop
     - 2% of the supply on each rail, measured from the block's M8 and M9 pins; the chip grid's own drop adds to it
       and is budgeted at the chip level
