R70 to R72: the mend of the APB side's crossings in release 1.5, the block's IR share, and a clean sign-off of releases 1.0 to 1.5
====================================================================================================================================

Two faults of ``sic_apb_regs.sv`` lie in the RTL of every release:

- Through a core reset ``STATE`` kept the flags from before the reset, and
  ``STATUS`` the counts from before it for about 6 ``apb_clk`` cycles once it
  stopped giving ``apb_pslverr``. The APB side's copy ``status`` changed only
  when a status transfer completed, and the core holds its status send in
  reset for the whole core reset and for the 15 cycles of ``stat_settle``
  after it. Nothing on the APB side reacted to its own synchronized copy of
  the core reset, ``core_in_reset``.
- After an APB reset, the send owed to the core (``send_owed``) loaded the
  held copy from the programmable registers at the first edge with
  ``send_ready`` high and no transfer open, the second edge after the
  synchronized release. Register writes were taken from the edge before, so
  a write whose setup fell at the second or third ``apb_clk`` edge after the
  release went into the send, and a commit at that edge joined it.

Mend
----

``square/rtl.patch`` (commit ``159a1dc``), in ``sic_apb_regs.sv`` alone:

- While ``core_in_reset`` is 1, ``status`` takes the core's reset state:
  every count 0 and ``STATE`` 0x01 (configuration wanted).
- The owed send loads ``RESET_CFG``, whatever has been written meanwhile.
- A commit is held while the send is owed, so that it waits behind it.

The other loads of the held copy were read for the same race: a commit
loads the registers at its own edge, where no write can fall, and a send
for configuration wanted repeats the held copy unchanged.

Release 1.5 carries the mend; releases 1.0 to 1.4 keep their layouts and
lack it. 1.5 is the release that a new chip floorplan takes, and its flow
builds from the start; 1.3 and 1.4 are proved against 1.2 as a whole
(``make lp-equiv-top``), which the mend would break, and 1.0 to 1.2 could
take it only as a metal change.

Bench
-----

``square/tb.patch`` adds the tests ``core_reset_status`` and
``apb_reset_write``, written from the interface and the specification, and
the run ``crossing_resets``, which runs both (verification notes, Release
1.5). The sign-off takes at most 12 runs, and a first list with the two
tests as runs of their own failed its design check with 13 (``signoff run
signoff/prattle_sic-square.toml --only design,bench,coverage,mutants``).

On the 1.3 RTL the run fails in both tests and the other eleven runs pass
(``make square-bench-fault``):

.. code-block:: text

   BENCH FAIL ...: STATE reads 0000000a 26.8 APB cycles into the core reset, expected 00000001. ...
   BENCH FAIL ...: STATUS read with its setup 3.8 APB cycles after the core reset was released: 00000002, expected 0 ...
   BENCH FAIL ...: CODE_EN written at APB edge 2 after the release: beat 0 is last 0 code 0 index 0 ...
   BENCH FAIL ...: CODE_EN written at APB edge 3 after the release: beat 0 is last 0 code 0 index 0 ...

The first form of ``make square-bench-fault`` read the tests' step names in
the log, which a passing test prints as well, and passed on a copy that
mends the APB-reset half alone. It now reads ``BENCH FAIL`` lines, and fails
on that copy and on the mended RTL.

The 1.5 sign-off configuration gains the faults
``status_kept_through_core_reset`` and ``writes_in_owed_send``, each of which
undoes one half of the mend and must fail the bench.

IR share
--------

The locked limits now hold ``ir_drop_pct = 1.5`` in both limits files, the
block's share of the chip's 3% per rail (integration notes, Supplies and IR
drop). Every level is signed off against it below.

Layout of the mend
------------------

A new run of the square flow on the patched RTL came first, in the working
checkout (the 1.5 folder, then trials), and did not close:

- **Square flow, mouth keep-out 30 um (as R68).** The placement's global
  route on tracks overflowed on 3,545 tracks, less than R68's 5,876, but
  264 and 211 of them in the two 100 um tiles at the south mouth of the A2
  pair channel (x 1,200 to 1,400 um, y 1,200 to 1,300 um), where R68 had
  none to speak of. The route stage's global route kept 125 tracks of
  overflow there (R68: 0), and its database held 21 detoured nets
  (``runs/r66_detours.tcl``), among them a chain of repair buffers at the
  west die edge, which the global route took straight over ``u_res_a1_b1``
  and the detailed route round the stack. The first functional ECO round
  spent 45 minutes on the mouth, the second started at -2.579 ns: the read
  path from ``u_res_a1_b0`` to ``u_bank_a1.read_capture[19]`` crosses
  ``net16833``, a ``buf_12`` net of 5,296 um for a spread of 491 um, with
  0.928 pF and 3.08 ns of wire. Repair found nothing to do on it, and the
  last functional round ended its rip-up with 1,015 router violations. The
  build was stopped there.
- **Trials at placement.** A deeper soft blockage at every pair channel's
  mouth cleared the A2 mouth: 60 um left 6,558 tracks of overflow and 90 um
  5,884, both over the middle row's macros as in R62, whose layout routed.
- **Mouth keep-out 90 um, routed.** The route stage ended with no overflow
  and no router violation, but with 47 detoured nets, and the shift round
  left the functional setup at -4.604 ns: on ``u_bank_a1.regen_q_e0[10]``
  to ``u_bank_a1.regen_q_e1[11]``, whose net the earlier rounds had
  rerouted round the A1 stack and then buffered along the detour, 25 slew
  buffers in a row. The last functional round's repair estimated -3.730 ns
  after its second reroute. The 60 um trial was stopped after its route
  stage (-2.694 ns on global-route wires).

The flow's closure rests on the draw (open items of R68), and the mend moved
the draw. The mend therefore went in as an ECO on the signed-off layout, as
the 1.1 change did on 1.0's (commit ``9715905``):

- The square flow builds the 1.3 RTL in ``build/sq15base``. Its final DEF is
  ``57c9f42f``, R68's byte for byte, and ``make square-earlier-defs`` now
  holds it with the five earlier releases' DEFs.
- ``eco/cone_transfer.py`` takes the cones of the 260 changed APB registers
  (``square/registers.txt``: the status copy, the held copy, the response,
  the programmable registers and the send control) from the patched
  synthesis: 402 gates in, 408 out, 710 nets to route.
- ``eco/logic.tcl``, ``eco/route.tcl``, ``eco/repair.tcl`` in each mode and
  ``eco/finish.tcl`` run as for 1.1, with every base cell kept in size and
  place.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - cone transfer and placement
     - 260 registers, 402 gates added, 408 removed, 710 nets to route
   * - incremental route
     - 710 nets routed, none left without wires, 0 router violations
   * - repair, ``func``
     - 47 slew and load misses to 0; setup +0.660 ns, hold +0.122 ns; 136
       nets rerouted
   * - repair, ``shift``
     - no miss; 336 nets rerouted
   * - fill and final check
     - setup +0.659 ns, hold +0.122 ns, 0 router violations; final DEF
       ``2ed4e3d9``

``make square-equiv`` proves the final netlist against the patched
synthesis (both proofs in 15 s).

The locality check that 1.1 passes, every net whose wires changed within
150 um of a cell that the ECO added, removed or changed, fails on this ECO:
858 nets changed, 116 of them only farther than 150 um from such a cell, up
to 385.7 um. The repair rounds change cells across the die, so its fault
target, which moves one wire of ``tap_data[0]`` in the north channel, finds
a changed cell within 150 um and is not caught either. Both stay in the own
checks and fail there; neither bears on the sign-off.

R70, clean build and sign-off
-----------------------------

A fresh clone of ``6ddcb1e``, an empty build folder and an empty ``HOME``:

- ``make signoff SIGNOFF_OPTIONS=--record`` rebuilt 1.0 to 1.4 with every
  final DEF equal to R54's (``5cebadb8``, ``7f40702a``, ``a88b3a11``,
  ``11afb66a``, ``d4790c38``), passed the own checks of 1.0 to 1.2 and
  signed 1.0 off. At that commit 1.5 was the new run of the square flow on
  the mended RTL, whose build drew the same layout as the first draw above
  and was stopped in its last functional round; stopping it stopped the run
  during the 1.1 sign-off.
- The remaining sign-off runs went by hand in the clone, one at a time, with
  the commands of ``make signoff``: 1.1, 1.2, ``make lp-checks`` and 1.3,
  ``make fast-checks`` and 1.4. Both check groups passed.
- The clone then moved to ``83533b1`` and ran ``make square-gds
  square-views`` (base final DEF ``57c9f42f``, final DEF ``2ed4e3d9``, as in
  the working checkout), ``make -k square-all-checks`` (every check but the
  locality pair passed) and the 1.5 sign-off.

.. list-table::
   :header-rows: 1

   * - release
     - verdict
     - setup, hold, ns
     - power, mW
     - IR drop
   * - 1.0
     - SIGNOFF PASS, 29 passed
     - +0.724, +0.153
     - 121.17
     - 0.455%
   * - 1.1
     - SIGNOFF PASS, 31 passed
     - +0.718, +0.153
     - 121.19
     - 0.455%
   * - 1.2
     - SIGNOFF PASS, 31 passed
     - +0.718, +0.153
     - 121.19
     - 0.455%
   * - 1.3
     - SIGNOFF PASS, 31 passed
     - +0.583, +0.119
     - 108.66
     - 0.403%
   * - 1.4
     - SIGNOFF PASS, 31 passed
     - +0.236, +0.043
     - 115.46
     - 0.418%
   * - 1.5
     - SIGNOFF PASS, 31 passed
     - +0.746, +0.112
     - 109.06
     - 0.495%

``lock`` and ``record`` are not applicable in the clone; 1.0 also leaves
``frozen``, ``levels`` and ``faults`` not applicable, as in R68. Every IR
figure lies inside the block's 1.5%. The mean clock arrivals of each
layout, which the port budgets count from, are in the integration notes
(Clocks), written by ``doc/clock_arrival_table.py`` from these reports.

R71, release run
----------------

``signoff run signoff/prattle_sic-square.toml --release`` in the R70 clone,
on its 1.5 layout: ``SIGNOFF PASS prattle_sic-square: 32 passed``.
