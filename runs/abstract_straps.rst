Supply straps under mirroring
=============================

The block is placed sixteen times as R0 or MY, and the chip's supply grid must meet the block's M8 and M9 straps in
both. M8 is horizontal in the kit, so mirroring keeps its straps in their rows. M9 is vertical, and its straps must
map onto straps of the same net under x to W - x, where W is the die width.

The abstract check now has an item ``supply_straps`` for this. It mirrors every VDD and VSS pin shape on the supply
layers about the abstract's vertical centre line and requires the same set of net, layer and x-range for the
vertical straps, and of net, layer and y-range for the horizontal ones. On release 1.0's abstract (``views/`` at
``1e81658``, checked against the routed release database) it fails, while the other seven items pass::

    FAIL supply_straps        56 of 94 straps off their place in MY; M8 horizontal 38, M9 vertical 56
    supply strap: VDD M9 x = 2.272 to 3.872 um in MY, R0 has no strap there
    supply strap: VSS M9 x = 5.872 to 7.472 um in MY, R0 has VSS at 5.360
    supply strap: VDD M9 x = 9.696 to 11.296 um in MY, R0 has VDD at 8.960
    ABSTRACT CHECK FAIL (1)

Cause
-----

Release 1.0 placed the M9 straps from an offset of 4.0 um in the core as VSS and VDD pairs 3.6 um apart, a pair
every 7.424 um. The row was neither centred on the die nor evenly spaced, so a mirrored copy shows its VSS straps
0.512 um and its VDD straps 0.736 um east of an upright copy's, and one VDD strap where the upright copy has none.
A chip grid that meets one orientation misses the other, and the two nets would need different shifts.

Fix
---

The grid stage (``f9ab210``) places the M9 straps every 3.712 um (half the pitch), alternating VSS and VDD from a
VSS strap at each end, with an odd number in all centred on the die. Each net's straps are then symmetric on their
own. An even count, or VDD and VSS in pairs, would put a VDD strap on a VSS strap's mirror image. The offset and
the count come from the die and core of the database, so the straps follow the new outline. The core is a whole
number of sites wide and sits 0.017 um off the die's centre line on the release outline, and its nearer edge limits
the count. Each net keeps its pitch of 7.424 um. The M8 straps are unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - symmetric grid
   * - M9 straps (VSS, VDD)
     - 28, 28
     - 28, 27
   * - M9 strap centres (um)
     - 6.160 to 210.208
     - 6.416 to 206.864, centre strap at 106.640
   * - M8 to M9 vias (VSS, VDD)
     - 532, 532
     - 532, 513
   * - other supply vias, M1 to M8
     - as built
     - the same counts on every layer
   * - ``supply_straps``
     - FAIL, 56 of 94 off their place
     - PASS, 0 of 93
   * - relative static drop (VDD, VSS)
     - 7.70 mV, 7.70 mV
     - 7.71 mV, 7.69 mV

The grid stage ran on a copy of the release floorplan. It logged the same warnings as the release run, and
``check_power_grid`` found every shape of both nets connected. An abstract written from that database with the
flow's abstract step passed all eight items of the check::

    PASS reserved_m7_tracks   0 of 834 tracks blocked in R0, 0 in MY; tracks every 0.256 um from 0.016 um, 867 M7 shapes, clearance up to 0.088 um from a track centre
    PASS supply_straps        0 of 93 straps off their place in MY; M8 horizontal 38, M9 vertical 55
    PASS pin_access           0 obstructions cover a pin, 0 come within spacing, of 952 pin shapes
    PASS obstruction          0 of 9 layers (M1 to M9) open beyond pin access and reserved tracks

A copy of the floorplan made 2.048 um wider gave 55 straps centred on its own centre line, and the check passed
on it too. Moving the left-half straps of the new abstract to the other net, which keeps every position symmetric,
failed the item with 54 of 93 straps off their place. ``make check-abstract-fails`` and the stock-abstract fault
(``abstract-fault`` then ``check-abstract-as-built``) still fail on ``reserved_m7_tracks``.

What was not checked
--------------------

The drop figures come from a static solve of the routed release block in the layout tool, with the M9 straps and
their vias moved in memory to the new places. Each ``fakeram_256x64`` drew 7.8 mW and each ``fakeram_32x46`` 1.5 mW,
the cells had an input activity of 0.2, and sources stood every 7.2 um along each M9 strap. Like the solve of
:doc:`signoff_drop`, it ranks the two grids and does not replace the sign-off figure (1.28% and 1.43% on release
1.0). The worst point stayed at the same cell on each net. The sign-off command's drop check needs a routed block
and was not run. The new outline was not built, nothing was routed on the new grid, and no design-rule check ran on
the moved M8 to M9 vias. On the abstract of the grid stage, pin access and obstruction see no routing, so those two
items are weak there.

On the routed block
-------------------

The release 1.1 record run (:doc:`closure_1_1`) built the new grid on the new outline and routed it. The abstract of
that block passed all eight items, among them::

    PASS supply_straps        0 of 93 straps off their place in MY; M8 horizontal 38, M9 vertical 55

and the sign-off command's grid, DRC and LVS checks passed on it, with a static drop of 1.25% on VDD and 1.42% on
VSS at the same worst point as release 1.0.
