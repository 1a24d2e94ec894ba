Value window rate
=================

The first runs of the top-level bench on the full RTL failed the sustained rate: ``workload`` printed
``FIGURE page_cycles 740`` and ``rows`` printed 806 cycles a page at 4,096 rows and 758 at 2,049 rows, against 520.
A probe of the aligner showed that the credit from the result path never fell and that the value window alternated
between too full to take a beat and too empty to issue one::

    cycle  issue  occupancy  values needed
    5000   0      9          8
    5001   1      1          7
    5002   0      9          7
    5003   1      2          7

A value beat could enter the window only while it held at most eight values before the cycle's consumption, because
the crossbar read the window one cycle after issue. Beats with five to seven non-null slots therefore issued every
other cycle. The level path's own test had used only fully non-null pages, where the pattern cannot arise.

The window is now read in the issue cycle, a beat moves in once at most eight values remain after consumption, and a
spare 512-bit input register lets ``val_ready`` stay a flop. The issued beat and its values leave the aligner one
cycle earlier than before.

.. list-table::
   :header-rows: 1

   * - bench figure
     - before (``10fece0``)
     - after (``f70a043``)
   * - ``page_cycles`` (workload)
     - 740
     - 514
   * - ``rows4096_page_cycles``
     - 806
     - 513
   * - ``rows2049_page_cycles``
     - 758
     - 514

All eleven runs of the bench pass after the change. Synthesis of the level path alone grew from 17,768 to 19,064
cells. The new deepest path runs from the reader's queue head through the prefix add and a 16:1 pick into the value
register, and is to be watched in placement.
