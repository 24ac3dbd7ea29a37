R66 to R69: bounded macro gates, the last functional round, and a clean build and sign-off of releases 1.0 to 1.5
=====================================================================================================================

R63 signed all six releases off, but one own check of 1.5 failed: the 1.0
clock check, which holds every macro clock pin within 3% of the period of
the mean arrival at the flops, found the A0 pair's ``clk0`` at +544.8 and
+531.4 ps in ``func`` at ss against 384.6 ps, and the other residual banks
within 6 to 76 ps of that limit. The centred rule of R65 brought every
``clk0`` within the limit, but its layout ended at -3.39 ns.

Cause of R65's miss
-------------------

Read on the R65 databases, stage by stage:

- The worst path at R65's final stage, ``u_bank_a1.residual[26]`` to
  ``u_mf.g_mac[2].i_carry[18]``, crosses ``load_slew24782``, a ``buf_4``
  at (1,095.72, 478.72) um in the east mouth of the channel banks' pair
  channel. Its output net ``net18926`` reaches its three loads within 88 um,
  but its routed wire is 2,328.78 um long: the router took it round a
  crowded mouth. That stage alone costs 1.49 ns, and the next 1.57 ns.
- The net got that wire in the shift round (``eco_shift``), which routes
  again every net on a cell it changes. The shift constraints hold
  ``scan_en`` at 1 and do not time this functional path, and no later stage
  repaired in ``func``: the spare cells and the route of their ties come
  next, and the final stage's report was the first to show the miss.
- Such detours are not rare on this floorplan. A scan of each routed
  database (``runs/r66_detours.tcl``) for signal nets whose wire is over
  three times the half-perimeter of their cells plus 300 um finds 5 to 14 a
  stage in R62 and R65, and 11 in R66's final database: nets in the north
  pair channels that leave at the top and come back round a turned macro,
  and nets whose cells lie on both sides of a south macro. In R62 none lay
  on a critical path.

Changes
-------

Both are in commit ``19abfba``.

- **Bounded macro gates** (``square/cts.tcl``, ``::square_gate_rule
  bounded`` in ``square/settings.tcl``, now the default). After the leaf
  rule of R63, a gate whose ``clk0`` trails the mean clock arrival of its
  clock's flops by more than ``::square_gate_bound`` (0.15 ns) climbs one
  level at a time, up to two, and stops at the first net where it no longer
  does. The mean is the one that the clock check takes (every rising-edge
  flop of the clock but the clock gates), estimated on placement wires at
  the slow corner after each move. The centred rule aimed at the mean of the
  macro's own capture flops, which for the A0 pair is late; the bounded
  rule aims at what the check measures, with 235 ps left for the route.
- **Last functional round** (stage ``eco_close`` in ``square/square.mk``,
  two settings of ``flow/eco.tcl``). After the shift round, one more
  functional round repairs setup only where an endpoint comes within
  0.05 ns of missing (``ECO_SETUP_ONLY_MISSES``) and hold only where it
  misses its margin, so that a clean database passes unchanged; after its
  own reroute, up to two more rounds repair setup while the extraction still
  shows a miss (``ECO_AFTER_SETUP``). Neither setting is set for 1.0 to
  1.4, whose ECO rounds run as before.

R66, bounded gates
------------------

R66 built 1.5 with both changes in ``build/sq15r66`` from a copy of the R62
build folder (every stage ran again, since the settings file changed). From
its tree stage log, each gate's move and its ``clk0`` estimate against the
``core_clk`` flop mean:

.. list-table::
   :header-rows: 1

   * - macros
     - leaf rule (R63) above
     - bounded: levels up, net
     - ``clk0`` estimate before, after (ns)
   * - ``u_res_a0_b0``, ``u_res_a0_b1``
     - ``clknet_leaf_128_core_clk``
     - 1, ``clknet_16_49_0_core_clk``
     - +0.610, +0.089; +0.775, +0.118
   * - ``u_res_a1_b0``, ``u_res_a1_b1``
     - ``clknet_leaf_74_core_clk``
     - 2, ``clknet_15_4_0_core_clk``
     - +0.504, -0.095; +0.807, -0.042
   * - ``u_res_a2_b0``, ``u_res_a2_b1``
     - ``clknet_leaf_112_core_clk``
     - 1, ``clknet_16_43_0_core_clk``
     - +0.442, +0.104; +0.645, +0.128
   * - ``u_res_a3_b0``, ``u_res_a3_b1``
     - ``clknet_leaf_67_core_clk``
     - 1, ``clknet_16_8_0_core_clk``
     - +0.584, +0.097; +0.736, +0.136
   * - ``u_chan_b0``, ``u_chan_b1``
     - their own leaves
     - 0
     - -0.109, -0.110

The second gate of each pair is estimated after the first has moved, so its
starting figure differs. Stage figures (flow estimates):

.. list-table::
   :header-rows: 1

   * - stage
     - R66
     - R65 (centred, no last round)
     - R67 (centred, last round)
   * - tree, setup / hold
     - +0.965 / +0.100
     - +0.931 / +0.100
     - +0.931 / +0.100
   * - route, global-route estimate
     - -5.147
     - -0.132
     - -0.132
   * - first functional round, before
     - +0.686
     - +0.655
     - +0.655
   * - second functional round, before
     - +0.398
     - -0.495
     - -0.495
   * - last functional round, before / after
     - +0.682 / +0.682, no net changed
     - (no such round)
     - -3.373 / +0.168, 1,110 nets, one slew or load miss left
   * - final stage, setup / hold
     - +0.663 / +0.122
     - -3.394 / +0.122
     - +0.165 / +0.123

R66's route-stage figure comes from a ``buf_1`` of the route stage's repair
that drives a long global-route wire on ``u_builder.shift[2]`` to
``u_builder.chip[28][6]`` (5.89 ns in one stage); on the detailed wires, the
first functional round read +0.686 ns. R66's last round changed nothing, so
its layout is that of the bounded rule alone.

``signoff run signoff/prattle_sic-square.toml -D layout=build/sq15r66
--out build/signoff-r66`` passed every layout check (slack 45 of 45 with
setup +0.749 ns and hold +0.064 ns, clocks, electrical, routing, frozen,
LVS, DRC) and failed the bench, power, IR, fault and goal items, because the
local tree held no ``build/sq15`` sources that ``square/design.json`` names.
``make SQ_BUILD=build/sq15r66 square-all-checks`` exited 0: the 1.0 clock
check found every macro ``clk0`` between -329.8 and +24.3 ps of the
``core_clk`` flop mean at ss in both modes. Its clock-offset and port-register
reports, however, were R62's, copied with the folder and kept because the
sub-make marks the final DEF as old, together with the picture and the
built feed points. Those files were removed and the checks run again
(exit 0); the figures below come from R68, whose clean build gave the same
reports.

R67, centred gates with the last round
--------------------------------------

R67 built the R65 trial (``SQUARE_TRIAL`` with the centred rule) with the
last functional round. Up to the shift round it equals R65. The last round
read -3.373 ns, changed 1,110 nets over its rounds and ended at +0.168 ns
with one slew or load miss; the final stage read +0.165 ns. It shows that
the round catches a shift-round detour, and it was not signed off. The
bounded rule was kept, because its layout needed no repair in the last
round and left 0.663 ns.

R68, clean build and sign-off of releases 1.0 to 1.5
----------------------------------------------------

R68 is ``make signoff SIGNOFF_OPTIONS=--record`` in a fresh clone of commit
``debabaa`` with an empty build folder and an empty ``HOME``. It started at
22:30 and ended at 01:45 (11,689 s, 195 min), and exited 0: every own check
passed on the six layouts and every level signed off::

    SIGNOFF PASS prattle_sic: 29 passed; not applicable: lock, frozen, levels, faults, record
    SIGNOFF PASS prattle_sic-eco: 31 passed; not applicable: lock, levels, record
    SIGNOFF PASS prattle_sic-metal: 31 passed; not applicable: lock, levels, record
    SIGNOFF PASS prattle_sic-lp: 31 passed; not applicable: lock, levels, record
    SIGNOFF PASS prattle_sic-fast: 31 passed; not applicable: lock, levels, record
    SIGNOFF PASS prattle_sic-square: 31 passed; not applicable: lock, levels, record

Lock needs the locked copy beside the project, and ``--record`` writes the
record instead of comparing it. The final DEFs of 1.0 to 1.4 equal R54's
(``5cebadb8``, ``7f40702a``, ``a88b3a11``, ``11afb66a``, ``d4790c38``), which
``make square-earlier-defs`` checks; before the run, 1.0's ECO stages were
built again locally with the changed ``flow/eco.tcl`` and gave ``5cebadb8``.
The 1.5 final DEF is ``57c9f42f``, equal to R66's, and the 1.5 build took
9 minutes. Its stage figures, the tree stage log, the 1.0 clock check, the
clock offsets and the port-register table equal R66's.

The 1.5 run, in excerpt::

    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  grid         7 of 7 items passed, 38 s
    PASS  electrical   19 of 19 items passed, 100 s
    PASS  slack        45 of 45 items passed, 103 s
    PASS  clocks       13 of 13 items passed, 201 s
    PASS  frozen       2 of 2 items passed, 223 s
    PASS  gatesim      22 of 22 items passed, 266 s
    PASS  power        4 of 4 items passed, 348 s
    PASS  ir           2 of 2 items passed, 369 s
    PASS  lvs          10 of 10 items passed, 572 s
    PASS  drc          3 of 3 items passed, 838 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       1 of 1 items passed, 84 s
    SIGNOFF PASS prattle_sic-square: 31 passed; not applicable: lock, levels, record

Release 1.5 figures:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.5 (R68)
     - R63 (leaf rule)
     - goal or limit
   * - setup slack, worst of every mode and corner
     - +0.749 ns (``func``, ``ss_100C_1v60``)
     - +0.537 ns
     - 0
   * - hold slack, worst of every mode and corner
     - +0.064 ns (``shift``, ``ff_n40C_1v95``)
     - +0.102 ns
     - 0
   * - power on the workload, ``tt_025C_1v80``
     - 109.03 mW
     - 108.59 mW
     - 121.19 mW
   * - clock network, registers, combinational, macros
     - 12.13, 15.01, 17.51, 64.37 mW
     - 12.12, 15.08, 17.02, 64.37 mW
     -
   * - cell area
     - 553,062 um2
     - 548,003 um2
     - 595,658 um2
   * - IR drop at the feed points
     - 0.495% (8.91 mV)
     - 0.494%
     - 3%, and 1.5% for the chip
   * - wire length
     - 3,298,880 um
     - 3,290,525 um
     -
   * - clock skew and mean latency (registers)
     - 0.544, 5.698 ns
     - 0.716, 5.669 ns
     -
   * - standard cells (without taps and fill)
     - 54,692
     - 54,734
     -
   * - macro ``clk0`` from the ``core_clk`` flop mean, ss, ``func``
     - -329.8 to +22.5 ps
     - -308.8 to +544.8 ps
     - 384.6 ps (1.0 clock check)
   * - latest macro ``clk0`` after its capture flops, ss
     - +0.108 ns (``u_res_a2_b0``)
     - +0.520 ns (``u_res_a0_b0``)
     - 0.15 ns allowance, reported
   * - scan chains
     - eight, 1,031 to 1,039 flops
     - the same
     - eight, balanced

Worst paths at the sign-off, from its reports:

.. list-table::
   :header-rows: 1

   * - group
     - slack (ns)
     - path
   * - ``core_clk`` setup, ``func``, ss
     - +0.749
     - ``u_bank_a3.residual[27]`` to ``u_mf.g_mac[0].q_sum[16]``
   * - asynchronous (recovery), ss
     - +3.096
     - ``u_core_rst_sync.sync_stage2`` to ``u_ranker.word_count[1]``
   * - path delay (reset inputs), ss
     - +4.504
     - ``core_rst_n`` to ``_36061_/A1``
   * - ``apb_clk`` setup, ss
     - +10.354
     - ``apb_paddr[9]`` to ``u_apb.prdata[11]``
   * - hold, ``func``, ff
     - +0.113
     - ``u_bank_a3.regen_q_e1[12]`` to ``u_bank_a3.regen_q_e1[15]``
   * - hold, ``shift``, ff
     - +0.064
     - ``u_apb.stat_held[7]`` to ``u_apb.status[7]``

The worst read path of each macro, re-timed by ``runs/r62_read_paths.tcl``
on R68's slow-corner parasitics and effective constraints, has 0.924 ns
(``u_chan_b0`` into ``u_builder.tap_word[4]``) to 3.886 ns
(``u_res_a3_b0``) of slack; the residual macros lie between 2.537 and
3.886 ns. Cells by kind come from ``square/cell_kinds.py`` on the R63 and
R68 final DEFs, and the farthest ``dout0`` load, 87 um, from
``runs/r62_dout_distance.py`` on the R68 final DEF.

CI, ``.ci/run`` on ``debabaa`` in a clean clone with only ``PATH`` and an
empty ``HOME``, ended with exit 0 in 873 s (14 min 33 s) while R68 ran
beside it; its 1.5 early check ended ``SIGNOFF PARTIAL prattle_sic-square
(not signed off): 4 passed``.

R69, release run
----------------

R69 is ``signoff run signoff/prattle_sic-square.toml --release --out
build/signoff-release-square`` in the R68 clone on the same layout, updated
to the commit that holds R68's recorded figures (``0751d3a``), from 01:45 to
02:00::

    PASS  lvs          10 of 10 items passed, 564 s
    PASS  drc          3 of 3 items passed, 808 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS prattle_sic-square: 32 passed; not applicable: lock, levels

Not checked
-----------

- R66's sign-off run lacked the bench items; R68 ran them on the same
  layout.
- R67 was not signed off, and its build folder was not kept.
- The bound of 0.15 ns was chosen to leave the 1.0 check 235 ps for the
  route; no other bound was built.
