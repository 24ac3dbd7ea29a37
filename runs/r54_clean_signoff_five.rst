R54 and R55 clean build and sign-off of releases 1.0 to 1.4
===========================================================

R54 is ``make signoff SIGNOFF_OPTIONS=--record`` in a fresh clone of commit
``db3500b`` with an empty build folder and an empty ``HOME``. It started at
11:24 and ended at 14:48 with exit 0 (204 min). It rebuilt release 1.0,
the 1.1 ECO and the 1.2 metal change, built 1.3 and 1.4 beside them, ran
every own check on the five layouts and signed all five off.

An earlier clean run at ``69e151d`` was stopped after 19 minutes, when the
local checks of 1.4 showed that its chain trace counted the 40 spare flops
as missing from the chains (fixed in ``db3500b``). It decided nothing.

Final DEFs
----------

.. list-table::
   :header-rows: 1

   * - release
     - final DEF (md5, first 8)
     - equal to
   * - 1.0
     - ``5cebadb8``
     - R49
   * - 1.1
     - ``7f40702a``
     - R49
   * - 1.2
     - ``a88b3a11``
     - R49
   * - 1.3
     - ``11afb66a``
     - R49
   * - 1.4
     - ``d4790c38``
     - the local build of R53

Verdicts
--------

::

    SIGNOFF PASS prattle_sic: 29 passed; not applicable: lock, frozen, levels, faults, record
    SIGNOFF PASS prattle_sic-eco: 31 passed; not applicable: lock, levels, record
    SIGNOFF PASS prattle_sic-metal: 31 passed; not applicable: lock, levels, record
    SIGNOFF PASS prattle_sic-lp: 31 passed; not applicable: lock, levels, record
    SIGNOFF PASS prattle_sic-fast: 31 passed; not applicable: lock, levels, record

The 1.4 sign-off, at 11.63 ns in ``func``:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.4 (R54)
     - goal or limit
   * - setup slack, worst of every mode and corner
     - +0.236 ns (``func``, ``ss_100C_1v60``)
     - 0
   * - hold slack, worst of every mode and corner
     - +0.043 ns (``shift``, ``ff_n40C_1v95``)
     - 0
   * - power on the workload at 11.63 ns, ``tt_025C_1v80``
     - 115.46 mW
     - 121.19 mW
   * - cell area
     - 561,351 um2
     - 595,658 um2
   * - IR drop at the feed points
     - 0.418% (7.53 mV)
     - 3%
   * - standard cells in the final layout
     - 60,391 (260 spares)
     -
   * - global skew, port-register skew, ``core_clk``, ss
     - 0.598 ns, 0.340 ns
     - 0.5 ns (port registers)
   * - excepted endpoints, exceptions
     - 2,405, 13
     -

The power check's workload ran at the new period::

    run workload, seed 1, core_clk 11.630 ns, apb_clk 40 ns from 10.284 ns
    power/total: 115.5 mW on the run test=workload,seed=1,period_ns=11.63, mode func, corner tt_025C_1v80
    power/period/core_clk: the workload test=workload,seed=1,period_ns=11.63 runs core_clk at 11.63 ns, and the mode func signs it off at 11.63 ns

``make fast-power-breakdown`` on the R54 layout, run afterwards in the same
clone, splits the power into 13.43 mW of clock network, 16.80 mW of
registers, 20.44 mW of combinational logic and 64.79 mW of macros, and
counts 5,436 func and 40 shift hold buffers, 2,260 setup repair buffers and
8,845 rebuilt cells, 1,338 slew and load buffers and the 260 spares.

Own checks of 1.4
-----------------

Every own check of the five layouts passed, each with its fault target, as
in R49 for 1.0 to 1.3. For 1.4, ``make fast-checks`` ran the bench at 11.63
ns (11 runs), the wrapper proofs, the top-level equivalence of the 1.4
synthesis against 1.2 and its fault, the layout's equivalence, the macro
positions, the clock table, the earlier DEFs, clocks, clock offsets, feed
points, scan shift, the four-state reset check, views and macro slots, and
then the constraints' derivation and the spare set::

    lp-equiv-top: pass, the top of build/fast14/synth equals the 1.2 top at every port, register and macro pin but clk0
    macro positions: pass, 10 macros, outline and units as in the reference
    lp-clock-table-check: pass, 9 rows against lp/clock_table_1_2.csv
    lp-earlier-defs: pass, the final DEFs of flow eco11 eco12 lp13 are unchanged
    scan-shift: pass
    fast-sdc-check: pass, constraints/fast/func.sdc equals its derivation from constraints/func.sdc
    spare check: pass, 260 cells in 20 groups as in the reference, 600 inputs on their group's tie nets, 240 outputs open, 40 flops on no chain and off the clock tree

The clock table of the 1.4 layout against 1.2's (ps):

::

    core_clk func ss_100C_1v60     registers  376 (1.2  364)  mean 4971.0 ps (1.2 4955.4, +15.6)  largest offset 332.7 ps (1.2 366.3)
    core_clk func tt_025C_1v80     registers  376 (1.2  364)  mean 2725.0 ps (1.2 2719.2, +5.8)  largest offset 193.5 ps (1.2 214.5)
    core_clk func ff_n40C_1v95     registers  376 (1.2  364)  mean 1799.0 ps (1.2 1795.3, +3.7)  largest offset 122.4 ps (1.2 135.4)
    apb_clk func ss_100C_1v60      registers  223 (1.2  224)  mean 2430.7 ps (1.2 2440.6, -9.9)  largest offset  44.9 ps (1.2 102.0)
    apb_clk func tt_025C_1v80      registers  223 (1.2  224)  mean 1354.4 ps (1.2 1363.8, -9.4)  largest offset  29.3 ps (1.2  62.4)
    apb_clk func ff_n40C_1v95      registers  223 (1.2  224)  mean  899.8 ps (1.2  901.5, -1.7)  largest offset  25.9 ps (1.2  44.9)
    core_clk shift ss_100C_1v60    registers  599 (1.2  588)  mean 4952.4 ps (1.2 4949.2, +3.2)  largest offset 351.3 ps (1.2 372.4)
    core_clk shift tt_025C_1v80    registers  599 (1.2  588)  mean 2725.7 ps (1.2 2728.8, -3.1)  largest offset 192.8 ps (1.2 205.0)
    core_clk shift ff_n40C_1v95    registers  599 (1.2  588)  mean 1802.2 ps (1.2 1802.4, -0.2)  largest offset 119.2 ps (1.2 128.3)

The eight chains hold 1,033 to 1,038 flops. The spares stage made 20 groups
for 59,947 placed cells, and the tie route routed 40 nets with no violation.

Worst paths before and after
----------------------------

The census of R51 grouped the failing endpoints of 1.3 at 11.63 ns. The same
grouping of the 1.4 sign-off (``make fast-census CENSUS_TIMED=1`` on the R54
run folder) gives, for the endpoints of each 1.3 group and for the worst
hold path:

.. list-table::
   :header-rows: 1

   * - group of R51 (1.3 endpoints)
     - 1.3 at 11.63 ns (R51), ns
     - 1.4 (R54 layout), ns
     - worst path of those endpoints in 1.4
   * - sequencer to matched filter (82)
     - -0.387
     - +0.587
     - ``u_sig_a3.g_buffer[0].newer_chips[3]`` to ``u_mf.g_mac[0].q_sum[17]``
   * - ports (3)
     - -0.322
     - +0.259
     - ``tap_valid`` to ``u_sequencer.stat_tap_err[6]``
   * - sequencer to bank port A1 (4)
     - -0.163
     - +0.824
     - ``u_sequencer.mf_buffer`` to ``u_bank_a1.regen_q_e0[6]``
   * - bank port A1 to matched filter (1)
     - -0.154
     - +0.818
     - ``u_sequencer.mf_buffer`` to ``u_mf.g_mac[0].i_sum[13]``
   * - sequencer to bank port A3 (5)
     - -0.109
     - +0.828
     - ``u_sig_a3.g_buffer[0].newer_chips[3]`` to ``u_bank_a3.regen_q_e0[6]``

Over all endpoints, the groups of the census now read (``func``,
``ss_100C_1v60``):

.. list-table::
   :header-rows: 1

   * - group
     - 1.3 at 11.63 ns (R51), ns
     - 1.4 (R54 layout), ns
     - worst path in 1.4
   * - ports
     - -0.322
     - +0.236
     - ``tap_valid`` to ``u_sequencer.stat_tap_err[7]``
   * - macro read (half cycle)
     - +0.024
     - +0.293
     - ``u_res_a3_b1`` ``dout0[28]`` to ``u_bank_a3.read_capture[28]``
   * - unit to unit
     - -0.387
     - +0.587
     - ``u_sig_a3.g_buffer[0].newer_chips[3]`` to ``u_mf.g_mac[0].q_sum[17]``
   * - clock-gate enables
     - +0.349
     - +0.698
     - ``u_sequencer.stage_e1[17]`` to the gate of ``u_sig_a1.g_buffer[0]``
   * - macro write
     - +1.880
     - +1.327
     - ``u_sequencer.stage_read[23]`` to ``u_res_a1_b0`` ``addr0[3]``
   * - APB crossings
     - +6.415
     - +6.372
     - ``core_clk`` to ``apb_clk``
   * - hold, worst of both modes at ``ff_n40C_1v95``
     - +0.119
     - +0.043
     - ``shift``: ``u_apb.pending_cfg[70]`` to the scan input of
       ``u_apb.cfg_held[43]``

In 1.4 the worst setup path is a port path, ``tap_valid`` into the
sequencer's tap error count. The worst path of the first group now starts
at a signature register, not at the buffer select, and meets with +0.587
ns. The worst hold path is the shift
hop of R52::

    1.7307 ^ u_apb.pending_cfg[70]$_DFFE_PP0P_/CLK (sky130_fd_sc_hd__sdfrtp_1)
    1.9456 ^ u_apb.pending_cfg[70]$_DFFE_PP0P_/Q (sky130_fd_sc_hd__sdfrtp_1)
    1.9460 ^ u_apb.cfg_held[43]$_DFFE_PP_/SCD (sky130_fd_sc_hd__sdfxtp_1)
    1.2098 ^ u_apb_clock_mux.u_cell/X (sky130_fd_sc_hd__mux2_8)
    1.9736 ^ u_apb.cfg_held[43]$_DFFE_PP_/CLK (sky130_fd_sc_hd__sdfxtp_1)
    0.0425   slack (MET)

These figures come from ``make fast-census CENSUS_LAYOUT=build/fast14``, a
``signoff run --only timing`` on the local build of the same final DEF
(``d4790c38``), which gave setup +0.236 ns and hold +0.043 ns.

Release run, R55
----------------

R55 is ``signoff run signoff/prattle_sic-fast.toml --release --out
build/signoff-release-fast`` in the R54 clone on the same layout, updated to
commit ``453422e`` so that the record check compares with the committed R54
figures, from 14:55 to 15:15::

    PASS  lvs          10 of 10 items passed, 736 s
    PASS  drc          3 of 3 items passed, 1066 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS prattle_sic-fast: 32 passed; not applicable: lock, levels

CI
--

``.ci/run`` on ``e8a14f9`` in a clean clone, with only ``PATH`` and an empty
``HOME`` in its environment, ended with exit 0 in 17 min 51 s, while R54 and
local 1.4 checks ran beside it. It added to R49's CI
the 1.4 lock, design and bench checks, the derivation of the 1.4 constraints
and its fault, the top-level equivalence of the 1.4 synthesis, and the
early check of the 1.4 level on its floorplan with taps and grid::

    SIGNOFF PARTIAL prattle_sic-fast (not signed off): 4 passed; not applicable: lock; not run: design, ...

The later commits up to ``db3500b`` change only what ``make fast-checks``
and the documents read, which CI does not run.
