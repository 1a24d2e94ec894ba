Closure of release 1.3
======================

Release 1.3 lays the block out again from the floorplan on, with release 1.2's count-limit flag folded into the RTL
(``720ba57``). The constraints, the margins and every stage script of release 1.1 were kept, but for the ECO stage's
hold trigger below. The outline search gave 831 M7 groups by 510 rows, 212.768 x 142.020 um at 51.97%
(:doc:`outline`), and all 24 spare groups are free.

First layout
------------

The first build (``720ba57``, session build folder) reached detailed placement with +52.8 ps of setup at SS on ideal
clocks and passed every item of the floorplan check, with 10,401 scan flops in sixteen chains (three more than
release 1.1: the flag, the row-state register and the registered set). The placed picture showed the band filled
as evenly as in release 1.1. Global routing read +22.6 ps of setup and +15.1 ps of hold and left 12 gcell edges one
track over capacity after its incremental passes, which the detailed router resolved with no violation. The worst
setup path was again a range term's bound compare behind the value crossbar::

    Startpoint: u_level_path.u_aligner.u_crossbar.value[63]$_DFF_P_
    Endpoint: u_lanes.g_lane[0].u_lane.g_term[0].u_term.hi_below_q[0]$_DFFE_PP_
                                  33.7   slack (MET)

Detailed routing took hold at FF from +15.1 to +5.5 ps, at the address inputs of the result FIFO's SRAMs::

    Startpoint: u_result_path.u_result_fifo.address_q[5]$_DFF_P_
    Endpoint: u_result_path.u_result_fifo.g_ram[3].u_ram.u_macro
      26.9  232.3 v u_result_path.u_result_fifo.g_ram[3].u_ram.u_macro/addr_in[5] (fakeram_256x64)
                                   5.6   slack (MET)

The ECO stage ran its round only on a negative slack, so it changed nothing. The sign-off command's timing groups
on this layout passed (slack 48 of 48) and read setup +55.4 ps at SS and hold +5.2 ps at FF. That is positive but
under the 4 to 6 ps that a chip timing the block flat reads worse, and the flow reads SRAM-input hold about 1.5 ps
kinder than sign-off.

ECO hold trigger
----------------

``a38d837`` runs the ECO round whenever hold on extracted wires falls under the ECO margin, now 8 ps (6 ps for the
chip's flat timing and 2 ps for the flow's extraction). On the same placement and tree the round added 261 hold
buffers and routed them incrementally, and the flow read:

.. list-table::
   :header-rows: 1

   * - figure (flow)
     - first layout
     - with the trigger
   * - setup, func at SS
     - +33.7 ps
     - +33.7 ps
   * - hold, func at FF
     - +5.6 ps
     - +15.5 ps
   * - shift setup at SS
     - +664.3 ps
     - +664.2 ps
   * - routed cells, SLVT share
     - 60,320, 2.54%
     - 60,581, 2.53%

The sign-off command's layout and timing groups on this layout (``--only``, session build) passed 20 checks (the
goals item on the bench's page cycles was not measured, since the bench was left out) with setup +55.4 ps and hold
+15.2 ps. Every rule, utilization, SLVT, abstract, scan-shift, four-state, idle-power and view-timing check of the
project passed.

Hand-off SDC
------------

``check-views-sdc`` failed on this layout at SS in both modes: every ``clk`` stream port's hand-off delay was 0.773 ps
(setup) and 0.663 ps (hold) away from the project SDC timed flat, against a tolerance of 0.5 ps::

    func_slow.sdc  slow     setup        48.026       48.026    859 FAIL
      differs: port lvl_data[0] 330.421 331.194

The hand-off SDC took the reference register's clock arrival from OpenROAD's timer, and the check times the block in
the standalone OpenSTA, as sign-off does; on this tree the two placed that arrival 0.77 ps apart, where release 1.1
saw up to 0.4 ps. ``f9da809`` resolves the corner SDCs in the standalone timer from the netlist, and the check then
passed in both modes with the project and hand-off figures equal. The Liberty views did not change.

Record run
----------

The record was renewed once, by ``signoff run signoff/tulle_npe.toml --only`` of every group but mutants and faults
with ``--record``, on the session build of ``f9da809`` with the bench of ``0cabc1c`` (28 passed, ``SIGNOFF
PARTIAL``, 4,041 s). The figures that moved, and why:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
     - cause
   * - ``synth_cells``
     - 51,906
     - 51,990
     - the count-limit flag in the RTL
   * - ``die_area_um2``, ``core_area_um2``
     - 30,181, 28,665
     - 30,217.3, 28,702.2
     - one more group of four M7 tracks in width (:doc:`outline`)
   * - ``cell_area_um2``
     - 8,732.4
     - 8,753.5
     - the flag's cells and the 261 hold buffers of the ECO round, less what placement sized differently
   * - ``wire_length_um``
     - 480,110
     - 480,615
     - the new placement and the wider core
   * - ``setup_slack_ns``
     - 0.056423
     - 0.055422
     - a new placement; the worst path is again a range term's bound compare
   * - ``hold_slack_ns``
     - 0.014135
     - 0.015204
     - the ECO round now repairs hold to 8 ps on extracted wires
   * - ``timed_endpoints``
     - 44,640
     - 44,652
     - the flag's three registers and their fan-in
   * - ``power_mw``
     - 163.623
     - 163.996
     - the new layout's wires and hold buffers
   * - ``bench_workload_start_ns`` and the later workload and idle times
     - 7,249 to 21,997
     - 7,259 to 22,007
     - the workload run starts 10 ns later; the cause was not traced
   * - ``bench_rows4096_page_cycles``
     - 513
     - 514
     - not traced; the limit is 520

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=8`` ran on a clean clone of ``043ff59`` beside the lock, with an
empty build folder and an empty home folder, and exited 0 after 7,011 s. The rebuilt DEF and GDS were byte-equal to
the session build's (DEF ``608be2c4...``). Lines of the report::

    SIGNOFF PASS tulle_npe: 31 passed; not applicable: frozen, antenna, levels
    setup/func/SS: 0.055422 ns, u_level_path.u_aligner.beat[83] to u_lanes.g_lane[2].u_lane.g_term[1].u_term.lo_above_q[1]
    hold/func/FF: 0.015204 ns, u_level_path.u_reader.queue[3] to u_level_path.u_reader.queue[670]/SI
    drop/VDD: 1.2444 %; drop/VSS: 1.4373 % (at most 2), at u_term_table.g_table[1].u_sram.u_macro
    mutants all: 96.667 %, 29 of 30 caught; control: 100 %, 20 of 20 caught
    record 27 of 27; faults 8 of 8; goals die_area_um2: 30217 (at most 30406)

Every own check passed, ``change-trial-fails`` among them (its FAIL lines are the bad inputs failing, as they must).
CI on a clean clone of the same commit, with the release run sharing the machine, took 1,364 s (``ci: 6 passed, 0
failed``).
