Outline at 52% starting utilization
===================================

The trial at ``TERMS`` = 2 left the core at 46.6% utilization because the floorplan required 10.2 um between macro
pairs. The two macros of a pair turn their pins into the shared channel, so the gap between pairs faces only the
pinless backs of the macros and needs no routing room. The least gap was cut to the halos plus
2.16 um (4.3 um in all), and the outline search again picks the smallest width on the reserved-track grid that reaches 52%.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - die (um)
     - 216.608 x 144.720
     - 210.976 x 140.400
   * - gap between pairs (um)
     - 10.17
     - 8.28
   * - utilization of the scan netlist
     - 46.6%
     - 51.9%
   * - placed cells
     - 54,177
     - 55,043
   * - setup WNS at SS (ps)
     - not timed
     - +34.3
   * - hold WNS at FF (ps)
     - not timed
     - -6.7 (2,347 ps total, SRAM inputs)

The worst setup path runs from the aligner's beat register to a bitmap address register in lane 7, through the
14-bit adder of base and index::

    Startpoint: u_level_path.u_aligner.beat[83]$_DFF_P_
    Endpoint: u_lanes.g_lane[7].u_lane.macro_addr_q[6]$_DFFE_PP_
       ...  377.3 ^ _077403_/CON (FAx1_ASAP7_75t_L)
       ...  749.5 ^ _088560_/CON (FAx1_ASAP7_75t_L)

The floorplan check passed all its items on this placement. The layout is in ``tulle_npe_placed.png``. Nothing was
routed, and the hold misses wait for the clock tree and hold repair.

Release 1.1 outline in single rows
----------------------------------

Release 1.0 kept the core height in groups of eight rows (2.16 um) so that the north macro row, which stood on the
core's top edge, kept its M4 pins on their tracks. Within 0.5% of 3:2 that step left only about 51% or about 54%,
and the chosen outline of 213.280 x 142.560 um read 50.99% against the check's window of 51% to 52%. The north row
now stands at the highest multiple of 0.048 um (the M4 pitch) under the core top, so the height moves in single rows
(0.27 um). The 24 spare groups (43.4 um2) are counted with the scan-inserted netlist (8,017.6 um2) before the
search, which makes 8,061.0 um2.

The floorplan stage lists every outline within 0.5% of 3:2 and within 400 um2 of the chosen one
(``outline_candidates.rpt``, build on commit ``6980072``). The chosen outline is the smallest at or under 52%:

.. list-table::
   :header-rows: 1

   * - M7 groups
     - rows
     - die (um)
     - area (um2)
     - utilization
   * - 829
     - 509
     - 212.256 x 141.750
     - 30,087.3
     - 52.30%
   * - 831
     - 508
     - 212.768 x 141.480
     - 30,102.4
     - 52.25%
   * - 830
     - 509
     - 212.512 x 141.750
     - 30,123.6
     - 52.17%
   * - 831
     - 509
     - 212.768 x 141.750
     - 30,159.9
     - 52.05%
   * - **830**
     - **510**
     - **212.512 x 142.020**
     - **30,181.0**
     - **52.00%**
   * - 832
     - 509
     - 213.024 x 141.750
     - 30,196.2
     - 51.95%
   * - 831
     - 510
     - 212.768 x 142.020
     - 30,217.3
     - 51.88%
   * - 832
     - 510
     - 213.024 x 142.020
     - 30,253.7
     - 51.78%

``make check-utilization`` reads the scan-swap database with its spares and passes at 52.00% (52,314 cells of
8,061.0 um2 in 15,501.9 um2 of free core). The die is 224 um2 smaller than release 1.0's in each of the sixteen
copies. The gap between pairs went from 9.06 um to 8.80 um.

Release 1.3 outline
-------------------

The scan-inserted netlist of the folded RTL of release 1.3 holds 8,032.9 um2 of cells, and with the 24 spare groups
(43.4 um2) 8,076.3 um2, 15.3 um2 more than release 1.1. At release 1.1's outline of 830 M7 groups
by 510 rows that would be 52.10% of the free core, over the 52% target. The search ran unchanged (build on commit
``720ba57``, ``outline_candidates.rpt``) and picks the smallest outline at or under 52%:

.. list-table::
   :header-rows: 1

   * - M7 groups
     - rows
     - die (um)
     - area (um2)
     - utilization
   * - 831
     - 509
     - 212.768 x 141.750
     - 30,159.9
     - 52.15%
   * - 830
     - 510
     - 212.512 x 142.020
     - 30,181.0
     - 52.10%
   * - 832
     - 509
     - 213.024 x 141.750
     - 30,196.2
     - 52.05%
   * - **831**
     - **510**
     - **212.768 x 142.020**
     - **30,217.3**
     - **51.97%**
   * - 832
     - 510
     - 213.024 x 142.020
     - 30,253.7
     - 51.88%

The block grows by one group of four M7 tracks (0.256 um) in width and keeps its 510 rows, so the north macro row,
the west edge and every west pin stay where they were. The die of 30,217.3 um2 is under the limit of at most 30,406
um2. ``make check-utilization`` reads 51.97% (8,076.3 um2 in 15,539.1 um2 of free core). The plan's estimate was
51.94%, from about 9 um2 of added cells; synthesis added 15.3 um2.
