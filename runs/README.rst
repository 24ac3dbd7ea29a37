Runs
====

One row for each run that decided something. Slack is at ss_100C_1v60 for
setup and ff_n40C_1v95 for hold unless the row names the sign-off command,
which times every mode and corner on its own extraction. Overflow is the
global router's count on real tracks (R02 and R03: the router's default
count). Area is placed standard-cell area without fill and taps.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS, ns
     - TNS, ns
     - hold, ns
     - overflow
     - router violations
     - cells
     - area, um2
     - record
   * - R01
     - synthesis, ``MF_MACS`` 3 to 6
     - +0.17 (estimate, 3)
     -
     -
     -
     -
     - 39,881 (3)
     - 403,229 (3)
     - ``r01_first_synthesis.rst``
   * - R02
     - global route, ``MF_MACS`` 4
     - +0.130
     - 0
     - +0.003
     - 2,796
     -
     - 44,513
     - 479,849
     - ``r02_first_placement.rst``
   * - R03
     - global route, ``MF_MACS`` 3
     - +0.003
     - 0
     - -0.000
     - 4,145
     -
     - 44,183
     - 473,653
     - ``r02_first_placement.rst``
   * - R04
     - global route, blockages and pins on mouths
     - +0.663
     - 0
     - +0.027
     - 1
     -
     - 43,496
     - 470,012
     - ``r04_congestion.rst``
   * - R05
     - routed trial on the R02 placement
     - +1.420
     - 0
     - -0.082
     - 1,400
     - 0
     -
     -
     - ``r06_first_route.rst``
   * - R06
     - GDS, sign-off timing
     - +0.516
     - 0
     - -0.101 (shift)
     - 1
     - 0
     -
     -
     - ``r06_first_route.rst``
   * - R07
     - ECO route, extraction refused
     - -0.556 (global route)
     - -11.989
     - +0.138
     - 1
     - 29
     -
     -
     - ``r06_first_route.rst``
   * - R08
     - GDS, sign-off timing
     - -0.129
     - -0.129
     - -0.035 (shift)
     - 1
     - 0
     -
     -
     - ``r06_first_route.rst``
   * - R09
     - whole sign-off, SIGNOFF FAIL (5 checks)
     - -0.535
     - -0.535
     - +0.110
     - 0
     - 0
     - 56,180
     - 584,451
     - ``r09_first_signoff.rst``
   * - R10
     - detailed route failed (repair at half the slew limit)
     - -0.403 (global route)
     - -0.840
     - -0.095
     -
     - 1,731
     -
     -
     - ``r11_second_signoff.rst``
   * - R11
     - whole sign-off, SIGNOFF FAIL (slack, electrical)
     - -0.980
     - -3.413
     - met
     - 43 (0 at route)
     - 0
     - 42,501 at placement
     - 469,482 at placement
     - ``r11_second_signoff.rst``
   * - R12
     - whole sign-off, SIGNOFF FAIL (electrical only)
     - +0.453
     - 0
     - +0.180
     - 43 (0 at route)
     - 0
     - 42,501 at placement
     - 596,250 (sign-off count)
     - ``r11_second_signoff.rst``
   * - R13
     - whole flow, sign-off slack and electrical, OPEN (electrical)
     - +0.110
     - 0
     - +0.164
     - 343 (3 at route)
     - 0
     - 42,534 at placement
     - 469,737 at placement
     - ``r13_wire_correlation.rst``
   * - R14
     - detailed route, stopped (fitted wire model, 0.5 ns macro bound)
     - -1.819 (global route)
     - -1.819
     - +0.117
     - 0 (136 at route)
     - 1,277 at iteration 6
     - 41,664 at placement
     - 462,834 at placement
     - ``r14_junction_crowding.rst``
   * - R15
     - whole flow, sign-off slack and electrical, OPEN (one net)
     - +0.723
     - 0
     - +0.153
     - 0 (13 at route)
     - 0
     - 41,826 at placement
     - 463,990 at placement
     - ``r14_junction_crowding.rst``
   * - R16
     - ECO with rounds after the reroute, sign-off slack and electrical, PASS
     - +0.724
     - 0
     - +0.153
     - 0 (13 at route)
     - 0
     - 41,826 at placement
     - 463,990 at placement
     - ``r14_junction_crowding.rst``
   * - R17
     - ``make signoff`` from a clean checkout, SIGNOFF FAIL (clocks, record)
     - +0.724
     - 0
     - +0.153
     - 0 (13 at route)
     - 0
     - 57,811 with tree and repair
     - 592,536 (sign-off count)
     - ``r17_clean_signoff.rst``
   * - R18
     - ECO with clock leaves split, sign-off clocks, slack and electrical, PASS
     - +0.724
     - 0
     - +0.153
     - 0 (13 at route)
     - 0
     - 41,826 at placement
     - 463,990 at placement
     - ``r18_clock_leaves.rst``
   * - R19
     - ``make signoff`` from a clean checkout with ``--record``, SIGNOFF PASS
     - +0.724
     - 0
     - +0.153
     - 0 (13 at route)
     - 0
     - 57,828 with tree and repair
     - 592,766 (sign-off count)
     - ``r19_signoff_pass.rst``
   * - R20
     - equivalence, RTL to synthesized to placed netlist, proved (``make equiv``)
     -
     -
     -
     -
     -
     - 41,826 at placement
     -
     - ``r20_equiv_two_step.rst``
   * - R21
     - equivalence, RTL to placed netlist in one job, free registers
     -
     -
     -
     -
     -
     - 41,826 at placement
     -
     - ``r21_equiv_free_registers.rst``
   * - R22
     - equivalence, RTL to placed netlist from reset
     -
     -
     -
     -
     -
     - 41,826 at placement
     -
     - ``r22_equiv_from_reset.rst``
   * - R23
     - mutant survivors against the frozen RTL, two proved, two undecided
     -
     -
     -
     -
     -
     -
     -
     - ``r23_mutant_survivors.rst``
   * - R24
     - hand-off views and their checks on the R12 layout, pass
     -
     -
     -
     -
     -
     -
     -
     - ``r24_views.rst``
   * - R25
     - static IR estimate, north and south feed, 3.91% (estimate)
     -
     -
     -
     -
     -
     -
     -
     - ``r25_ir_north_south.rst``
   * - R26
     - static IR estimate on the final layout, north and south feed, 3.88% (estimate)
     -
     -
     -
     -
     -
     -
     -
     - ``r25_ir_north_south.rst``
   * - R27
     - release run ``--release`` on the R18/R19 layout, SIGNOFF PASS
     - +0.724
     - 0
     - +0.153
     - 0 (13 at route)
     - 0
     - 57,828 with tree and repair
     - 592,766 (sign-off count)
     - ``r27_release.rst``
   * - R28
     - release 1.1 ECO on the 1.0 database, cone transfer to GDS (own extraction)
     - +0.700
     - 0
     - +0.176
     - 3 edges over adjusted capacity, all with free tracks
     - 0
     - 325 added, 36 removed, 0 moved
     -
     - ``r28_eco_first_build.rst``
   * - R29
     - sign-off of the 1.1 layout, FAIL on the mutant baseline and the missing record row
     - +0.718
     - 0
     - +0.153
     -
     - 0
     - 58,118 (sign-off count)
     - 595,658 (sign-off count)
     - ``r29_eco_signoff.rst``
   * - R30
     - sign-off IR at both ends of every met5 strap, 1.0 layout, 0.455%
     -
     -
     -
     -
     -
     -
     -
     - ``r30_ir_feed_points.rst``
   * - R31
     - ``make signoff`` of 1.0 and 1.1 from a clean checkout; 1.0 PASS, 1.1 FAIL on one rebuilt page
     - +0.718 (1.1), +0.724 (1.0)
     - 0
     - +0.153
     -
     - 0
     - 58,118 (1.1)
     - 595,658 (1.1)
     - ``r31_clean_signoff.rst``
   * - R33
     - ``make signoff`` of 1.0 and 1.1 from a clean checkout, SIGNOFF PASS on both
     - +0.718 (1.1), +0.724 (1.0)
     - 0
     - +0.153
     -
     - 0
     - 58,118 (1.1)
     - 595,658 (1.1)
     - ``r33_clean_signoff_pass.rst``
   * - R34
     - release run ``--release`` of 1.1 on the R33 layout, SIGNOFF PASS, 33 passed
     - +0.718
     - 0
     - +0.153
     -
     - 0
     - 58,118
     - 595,658
     - ``r33_clean_signoff_pass.rst``
   * - R35
     - first build of the 1.2 metal change on the 1.1 database, frozen check PASS
     - +0.700 (flow's extraction)
     - 0
     - +0.176
     - 1 edge over adjusted capacity, with free tracks
     - 0
     - 58,118; 0 added, removed, moved or resized
     -
     - ``r35_metal_first_build.rst``
   * - R36
     - sign-off of the 1.2 layout, every layout, logic and timing group, 22 passed
     - +0.718
     - 0
     - +0.153
     -
     - 0
     - 58,118
     - 595,658
     - ``r35_metal_first_build.rst``
   * - R37
     - whole sign-off of the 1.2 layout, 32 passed, FAIL on the missing record row
     - +0.718
     - 0
     - +0.153
     -
     - 0
     - 58,118
     - 595,658
     - ``r37_metal_signoff.rst``
   * - R38
     - ``make signoff`` of 1.0, 1.1 and 1.2 from a clean checkout, SIGNOFF PASS on all three
     - +0.718 (1.2, 1.1), +0.724 (1.0)
     - 0
     - +0.153
     -
     - 0
     - 58,118 (1.2)
     - 595,658 (1.2)
     - ``r38_clean_signoff_three.rst``
   * - R39
     - release run ``--release`` of 1.2 on the R38 layout, SIGNOFF PASS, 33 passed
     - +0.718
     - 0
     - +0.153
     -
     - 0
     - 58,118
     - 595,658
     - ``r38_clean_signoff_three.rst``
   * - R40
     - power breakdown of the 1.2 layout from the sign-off's power check, 121.19 mW
     -
     -
     -
     -
     -
     - 58,118 (1.2)
     -
     - ``r40_power_breakdown_1_2.rst``
   * - R41
     - correlation of the shift hold and route setup margins on the 1.0 layout
     - +0.804 (trial)
     - 0
     - +0.160 (trial)
     -
     - 0
     - 54,083 (trial)
     - 562,959 (trial)
     - ``r41_margin_correlation.rst``
   * - R42
     - 1.3 layout trials t1 to t14, 108.45 to 112.02 mW
     - +0.571 (t14)
     - 0
     - +0.126 (t14)
     -
     - 0
     -
     -
     - ``r42_low_power_trials.rst``
   * - R43
     - ``make signoff`` of 1.0 to 1.3 from a clean checkout; 1.0 to 1.2 rebuilt equal to R38 and their own checks passed, stopped before their sign-off runs; 1.3 build stopped at a script error
     -
     -
     -
     -
     -
     -
     -
     - ``r43_clean_build_four.rst``
   * - R44
     - 1.3 built, checked and signed off in the R43 clone, SIGNOFF PASS, 31 passed, 108.67 mW
     - +0.589
     - 0
     - +0.119
     -
     - 0
     - 53,359
     - 543,306
     - ``r43_clean_build_four.rst``
   * - R45
     - release run ``--release`` of 1.3 on the R44 layout, SIGNOFF PASS, 32 passed
     - +0.589
     - 0
     - +0.119
     -
     - 0
     - 53,359
     - 543,306
     - ``r43_clean_build_four.rst``

   * - R47
     - 1.3 port-register insertion: four tree cells resized on the R44
       layout, clock table passes on 9 rows; trial sign-off of
       ``prattle_sic-lp`` (without ``--record``), SIGNOFF PASS, 32 passed
     - +0.583
     - 0
     - +0.119
     -
     - 0
     - 53,359
     - 543,276
     - ``r47_port_insertion.rst``
   * - R49
     - ``make signoff`` from a clean clone of ``fffa6f4``: 1.0 to 1.2 equal
       to R38, 1.3 built beside them, every own check passed, SIGNOFF PASS
       for all four levels (1.3: 31 passed)
     - +0.583
     - 0
     - +0.119
     -
     - 0
     - 53,359
     - 543,276
     - ``r49_clean_signoff_four.rst``
   * - R50
     - release run ``--release`` of 1.3 on the R49 layout, SIGNOFF PASS, 32 passed
     - +0.583
     - 0
     - +0.119
     -
     - 0
     - 53,359
     - 543,276
     - ``r49_clean_signoff_four.rst``
   * - R51
     - path census of the R49 layout of 1.3 against the 1.4 limits
       (``--only timing``, 11.63 ns): 95 endpoints fail, 90 of them from
       ``u_sequencer.mf_buffer``
     - -0.387
     - -11.2
     - +0.119
     -
     -
     - 53,359
     - 543,276
     - ``r51_path_census.rst``
   * - R52
     - first build of 1.4 at 11.63 ns (synthesis, placement, tree and
       repairs at the new period); shift ECO round mended (R52); trial
       ``signoff run`` of ``prattle_sic-fast``: 32 passed, record without a row
     - +0.236
     - 0
     - +0.038
     - 189
     - 0
     - 60,391
     - 561,330
     - ``r52_fast_first_build.rst``
   * - R53
     - 1.4 port-register insertion edits judged on the 1.4 tree; two of 1.3's
       four kept, all nine clock-table rows within 1.2's
     -
     -
     -
     -
     -
     -
     -
     - ``r52_fast_first_build.rst``
   * - R54
     - ``make signoff`` from a clean clone of ``db3500b``: 1.0 to 1.3 equal
       to R49, 1.4 built beside them (final DEF ``d4790c38``), every own
       check passed, SIGNOFF PASS for all five levels (1.4: 31 passed)
     - +0.236
     - 0
     - +0.043
     -
     - 0
     - 60,391
     - 561,351
     - ``r54_clean_signoff_five.rst``
   * - R55
     - release run ``--release`` of 1.4 on the R54 layout, SIGNOFF PASS, 32 passed
     - +0.236
     - 0
     - +0.043
     -
     - 0
     - 60,391
     - 561,351
     - ``r54_clean_signoff_five.rst``
   * - R56
     - placement of arrangement A (1.5, channel banks in the centre)
     - +0.008
     - 0
     - +0.045
     - 20,256
     -
     - 42,249
     - 465,612
     - ``r56_square_floorplan.rst``
   * - R57
     - placement of arrangement D (1.5), channel banks facing each other
     - +0.760
     - 0
     - +0.042
     - 5,974
     -
     - 42,253
     - 465,159
     - ``r56_square_floorplan.rst``
   * - R58
     - placement, taps in the north pair channels, routability-driven
     - +0.682
     - 0
     - +0.041
     - 2,604
     -
     - 42,215
     - 465,023
     - ``r56_square_floorplan.rst``
   * - R59
     - placement trials (best 286) and the first tree and route, stopped by
       DRT-0073 at two abutting macros; route-stage setup -0.85
     - +0.391
     - 0
     - +0.100
     - 286
     -
     -
     -
     - ``r56_square_floorplan.rst``
   * - R60
     - 1.5 final layout, middle channel 14 um, stack channels 80 um;
       workload failed on the netlist, 22 slew pins
     - +0.247 (sign-off, ``--only``)
     -
     - +0.101
     - 834
     - 7
     -
     -
     - ``r56_square_floorplan.rst``
   * - R61
     - 1.5 final layout with R60's three fixes; 3 slew pins 8 ps over
     - +0.546 (sign-off, ``--only``)
     -
     - +0.102
     - 5,876
     - 0
     -
     - 547,461
     - ``r56_square_floorplan.rst``
   * - R62
     - 1.5 with a 20% limit margin in the ECO rounds, electrical check
       passed (final DEF ``c684fa34``)
     -
     -
     -
     - 5,876
     - 0
     -
     -
     - ``r56_square_floorplan.rst``
   * - R63
     - ``make signoff`` from a clean clone of ``0dec87a``: 1.0 to 1.4 equal
       to R54, 1.5 built beside them (final DEF ``c684fa34``), SIGNOFF PASS
       for all six levels (1.5: 31 passed); the 1.0 clock check failed on
       the A0 pair's ``clk0`` on 1.5
     - +0.537
     - 0
     - +0.102
     - 3 (route stage)
     - 0
     - 54,734
     - 548,003
     - ``r63_clean_signoff_six.rst``
   * - R64
     - release run ``--release`` of 1.5 on the R63 layout, SIGNOFF PASS, 32 passed
     - +0.537
     - 0
     - +0.102
     -
     - 0
     - 54,734
     - 548,003
     - ``r63_clean_signoff_six.rst``
   * - R65
     - 1.5 trial with the centred macro gates: the clock check passes, the
       ECO rounds end at -3.39 ns (flow estimate); not adopted
     - -3.39
     - -359.7
     - +0.122
     - 0 (route stage)
     - 0
     -
     -
     - ``r63_clean_signoff_six.rst``
   * - R66
     - 1.5 trial with the bounded macro gates and the last functional round:
       every macro ``clk0`` within +24.3 ps of the flop mean, all own checks
       pass; sign-off layout checks pass (bench items need ``build/sq15``)
     - +0.749
     - 0
     - +0.064
     - 0 (route stage)
     - 0
     - 54,692
     - 553,062
     - ``r66_bounded_gates.rst``
   * - R67
     - the R65 trial with the last functional round: -3.373 ns mended to
       +0.168 ns (flow estimate), one slew or load miss left; not signed off
     - +0.165
     - 0
     - +0.123
     -
     -
     -
     -
     - ``r66_bounded_gates.rst``
   * - R68
     - ``make signoff`` from a clean clone of ``debabaa``: 1.0 to 1.4 equal
       to R54, 1.5 with the bounded macro gates (final DEF ``57c9f42f``),
       SIGNOFF PASS for all six levels (1.5: 31 passed), every own check
       passed, exit 0
     - +0.749
     - 0
     - +0.064
     - 0 (route stage)
     - 0
     - 54,692
     - 553,062
     - ``r66_bounded_gates.rst``
   * - R69
     - release run ``--release`` of 1.5 on the R68 layout, SIGNOFF PASS, 32 passed
     - +0.749
     - 0
     - +0.064
     -
     - 0
     - 54,692
     - 553,062
     - ``r66_bounded_gates.rst``
   * - R70
     - ``make signoff SIGNOFF_OPTIONS=--record`` in a fresh clone of
       ``6ddcb1e``: 1.0 to 1.4 rebuilt equal to R54, own checks of 1.0 to
       1.2 passed, 1.0 SIGNOFF PASS (29 passed); stopped during the 1.1
       sign-off. Then in the clone by hand: 1.1 and 1.2 SIGNOFF PASS (31),
       ``make lp-checks`` passed and 1.3 SIGNOFF PASS (31), ``make
       fast-checks`` passed and 1.4 SIGNOFF PASS (31); at ``83533b1``
       1.5 as the mend's ECO on R68's layout (final DEF ``2ed4e3d9``), every
       1.5 check but the locality pair passed, SIGNOFF PASS (31)
     - +0.746
     - 0
     - +0.112
     -
     - 0
     - 54,978
     - 554,247
     - ``r70_crossing_mend.rst``
   * - R71
     - release run ``--release`` of 1.5 on the R70 layout, in the R70 clone,
       SIGNOFF PASS, 32 passed
     - +0.746
     - 0
     - +0.112
     -
     - 0
     - 54,978
     - 554,247
     - ``r70_crossing_mend.rst``
   * - R72
     - 1.5 mend with ``square/mend.tcl`` (touched nets keep their wires,
       antenna repair on the mend's nets alone), working checkout at
       ``fe12b24``: all 680 nets with changed wires within 10 um of an
       edited cell (R70's: 116 of 858 beyond 150 um); final DEF
       ``40e269af``; ``signoff run`` SIGNOFF PASS, 33 passed
     - +0.749
     - 0
     - +0.113
     - 201 (mend's incremental route)
     - 0
     - 54,967
     - 554,190
     - ``r72_mend_locality.rst``
   * - R73
     - ``make signoff SIGNOFF_OPTIONS=--record`` in a fresh clone of
       ``fe12b24``: 1.0 to 1.4 equal to R54, 1.5 base equal to R68, 1.5
       final DEF ``40e269af``; every own check passed on all six layouts;
       SIGNOFF PASS for 1.0 (29 passed) and 1.1 to 1.5 (31 each); exit 0
     - +0.749 (1.5)
     - 0
     - +0.113 (1.5)
     -
     - 0
     - 54,967 (1.5)
     - 554,190 (1.5)
     - ``r72_mend_locality.rst``
   * - R74
     - measurement of the 1.3 top-level fault proof: NOT-EQUIVALENT at
       ``u_res_a1_b0.u_macro.csb0`` after 237 to 319 s at 4 threads with
       budgets of 260 to 3,000 s, 581 and 626 s at half speed, INCONCLUSIVE
       with 240 s and less or on one core; ``LP_TOP_BUDGET`` 300 -> 1,500 s
       and the proof lock (``bb8e9a3``, ``4b120f8``)
     -
     -
     -
     -
     -
     -
     -
     - ``r74_proof_budgets.rst``
   * - R75
     - ``make signoff`` in a fresh clone of ``4b120f8``: all six final DEFs
       equal R73's; every own check passed on all six layouts (1.3 and 1.4
       fault proofs NOT-EQUIVALENT after 267 s and 238 s); SIGNOFF PASS for
       1.0 (30 passed) and 1.1 to 1.5 (32 each); exit 0 after 351 min
     -
     -
     -
     -
     -
     -
     -
     - ``r74_proof_budgets.rst``
   * - R76
     - ``make -k lp-checks`` beside ``make -k square-all-checks``, both held
       to 8 cores, on R75's layouts at ``4b120f8``: lp-checks exited 0, the
       fault proof NOT-EQUIVALENT after 288 s; square-all-checks failed only
       at the earlier-DEF check, whose 1.4 DEF the copy lacked
     -
     -
     -
     -
     -
     -
     -
     - ``r74_proof_budgets.rst``
