R29 first sign-off of the release 1.1 ECO
=========================================

R29 is ``signoff run signoff/prattle_sic-eco.toml`` on the R28 layout, at
commit ``83ede50``. It ended in ``SIGNOFF FAIL prattle_sic-eco: 31 passed;
failed: mutants, record``. The record check failed only because
``runs/signoff.csv`` had no row for the configuration yet. The mutant check
failed before any mutant was judged:

::

    ERROR mutants      0 of 1 items passed, 103 s
            error run: with no mutant on, run test=core_reset,seed=7,verilator+rand+reset+2
            of prattle_sic_tb does not pass on the RTL as Yosys reads it: BENCH FAIL at
            1711.570 ns, edge 133: prattle_sic_tb.dut.u_chan_b1.u_macro address 0: tap
            (user 0, antenna 2, tap 0) written but never accepted

Mutant baseline
---------------

Both channel macros were written on every tap word, because the signature
builder's ``chan_rd_en`` held a random 1 after the reset. The bench asserts
both resets at time zero. Where a reset synchronizer's output already starts
at 0, the flops behind it see no falling edge on their asynchronous reset,
and those behind a stopped clock gate are then never reset in simulation,
although silicon resets them by level. The same failure follows from the 1.0
testbench: its own mutant build from R27 fails core_reset at simulator seeds
4, 5 and 7 of 1 to 8, and passed in R27 only because the sign-off runs seed
1, where the 1.1 build's random state differs. It is a fault of the bench,
not of the RTL (review table, E7).

The 1.1 testbench patch now releases each reset for the two edges that its
synchronizer needs and asserts it again (commit ``7546a39``). Built as the
sign-off's mutant bench, core_reset and reset_min then passed at seeds 1 to
40, and ``signoff run signoff/prattle_sic-eco.toml --only mutants`` passed
with the same four survivors as release 1.0 (``u_sequencer.served[1]``,
``u_ranker.cand_valid``, and the reset mutants of
``u_apb.u_sync_core_reset.sync_stage2`` and ``u_sequencer.build_start``). The
proofs of the two reset survivors (``make mutant-proofs``) were run on the
1.0 RTL only.

Figures against release 1.0
---------------------------

Release 1.0 is the R27 report; 1.1 is R29. Timing is the sign-off's, every
mode and corner.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (R27)
     - 1.1 (R29)
   * - setup WNS, func ss_100C_1v60
     - +0.724 ns
     - +0.718 ns
   * - hold WNS, ff_n40C_1v95
     - +0.153 ns
     - +0.153 ns
   * - placed cells (sign-off count)
     - 57,828
     - 58,118
   * - cells added, removed, resized, moved (``[frozen]``)
     -
     - 325, 36, 0, 0
   * - nets rerouted
     -
     - 1,033 (goal at most 1,200)
   * - power, tt_025C_1v80 workload
     - 121.2 mW
     - 121.2 mW
   * - IR drop, VDD, sign-off feed
     - 0.009% over every met5 strap
     - 0.455% (8.19 mV) at the west and east strap ends
   * - IR drop, VSS, sign-off feed
     - 
     - 0.437% (7.86 mV) at the west and east strap ends
   * - clock insertion, mean over the 364 port registers, ss
     - 5.088 ns
     - 5.071 ns
   * - global clock skew, ss
     - 0.628 ns
     - 0.629 ns
   * - port-register skew, func ss
     - 0.360 ns
     - 0.359 ns
   * - clock slew, tt
     - 134.7 ps
     - 134.7 ps
   * - DRC, LVS, antennas, routing
     - clean
     - clean

The ECO adds no clock cell and no clocked flop (the spare flops' clock pins
are tied). The clock figures move only because the router moved wires of 20
clock nets next to new cells. The mean arrival at the port registers comes
17 ps earlier at ss and the port skew falls by 0.4 ps, while the global skew
grows by 1.3 ps. ``make clock-offsets`` gives each macro's ``clk0`` against
its capture flops on both layouts; the largest change is +4 ps at the lower
end for the ``u_res_a3`` pair at ss:

.. list-table::
   :header-rows: 1

   * - macros
     - 1.0, ss
     - 1.1, ss
     - 1.0, ff
     - 1.1, ff
   * - ``u_res_a0`` pair
     - +0.000 to +0.011
     - +0.001 to +0.011
     - +0.026 to +0.030
     - +0.026 to +0.030
   * - ``u_res_a1`` pair
     - +0.132 to +0.144
     - +0.132 to +0.144
     - +0.072 to +0.077
     - +0.072 to +0.077
   * - ``u_res_a2`` pair
     - -0.031 to +0.002
     - -0.031 to +0.001
     - +0.022 to +0.039
     - +0.022 to +0.038
   * - ``u_res_a3`` pair
     - +0.048 to +0.082
     - +0.052 to +0.084
     - +0.041 to +0.047
     - +0.042 to +0.048
   * - ``u_chan_b0``
     - -0.030 to +0.023
     - -0.032 to +0.023
     - +0.019 to +0.042
     - +0.019 to +0.042
   * - ``u_chan_b1``
     - -0.120 to -0.066
     - -0.120 to -0.065
     - -0.007 to +0.015
     - -0.008 to +0.016

Its own figures for all flops at ss are insertion 4.809 to 5.427 ns (mean
5.023 ns) and a skew of 0.618 ns on 1.0, and 4.808 to 5.428 ns (mean 5.023
ns) and 0.620 ns on 1.1.

Not done in R29: the proofs of the reset survivors on the 1.1 RTL.
