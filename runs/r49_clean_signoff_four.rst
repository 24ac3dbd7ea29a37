R49 and R50 clean build and sign-off of releases 1.0 to 1.3
===========================================================

R49 is ``make signoff SIGNOFF_OPTIONS=--record`` in a fresh clone of commit
``fffa6f4`` with an empty build folder and an empty ``HOME``. It started at
05:12 and ended at 07:45 with exit 0 (153 min). It rebuilt release 1.0, the
1.1 ECO and the 1.2 metal change, built 1.3 beside them, ran every own check
on the four layouts and signed all four off.

Two earlier clean runs of this session were stopped after their 1.0 stages,
each when a change that it lacked was committed, and decided nothing: R46 (at
``c61fa5b``) for the insertion stage of R47, R48 (at ``fb61bf3``) for the
top-level equivalence.

Final DEFs
----------

.. list-table::
   :header-rows: 1

   * - release
     - final DEF (md5, first 8)
     - equal to
   * - 1.0
     - ``5cebadb8``
     - R38
   * - 1.1
     - ``7f40702a``
     - R38
   * - 1.2
     - ``a88b3a11``
     - R38
   * - 1.3
     - ``11afb66a``
     - trial R47

The insertion stage of 1.3 (``build/lp13/eco/figures.txt``) resized four
cells and routed eight nets again; setup +0.599 ns before and +0.598 ns
after, hold +0.124 and +0.134 ns on the flow's extraction, no slew or load
miss.

Own checks
----------

Every own check of the four layouts passed, each with its fault target: the
constraint, floorplan and scan checks, equivalence, clocks and macro offsets,
feed points, scan shift, the four-state reset check, views and macro slots on
all four layouts; the 1.1 and 1.2 bench, locality and patch checks; and for
1.3 the bench, the wrapper proof and its models, the top-level equivalence,
the layout's equivalence, and ``make lp-own-checks``::

    lp-proof: pass, 1.3 equals 1.2, except that with the kit's model it holds rdata where 1.2 drives x
    lp-equiv-top: pass, the 1.3 top equals the 1.2 top at every port, register and macro pin but clk0
    lp-equiv-top-fault: pass, the moved select of u_res_a1_b0 was caught at its csb0 alone
    macro positions: pass, 10 macros, outline and units as in the reference
    lp-clock-table-1-2: pass, lp/clock_table_1_2.csv equals the table built from build/eco12/final/prattle_sic.def
    lp-clock-table-check: pass, 9 rows against lp/clock_table_1_2.csv
    lp-earlier-defs: pass, the final DEFs of flow eco11 eco12 are unchanged

The clock table of the 1.3 layout against 1.2's:

.. list-table::
   :header-rows: 1

   * - row
     - mean, ps (1.2, moved)
     - largest offset, ps (1.2)
   * - core_clk func ss / tt / ff
     - 4940.8 (4955.4, -14.6) / 2709.1 (2719.2, -10.1) / 1790.1 (1795.3, -5.2)
     - 298.7 (366.3) / 176.2 (214.5) / 111.9 (135.4)
   * - apb_clk func ss / tt / ff
     - 2449.4 (2440.6, +8.8) / 1348.5 (1363.8, -15.3) / 889.3 (901.5, -12.2)
     - 39.3 (102.0) / 20.4 (62.4) / 12.5 (44.9)
   * - core_clk shift ss / tt / ff
     - 4938.9 (4949.2, -10.3) / 2713.0 (2728.8, -15.8) / 1791.7 (1802.4, -10.7)
     - 300.7 (372.4) / 172.2 (205.0) / 110.3 (128.3)

``make clock-offsets`` on the 1.3 layout gives the worst macro ``clk0``
offset from its capture flops as +0.210 ns (``u_res_a1_b1``, slow corner),
against +0.236 ns on the R44 layout (floorplan notes).

Sign-off
--------

::

    SIGNOFF PASS prattle_sic: 29 passed; not applicable: lock, frozen, levels, faults, record
    SIGNOFF PASS prattle_sic-eco: 31 passed; not applicable: lock, levels, record
    SIGNOFF PASS prattle_sic-metal: 31 passed; not applicable: lock, levels, record
    SIGNOFF PASS prattle_sic-lp: 31 passed; not applicable: lock, levels, record

``lock`` is not applicable in a clone, which has no locked copy beside it;
``signoff lock`` passes in the project. ``record`` is not applicable under
``--record``, which wrote the figures: those of 1.0, 1.1 and 1.2 equal the
committed ones, and the 1.3 rows now in ``runs/signoff.csv`` are R49's. The
1.3 run, about 15 min::

    PASS  slack        45 of 45 items passed, 121 s
    PASS  equiv        6 of 6 items passed, 140 s
    PASS  clocks       13 of 13 items passed, 220 s
    PASS  frozen       4 of 4 items passed, 269 s
    PASS  power        4 of 4 items passed, 364 s
    PASS  ir           2 of 2 items passed, 406 s
    PASS  lvs          10 of 10 items passed, 562 s
    PASS  drc          3 of 3 items passed, 792 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       1 of 1 items passed, 77 s

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2 (R38)
     - 1.3 (R44)
     - 1.3 (R49)
   * - power
     - 121.19 mW
     - 108.67 mW
     - 108.66 mW (goal 109.0)
   * - cell area
     - 595,658 um2
     - 543,306 um2
     - 543,276 um2 (goal 595,658)
   * - synthesized cells
     - 39,360
     - 39,191
     - 39,191
   * - setup, hold slack
     - +0.718, +0.153 ns
     - +0.589, +0.119 ns
     - +0.583, +0.119 ns
   * - mean core_clk insertion at the port registers, ss (sign-off)
     - 5.071 ns
     - 5.058 ns
     - 5.059 ns
   * - port-register offset, global skew (sign-off, ss)
     - 0.361, 0.629 ns
     - 0.318, 0.605 ns
     - 0.316, 0.580 ns
   * - clock slew at the register pins, tt
     - 134.7 ps
     - 135.2 ps
     - 135.2 ps
   * - IR drop
     - 0.455% (8.19 mV)
     - 0.403% (7.25 mV)
     - 0.403% (7.25 mV)

``make lp-power-breakdown`` on the R49 layout and its sign-off power check
(run afterwards in the same clone, with the 1.3 stages) gives the same cells
by kind as R44: 5,080 func and 173 shift hold buffers, 1,740 setup repair
buffers and 3,863 rebuilt cells, 1,282 slew and load buffers; the insertion
stage adds none.

Release run, R50
----------------

R50 is ``signoff run signoff/prattle_sic-lp.toml --release`` in the R49
clone on the same layout, updated to commit ``8071931`` so that the record
check compares with the committed R49 figures, in its own output folder,
from 07:49 to 08:04::

    PASS  lvs          10 of 10 items passed, 573 s
    PASS  drc          3 of 3 items passed, 801 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS prattle_sic-lp: 32 passed; not applicable: lock, levels

CI
--

``.ci/run`` on ``fffa6f4`` in a clean clone, with only ``PATH`` and an empty
``HOME`` in its environment, ended with exit 0 in 14 min 26 s, with the 1.3
wrapper proofs and the top-level equivalence and its fault (about 4 min of
it) beside the earlier releases' checks.
