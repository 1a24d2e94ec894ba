Closure of the signed-off block
===============================

The cases L1 to L8 of :doc:`../doc/design_review` came from a reading of the block signed off on ``479e4d2``. Three of
them changed the layout: the held request fields of the configuration crossing (L3, an RTL change), the timed
``hresetn`` release (L2, constraints only) and the decap fill (L8). Two more changes came from the hand-off checks:
the scan ports moved from M5 to M7 at the south edge, because the abstract check in a mirrored placement found the
M5 pins 0.008 um off the chip's M5 tracks, and hold is now repaired 16 ps beyond the uncertainty in place of 10 ps,
so that a chip that times the block flat keeps its 4 to 6 ps. The flow was rerun from synthesis after each group of
changes (``61c9842``, then ``c08d496``).

Run A
-----

``signoff run signoff/tulle_npe.toml -j 8 --record`` ran on the routed block of ``c08d496`` with the views of
``824f61d`` (the layout did not change between them) and wrote ``runs/signoff.csv``, committed as ``bdc8a73``. It
ended SIGNOFF FAIL with 29 checks passed and one failed::

    FAIL  sdc          22 of 23 items passed
            fail input_delay/func: hresetn: no [[timing.port]] gives input_ns (the SDC has [0, 1] ns against the
            mean clock arrival at SS)

The locked AHB-Lite budget names the ``ahb_`` ports, and ``hresetn`` falls under the reset and test ports, which
have no input budget. The sign-off configuration now gives ``hresetn`` the AHB-Lite input budget (``cf96b83``), which
is what the specification gives its release. The early sign-off of CI on the placed DEF of the same flow then
passed sdc with 23 of 23 items, and so did the release run (:doc:`../doc/release_1.0`). The other checks passed on
run A::

    PASS  slack        48 of 48 items passed
            setup/func/SS: 0.060579 ns, u_level_path.u_aligner.u_crossbar.value[127] to u_lanes.g_lane[1].u_lane.g_term[1].u_term.lo_above_q[1]
            hold/func/FF: 0.010965 ns, u_result_path.u_result_fifo.address_q[1] to u_result_path.u_result_fifo.g_ram[0].u_ram.u_macro/addr_in[1]
            removal/func/FF: 0.017731 ns, hresetn to u_control.u_clock_reset.u_fabric_reset_sync.stage1/RESETN
    PASS  clocks       16 of 16 items passed
            port_skew/func/SS/clk: 0.009263 ns (at most 0.05), mean 0.2726
    PASS  ir           2 of 2 items passed
            drop/VDD: 1.2766 % (at most 2); drop/VSS: 1.428 % (at most 2), at u_term_table.g_table[1].u_sram.u_macro
    PASS  power        4 of 4 items passed
            total: 163.4 mW on the run test=workload, mode func, corner TT
    PASS  mutants      2 of 2 items passed
            all: 93.333 % (at least 85), 28 of 30 caught; control: 100 % (at least 70), 20 of 20 caught
    PASS  faults       8 of 8 items passed
    PASS  rebuilt      4 of 4 items passed
    PASS  goals        2 of 2 items passed
            bench_page_cycles: 514 (at most 520); die_area_um2: 30405 (at most 30406)

.. list-table::
   :header-rows: 1

   * - figure
     - ``479e4d2``
     - ``bdc8a73``
     - moved by
   * - setup, func at SS (ps)
     - +57.8
     - +60.6
     - new placement after the RTL and pin changes
   * - hold, func and shift at FF (ps)
     - +7.9
     - +11.0
     - hold margin of 16 ps
   * - static drop, VDD and VSS
     - 1.28%, 1.43%
     - 1.28%, 1.43%
     - (decaps carry no static current)
   * - synthesized cells, placed cells
     - 52,062, 60,604
     - 51,906, 60,744
     - address-phase register, hold margin
   * - cell area (um2)
     - 8,729
     - 8,703
     -
   * - power (mW)
     - 163.3
     - 163.4
     -
   * - exceptions, excepted endpoints
     - 16, 380
     - 16, 376
     - ``hresetn`` timed as an input
   * - mutants caught
     - 26 of 30, 18 of 20
     - 28 of 30, 20 of 20
     - new bench checks of the root gate

Decap fill
----------

The fill now holds 35,441 decap cells on 390,996 sites. The kit's Liberty has no view of them, so their figures come
from ngspice runs of the kit's cell netlists (``make decap-figures``): 87.2 pF between the rails at TT (75.8 pF at
SS) and 0.30 uW of leakage at TT (0.34 uW at SS), all of it gate tunnelling. A DECAPx10 gives 5.4 fF on 22 sites.
The leakage is about 0.1% of the idle standard-cell power and changes no reported figure, since neither the timer
nor the drop solve sees it. DRC and LVS passed with the decaps in place. The static drop is unchanged, as a static
solve cannot show what the decaps are for; no dynamic drop was computed.

Timing by endpoint class
------------------------

``make timing-classes`` on the same layout, with the flow's own extraction (sign-off's reads hold within 1 ps of it
here), gives the worst slack of each class:

.. list-table::
   :header-rows: 1

   * - class
     - setup at SS (ps)
     - hold at FF (ps)
     - hold endpoints under 20 ps
   * - port inputs
     - 71.0
     - 13.8
     - 112
   * - port outputs
     - 133.5
     - 43.4
     - 0
   * - SRAM inputs
     - 492.9
     - 10.7
     - 7
   * - SRAM outputs
     - 256.0
     - 189.3
     - 0
   * - register to register, ``clk``
     - 43.4
     - 17.9
     - 7
   * - register to register, ``hclk``
     - 1,681.6
     - 21.3
     - 0
   * - crossings, each way
     - 612.1, 666.0
     - no hold relation
     -
   * - ``hresetn`` release
     - 1,350.0
     - 18.3
     - 2
   * - scan (``SI`` pins and ``scan_out``)
     - 668.7 (shift 6,607)
     - 13.7
     - 934

Every class keeps more than the 4 to 6 ps by which a chip's flat timing reads a block's hold worse. On the layout of
``479e4d2``, with the hold margin of 10 ps, the SRAM inputs had 7.5 ps, the port inputs 9.4 ps and the scan inputs
9.7 ps, and a flat reading could have left as little as 1.5 ps. The 16 ps margin was the cheap fix.

Not run here: a dynamic drop analysis of the wake step, and a flat timing of the block inside a chip.
