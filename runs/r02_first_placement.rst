R02 and R03 first placements
============================

The first full-size netlist (``MF_MACS`` 4, then 3) was placed on the plan's
1,840 x 1,560 um core with scan flops swapped in and eight chains stitched by
location, then globally routed (``make place``).

.. list-table::
   :header-rows: 1

   * - run
     - ``MF_MACS``
     - cells
     - utilization
     - WNS, ns (ideal clocks)
     - hold, ns
     - overflow
   * - R02
     - 4
     - 44,513
     - 49.95%
     - +0.130
     - +0.003
     - 2,796 (off-track count)
   * - R03
     - 3
     - 44,183
     - 49.31%
     - +0.003
     - -0.000
     - 230 off-track, 4,145 on tracks

Timing was already inside the 5% bar (WNS no worse than -0.64 ns) at the slow
corner with scan, clock gates, OCV and uncertainty. Routing was not. The
router's report placed the overflow in three spots, summed by 100 um tile:

- the middle vertical channel of the bottom row (x 800 to 1100, y 200 to
  500), up to 374 a tile
- the mouth of the middle channel on the upper horizontal channel (x 800 to
  1100, y 1000 to 1200), up to 305
- the top mouth of the A1 pair channel (x 300 to 500, y 400 to 600), up to
  106, and the die margin under the bottom-row macros, 15 to 105 a tile

Diagnosis
---------

The macros block met1 to met4 over their whole area and signals may use only
met1 to met4, so every wire runs in the channels. ``global_placement
-density 0.55`` spread the cells evenly over all free area, so the 40 um
middle channel and the 80 um pair channels filled with logic that competed
with the through wires. The south pins were spread along the edge under the
macros, where the core margin is only about 10 um.

R03 also showed that the router's default count (230) hides routes it has
moved off the tracks. Detailed routing can use only real tracks, so from R04
on the congestion figure is taken with routes held to tracks (4,145 on the
R03 placement).
