R37 first whole sign-off of release 1.2
=======================================

R37 is ``signoff run signoff/prattle_sic-metal.toml`` on the R35 layout with
the 1.2 testbench patch in place (commit ``3cacb0b``), 18 min 35 s. It
ended::

    SIGNOFF FAIL prattle_sic-metal (not signed off): 32 passed; failed: record; not applicable: levels

The record check failed only because ``runs/signoff.csv`` had no row for
``prattle_sic-metal`` yet; the clean run R38 writes it with ``--record``.
Every other check passed, among them the 15 bench items (11 runs), the
gate-level runs, coverage, the fault ``release_code_1_1`` and the frozen
check with base layers and clock tree.

Mutants
-------

The mutant check passed with three survivors, all of them survivors of 1.1
as well:

::

    survivor 14 (all): sic_sync.sv:14: u_apb.u_sync_core_reset.sync_stage2 is never reset
    survivor 18 (all): sic_ranker.sv:188: u_ranker.cand_valid stuck at 1
    survivor 94 (control): sic_sequencer.sv:240: u_sequencer.build_start is never reset
    control: set aside by rule, without proof, and redrawn: 105

Mutant 105 is the ``u_sequencer.served[1]`` survivor of 1.1. None touches
the ``ID`` read, so no test was added for them.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 (R33)
     - 1.2 (R37)
   * - synthesized cells (sign-off count)
     - 40,044
     - 39,360
   * - setup, hold slack
     - +0.718, +0.153 ns
     - +0.718, +0.153 ns
   * - power
     - 121.19 mW
     - 121.19 mW
   * - cells added, removed, moved, resized
     - 325, 36, 0, 0 (from 1.0)
     - 0, 0, 0, 0 (from 1.1)
   * - nets rerouted
     - 1,033 (goal 1,200)
     - 23 (goal 91)

The patched synthesis is 684 cells smaller than that of 1.1, from the
synthesis tool's own choices on a netlist that differs only in three
constant bits; the layout keeps the 1.1 cells, so only the sign-off's size
check reads this count.
