Interface
=========

Tulle-NPE takes the repetition and definition levels and the non-null values of each page from the page decoder,
evaluates a predicate on every value, reduces the results over nested lists and returns one 16-bit result for every
row. This chapter gives everything that can be seen at the ports and registers. Timing budgets are in
:doc:`specification`.

Ports
-----

All stream ports are sampled on the rising edge of ``clk`` and the AHB-Lite ports on the rising edge of ``hclk``. A
stream transfer takes place on an edge where valid and ready are both high. A valid may fall before its beat is
taken.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - core clock, 1.0 GHz, or 1.2 GHz in the faster grade
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous assertion
   * - ``hclk``
     - in
     - 1
     - fabric clock, 400 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - fabric reset, active low, asserted asynchronously and released synchronously to ``hclk``
   * - ``lvl_valid``
     - in
     - 1
     - level beat valid
   * - ``lvl_ready``
     - out
     - 1
     - level beat accepted
   * - ``lvl_data``
     - in
     - 64
     - eight level slots, slot i in bits 8i+7 to 8i, repetition level in the upper nibble, definition level in the
       lower nibble
   * - ``lvl_column``
     - in
     - 3
     - column of the page, read on the first beat of a page
   * - ``lvl_count``
     - in
     - 3
     - number of valid slots less one, read only on the beat with ``lvl_last``
   * - ``lvl_last``
     - in
     - 1
     - last beat of a page
   * - ``lvl_end``
     - in
     - 1
     - the page is the last of its column chunk, read only with ``lvl_last``
   * - ``val_valid``
     - in
     - 1
     - value beat valid
   * - ``val_ready``
     - out
     - 1
     - value beat accepted
   * - ``val_data``
     - in
     - 512
     - eight 64-bit values, value j in bits 64j+63 to 64j
   * - ``val_count``
     - in
     - 4
     - number of values in the beat, 0 to 8, held in values 0 to count-1; 9 to 15 act as 8
   * - ``val_last``
     - in
     - 1
     - last value beat of a page
   * - ``res_valid``
     - out
     - 1
     - result beat valid
   * - ``res_ready``
     - in
     - 1
     - result beat accepted
   * - ``res_data``
     - out
     - 128
     - eight 16-bit results, result k in bits 16k+15 to 16k
   * - ``res_count``
     - out
     - 4
     - number of results in the beat, 0 to 8
   * - ``res_column``
     - out
     - 3
     - column of the page that the results belong to
   * - ``res_last``
     - out
     - 1
     - last result beat of a page
   * - ``ahb_hsel``, ``ahb_haddr[15:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``,
       ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - AHB-Lite subordinate inputs
   * - ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp``
     - out
     -
     - AHB-Lite subordinate outputs
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan shift enable and test mode, both 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - scan chain inputs and outputs; chains 0 to 14 are clocked by ``clk`` and chain 15 by ``hclk``

Level stream
------------

A page is the sequence of level beats up to and including the beat with ``lvl_last``. Every beat of a page carries
eight levels except the last, which carries ``lvl_count`` + 1. A page holds at most 4,096 levels (512 beats) and
belongs to one column, given by ``lvl_column`` on its first beat. Levels are read in slot order, slot 0 first.

``lvl_end`` marks the last page of a column chunk. The open row of that column is then closed after the page's last
level and its result is returned with the page's results.

Value stream
------------

The value stream carries only the non-null values of each page, in level order. A value page is the sequence of
value beats up to and including the beat with ``val_last``. Every page has at least one value beat, which may carry
no value. The n-th value page belongs to the n-th level page since reset. A slot's value is non-null when its
definition level equals the column's ``MAX_DEF``.

The page decoder may send the levels of page N+1 while the values of page N are consumed. The block holds two pages
in its level buffer. A page leaves the buffer once all its beats are in the six-beat issue queue, which holds beats
of at most two pages, so the levels of up to four pages can be taken before the first value beat, or of five when
the first page has only null levels. The decoder must therefore offer the values of page N without waiting for the
levels of page N+2 to be taken.

Sustained rate
--------------

With valid on both input streams and ``res_ready`` held high, a page of 4,096 levels is taken every 520 cycles or
less in steady state: 512 cycles of levels plus at most eight at a page switch. This holds for any number of rows a
page.

Result stream
-------------

The results of each level page are returned in page order. A page's results are the rows closed by its levels, in
row order, and the row closed by ``lvl_end``. Each beat carries up to eight results from ``res_data[15:0]`` up,
``res_count`` of them, and every beat of a page has the page's column in ``res_column``. ``res_last`` marks the last
beat of a page. A page that closes no row gives one beat with ``res_count`` = 0 and ``res_last`` = 1. Result bits
above ``res_count`` are undefined, and they are held with the beat until it is taken.

The results of a page are split into beats as follows. They are grouped in words of sixteen, the last word partial.
Each word gives one beat of its first eight results, or of all of them when it holds eight or fewer, and a second
beat of the rest.

Once ``res_valid`` is high it stays high, with the beat unchanged, until the beat is taken or the core is reset.

Row results
-----------

Each column has its own context, so pages of up to eight columns may interleave and a row that is open at the end
of a page continues on the column's next page.

Column registers give the nesting depth ``D`` (``MAX_REP``, 0 to 4), the definition level of a non-null value
(``MAX_DEF``) and, for each depth d from 1 to D, the definition level at which the depth-d list is present
(``PRESENT_d``) and the level at which it holds an element (``ELEMENT_d``). Each depth has an operator: any or all,
and count at depth 1 only.

**Levels above the maximum.** A repetition level above D is taken as D, and a definition level above ``MAX_DEF`` is
taken as ``MAX_DEF``. Either sets the sticky error ``LEVEL_RANGE``.

**Predicate.** A non-null value gives a match bit from the column's terms or its bitmap (see `Predicates`_). A null
value gives no match.

**Flat columns.** With D = 0 every level is a row of its own. Its result is 1 for a non-null value that matches, 0
for a non-null value that does not, and ``0xFFFF`` for a null value.

**Nested columns.** With D of 1 or more the context holds a row-open flag and, for each depth d, a status (null,
empty or present) and an accumulator. The levels of a column are processed in order by the following procedure, in
which r and f are a level's repetition and definition levels after the clamp above.

1. If no row is open, r is taken as 0 and nothing is closed. Otherwise every list from depth D down to depth r+1 is
   closed in turn. The value of a closed list at depth k is null if its status is null, the operator's identity if
   its status is empty, and its accumulator if it is present. At k of 2 or more the value is combined into the
   accumulator at depth k-1, a null value counting as false. At k = 1 the value is the row's result.
2. Lists from depth r+1 to D are opened. Each gets its operator's identity in its accumulator. Going from depth r+1
   down, a list is null if f < ``PRESENT_k``, empty if f < ``ELEMENT_k``, and present otherwise. Once one list is
   null or empty, every deeper list opened by the same level is null.
3. The level's leaf, true when f = ``MAX_DEF`` and the value matches and false otherwise, is combined into the
   accumulator at depth D.
4. A row is now open.

At the end of a page with ``lvl_end``, if a row is open, every list from depth D down to 1 is closed as in step 1
and the row is no longer open. Nothing else clears a context but a core reset.

Combining follows the depth's operator: any is OR, all is AND, count adds one for a true value and saturates at
``0xFFFE``. The identities are false for any, true for all and zero for count. Note that the status of a list is
set only when it opens, so elements that a malformed stream adds to a null or empty list are ignored.

**Encoding.** A row whose depth-1 list is null gives ``0xFFFF``. Otherwise any and all give 0 or 1, and count gives
the count.

**Count limit** (revision 2 and later). A saturated count of ``0xFFFE`` can stand for 65,534 or more true elements,
so a count column's row whose depth-1 count reaches ``0xFFFE`` sets the sticky bit ``COUNT_LIMIT`` in ``ERRORS``.
The beat that brings the count to ``0xFFFE`` sets it, whether by its true values alone or with the one that a
closing depth-2 list adds, and the bit is set at the latest on the edge on which that row's result enters the result
FIFO. It is set only while the row's depth-1 list is open, neither null nor empty. A row that ends at ``0xFFFD``, a
row whose depth-1 list is null or empty, and any row of an any or all column never set it, whatever their number of
elements. Like every sticky bit it stays set until a write of 1 to it or a core reset, and a write that clears it in
the cycle of a new set leaves it set. Each later beat of a row whose count stands at ``0xFFFE`` sets it again, and so
does the closing of the row, whether by the first level of the next row or at the end of a page with ``lvl_end``. A
clear while such a row is still open can therefore be followed by a new set up to the closing of the row.

The following example has D = 2, ``PRESENT_1`` = 1, ``ELEMENT_1`` = 2, ``PRESENT_2`` = 3, ``ELEMENT_2`` = 4,
``MAX_DEF`` = 5, any at depth 2 and all at depth 1, and the term x = 5. The row ``[[5, 1, 1], [5]]`` has the levels
(0,5) (2,5) (2,5) (1,5). Its inner lists give true and true, so the row gives 1. This holds wherever a beat boundary
falls within the row.

Predicates
----------

Each column evaluates either its range terms or a membership test, chosen by ``MEMBERSHIP``.

**Range terms.** A column has four term entries in the predicate table. The first ``TERMS`` of them are evaluated
(``CAPABILITY.TERMS``, 2 to 4); the others have no effect. A term whose ``ENABLE`` is 0 is skipped. An enabled term
matches when every enabled bound holds: lo <= x (or lo < x without ``LO_INCL``) and x <= hi (or x < hi without
``HI_INCL``). Equality is lo = hi with both bounds inclusive. ``ORDER`` chooses how 64-bit values are compared:

.. list-table::
   :header-rows: 1

   * - ``ORDER``
     - comparison
   * - 0, 3
     - unsigned
   * - 1
     - two's complement signed
   * - 2
     - float-ordered: values with bit 63 clear compare above those with it set; among the former a larger bit
       pattern is larger, among the latter a larger bit pattern is smaller. This orders IEEE 754 doubles by value,
       with -0 below +0 and NaNs outside the numbers.

With ``COMBINE_OR`` = 0 the match is the AND of the enabled terms, true when none is enabled. With ``COMBINE_OR`` = 1
it is the OR, false when none is enabled.

**Membership.** The value x, taken as unsigned, matches when x < ``BITMAP_SIZE`` and bit (``BITMAP_BASE`` + x) mod
16,384 of the dictionary bitmap is 1. Bit b of the bitmap is bit (b mod 64) of bitmap word b / 64.

Malformed input
---------------

Each case has a fixed outcome and a sticky bit in ``ERRORS``. None stops the streams or changes another column's
context. A case sets its bit by the time the last result beat of its page is taken, except for values that arrive
later, which set ``VALUE_OVERRUN`` at the second edge of ``clk`` after their value beat is taken.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
     - bit
   * - the value page holds fewer values than the levels have non-null slots
     - the missing values are taken as zero
     - ``VALUE_UNDERRUN``
   * - the value page holds more values than the levels have non-null slots
     - the extra values are dropped
     - ``VALUE_OVERRUN``
   * - a repetition level above D or a definition level above ``MAX_DEF``
     - the level is clamped (see `Row results`_)
     - ``LEVEL_RANGE``
   * - ``lvl_column`` changes within a page
     - the page keeps the column of its first beat
     - ``COLUMN_CHANGE``
   * - a page of more than 512 beats
     - the page keeps its first 512 beats, all with eight slots. The beats after them are taken and dropped, and the
       ``lvl_end`` of the page's ``lvl_last`` beat still holds. Their levels need no values and set no
       ``LEVEL_RANGE``, and a column change on them sets ``COLUMN_CHANGE``.
     - ``PAGE_OVERFLOW``

A level with a repetition level from 1 to D that starts a column chunk is taken as starting a row, as step 1 above
says, and sets no bit.

From revision 2 on, ``ERRORS`` also holds ``COUNT_LIMIT``, which marks a count that reached its limit (see
`Row results`_), not a malformed stream.

Registers
---------

The registers are reached over AHB-Lite at word addresses. Only word transfers are supported. A transfer with
``ahb_hsize`` other than 2 or with ``ahb_haddr[1:0]`` other than 0 ends with an ERROR response and has no effect.
Reads of unlisted addresses return 0 and writes to them are ignored, both with OKAY. Every transfer is carried to
the core clock domain and back, so it takes several wait states; their number is not fixed.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - ``0x000``
     - ``ID``
     - RO
     - ``0x4E504502``
     - [7:0] revision: 2 from release 1.2 on, which has ``COUNT_LIMIT``, and 1 in releases 1.0 and 1.1
   * - ``0x004``
     - ``CAPABILITY``
     - RO
     - ``TERMS``
     - [2:0] ``TERMS``
   * - ``0x008``
     - ``STATUS``
     - RO
     - 1
     - [0] ``IDLE``: no level page held, no value held, no beat in the pipeline and no result waiting, sampled when
       the core carries out the read, between the address phase and the end of the data phase
   * - ``0x00C``
     - ``ERRORS``
     - RW1C
     - 0
     - [0] ``VALUE_UNDERRUN``, [1] ``VALUE_OVERRUN``, [2] ``LEVEL_RANGE``, [3] ``COLUMN_CHANGE``,
       [4] ``PAGE_OVERFLOW``, [5] ``COUNT_LIMIT`` (revision 2 and later)
   * - ``0x010``
     - ``TABLE_COMMAND``
     - RW
     - 0
     - [4:0] ``ENTRY`` (column times 4 plus term), [8] ``WRITE``
   * - ``0x014``
     - ``TABLE_LO_LOW``
     - RW
     - 0
     - bits 31 to 0 of lo
   * - ``0x018``
     - ``TABLE_LO_HIGH``
     - RW
     - 0
     - bits 63 to 32 of lo
   * - ``0x01C``
     - ``TABLE_HI_LOW``
     - RW
     - 0
     - bits 31 to 0 of hi
   * - ``0x020``
     - ``TABLE_HI_HIGH``
     - RW
     - 0
     - bits 63 to 32 of hi
   * - ``0x024``
     - ``TABLE_FLAGS``
     - RW
     - 0
     - [0] ``ENABLE``, [1] ``LO_EN``, [2] ``LO_INCL``, [3] ``HI_EN``, [4] ``HI_INCL``, [6:5] ``ORDER``, [9:7] kept
       but unused
   * - ``0x030``
     - ``BITMAP_COMMAND``
     - RW
     - 0
     - [7:0] ``WORD``, [8] ``WRITE``
   * - ``0x034``
     - ``BITMAP_LOW``
     - RW
     - 0
     - bits 31 to 0 of the bitmap word
   * - ``0x038``
     - ``BITMAP_HIGH``
     - RW
     - 0
     - bits 63 to 32 of the bitmap word
   * - ``0x100`` + 16c
     - ``SHAPE`` of column c
     - RW
     - 0
     - [3:0] ``MAX_DEF``, [6:4] ``MAX_REP`` (5 to 7 act as 4), [9:8] ``OP1`` (0 any, 1 all, 2 and 3 count),
       [10] ``OP2``, [11] ``OP3``, [12] ``OP4`` (each 0 any, 1 all), [16] ``MEMBERSHIP``, [17] ``COMBINE_OR``
   * - ``0x104`` + 16c
     - ``LEVELS`` of column c
     - RW
     - 0
     - [4d-1:4d-4] ``PRESENT_d`` and [4d+15:4d+12] ``ELEMENT_d`` for d from 1 to 4
   * - ``0x108`` + 16c
     - ``BITMAP`` of column c
     - RW
     - 0
     - [13:0] ``BITMAP_BASE``, [30:16] ``BITMAP_SIZE`` (values above 16,384 act as 16,384)

Fields not listed read as 0 and ignore writes.

**Predicate table.** A write to ``TABLE_COMMAND`` with ``WRITE`` = 1 writes the five ``TABLE_`` staging registers
into entry ``ENTRY``. With ``WRITE`` = 0 it reads entry ``ENTRY`` into the staging registers. The AHB transfer of the
command ends only when the table access is done, so the next transfer sees its result.

**Bitmap.** A write to ``BITMAP_COMMAND`` with ``WRITE`` = 1 writes ``BITMAP_HIGH`` and ``BITMAP_LOW`` into bitmap word
``WORD`` of all eight lane copies. With ``WRITE`` = 0 it reads that word into ``BITMAP_HIGH`` and ``BITMAP_LOW``. The
transfer ends when the access is done.

The SRAM contents are not cleared by either reset and are undefined after power-up.

Configuration during traffic
----------------------------

A page takes a copy of its column's ``SHAPE``, ``LEVELS`` and ``BITMAP`` registers, and of its column's four table
entries, when the block starts to prepare it. That can be up to a page ahead of its first result, so a write to
these registers or to the table applies from some page of the column that has not yet started, and which one is not
fixed. A bitmap write takes effect between two beats: beats before it read the old word and beats after it the new
one. The host gets a fixed outcome by writing only while ``STATUS.IDLE`` is 1.

``STATUS.IDLE`` can be 1 while a column holds an open row (see `Row results`_). The ``SHAPE`` and ``LEVELS`` of such
a column must not be changed until the row is closed, and the result of that row is undefined if they are.

A table access and the loading of a page's terms share the table's port. The access waits while a load is in
progress, and neither affects the other.

Resets
------

Each clock domain has its own reset and the other domain keeps running while it is held.

**Core reset** (``rst_n``). ``lvl_ready``, ``val_ready`` and ``res_valid`` fall in the same cycle as ``rst_n`` and stay
low until the reset has ended and the core has counted 12 cycles after its two-stage synchronizer, so no transfer is
taken while the core is in reset. All pages, values, results, column contexts, sticky errors and registers are
cleared; the SRAM contents are kept. After a core reset the page decoder must restart both streams at the first beat
of the same page, so that the n-th level page and the n-th value page again belong together. An AHB transfer that
needs the core while it is in reset, or that is pending when the core reset is asserted and that the core has not yet
answered, ends with an ERROR response. A transfer that the core answered at least two ``hclk`` cycles before
``rst_n`` falls ends with OKAY and its read data, even when its data phase ends during the reset. One answered later
may end with either response, and a write that ends with ERROR there may have taken effect.

The core leaves its reset at the 14th edge of ``clk`` after ``rst_n`` rises, and the fabric side sees it leave two
``hclk`` edges later. A transfer whose address phase is sampled at or before the first ``hclk`` edge after the core
leaves its reset still ends with ERROR, and every later transfer is answered normally. A synchronizer whose first
stage takes the change one edge late moves these edges by one cycle of its clock.

**Fabric reset** (``hresetn``). ``ahb_hreadyout`` is 1 with an OKAY response while ``hresetn`` is low. A transfer
whose address phase falls in the first cycle after ``hresetn`` rises is taken, and its data phase is held with
``ahb_hreadyout`` low until the fabric side of the crossing has left reset, four ``hclk`` cycles after its
two-stage synchronizer, and the access is done. A core-side access in flight when the fabric reset is asserted may
or may not take effect, and returns nothing. Apart from such an access, the registers and the SRAM contents keep
their values. The streams are not affected.

Sleep
-----

The core stops its own clock when it is idle: no input valid, no work in flight and no configuration access pending.
It sleeps from the third edge of ``clk`` after the last result beat is taken, as long as both input valids stay low,
no AHB transfer is in its data phase and ``hresetn`` has been high for eight ``hclk`` cycles. ``lvl_ready`` and
``val_ready`` are low from the second edge. After a core reset it sleeps under the same conditions from the third edge
after the reset ends, the 17th after ``rst_n`` rises. While the core sleeps, the first transfer is taken at exactly
the third edge after its valid rises. A valid that rises before the second edge after the last result beat finds its
ready high and is taken at the next edge. An AHB access wakes the core. The fabric clock is never stopped.
