R51 path census of 1.3 at 11.63 ns
==================================

Release 1.4 must close the 1.3 design at a ``core_clk`` period of 11.63 ns.
Before any change we timed the R49 layout of 1.3 (final DEF ``11afb66a``)
against the 1.4 limits with the sign-off's own timing, and sorted the
failing endpoints by where they start and end::

    make fast-census CENSUS_LAYOUT=build/lp13

The target runs ``signoff run signoff/prattle_sic-fast.toml -D
layout=build/lp13 --only timing``, then ``runs/r51_census.py group`` on the
sign-off's endpoint table of ``func`` at ``ss_100C_1v60``, and reports the
worst path of each group again (``runs/r51_census.tcl``) on the sign-off's
parasitics, with input pins, so that cell and wire delay can be told apart.
Those reports agree with the sign-off's slack within 4 ps on every
register path. The port path does not: the session's port budgets count from
another reference than the sign-off's, so its figures are left out.

Sign-off figures
----------------

::

    FAIL  slack        43 of 45 items passed
      fail setup/func/ss_100C_1v60: -0.38702 ns (at least 0), u_sequencer.mf_buffer$_DFFE_PP0P_/Q
           to u_mf.g_mac[0].q_carry[9]$_DFF_P_/D; 93 of 16917 endpoints miss, by 10.7 ns in all
      fail output_setup/func/ss_100C_1v60: -0.32216 ns (at least 0),
           u_sig_a0.g_buffer[1].newer_chips[154]$_DFF_P_/Q to scan_out[5]; 2 of 87 endpoints miss
    PASS  electrical, corners, parasitics, clocks, constrained, exceptions, sdc
    figures: period_ns=11.63 setup_slack_ns=-0.38702 hold_slack_ns=0.11898 exceptions=13 excepted_endpoints=2405

Setup passes at ``tt_025C_1v80`` (+2.393 ns) and ``ff_n40C_1v95``, and hold
passes everywhere: the worst is +0.119 ns at ``ff_n40C_1v95`` in both modes,
from ``u_mf.symbol_e3[3]`` to the scan data pin of
``u_bank_a3.regen_i_e1[11]``. The new constraints pass the ``sdc`` check,
which is the first check of the falling-edge uncertainty (0.609 ns) and the
crossing bounds (11.63 ns).

Groups
------

95 endpoints fail, all at ``ss_100C_1v60`` in ``func``. The table lists
every group with a failing endpoint, the named groups whatever their slack,
and the other unit pairs within 0.3 ns. Skew is the capture register's
clock arrival less the launch register's, each counted from its own edge.
Depth counts the cells between the launch register and the endpoint.

.. list-table::
   :header-rows: 1

   * - group
     - failing
     - total, ns
     - worst, ns
     - depth
     - cell, ns
     - wire, ns
     - skew, ns
   * - sequencer to matched filter
     - 82
     - -9.909
     - -0.387
     - 25
     - 10.621
     - 0.074
     - -0.609
   * - ports (``scan_out`` in ``func``, ``tap_valid``)
     - 3
     - -0.562
     - -0.322
     -
     -
     -
     -
   * - sequencer to bank port A1
     - 4
     - -0.310
     - -0.163
     - 22
     - 10.434
     - 0.119
     - -0.703
   * - bank port A1 to matched filter
     - 1
     - -0.154
     - -0.154
     - 14
     - 10.600
     - 0.123
     - -0.407
   * - sequencer to bank port A3
     - 5
     - -0.286
     - -0.109
     - 21
     - 10.573
     - 0.043
     - -0.620
   * - ranker to ranker
     - 0
     -
     - +0.010
     - 14
     - 10.795
     - 0.005
     - -0.494
   * - macro read (half cycle)
     - 0
     -
     - +0.024
     - 5
     - 4.112
     - 0.332
     - -0.635
   * - signature store A3 to matched filter
     - 0
     -
     - +0.092
     - 24
     - 10.100
     - 0.146
     - -0.584
   * - clock-gate enables
     - 0
     -
     - +0.349
     - 9
     - 7.486
     - 0.157
     - -2.849
   * - macro write
     - 0
     -
     - +1.880
     - 8
     - 8.891
     - 0.093
     - -0.401
   * - APB crossings (``set_max_delay`` 11.63 ns)
     - 0
     -
     - +6.415
     -
     -
     -
     -

Eight more unit pairs lie between +0.076 and +0.276 ns. The table in
full is ``build/census_lp13/paths/census.rst``.

Cause
-----

90 of the 95 failing endpoints start at one register,
``u_sequencer.mf_buffer``, which tells the four signature stores which of
their two buffers the matched filter reads. In the worst path it takes 1.22
ns through six inverters to reach the store's buffer select, 2.47 ns through
the store's and the filter's selects and the broadcast to the partial
products, and 6.3 ns through the carry-save tree::

    5.3283 ^ u_sequencer.mf_buffer$_DFFE_PP0P_/CLK (sky130_fd_sc_hd__sdfrtp_1)
    6.0342 ^ u_sequencer.mf_buffer$_DFFE_PP0P_/Q (sky130_fd_sc_hd__sdfrtp_1)
    7.2472 ^ rebuffer2307/Y (sky130_fd_sc_hd__inv_4)
    9.7164 ^ rebuffer7881/Y (sky130_fd_sc_hd__inv_16)
   11.1782 v _41255_/COUT (sky130_fd_sc_hd__fa_1)
   13.3364 v _41327_/SUM (sky130_fd_sc_hd__fa_1)
   14.4460 v _41329_/COUT (sky130_fd_sc_hd__fa_1)
   16.0231 v u_mf.g_mac[0].q_carry[9]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)
   16.3488 ^ u_mf.g_mac[0].q_carry[9]$_DFF_P_/CLK (capture, 11.63 ns later)
   -0.3870   slack (VIOLATED)

The skew column is mostly on-chip variation, not tree imbalance. Every
register sits about 5 ns down 1.2's tree at ``ss_100C_1v60``, and the
derates of 0.95 and 1.05 on the parts that launch and capture do not share
cost about 0.5 ns on every path; the common part comes back as 0.083 ns of
reconvergence pessimism. 1.2's tree must stay, because the port registers
keep 1.2's insertion, so that cost stays too.

1.3 was synthesized and repaired for 12.82 ns, where these paths had 0.8 ns
to spare, so nothing in the flow worked on them. The three full adders in
``fa_1`` take 1.11 to 1.27 ns each.

Plan
----

Each change names the group it attacks and the gain we expect, before it is
built.

1. Synthesis, placement, the tree and every repair at 11.63 ns (all
   groups). Synthesis estimates +0.18 ns at 11.63 ns against +0.12 ns at
   12.82 ns for 1.3, and 1.3 then ended 0.46 ns above its estimate. We expect
   0.3 to 0.5 ns on the first four groups, most of it from sizing the adders
   and buffering ``mf_buffer``'s net.
2. If that is short: skew on the product registers of the matched filter
   (512 registers behind the four multiplier clock gates, none of them a
   port register), by a delay cell at each gate's clock input. The paths
   that leave those registers have their own slack to give, and hold at
   ``ff_n40C_1v95`` must cover a third of the skew in both modes. Up to 0.3
   ns on the first group.
3. If that is short too: a copy of ``mf_buffer`` in each signature store,
   loaded with the sequencer's next value under the same enable. The net
   then reaches about a hundred selects in one store instead of four
   hundred across the die. About 0.5 ns on the first, third and fifth
   groups. It moves registers, so it needs a proof from reset.

The port group is the last stage of the chains in ``func``, where
``scan_out`` keeps a 6.4 ns budget. 1.4 restitches the chains, and the
flow's repair times these outputs as any other.
