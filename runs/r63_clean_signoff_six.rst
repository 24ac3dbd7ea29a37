R63 to R65 clean build and sign-off of releases 1.0 to 1.5
==========================================================

R63 is ``make signoff SIGNOFF_OPTIONS=--record`` in a fresh clone of commit
``0dec87a`` with an empty build folder and an empty ``HOME``. It started at
17:31 and ended at 20:44 (192 min). It built release 1.5 from the start
beside release 1.0 (9 minutes to its views), rebuilt 1.0, the 1.1 ECO and the
1.2 metal change, built 1.3 and 1.4 beside them, ran every own check on the
six layouts, and signed all six off. It exited 2, because one own check of
1.5 failed (below).

Final DEFs
----------

.. list-table::
   :header-rows: 1

   * - release
     - final DEF (md5, first 8)
     - equal to
   * - 1.0
     - ``5cebadb8``
     - R54
   * - 1.1
     - ``7f40702a``
     - R54
   * - 1.2
     - ``a88b3a11``
     - R54
   * - 1.3
     - ``11afb66a``
     - R54
   * - 1.4
     - ``d4790c38``
     - R54
   * - 1.5
     - ``c684fa34``
     - the local build of R62

Verdicts
--------

::

    SIGNOFF PASS prattle_sic: 29 passed; not applicable: lock, frozen, levels, faults, record
    SIGNOFF PASS prattle_sic-eco: 31 passed; not applicable: lock, levels, record
    SIGNOFF PASS prattle_sic-metal: 31 passed; not applicable: lock, levels, record
    SIGNOFF PASS prattle_sic-lp: 31 passed; not applicable: lock, levels, record
    SIGNOFF PASS prattle_sic-fast: 31 passed; not applicable: lock, levels, record
    make signoff: a 1.5 check failed, see build/sq15-checks.log
    SIGNOFF PASS prattle_sic-square: 31 passed; not applicable: lock, levels, record

Lock needs the locked copy beside the project, and ``--record`` writes the
record instead of comparing it. The 1.5 run, in excerpt::

    PASS  rebuilt      1 of 1 items passed
    PASS  grid         7 of 7 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        45 of 45 items passed
    PASS  clocks       13 of 13 items passed
    PASS  frozen       2 of 2 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          10 of 10 items passed, 555 s
    PASS  drc          3 of 3 items passed, 809 s
    PASS  goals        6 of 6 items passed
    PASS  faults       1 of 1 items passed
    SIGNOFF PASS prattle_sic-square: 31 passed; not applicable: lock, levels, record

Release 1.5 figures
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.5 (R63)
     - goal or limit
   * - die
     - 1,721.78 x 1,721.76 um, 2,964,492 um2
     - square within 0.5%, area within 0.5% of 2,965,074 um2 and not above
   * - setup slack, worst of every mode and corner
     - +0.537 ns (``func``, ``ss_100C_1v60``)
     - 0
   * - hold slack, worst of every mode and corner
     - +0.102 ns (``shift``, ``ff_n40C_1v95``)
     - 0
   * - power on the workload, ``tt_025C_1v80``
     - 108.59 mW
     - 121.19 mW
   * - clock network, registers, combinational, macros
     - 12.12, 15.08, 17.02, 64.37 mW
     -
   * - cell area
     - 548,003 um2
     - 595,658 um2
   * - IR drop at the feed points
     - 0.494% (8.90 mV)
     - 3%, and 1.5% for the chip
   * - wire length
     - 3,290,525 um
     -
   * - clock skew and mean latency (registers)
     - 0.716, 5.669 ns
     -
   * - scan chains
     - eight, 1,031 to 1,039 flops
     - eight, balanced

Worst paths at the sign-off, from its reports:

.. list-table::
   :header-rows: 1

   * - group
     - slack (ns)
     - path
   * - ``core_clk`` setup, ``func``, ss
     - +0.537
     - ``u_bank_a0.residual[20]`` to ``u_mf.g_mac[2].i_carry[13]``
   * - asynchronous (recovery), ss
     - +2.825
     - ``u_core_rst_sync.sync_stage2`` to ``u_decision.sym_q[13]``
   * - path delay (reset inputs), ss
     - +4.499
     - ``core_rst_n`` to ``_36061_/A1``
   * - ``apb_clk`` setup, ss
     - +10.895
     - ``apb_paddr[9]`` to ``u_apb.prdata[11]``
   * - hold, ``func``, ff
     - +0.122
     - ``u_bank_a0.residual[29]`` to ``u_bank_a0.defer_data[30]``
   * - hold, ``shift``, ff
     - +0.102
     - ``u_apb.stat_held[7]`` to ``u_apb.status[7]``

The worst read path of each macro, re-timed by ``runs/r62_read_paths.tcl``
on R63's slow-corner parasitics and effective constraints, has 1.610 ns
(``u_chan_b0``) to 3.422 ns (``u_res_a3_b0``) of slack. The residual macros
lie between 2.000 and 3.422 ns.

Own checks of 1.5
-----------------

Every check of ``make square-all-checks`` passed but one, and every fault
target failed as it should:

- the synthesis equals 1.3's byte for byte, and the final netlist is proved
  against it (12 s);
- outline, floorplan and scan (chains of 1,031 to 1,039 flops), the five
  earlier DEFs, the spare set (260 cells in 20 groups, 40 flops on no chain);
- clock offsets, feed points, scan shift, four-state reset and views;
- the port-register clock table, equal to R62's.

``make clocks``, the 1.0 check of the tree, failed at ``ss_100C_1v60``
in both modes on the ``clk0`` pins of the A0 pair::

    CLOCK FAIL func ss_100C_1v60: macro u_res_a0_b0.u_macro/clk0 core_clk +544.8 ps, limit 384.6
    CLOCK FAIL func ss_100C_1v60: macro u_res_a0_b1.u_macro/clk0 core_clk +531.4 ps, limit 384.6
    CLOCK FAIL shift ss_100C_1v60: macro u_res_a0_b0.u_macro/clk0 core_clk +549.6 ps, limit 500.0
    CLOCK FAIL shift ss_100C_1v60: macro u_res_a0_b1.u_macro/clk0 core_clk +536.2 ps, limit 500.0

The check holds every macro clock pin within 3% of the period (500 ps at
most) of the mean arrival at the flops. The 1.5 tree hangs each macro gate
above the leaf of most of its capture flops. For the A0 pair that leaf lies
late in the north-west of the tree, and the capture flops of the pair spread
over several leaves, up to 0.52 ns before ``clk0``. The sign-off's clocks
check, which counts the registers only, passes, and the read paths keep at
least 2.0 ns. The miss stands in ``tb/pending``.

R64, release run
----------------

R64 is ``signoff run signoff/prattle_sic-square.toml --release --out
build/signoff-release-square`` in the R63 clone on the same layout, updated
to the commit that holds R63's recorded figures (``9c10db1``), from 20:55 to
21:10::

    PASS  lvs          10 of 10 items passed, 574 s
    PASS  drc          3 of 3 items passed, 851 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS prattle_sic-square: 32 passed; not applicable: lock, levels

R65, centred macro gates
------------------------

R65 built 1.5 with the tree stage's centred rule (``SQUARE_TRIAL`` setting
``::square_gate_rule centred``): each macro gate climbs up to two levels
from the leaf net, to where ``clk0`` comes nearest the mean arrival of its
capture flops on placement wires. ``make clocks`` then found every macro
``clk0`` within 340 ps of the flop mean at ss (the A0 pair at +5.5 and
-2.5 ps in ``func``). The layout itself came out worse: its global route
was clean, but the ECO rounds on extracted wires went from +0.655 ns to
-0.495 ns and left two to five slew misses, and the final stage's estimate
was -3.39 ns on ``u_bank_a1.residual`` to the matched filter. It was not
signed off, and the rule stays a trial.

CI
--

``.ci/run`` on ``ddd178d`` in a clean clone, with only ``PATH`` and an empty
``HOME`` in its environment, ended with exit 0 in 15 min 7 s, while R63 ran
beside it. It added ``ci-square`` to R54's CI: the 1.5 placement, its
outline and floorplan checks with their faults, and the early check of the
1.5 level on its floorplan and grid::

    SIGNOFF PARTIAL prattle_sic-square (not signed off): 4 passed; not applicable: lock; not run: ...

Not checked
-----------

- The R63 sign-off was not repeated with the centred rule.
- The A0 pair's ``clk0`` against the 0.15 ns read allowance is reported,
  not judged, as the release asks.
