R47 port-register insertion of release 1.3
==========================================

The R44 layout of 1.3 (final DEF ``b3f9744c``) missed 1.2's port-register
clock table in five rows (``make lp-clock-table-check``): the ``apb_clk``
mean 29.0 ps early at ``ss_100C_1v60`` and its largest offset above 1.2's at
all three corners, and the ``core_clk`` mean in ``shift`` 34.3 and 21.4 ps
early at ``ss_100C_1v60`` and ``tt_025C_1v80``. R47 finds the cause on that
layout and mends it with a last layout stage, ``lp/insertion.tcl``.

Cause
-----

A scratch session (not committed) listed, at ``ss_100C_1v60`` on extracted
wires, each APB port register's arrival with its leaf buffer, on the 1.2 and
1.3 final layouts. Both take the same tree cells at the same places; the
routing differs.

- The APB branch ``clknet_4_0__f__00653_`` reaches two registers at the
  south edge, ``u_apb_rst_sync.sync_stage1`` and ``u_apb.cfg_req``. They
  were the early registers in 1.2 too, but 1.3 routes the branch 71 to 73 ps
  faster, which put them 123 and 87 ps ahead of the APB mean: the largest
  offsets at every corner.
- The branch ``clknet_4_1__f__00653_`` (54 registers) was 85 to 108 ps later
  in 1.2 than the rest of the APB tree, and 1.3 routes it with the rest. The
  offsets of 1.2 came from it; in 1.3 it takes 20 ps off the mean.
- In ``shift`` the APB registers take ``core_clk`` through the clock mux,
  whose shift input hangs on ``clkbuf_leaf_8_core_clk``. There they were
  about 50 ps earlier than in 1.2, 40 ps more than in ``func``.

Candidates
----------

Each candidate resizes cells of the routed tree in place, and is judged by
the clock table on the R44 layout's extracted wires without routing again
(``runs/r47_candidates.tcl``, one session for each mode and corner). The
cells: ``mux`` is ``u_apb_clock_mux.u_cell`` (``mux2_8``), ``branch`` is
``clkbuf_4_0__f__00653_`` and ``leaf1`` is ``clkbuf_leaf_1__00653_`` (both
``clkbuf_8``), ``apbroot`` is ``clkbuf_0_apb_clk`` (``clkbuf_16``, on the
mux's ``func`` input) and ``shiftleaf`` is ``clkbuf_leaf_8_core_clk``
(``clkbuf_8``). Means are in ps; the limits are 1.2's mean within 20 ps and
1.2's largest offset.

.. list-table::
   :header-rows: 1

   * - candidate
     - APB func mean ss / tt / ff
     - APB largest offset ss / tt / ff
     - core shift mean ss / tt / ff
   * - 1.2 (limits)
     - 2440.6 / 1363.8 / 901.5
     - 102.0 / 62.4 / 44.9
     - 4949.2 / 2728.8 / 1802.4
   * - none (R44)
     - 2411.6 / 1346.7 / 892.3
     - 123.0 / 85.7 / 57.2
     - 4914.9 / 2707.4 / 1790.1
   * - mux2_4
     - 2454.6 / 1351.2 / 890.6
     - 123.0 / 85.7 / 57.2
     - 4928.5 / 2707.8 / 1788.5
   * - mux2_2
     - 2501.5 / 1380.1 / 907.5
     - 123.0 / 85.7 / 57.2
     - 4947.0 / 2719.0 / 1795.3
   * - apbroot clkbuf_8
     - 2385.2 / 1328.0 / 878.0
     - 123.0 / 85.7 / 57.2
     - 4914.9 / 2707.4 / 1790.1
   * - mux2_4, branch clkbuf_4
     - 2455.3 / 1351.6 / 890.8
     - 51.5 / 49.8 / 35.1
     - 4928.8 / 2707.9 / 1788.6
   * - mux2_4, branch clkbuf_2
     - 2455.8 / 1351.9 / 891.1
     - 42.8 / 20.4 / 10.5
     - 4929.0 / 2708.1 / 1788.7
   * - mux2_4, branch and leaf1 clkbuf_4
     - 2455.5 / 1351.7 / 890.9
     - 36.6 / 28.6 / 20.6
     - 4928.9 / 2708.0 / 1788.6
   * - the same, shiftleaf clkbuf_4
     - 2455.5 / 1351.7 / 890.9
     - 36.6 / 28.6 / 20.6
     - 4942.0 / 2714.5 / 1792.5
   * - the same, shiftleaf clkbuf_2
     - 2455.5 / 1351.7 / 890.9
     - 36.6 / 28.6 / 20.6
     - 4939.2 / 2714.0 / 1792.7

The smaller mux delays the APB tree in both modes, 43 ps at the slow corner
and 5 ps at the typical one; ``mux2_2`` overshoots at the slow corner. The
smaller ``apbroot`` makes the tree earlier, since the larger buffer loads the
clock port's driving cell. The branch and leaf buffers pull the two south
registers in. With these, the ``shift`` mean stayed 20.7 and 21.0 ps early at
the slow and typical corners; the smaller ``shiftleaf`` delays the mux's
shift input and its only other load, one core tree buffer, behind which few
port registers lie (the ``core_clk`` ``func`` mean moved 0.2 ps). An
inserted buffer on the mux's shift input (``clkbuf_1`` with ``mux2_4``, tried
in a scratch session) made the ``shift`` mean 33 ps late at the slow corner. The clock
slew at the typical corner on the resized cells' nets was at most 126.5 ps
(``clkbuf_leaf_1__00653_``), under the 150 ps limit.

Stage and trial
---------------

``lp/insertion.tcl`` takes the last row but one: ``mux2_4``, ``clkbuf_4`` on
the branch, its leaf and ``shiftleaf``. Each cell must have its expected
master, keeps its origin, and the eight nets on the four cells are routed
again (no router violation left). The shift ECO now writes ``eco_shift``,
and the new stage writes ``eco``, which the fill stage reads.

The trial ran the stage on a copy of the R44 build at commit ``fb61bf3`` and
then ``make lp-final``, ``make lp-clock-table-check`` and ``make lp-gds``:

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

``lp-clock-table-check: pass, 9 rows against lp/clock_table_1_2.csv``. The
reroute moved the APB mean at the slow corner 6 ps below the estimate. The
stage's own figures on extracted wires: setup +0.599 ns before and +0.598 ns
after, hold +0.124 ns before and +0.134 ns after, no slew or load miss.

The trial's layout then passed ``signoff run signoff/prattle_sic-lp.toml``
in its own output folder, without ``--record``: ``SIGNOFF PASS
prattle_sic-lp: 32 passed; not applicable: lock, levels``, with 108.66 mW,
setup +0.583 ns (``func``, ``ss_100C_1v60``), hold +0.119 ns and cell area
543,276 um2, against +0.589 ns, +0.119 ns and 543,306 um2 for R44. The
layout of record is that of the clean run R49, equal to it byte for byte (``11afb66a``).
