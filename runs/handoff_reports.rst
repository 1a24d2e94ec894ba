Hand-off reports
================

``make handoff-reports`` writes four reports beside the views. The excerpts below are from the routed block of
``bdc8a73``; the static drop is read from the whole sign-off run A of :doc:`closure` on the same DEF.

Manufacturability rules (``tulle_npe_rules.rpt``)::

    PASS clock_trunk_layers   0 violations, 0 of 39 trunk nets unrouted (clk 37, hclk 2), 6147 pin access shapes below M5
    PASS padding              0 neighbour pairs too close among 31305 cells with 5 or more signal pins, site 0.054 um
    PASS reserved_m7_tracks   0 shapes on reserved tracks in R0, 0 in MY; 834 tracks every 0.256 um from 0.016 um
    RULES CHECK PASS

Idle power (``tulle_npe_idle_power.rpt``), an estimate on the typical-only SRAM views::

    POWER workload standard cells 33.305 mW (sequential 15.353, combinational 12.453, clock 5.499), macros 53.691 mW
    POWER idle     standard cells 0.240 mW (sequential 0.078, combinational 0.052, clock 0.111), macros 2.449 mW
    PASS idle_power          idle 0.240 mW is 0.7% of full load 33.305 mW (limit 15%)

47 of the 12,226 pins and ports were not annotated by name and took propagated activity.

Static drop (``tulle_npe_static_drop.rpt``), with the supplies ideal at the M9 pins::

    rail    drop_%   limit_%  drop_mV      x_um      y_um  worst at
    VDD      1.277       2.0     8.94   106.623    71.136  u_term_table.g_table[1].u_sram.u_macro
    VSS      1.428       2.0    10.00   106.623    71.136  u_term_table.g_table[1].u_sram.u_macro
    power 163.4 mW in all, 136.7 mW of it in the macros

Scan chains (``tulle_npe_scan_chains.rpt``)::

    chain clock length  scan_in      scan_out      inverted first register, last register
    0     clk      685  scan_in[0]   scan_out[0]   yes      u_level_path.u_aligner.u_window.spare_data[133] ... spare_data[97]
    ...
    14    clk      685  scan_in[14]  scan_out[14]  yes      u_result_path.u_drain.res_data[39] ... res_data[44]
    15    hclk      99  scan_in[15]  scan_out[15]  yes      u_control.u_subordinate.request_addr[4] ... request_addr[6]
    16 chains hold all 10374 scan flops of final.odb

``make scan-sim`` shifted a pattern through all sixteen chains of the routed netlist and passed.
