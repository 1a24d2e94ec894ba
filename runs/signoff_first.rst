First whole sign-off run
========================

The first whole run of the sign-off command ran on a layout built before the value window fix (``f70a043``), at
``-j 8`` in 44 minutes 44 seconds. The verdict was SIGNOFF FAIL: 22 checks passed and 7 failed. The excerpt::

    PASS  slack        48 of 48 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 4 pins over; worst rebuffer3755/A 0.3475 ns (at most 0.32)
    FAIL  crossings    5 of 6 items passed
            fail reset/rst_n: ... u_fabric_reset_sync.stage1 must feed one flip-flop of its own clock ...
    FAIL  gatesim      18 of 22 items passed
            fail final/test=workload: ... page_cycles: 739.8 cycles a page, the limit is 520
    FAIL  rtl          5 of 6 items passed
    ERROR power, ir    the workload test=workload fails on the final netlist
    ERROR record       runs/signoff.csv has no row for tulle_npe
    figures: setup_slack_ns=0.063147 hold_slack_ns=0.010351 cell_area_um2=8472.3 die_area_um2=29621

gatesim, rtl, power and ir failed because the layout was older than the RTL. electrical came from the scan-enable
tree, which repair had skipped under the test ports' case analysis, and from hold-delay cells used as slew buffers;
every input that drives logic now gets a port buffer, slew is repaired with the case analysis lifted, and the delay
cells are freed during hold repair only. crossings reports that the first stage of the fabric reset synchronizer also
clears the AHB address-phase logic, which is how a transfer in the first cycle after ``hresetn`` rises is taken; the
configuration now lists ``hresetn`` under scheme other with that reason.

A rebuild from the current RTL at 8 threads (6 minutes to the views) gave these figures before and after routing, at
SS for setup and FF for hold, in ps:

.. list-table::
   :header-rows: 1

   * - stage
     - func setup
     - func hold
     - shift setup
     - shift hold
   * - after the tree
     - +40.5
     - +9.3
     - +561.2
     - +9.3
   * - after global route
     - +33.0
     - +10.2
     - +562.3
     - +10.2
   * - after detailed route, extracted
     - +49.6
     - +7.3
     - +585.5
     - +9.6

Insertion of ``clk`` at SS is 252 ps on average, the port-register skew 13.9 ps and the worst register clock slew
37 ps. Global route left no overflow of real capacity, and detailed routing ended with no violation. The rebuild has
59,757 cells (3,708 hold delay cells, 2.9% SLVT) and 8,690.8 um2 of cell area. On that rebuild rtl, electrical and
slack passed with ``--only``; gatesim, power, ir and crossings were not run again, and the whole command has not yet
been run on it. All timing rests on the typical-only SRAM views and is an estimate.
