Integration
===========

The block is placed sixteen times, once in each scan pipeline, as the hard macro ``tulle_npe``. This chapter gives
what chip integration needs beyond :doc:`interface` and :doc:`specification`.

Views
-----

``make`` builds the hand-off views under ``build/``: the GDS, the LEF abstract, one Liberty timing view for each
corner, the netlist, the extracted SPEF and the SDC of each mode. Every view is built from the committed sources;
none is committed. The views that rest on the SRAM macros' typical-only Liberty carry the 10% derate of the SDC and
their figures are estimates.

Placement
---------

The block may be placed as R0 or mirrored about its vertical axis (MY). Its width keeps every fourth M7 track,
counted from the block origin, on the chip's grid in both orientations. The block leaves those tracks free over its
whole area for chip routes that cross it; chip routes use no other M7 track over the block, and no M8 or M9 except
the supply straps.

Supplies
--------

VDD and VSS are the block's M8 and M9 straps. The chip grid must drop onto every strap. The block's own static drop is
held to 2% of the supply on each rail from those pins, so the chip's grid drop down to the straps comes on top and
must be budgeted at the chip level. The power figures assume 5 mW for each ``fakeram_256x64`` and 1 mW for each
``fakeram_32x46`` at full rate.

Clocks and resets
-----------------

``clk`` (1.0 GHz) and ``hclk`` (400 MHz) are asynchronous to each other and enter on M6, ``clk`` on the west edge and
``hclk`` on the east edge. The chip's clock trunk to each port must also stay on M5 and above. ``rst_n`` and
``hresetn`` may be asserted at any time; ``hresetn`` must be released synchronously to ``hclk``, as AHB requires.
In scan shift, ``test_mode`` and ``scan_en`` are 1 and both clock ports carry the 100 MHz scan clock.

Port timing
-----------

The port budgets count from the mean clock arrival at the block's registers. Page-decoder inputs, and ``res_ready``,
may arrive 400 ps after the clock edge; result outputs, ``lvl_ready`` and ``val_ready`` are valid 450 ps before the
next edge. AHB-Lite has 1.0 ns each way on ``hclk``. Inputs are assumed driven by ``BUFx4_ASAP7_75t_L``, and outputs
see 5 fF on the streams and 10 fF elsewhere.
