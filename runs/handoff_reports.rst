Hand-off reports
================

``make handoff-reports`` writes five reports beside the views. The excerpts below are from the routed block of the
release 1.1 record run (``883f01e``, :doc:`closure_1_1`); the static drop is read from that run's sign-off report on
the same DEF.

Manufacturability rules (``tulle_npe_rules.rpt``)::

    PASS clock_trunk_layers   0 violations, 0 of 37 trunk nets unrouted (clk 35, hclk 2), 4573 pin access shapes below M5
    PASS padding              0 neighbour pairs too close among 31446 cells with 5 or more signal pins, site 0.054 um
    PASS reserved_m7_tracks   0 shapes on reserved tracks in R0, 0 in MY; 831 tracks every 0.256 um from 0.016 um
    RULES CHECK PASS

Idle power (``tulle_npe_idle_power.rpt``), an estimate on the typical-only SRAM views::

    POWER workload standard cells 33.458 mW (sequential 15.408, combinational 12.119, clock 5.931), macros 53.674 mW
    POWER idle     standard cells 0.231 mW (sequential 0.076, combinational 0.054, clock 0.101), macros 2.449 mW
    PASS idle_power          idle 0.231 mW is 0.7% of full load 33.458 mW (limit 15%)

71 of the 12,250 pins and ports were not annotated by name and took propagated activity.

Static drop (``tulle_npe_static_drop.rpt``), with the supplies ideal at the M9 pins::

    rail    drop_%   limit_%  drop_mV      x_um      y_um  worst at
    VDD      1.249       2.0     8.74   106.245    70.848  u_term_table.g_table[1].u_sram.u_macro
    VSS      1.425       2.0     9.97   106.245    70.848  u_term_table.g_table[1].u_sram.u_macro
    power 163.6 mW in all, 136.7 mW of it in the macros

Scan chains (``tulle_npe_scan_chains.rpt``)::

    chain clock length  scan_in      scan_out      inverted first register, last register
    0     clk      686  scan_in[0]   scan_out[0]   no       u_level_path.u_aligner.u_window.spare_data[121] ... spare_data[104]
    ...
    14    clk      687  scan_in[14]  scan_out[14]  yes      u_result_path.u_drain.res_data[48] ... res_data[29]
    15    hclk      99  scan_in[15]  scan_out[15]  yes      u_control.u_subordinate.request_addr[3] ... address_addr[0]
    16 chains hold all 10398 scan flops of final.odb

``make scan-sim`` shifted a pattern through all sixteen chains of the routed netlist and passed.

Spare cells (``tulle_npe_spares.rpt``), 408 lines, one for each spare::

    spare cells: 24 groups, 408 cells, 43.4 um2
    group instance               cell                        x_um      y_um orient clock_driver
    00   spare_00_ao22_1        AO22x1_ASAP7_75t_R        14.418    62.640 MX  -
    ...
    00   spare_00_flop_1        SDFHx1_ASAP7_75t_R        16.146    62.100 MX  clkbuf_leaf_8__011558_/Y
    01   spare_01_flop_1        SDFHx1_ASAP7_75t_R        42.120    62.100 MX  clkbuf_leaf_71__011558_/Y

The report fails when a group or cell is missing, a logic input is not tied within its group, an output drives a
load or a spare is unplaced; ``make spare-report-fails`` runs it with one group fewer than the settings name and
expects it to fail.
