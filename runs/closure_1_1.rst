Closure of release 1.1
======================

Release 1.1 lays the block out again from the floorplan on, with the RTL, the constraints and the testbench of
release 1.0. Three changes moved the layout: the core height now moves in single rows, which gives the outline of
212.512 x 142.020 um at a starting utilization of 52.00% (:doc:`outline`); 24 groups of spare cells stand on a grid
over the band and in the pair channels; and the M9 supply straps are centred on the die, VSS and VDD alternating
(:doc:`abstract_straps`). The margins of release 1.0 were kept, hold repaired 16 ps beyond the uncertainty among
them.

Placement
---------

The first build of the new floorplan (``6980072``) reached detailed placement with +20.3 ps of setup at SS on ideal
clocks and passed every item of the floorplan check, with 16 chains of 686 and 687 flops on ``clk`` and 99 on
``hclk``. The picture of the placed block showed the band as evenly filled as in release 1.0, and the spare report put
the groups on their grid (band groups at 62.1 and 80.2 um, channel groups at mid-height of the macros). Global
routing read +15.4 ps of setup and left two gcell edges one track over capacity after its incremental passes
(``global_route.congestion.rpt``), which the detailed router resolved with no violation. The flow's own timing of the routed
block gave +34.9 ps of setup at SS and +14.8 ps of hold at FF. Equivalence of the placed netlist with the RTL passed
with the spare flops in it, and the sign-off command's structure check passed with the spares and no entry for
them.

Record run
----------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=8 THREADS=8`` ran on ``883f01e`` from an empty build folder. It
rebuilt every stage to GDS and views (the views byte-equal to those committed in ``83b5983``) and ended::

    SIGNOFF PASS tulle_npe: 30 passed; not applicable: frozen, antenna, levels, record

and wrote ``runs/signoff.csv`` (``124ed64``). Some lines of the report::

    setup/func/SS 0.056423 ns, u_level_path.u_aligner.u_crossbar.value[319] to u_lanes.g_lane[4].u_lane.g_term[1].u_term.lo_above_q[2]
    hold/func/FF 0.014135 ns, lvl_data[51] to u_level_path.u_ingress.beat_data[51]
    removal/func/FF 0.016696 ns, hresetn to u_control.u_clock_reset.u_fabric_reset_sync.stage2/RESETN
    port_skew/func/SS/clk 0.0072308 ns (at most 0.05), mean 0.2685
    drop/VDD 1.249 % (at most 2); drop/VSS 1.4246 % (at most 2), at u_term_table.g_table[1].u_sram.u_macro
    mutants all: 93.333 % (at least 85), 28 of 30 caught; control: 100 % (at least 70), 20 of 20 caught
    goals die_area_um2: 30181 (at most 30406)

The project's own checks then ran in the same target. All passed except ``check-views-sdc`` in shift mode, which read
the flat block up to 2.7 ps away from the hand-off SDC. The cause was the build, not the layout: ``3e17baf`` changed
how the shift SDC is resolved while the run was going, the record run's views had been written before it, and the
check already read the flat block the new way. A build of the new step on the same layout passed both checks within
0.8 ps (``check-views-sdc`` 0.000 ps, ``check-views-timing`` 0.802 ps), and the release run of
:doc:`../doc/release_1.1` ran both from one commit.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (``bdc8a73``)
     - release 1.1 record (``883f01e``)
     - moved by
   * - die (um2)
     - 30,405.2
     - 30,181.0
     - core height in single rows
   * - starting utilization
     - 50.99%
     - 52.00%
     - core height in single rows, spares counted before the search
   * - setup, func at SS (ps)
     - +60.6
     - +56.4
     - new placement in a smaller core at 1 point more density, the same kind of path (crossbar to a lane's term)
   * - hold, both modes at FF (ps)
     - +11.0
     - +14.1
     - new placement and clock tree, hold margin unchanged
   * - removal at ``hresetn``, FF (ps)
     - +17.7
     - +16.7
     - new clock tree
   * - setup, shift at SS (ps)
     - +617.0
     - +676.9
     - new placement of the crossing's request fields
   * - ``clk`` mean insertion at SS, port skew (ps)
     - 273, 9.3
     - 269, 7.2
     - new clock tree
   * - placed and routed cells, cell area (um2)
     - 60,744, 8,703.4
     - 60,159, 8,732.4
     - 408 spare cells (43.4 um2); fewer repair buffers on the shorter wires
   * - SLVT share
     - 2.40%
     - 2.32%
     - fewer SLVT repair cells
   * - static drop VDD, VSS
     - 1.28%, 1.43%
     - 1.25%, 1.42%
     - centred M9 straps and the smaller die, the same worst point at the predicate table
   * - power at full load, idle standard cells (mW)
     - 163.4; 0.240 of 33.305
     - 163.6; 0.231 of 33.458
     - spare flops clocked by the gated tree, a new tree
   * - decaps
     - 35,441 cells, 87.2 pF
     - 35,607 cells, 82.6 pF
     - less free area at the higher utilization
   * - wire length (um)
     - 484,579
     - 480,110
     - smaller core
   * - reserved M7 tracks, scan chains
     - 834; 15 x 685 and 99
     - 831; 15 x 686 or 687 and 99
     - narrower die; the 24 spare flops on the chains

Coverage (99.68% of lines, 99.08% of branches), the sustained rate (514 cycles a page) and the RTL figures did not
move, since the RTL and the bench are those of release 1.0.

The release runs on clean clones of ``95fa885`` and ``a514931`` (:doc:`../doc/release_1.1`) rebuilt a byte-equal
DEF and compared the record, 27 of 27 figures.

Flow timing against sign-off
----------------------------

``make timing-correlation`` sets the flow's timing of the routed block (its own extraction and timer, as in
``timing-classes``) beside the sign-off reports of the record run, by endpoint class and for each endpoint's worst
path. The flow reads every setup class tighter than sign-off, so closure on the flow's figure is safe, and hold
agrees within 1.5 ps except the port outputs::

    class               mode  check    flow_ps signoff_ps    diff_ps  median_ps
    register_clk        func  setup       34.9       56.4      +21.5      +10.5
    clock_gate_enables  func  setup      559.1      563.6       +4.4       +4.4
    sram_inputs         func  setup      528.3      535.9       +7.5       +4.5
    sram_outputs        func  setup      268.4      276.6       +8.3       +5.2
    port_inputs         func  setup       63.1       65.2       +2.1       +6.3
    port_outputs        func  setup       94.8      125.6      +30.7      +11.8
    scan_chains         func  setup      612.5      621.1       +8.6       +1.5
    register_clk        func  hold        15.6       16.4       +0.7       -0.1
    sram_inputs         func  hold        18.1       16.6       -1.5       -1.9
    port_inputs         func  hold        14.6       14.1       -0.5       -1.1
    port_outputs        func  hold        46.4       57.7      +11.3      +11.0
    scan_chains         func  hold        14.8       14.8       +0.0       -0.5

On release 1.0 the same comparison was split by timing the worst register path with each timer on each extraction.
The flow's extraction gives about 9% more signal-net capacitance than the sign-off command's, which made 7.6 ps of
the 17.2 ps then; with the sign-off extraction the flow's timer came within 0.5 ps of sign-off on every other class.
The rest sat in one ``OA33x2`` whose three inputs share a net, whose state-dependent arcs the two timer releases
evaluate differently (78.3 ps against 70.4 ps at the same slew and load). OCV derates, the removal of clock
reconvergence pessimism, the SRAM derate and the path groups are the same in both. The port outputs differ because
their budget counts from a reference register nearest the mean clock arrival, and the two timers pick different
registers. The split was not repeated on release 1.1, where the register class differs by 21.5 ps.

Not checked
-----------

The split of the correlation was run on release 1.0 only. The spare flops were not exercised by a bench beyond the
scan shift and the netlist runs of the sign-off bench, in which their outputs reach no port. No dynamic drop was
computed; the wake step is estimated in the specification's power grid section.
