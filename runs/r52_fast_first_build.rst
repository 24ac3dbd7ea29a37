R52 and R53 first build of release 1.4
======================================

R52 is the first build of 1.4 (``make fast-final``, then ``make fast-gds``):
the first change of the census plan (R51), synthesis, placement, the tree and
every repair at 11.63 ns, on the 1.3 flow with no other setting changed. R53
sets the port-register insertion stage for 1.4's own tree.

Stages
------

Slack is the flow's own figure at ``ss_100C_1v60`` (setup) and
``ff_n40C_1v95`` (hold), with the sign-off's extraction rules from the ECO
rounds on.

.. list-table::
   :header-rows: 1

   * - stage
     - 1.3 at 12.82 ns (R49)
     - 1.4 at 11.63 ns (R52)
   * - synthesis estimate, cells
     - +0.12 ns, 39,191
     - +0.18 ns, 42,869
   * - placement setup (ideal clocks), cells
     - +0.844 ns, 43,136
     - +0.423 ns, 46,926
   * - clock tree setup, hold
     - +0.890, +0.100 ns
     - +0.263, +0.100 ns
   * - route stage: global-route overflow, router violations
     - 14 tracks, 0
     - 189 tracks, 0
   * - first functional ECO round: setup before, hold buffers
     - -0.617 ns, 1,297
     - -1.057 ns, 1,397
   * - after both functional rounds: setup, hold
     - +0.597, +0.125 ns
     - +0.224, +0.128 ns
   * - final: setup, hold
     - +0.583, +0.119 ns (sign-off)
     - +0.196, +0.141 ns

The route stage's setup repair on the global routes took the first group of
R51 from -4.3 ns (the global-route estimate) to +0.24 ns, mostly by sizing:
20,827 cells resized and 3,242 buffers added. No RTL change and no scheduled
skew were needed, so the second and third changes of the plan were not built.

Shift round and the A3 pair channel
-----------------------------------

The global-route overflow of 189 tracks lay almost all at the north mouth of
the pair channel between ``u_res_a3_b0`` and ``u_res_a3_b1`` (x 1,372 to
1,453 um, y 430 to 490 um), where 1.3 had 14. The channel holds 571 cells in
1.4 against 445 in 1.3, most of them repair buffers (113 against 63) and
slew buffers (149 against 117) on the nets through the mouth. The detailed
route still finished clean, and so did the functional ECO rounds, but the
shift round failed twice:

- It padded 172 endpoints whose hold already met its 0.05 ns margin (+0.072
  ns before the edits) with 144 hold buffers. The router left 7 violations
  at the mouth after four calls, and the extraction stopped on 9 shorts::

      router violations after the ECO route: 7
      [ERROR RCX-0577] 9 faults of the layout; no parasitics are kept.

- With the nets in violation routed again from new global routes
  (``ECO_RIP_UP``), 7 violations on 10 nets became 21 on 32.

The third build repairs shift hold only when an endpoint misses its margin
(``ECO_HOLD_ONLY_MISSES``, 1.4's shift round alone). The round then changed
35 nets for slew and routed clean. The cost is hold margin in shift: the
sign-off reads +0.038 ns at ``ff_n40C_1v95`` on the scan hop from
``u_apb.pending_cfg[70]`` (``core_clk``) to ``u_apb.cfg_held[43]``, which
``core_clk`` reaches through the APB clock mux 0.247 ns later. The flow's
own figure there was +0.072 ns. 1.3 kept +0.119 ns.

Both settings stand in the 1.4 make variables (``fast/fast.mk``); the
earlier releases never set them, and their final DEFs were rebuilt unchanged
(``make gds eco-gds metal-gds``: ``5cebadb8``, ``7f40702a``, ``a88b3a11``).

Trial sign-off
--------------

``signoff run signoff/prattle_sic-fast.toml`` on the R52 layout (final DEF
``50d43ffc``), with the 1.3 insertion edits, passed every check but the
record, which needs a row from a ``--record`` run::

    PASS  slack        45 of 45 items passed, 195 s
    PASS  power        4 of 4 items passed, 475 s
    PASS  goals        6 of 6 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for prattle_sic-fast: run once with --record, and commit it
    figures: ... cell_area_um2=5.6133e+05 wire_length_um=3.253e+06 power_mw=115.45 period_ns=11.63
      setup_slack_ns=0.23561 hold_slack_ns=0.038495 timed_endpoints=35870 exceptions=13 excepted_endpoints=2405
    SIGNOFF FAIL prattle_sic-fast (not signed off): 32 passed; failed: record; not applicable: levels

The repair margins stay those of 1.3, which R41 derived from the flow's
estimates against extraction and which do not follow the period. At this
sign-off setup came out 0.040 ns above the flow's final figure (+0.236
against +0.196 ns), within R41's 0.06 ns, and shift hold 0.034 ns below it
(+0.038 against +0.072 ns) on the hop that the shift round no longer pads.

The workload ran at the new period, as the log of the power check shows::

    run workload, seed 1, core_clk 11.630 ns, apb_clk 40 ns from 10.284 ns

The port-register clock table (``make lp-clock-table-check`` on the R52
layout) then failed two rows of nine: the ``apb_clk`` mean in ``func`` at
``ss_100C_1v60`` was 28.8 ps late against 1.2's and the ``core_clk`` mean in
``shift`` at ``ss_100C_1v60`` 26.9 ps late, both over the 20 ps limit.

R53 port-register insertion
---------------------------

The insertion stage of 1.3 resizes four tree cells (R47), chosen on 1.3's
routing, where the APB registers were early. 1.4's routing leaves them
later, so we judged the candidates again on the 1.4 layout before the stage
(``build/fast14/eco_shift``), with ``runs/r47_candidates.tcl``, one session
for each mode and corner. ``mux`` is ``u_apb_clock_mux.u_cell`` to
``mux2_4``, ``branch+leaf`` the buffers ``clkbuf_4_0__f__00653_`` and
``clkbuf_leaf_1__00653_`` to ``clkbuf_4``, and ``shift leaf``
``clkbuf_leaf_8_core_clk`` to ``clkbuf_4``. Means in ps, largest offsets in
parentheses:

.. list-table::
   :header-rows: 1

   * - candidate
     - APB func mean, ss / tt / ff
     - APB func largest offset, ss
     - core shift mean, ss / tt / ff
   * - 1.2 (limits)
     - 2440.6 / 1363.8 / 901.5
     - 102.0
     - 4949.2 / 2728.8 / 1802.4
   * - none
     - 2427.5 / 1352.7 / 898.9
     - 121.2
     - 4950.2 / 2724.5 / 1801.7
   * - branch+leaf
     - 2428.4 / 1353.1 / 899.2
     - 43.6
     - 4950.5 / 2724.7 / 1801.8
   * - mux, branch+leaf
     - 2469.5 / 1356.5 / 897.1
     - 43.6
     - 4963.5 / 2724.8 / 1800.1
   * - all four (1.3's edits)
     - 2469.5 / 1356.5 / 897.1
     - 43.6
     - 4976.7 / 2731.4 / 1804.0

Without edits the two south-edge APB registers put the largest offset over
1.2's, as in 1.3. ``branch+leaf`` alone meets all nine rows, with the
``core_clk`` func rows (4970.5 / 2724.9 / 1799.0 ps, offsets 333.4 / 194.0 /
122.7 ps) untouched by any candidate. ``fast/insertion.tcl`` gives the
insertion stage these two edits for 1.4; 1.3 keeps its four. The stage
rerouted three nets, and the final DEF of this build is ``d4790c38``.
