.. ===========================================================================
.. top_place_spine.rst : first top placement
.. ===========================================================================

=============================================
Top placement: the taken bits along the spine
=============================================

1 Run 5
=======

The top was placed with the eight banks as macros from the placed bank's
abstract and timing view (bank run 4, written at placement with ideal clocks).
The outline is 574.128 by 287.01 um with a 44.01 um spine and 11.66 um
channels. Setup missed by 102 ps on 231 endpoints, all of them bank pins.

============================================ ========== ===========
endpoint                                     slack (ps) arrival (ps)
============================================ ========== ===========
u_bank4/fetch_taken[0]                       -102.1     781.6
u_bank3/fetch_taken[21]                      -99.7      781.3
u_bank4/lkp_sel[0]                           about -99  not read
============================================ ========== ===========

2 Cause
=======

The taken bits enter on the west edge at 390 ps and reach the pins of the
east banks (u_bank3 and u_bank4) about 391 ps later, against the 280 ps of
the plan. The last hop has a slew of 325 ps. Placement estimates wires from
the platform's average layer values, while these nets are meant to run on M6,
and repair sized their repeaters on that estimate. The banks' timing view asks
for the bits 33 ps before the bank budget (689 ps against 722 ps), because the
view was written with set_driving_cell still in the SDC. lkp_sel into the east
banks misses for the same reason of distance.

3 Next
======

Judge the spine at global route, where the taken-bit and loop nets get their
layer, with M6 assigned to them and strong repeaters; write the bank's views
from an SDC without set_driving_cell; and place the top's issue logic at the
middle of the spine so that both rows see half the distance. Nothing here was
run yet.
