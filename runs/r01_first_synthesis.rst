R01 first synthesis and the choice of MF_MACS
=============================================

The whole RTL was synthesized at the slow corner (ss_100C_1v60, 12.82 ns)
once for each accepted matched-filter pool size, with the same script and
constraints (``make synth`` with a copy of the RTL whose ``sic_pkg`` sets
``MF_MACS``). Counts are the synthesis report's cells, before scan, tree and
repair.

.. list-table::
   :header-rows: 1

   * - ``MF_MACS``
     - cells
     - registers
     - cell area, um2
     - estimated slack, ns
   * - 3
     - 39,881
     - 8,291
     - 403,229
     - +0.17
   * - 4
     - 40,554
     - 8,293
     - 411,826
     - +0.08
   * - 5
     - 44,568
     - 8,559
     - 451,027
     - +0.08
   * - 6
     - 45,518
     - 8,693
     - 474,367
     - +0.32

Placed with scan flops and repair buffers, 3 gave 44,183 cells and 4 gave
44,513 (runs R02 and R03). The generic product routing at 3 costs nearly as
much as the fourth multiplier saves, so the two sizes differ by only 330
placed cells.

Decision
--------

We set ``MF_MACS`` to 3, the accepted size nearest 35,000 placed cells.
Its pass takes 979 cycles and its worst decision latency is 6 edges, both
within the specification's limits (field time about 17,800 cycles against
27,000).

Every size lands 4,000 to 10,000 cells above the plan's estimate of about
30,000 placed cells. The excess is in the signature builder (about 7,600
cells against 3,200, because 16 chips finish at once at each antenna's last
tap and are rounded in parallel) and the ranker (about 3,500 against 2,200).
The cell ceiling of the sign-off limits (70,000) is not at risk, and the
4 x 3 grid holds for cell areas up to about 0.55 mm2.
