Trial placement and the choice of TERMS
=======================================

The full RTL was synthesized and placed with two, three and four range terms a lane, to set ``TERMS`` from the
placed cell count as the plan asks. The counts include the port, repair and scan-enable buffers added in placement,
and exclude the taps and end caps.

.. list-table::
   :header-rows: 1

   * - ``TERMS``
     - synthesized cells
     - registers
     - placed cells
     - placed area (um2)
   * - 4
     - 62,520
     - 10,840
     - 67,987
     - 9,650
   * - 3
     - 56,740
     - 10,450
     - 61,568
     - 8,943
   * - 2
     - 50,719
     - 10,060
     - 54,177
     - 8,076

Each term costs about 6,000 placed cells over the eight lanes, twice the plan's estimate, because every bound is
compared in 16-bit chunks with registered partial results. Synthesis keeps every register under its RTL name, which
adds about 5%. ``TERMS`` = 2 comes nearest 50,000 and is the design's value from here on. The register map still
holds four entries per column, and entries 2 and 3 have no effect.

The run at ``TERMS`` = 4 met setup at SS with +41.0 ps (ideal clocks). Hold at FF missed by 6.5 ps on the SRAM
inputs, as expected before hold repair. The runs at two and three terms were placed only.

The run at ``TERMS`` = 2 reached 46.6% utilization instead of 52%. Its outline was held at 216.6 um by a least gap
of 10.2 um between macro pairs, so the block was bound by its macro rows. The next run, :doc:`outline`, follows from
that.
