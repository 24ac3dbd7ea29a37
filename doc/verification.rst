PRATTLE-SIC verification
========================

The top-level testbench (``tb/prattle_sic_tb.sv``) drives only the ports and
checks every output beat exactly against the reference model's cases
(``model/``, ``tests/cases/``). It times both latencies from the macro pins
through its own SRAM model (``tb/sky130_sram_1kbyte_1rw1r_32x256_8.sv``),
which records every port-0 access. The testbench was written from the
specification and the interface document, not from the RTL.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what it drives and checks
   * - ``workload``
     - four tap sets and eight 16-code fields, sink ready 90% of the time;
       prints ``field_cycles``, ``rmw_latency_cycles`` and
       ``decision_latency_cycles`` and fails past 27,000, 4 and 6
   * - ``backpressure``
     - the mixed case (8, 3 and 12 codes) with the sink ready 20% of the
       time and long stalls; each set's first field stops after its first
       beat until the next set's configuration has reached the pending copy
   * - ``codes``
     - 0, 1 and 16 active codes (empty beat, single code, full load)
   * - ``cases``
     - the mixed, ties and saturate cases
   * - ``errors``
     - ``chip_last`` early and late, ``tap_last`` early, late and missing,
       the error beats, the STATUS counts and the fields that follow
   * - ``apb``
     - reset values, read and write masks, unmapped addresses,
       ``apb_pslverr`` on ``COMMIT`` and ``STATUS`` while the core is in
       reset, a commit during a field, ``apb_pready`` low at most 16 cycles
   * - ``core_reset``
     - core reset alone mid-field and mid-tap-load, restart at a tap set,
       an access in the first cycle after the reset, from a random start
       state
   * - ``apb_reset``
     - APB reset alone mid-field and mid-commit, reset values reaching the
       next set (empty beats)
   * - ``reset_min``
     - each reset at its minimum length of 4 cycles, alone and together, at
       random offsets and in each cycle of a commit transfer, from a random
       start state

The runs take about 9 s together in Verilator. ``make bench-macs`` repeats
them at ``MF_MACS`` 3, 4, 5 and 6, and ``make bench-four-state`` in the
four-state simulator.

.. list-table::
   :header-rows: 1

   * - ``MF_MACS``
     - field cycles
     - read-modify-write
     - decision
   * - 3 (built)
     - 17,844
     - 3
     - 6
   * - 4
     - 13,924
     - 3
     - 5
   * - 5
     - 11,588
     - 4
     - 6
   * - 6
     - 10,020
     - 4
     - 6

RTL assertions hold both latencies on every word and symbol and check that
port 0 of a macro never sees a read and a write in one cycle.

Mutants
-------

The sign-off's mutant check passes its bars. On the first passing bench the
loader's first-beat flag (``u_loader.beat[1]`` stuck at 0 in ``beat == 0``)
survived. It let a configuration that arrived at the second beat of a set's
first field become active. The ``backpressure`` run now stops that field
after its first beat until the next configuration is pending, and the
mutant fails there.

Four mutants of the current draw survive every run. By the reasoning below
none of them can change a port, so no test can catch them, and we try to
settle them by proof instead (run R23). A patch in ``tests/mutants/`` makes
the same change as the mutant check on a copy of the RTL, and the
equivalence checker compares that copy with the frozen RTL.

.. list-table::
   :header-rows: 1

   * - survivor
     - patch
     - outcome
   * - ``u_sequencer.build_start`` without reset
     - ``build_start_no_reset``
     - proved
   * - ``u_apb.u_sync_core_reset.sync_stage2`` without reset
     - ``core_reset_sync_no_reset``
     - proved
   * - ``u_sequencer.served[1]`` stuck at 0 at the input of its increment
     - ``served_increment``
     - not proved, the checker gives no answer
   * - ``u_ranker.cand_valid`` stuck at 1
     - ``ranker_cand_valid_high``
     - not proved, the checker gives no answer

The proofs hold under the conditions of use:

- Both resets are held low together for 4 cycles of each clock at the start.
  The designs are compared from then on, and both resets stay free inputs,
  so a reset in mid-traffic, or one shorter than a clock cycle, is covered.
- ``test_mode`` and ``scan_en`` are 0.
- Registers without a reset power up alike in both designs, and the RTL's
  undefined bits are 0 in both.
- Units that a mutant does not need are kept as boxes in both designs and
  compared at their pins as well as the ports, which claims more than
  equality at the ports.
- Glitches on clocks and resets are not looked for.

``make mutant-proofs`` runs the two proofs and passes only when both end
proved. ``make mutant-proofs-fault`` runs the same job on
``core_reset_sync_set``, the synchronizer stage of the second proof with its
reset value inverted, and passes only when the checker finds the difference
(at ``apb_pslverr``). ``make mutant-proof-NAME`` runs one patch alone.

The two proved mutants differ only between a reset's assertion and the next
edge of their clock, while every register they feed is held in reset by the
same synchronized reset. The two others remain survivors, with these
reasons:

- ``served[1]`` stuck at 0. The count is incremented only from 0 and 1,
  where bit 1 is already 0, because a set that has served two fields takes
  no further chips and the last beat of a field comes only from a field in
  detection. That is a property of the reachable states, not a relation
  between the registers of the two designs, and the checker found none.
- ``cand_valid`` stuck at 1. The extra comparisons rewrite order entries
  outside a sort, after a new tap set or configuration, and every field
  starts with a new sort that clears the order before it is read. The two
  designs' order registers differ between fields, so here too no relation
  between registers holds.

Equivalence
-----------

``make equiv`` proves the placed netlist of the flow equal to the RTL in
functional mode, in two steps: the RTL against the synthesized netlist, then
the synthesized netlist against the placed one register by register, with
``scan_en`` and ``test_mode`` held at 0 (R20). CI runs it with its fault
target, which inverts one gate of the placed netlist and must see the proof
fail. Scan and shift mode, and glitches on clocks and resets, are outside
this proof.

The first step needs the RTL's unknown values treated as free. The decision
unit reads ``hard_i`` and ``hard_q`` at ``regen_symbol - 1`` for any
``regen_symbol`` above 0, which for 23 to 31 lies past their 22 entries.
We first reasoned that ``regen_symbol`` stays within 0 to 22, which is
wrong. An RTL probe in the 1.2 testbench work shows it at 23 in the cycles
between passes, so the read takes entry 22, one past the arrays, in every
run but saturate (first at 26,826 ns in workload). The value read is never
captured and no output changes, and the address is never past the arrays
while a read is issued. We list it as a weakness of the RTL. The sign-off
keeps the testbench from looking inside the design, so the 1.2 testbench
checks the decision index where it leaves the block (Release 1.2 below),
and no check sees the read index.

Release 1.1
-----------

Release 1.1 makes the field-error and tap-error counts saturate at 255. Its
testbench change is ``eco/tb.patch``, which make applies with the RTL patch
to a copy under ``build/eco11/src`` (``make eco-bench``). The patch adds one
run, and it changes how every run leaves its first reset (review table, E7):
``start_up`` releases each reset for the two edges that its synchronizer
needs and asserts it again, so that the flops behind a stopped clock gate
see a falling reset edge in simulation. The 1.0 testbench keeps its start.

.. list-table::
   :header-rows: 1

   * - run
     - what it drives and checks
   * - ``saturate``
     - one-word tap sets (``tap_last`` early) and error fields of 1 to 4
       beats (``chip_last`` early) until both counts pass 255; STATUS exactly
       after 254, 255, 256 and 260 errors of each kind, with fields served
       counting every error field; STATUS read back to back during each
       burst and for 30 ``apb_clk`` cycles after it, where no count may fall
       or run ahead of the ports; the counts kept across an APB reset alone
       and cleared by a core reset of minimum length; counting again from 0
       after it

The ten runs take about 8 s together in Verilator. On the 1.0 RTL the
saturate run fails alone (``make eco-bench-fault``, and the fault
``wrapping_counts`` of the 1.1 sign-off configuration), with STATUS reading
``ff000100`` after field error 256 where ``ffff0100`` is due. Three changed
copies of the patched RTL were also caught: counts left by a core reset,
counts stopping at 254 and tap errors counting by two.

``make eco-equiv`` runs the two-step proof above on the patched RTL, its
synthesis and the routed ECO netlist before fill. ``make eco-locality``
checks that every net whose wires the ECO changed passes within 150 um of a
cell that it added or removed, and its fault target moves one wire of
``apb_pwrite``, 410 um from any such cell, and must see the check fail.

Not checked in the saturate run:

- The 16-bit wrap of fields served, which needs 65,536 fields (about 3.5
  minutes in Verilator). The 1.2 wrap run covers it.
- A STATUS read inside the 24-cycle lag after an APB reset.
- A torn status word whose counts still rise.

Release 1.2
-----------

Release 1.2 gives ``ID`` its release code. Its testbench change is
``eco/metal/tb.patch``, applied after the 1.1 patches to the copy under
``build/eco12/src`` (``make metal-bench``). Every read of ``ID`` expects
0x5349_4312, so on the 1.1 RTL the apb, core_reset, apb_reset, reset_min,
saturate and pairing runs fail on ``ID`` and on nothing else (``make
metal-bench-fault`` and the fault ``release_code_1_1``).

- ``pairing`` runs five phases from a core reset. Each moves one flag
  (early, missing or late ``chip_last``, early or missing ``tap_last``), and
  every field that follows is checked against the model, which cuts both
  streams at each flag and replays the tap-set accounting. A core reset then
  restarts the sources at a tap set, and two slots must come out on their
  own taps. Given expectations written as if fields never slipped, the run
  fails in four phases and passes the late ``chip_last`` phase.
- ``apb`` now gives each reset an edge before its own release (review
  table, E7). Built as the sign-off's mutant bench it failed from a random
  start at simulator seeds 1 and 8 of 1 to 12, and passes at seeds 1 to 40
  after the change. It runs from a random start, as ``pairing`` does.
- Every run fails on an output beat whose symbol index is past 21 and that
  is not an error or empty beat. Each hard decision leaves the block as
  such a beat, so this bounds the index at which the decision unit writes.
  It fired on an RTL copy with the index shifted by 9.
- ``wrap`` (``tb/runs_long.txt``, ``make metal-bench-wrap``, outside CI and
  the sign-off's bench) sends 65,538 one-beat error fields and reads
  ``STATUS`` at 65,535, 65,536 and 65,538 fields, about 274 fields a second
  and 4 minutes in all. It failed on an RTL copy whose count saturates.

The eleven sign-off runs take about 19 s together. The sign-off's mutant
check on the 1.2 copy caught 28 of 30 mutants and 19 of 20 in control
logic, with the survivors of 1.1 (verification notes, Mutants) and none in
the changed logic.

The metal change has checks of its own:

- ``make metal-equiv`` runs the two-step proof on the patched RTL, its
  synthesis and the final 1.2 netlist (16 s). CI runs its first step
  (``make metal-equiv-rtl``), because CI does not build the 1.1 layout that
  the second step needs.
- The patch is proved against the new synthesis at the three changed
  registers before the layout is touched, and ``make metal-proof-fault``
  shows that a patch holding the 1.1 value of one bit fails.
- ``make metal-locality`` checks that every net whose wires changed passes
  within 150 um of a rewired cell. Its fault target moves one wire of
  ``chip_data[0]``, over 1,300 um from them.

Still open: the decision unit's read index (``regen_symbol - 1``) cannot be
seen at the ports and reaches entry 22 between passes, as above.

Release 1.3
-----------

Release 1.3 is the 1.2 function on a new layout, and its testbench is the
1.2 testbench with the same runs. Only ``sic_sram`` changes, and the top
level passes ``scan_en`` to its ten instances.

- ``make lp-proof`` proves the 1.3 wrapper equal to the 1.2 wrapper from
  power-up by k-induction on the open prover, in ``func``, ``shift`` and with
  ``scan_en`` free, at ``rdata`` and in the stored words. The macro is
  modelled twice: as the testbench's model, where both wrappers are equal,
  and as the kit's model, which drives x on ``dout0`` after every edge, where
  1.3 gives every word that 1.2 gives and keeps the last word where 1.2
  gives x. Two cover tasks show that both cases are reached.
  ``make lp-proof-fault`` opens the gate only on writes and must fail with a
  counterexample, and ``make lp-proof-models`` holds both proof models to
  the testbench's and the kit's over 160,000 random words. The equivalence
  tool does not prove the wrapper (tools notes).
- The sign-off's ``equiv`` check proves the final netlist against the
  synthesis of the patched RTL.
- ``make lp-own-checks`` holds the macro positions and the port-register
  clock table to 1.2's and the final DEFs of 1.0, 1.1 and 1.2 to R38's, each
  with a fault target that must fail.
- Scan shift, the four-state reset check, clocks, views and macro slots run
  on the 1.3 layout as on the others (``make lp-checks``).
- ``make lp-equiv-top`` proves the 1.3 top level against the 1.2 top level
  in ``func`` with the equivalence tool, with the ten macros as boxes
  compared at their pins: every output, register and macro pin is equal once
  each macro's ``clk0``, which the wrapper's gate drives, is joined to
  ``core_clk`` again in a copy of the 1.3 netlist. Without the join, only
  the ten ``clk0`` pins differ (a scratch run). ``make lp-equiv-top-fault``
  gives one macro its neighbour's select and must fail at that macro's
  ``csb0`` alone; it ends NOT-EQUIVALENT after 4 to 5 minutes on the
  reference machine (tools notes, Budgets and time-outs). Composed with the wrapper proof, it gives 1.3 against 1.2
  in ``func``: equal with the testbench's macro model, and equal wherever
  1.2 gives a value with the kit's. No single proof of the whole block with
  macro models was run; the two proofs are composed.

1.3 has no open item in ``tb/pending``. The R44 layout missed five rows of
the port-register clock table; the insertion stage of R47 mends them, and
the clean run R49 passes all nine.

The sign-off counts 2,405 excepted endpoints for 1.3 against 2,361 for 1.0
to 1.2, under the same 13 exceptions (R49). The figure adds up, for each path
exception and each mode at the slow corner, the endpoints that its paths
reach, so an endpoint under a ``set_max_delay`` and ``set_false_path
-hold`` pair counts twice. The difference comes from the restitched scan
chains, not from the macro clock gates, whose enables are timed in
``core_clk`` outside every exception:

.. list-table::
   :header-rows: 1

   * - exception
     - mode
     - 1.2
     - 1.3
   * - reset bound and hold false path
     - ``func``
     - 6 + 6
     - 6 + 6
   * - ``apb_clk`` to ``core_clk`` bound and hold false path
     - ``func``
     - 146 + 146
     - 158 + 158
   * - ``core_clk`` to ``apb_clk`` bound and hold false path
     - ``func``
     - 92 + 92
     - 104 + 104
   * - ``scan_in`` to ``apb_clk`` bound
     - ``func``
     - 5
     - 3
   * - reset bound and hold false path
     - ``shift``
     - 934 + 934
     - 933 + 933

- The scan data pins are timed in ``func``, so every chain link between a
  ``core_clk`` and an ``apb_clk`` flop is an endpoint of a crossing. The
  chains of 1.3 change clock 123 times against 97, which adds 12 endpoints
  in each direction, each counted twice (+48). The functional crossings
  reach the same 95 and 41 data pins in both releases.
- Chains 4, 6 and 7 start at an APB flop in 1.3, against chains 3 to 7 in
  1.2 (-2 on the ``scan_in`` bound).
- 1.2 has an antenna diode on a core reset net whose pin counts as an
  endpoint of the shift reset pair. 1.3 has none (-2).

The endpoint names behind these counts were rebuilt from the sign-off's
endpoint tables, since it writes only the count of each exception. The
hold side and the other corners were not counted.

Release 1.4
-----------

Release 1.4 is the 1.3 RTL, with no patch of its own, closed at 11.63 ns.
Its testbench is the 1.3 testbench, and every run gives ``+period_ns=11.63``,
so the bench and the workload that the sign-off's power check simulates
run ``core_clk`` at 86 MHz. ``make fast-bench`` builds the run list from the
1.3 list and fails if it differs from the runs of ``fast/design.json``.

- The wrapper proofs of 1.3 cover the unchanged RTL, and ``make
  lp-equiv-top`` proves the 1.4 synthesis against 1.2's top level in
  ``func``, in CI as for 1.3.
- The sign-off's ``equiv`` check proves the final netlist against the
  synthesis of the patched RTL.
- ``make fast-checks`` runs the 1.3 checks on the 1.4 layout (macro
  positions, the port-register clock table against 1.2's, scan shift,
  four-state reset, clocks, views, macro slots, clock offsets) and those of
  1.4: the derivation of ``constraints/fast/func.sdc`` from the 1.0
  constraints, the four earlier final DEFs against R49's sums, and the spare
  set against 1.1's. Each has a fault target that must fail.

The sign-off counts 2,405 excepted endpoints for 1.4 under the same 13
exceptions, as for 1.3, and every exception covers exactly as many endpoints
as in 1.3 (the audit of ``make fast-census`` on the 1.4 layout, R54). Both
releases keep every register at its 1.2 place, and their chains have the
same lengths (1,033 to 1,038 flops). The crossing bounds are 11.63 ns in
1.4 and cover the same paths.

1.4 has no open item in ``tb/pending``.

Release 1.5
-----------

Release 1.5 is the 1.3 RTL with the mend of the APB side's crossings
(``square/rtl.patch``, in ``sic_apb_regs.sv`` alone) in a square outline. Its
testbench is 1.3's with ``square/tb.patch``, which make applies after the 1.3
patches to the copy under ``build/sq15/src``; the run list is 1.3's with one
run added, ``crossing_resets`` (``square/design.json``), which runs the two
tests below one after the other, since the sign-off takes at most 12 runs. The other fifteen RTL files are 1.3's,
so the wrapper proofs of 1.3 hold for 1.5's macro wrappers; the top-level
proof of 1.3 against 1.2 does not cover 1.5, whose APB block differs.

.. list-table::
   :header-rows: 1

   * - test (task of ``crossing_resets``)
     - what it drives and checks
   * - ``core_reset_status``
     - a committed configuration with one code, a tap set and its two
       fields served (``STATE`` 0x0a, ``STATUS`` 2); ``core_rst_n`` low for
       200 ``apb_clk`` cycles; ``STATE`` read back to back through the reset,
       each read that ends 24 cycles or more after the assertion due 0x01;
       ``STATUS`` read back to back for 40 cycles from the release, each read
       an ``apb_pslverr`` in the first 3 cycles or 0, and one read without
       error due; then the set resent, two more fields and the counts from 0
   * - ``apb_reset_write``
     - a configuration with two codes committed; ``apb_rst_n`` low for 4
       cycles; a write of 0x0000_ffff to ``CODE_EN`` with its setup sampled
       at the second, then in a second case the third, ``apb_clk`` edge after
       the release, and a write of 0x000a_0304 to ``SHIFTS``, no commit; a tap
       set and two fields, each due one empty beat; the same after a core
       reset of minimum length; a commit with its setup at the second edge,
       due to complete without error, then the committed set

On the 1.3 RTL the run fails in both tests and the other eleven runs pass
(``make square-bench-fault``, which also reads both failures in the run's
log): ``STATE`` reads 0x0a 26.8 cycles into the core
reset, ``STATUS`` reads 2 with its setup 3.8 cycles after the release, and
with ``CODE_EN`` written at the second or third edge each field gives 352
symbol beats where one empty beat is due. The sign-off configuration holds two
faults that undo each half of the mend, ``status_kept_through_core_reset`` and
``writes_in_owed_send``, and the bench must fail on each. Seeds 1 to 25 of
each test, half of them from a random start, passed on the mended RTL and
failed on the 1.3 RTL, and both tests passed in four-state simulation too;
the joined run passed at seeds 12 and 21 to 23 and failed on the 1.3 RTL at
each.

Not checked by the two tests:

- A glitch in ``STATE`` or ``STATUS`` shorter than the 3 ``apb_clk`` cycles
  between reads of the testbench.
- ``STATE`` read by read after the core reset is released; it is checked
  once, about 30 cycles later.
- That ``STATUS`` gives ``apb_pslverr`` through the core reset (the
  ``core_reset`` run reads it there).
- That a commit at the second edge after an APB reset waits behind the
  automatic send: it completes without error either way (2 wait states on
  the 1.3 RTL, 9 with the mend), and only the beats that follow are checked.
- Symbols for a set mixed of the written and the reset registers; the run
  expects empty beats, and any other beat fails it.
- A core reset longer than the minimum in ``apb_reset_write``.

- ``make square-equiv`` proves the final netlist, with the mend's ECO,
  against the synthesis of the patched RTL. In R60 this proof failed, and its diagnosis named the two channel bank
  clock gates that the tree stage had moved behind another clock gate. The
  workload of the sign-off's power check had failed on the same netlist, with
  every symbol zero.
- ``make square-all-checks`` runs the 1.0 checks that do not assume 1.2's
  floorplan on the 1.5 layout (clocks, clock offsets, feed points, scan
  shift, four-state reset, views), the port-register clock table, and 1.5's
  own checks: the outline, the floorplan and scan check, the five earlier
  final DEFs against R54's sums and the base layout's against R68's, the
  spare set against 1.1's, and the locality of the mend (every net whose
  wires changed passes within 150 um of a cell that the ECO added, removed
  or changed). Each has a fault target that must fail. On the 1.5 layout
  every one of the 680 nets whose wires the mend changed lies within 10 um
  of such a cell (R73), and the locality fault target's moved tap wire is
  reported alone, 490.8 um from the nearest one (R72). The 1.2 slot check
  (``make macro-slots``) does not run on 1.5, whose slots are its own.
- The floorplan and scan check traces each chain through buffers, inverters,
  the inverting buffers that repair inserts and hold delay cells. Before it
  knew the inverting buffers, it stopped three chains at a ``bufinv_16``
  on R61's final layout. The 1.0 check, which runs on 1.0's placement only,
  still does not know them.

The chains of 1.5 hold 1,031 to 1,039 flops (R68). In R63 the 1.0 clock
check failed on the A0 pair's ``clk0`` (+544.8 ps from the flop mean at ss
against 384.6 ps), and ``tb/pending`` listed it. With the bounded macro gates
(R66) every macro ``clk0`` lies between -329.8 and +24.3 ps of the mean at
ss in both modes, every check of ``make square-all-checks`` passed in R68,
and 1.5 has no open item in ``tb/pending``.

Not checked
-----------

- That ``chip_ready`` stays low while configuration is wanted is not
  checked directly, only through the fields that follow a reset.
- The exact edge at which a field counts as served, and the lag of
  ``STATUS`` and ``STATE``.
- The scan ports and ``test_mode`` in the testbench. Scan shift through the
  eight chains of the final netlist is simulated on its own (``make
  scan-shift``, chains of 1,033 to 1,038 flops), and capture mode is not
  simulated.
- No control output is unknown after reset in a four-state simulation of
  the RTL (``make xcheck``).
- The testbench on the synthesized and final netlists is run only by the
  sign-off's gate-level check.
