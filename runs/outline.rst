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
