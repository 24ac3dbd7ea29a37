R04 congestion at its causes
============================

Starting from R03 (4,145 overflow on tracks), each change below was judged at
global route with the tile map and the layout picture.

.. list-table::
   :header-rows: 1

   * - step
     - change and reason
     - overflow
     - WNS, ns
     - hold, ns
     - cells
   * - 1
     - 1,840 x 1,572 um core for 48%, soft blockages over the top and bottom
       middle channels and the pair-channel mouths, south and west pins on
       their channel mouths, a region for each bank port's registers,
       density 0.60
     - 20,755
     - -0.098
     - +0.001
     - 43,738
   * - 2
     - bank-port logic added to the regions by netlist tracing
     - 57,531
     - -1.682
     - -0.001
     - 45,738
   * - 3
     - fewer cells per region, far ends of the pair channels blocked
     - 11,950
     - -0.448
     - -0.001
     - 43,627
   * - 4
     - no bank-port regions, no far-end blockages
     - 1
     - +0.760
     - +0.061
     - 43,489
   * - 5
     - as 4, middle macro row moved so that the router's gcell rows on both
       of its edges keep about three quarters of their tracks
     - 1
     - +0.663
     - +0.027
     - 43,496

The bank-port regions made every form worse. With only the registers inside,
the muxes and subtracters stayed outside and every wire crossed the mouth;
with the logic inside, the regions overfilled. The final scripts have none,
which also answers the floorplan notes' question of whether a region is
needed: it is not.

The one overflowing gcell left sits at (469 to 476, 441 to 448) um, inside
the A1 pair channel beside the macro edge. Step 5 is the committed
placement (47.69% utilization, 470,012 um2 of cells). The congestion map is
drawn at every placement (``congestion.png`` beside the placed database).
