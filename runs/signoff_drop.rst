Static drop on the first grid
=============================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of ``83ade37``, which rebuilt every stage at 8
threads and ran the whole sign-off command at ``-j 8`` (54 minutes). The verdict was SIGNOFF FAIL, but the only
measured miss was the static drop. gatesim, rtl, crossings, power, electrical and record failed because their
pending rows had nothing left failing under them. The excerpt::

    PASS  slack        48 of 48 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    OPEN  ir           0 of 2 items passed
            drop/VDD: 6.3534 % (at most 2), 44.5 mV at u_term_table.g_table[1].u_sram.u_macro (106.623, 71.136)
            drop/VSS: 7.2819 % (at most 2), 51 mV at u_term_table.g_table[1].u_sram.u_macro (106.623, 71.136)
    figures: setup_slack_ns=0.059917 hold_slack_ns=0.007794 power_mw=163.35 cell_area_um2=8715.47

The workload draws 163 mW, and the SRAMs take about 196 of the 233 mA on VDD, because each ``fakeram_256x64``
carries its own 2.8 mW from the workload plus the 5 mW that the specification adds to it. On the first grid that
current reached the macros' M4 pins through one-track M7 straps every 10.752 um, M8 and M9 pairs every 21.6 um, M6
pairs every 5.4 um and one or two M5 straps across each macro. The drop was spread over the whole block (17.7 mV
on average) and was worst at the predicate table in the middle of the band.

The grid was rebuilt on the routed database with trial settings and solved with the workload's instance powers and
sources along the M9 straps. That solve reads somewhat worse than the sign-off one (7.6% and 8.0% on the first
grid), so it served only to rank the changes:

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - first grid
     - 7.6%
     - 8.0%
   * - M7 pairs every 5.376 um, M8 every 10.8 um, M9 every 10.752 um
     - 4.5%
     - 4.6%
   * - and M5 every 1.08 um over each macro
     - 3.6%
     - 3.8%
   * - and M6 pairs every 2.7 um
     - 2.4%
     - 1.8%
   * - and M8 every 7.2 um, M9 every 7.424 um (chosen)
     - 1.3%
     - 1.5%

Wider M7 straps (0.16 um, one whole group between reserved tracks) were tried first, but the grid generator keeps
wide straps clear of the reserved-track blockages and left most of them out. The chosen grid went into the flow
(``61615c6``). The rebuilt block routed with no violations at +45.0 ps setup and +7.5 ps hold, and the same solve of
it read 1.32% and 1.58%. The sign-off command's own figure comes from the next whole run.
