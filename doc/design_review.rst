PRATTLE-SIC design review
=========================

Each row is a fault that was shown on a concrete case against the plan, with
its severity, what the specification now does about it, and the test or run
that must show the fix. Rows R1 to R11 came from the review of the first plan,
and rows C1 to C4 from later changes to configuration, resets, clocking and
output framing. Rows E1 on came from release 1.1, which changes the error
counts, and rows M1 to M5 from the review of release 1.2, a metal-only
change on the 1.1 layout. Row E8 is a fault of release 1.1 that 1.2 fixes.
Rows P1 to P7 came from the review of release 1.3, the low-power layout of
the 1.2 function, rows S1 to S8 from the review of release 1.4, the 86 MHz
grade of the 1.2 function, and rows Q1 to Q7 from the review of release 1.5,
the 1.3 design in a square outline.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 33 16

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - During pass ``k`` both signature buffers are live, one for the
       regenerator (code ``k-1``) and one for the matched filter (code ``k``).
       A signature for code ``k+1`` built during pass ``k`` would overwrite a
       live buffer.
     - serious
     - Code ``k+1`` is built after pass ``k`` into the buffer freed by code
       ``k-1``, at about 70 cycles a pass, which is counted in the field time
       (about 13,900 cycles at ``MF_MACS`` 4 and 17,800 at 3).
     - testbench runs codes and workload (``field_cycles``)
   * - R2
     - With products ordered by chip, parity and antenna, an odd symbol's last
       products come late in its last chip. The decision then takes 8 cycles
       at ``MF_MACS`` 3, 7 at 5 and 6 at 4, against a limit of 6.
     - serious
     - The older symbol's four products are issued first in every chip, and
       the product stage ends in carry-save form. The worst decision is 6, 5,
       6 and 6 cycles at 3, 4, 5 and 6 multipliers.
     - workload run (``decision_latency_cycles``), RTL assertion on the
       decision latency
   * - R3
     - A pass of 367 chips leaves each rotating signature register one step
       short of a full turn. Reused by the regenerator in the next pass, it
       subtracts signature chip 15 where chip 0 is due, and the interference
       grows.
     - serious
     - Every buffer is realigned to chip 0 at the start of each pass that
       uses it.
     - codes run, with codes strong enough that a wrong subtraction changes
       decisions
   * - R4
     - The decision is internal and every output is registered after scaling
       and the queue, so the testbench sees at least 7 cycles, and queue waits
       leave the latency unbounded.
     - serious
     - The soft symbol is formed and loaded into the output register in the
       decision cycle, and an empty queue is bypassed. The testbench times
       symbols that find the queue empty with ``sym_ready`` high.
     - workload run (both latencies), backpressure run, RTL assertions on both
       latencies
   * - R5
     - At ``MF_MACS`` 5 and 6 a write-back three cycles after its read can
       meet a read of the same macro.
     - minor
     - A write-back that meets a read waits one cycle. The worst
       read-modify-write is then 4 cycles.
     - RTL assertion on port 0 (never a read and a write in one cycle), mixed
       run
   * - R6
     - Nothing tied a tap set to its fields. Taps of the next slot, offered
       during field 1, were used for field 2, and a core reset mid-slot left a
       loaded bank without powers.
     - serious
     - A tap set serves exactly two fields. A new set is taken only while none
       is valid or after two fields, chips only while the set has served fewer
       than two, and a core reset clears the set.
     - slot run (taps and chips offered together at every slot boundary),
       core_reset run
   * - R7
     - A core reset alone returned the core's configuration to defaults, so
       the next field ran on values that APB did not read back. An APB reset
       during a transfer could hand the core cleared data.
     - serious
     - The core holds "configuration wanted" from its reset until it takes a
       transfer, with ``chip_ready`` low meanwhile. APB sends its set on that
       level and after its own reset, and its held copy changes only while no
       transfer is open.
     - core_reset, apb_reset and reset_min runs
   * - R8
     - An APB write during a field waited for the field to end (about
       165 us, unbounded under backpressure) with ``apb_pready`` low, which
       hangs the APB master.
     - serious
     - The core takes each transfer at once into a pending copy and
       acknowledges within the synchronizer round trip. The pending copy
       becomes active between fields.
     - apb run (commits mid-field under sink backpressure, bound on
       ``apb_pready`` low)
   * - R9
     - Rotated by 90 degrees, a macro's met4 supply pins become horizontal
       bands parallel to the met5 straps, and the channels' met4 straps cannot
       reach them, so no macro is supplied.
     - serious
     - A macro grid lays a met5 strap on each band and joins it with met4 to
       met5 vias.
     - placement run (unconnected-supply and power-grid checks), sign-off
       grid check
   * - R10
     - With the open slots in the west and centre of the middle row, all the
       traffic of antennas 2 and 3, the channel bank, the taps and the east
       port crossed one cut of two 60 um channels, at least 320 nets against
       about 280 usable tracks.
     - serious
     - The open slots are the middle two of the middle row, the channel-bank
       macros sit at the row's ends facing the logic, and every pair channel
       opens on the logic. A west strip carries the 131 chip pins.
     - global-route run (overflow and congestion map)
   * - R11
     - A complex 16 x 8 product with its final add takes about 14 ns at
       ``ss_100C_1v60``, more than the 12.82 ns period.
     - serious
     - The product stage ends in carry-save form, and the one carry-propagate
       add sits in the accumulate stage.
     - sign-off timing at the slow corner
   * - C1
     - A field could start on a half-written configuration, or the first
       field of a slot could use the code map written for the next slot.
     - serious
     - Registers are sent as one set on a write to ``COMMIT``. A committed set
       becomes active only at the first field of a new tap set, and after a
       core reset the APB side resends the last committed set.
     - apb run, core_reset run, backpressure run (each set's first field
       stops after its first beat until the next set is pending)
   * - C2
     - A core reset between the two fields of a slot clears the tap set, so
       the sources' later fields pair with the wrong taps.
     - serious
     - After a core reset the sources restart at a tap set followed by that
       slot's first field. This fix first also said that a field of wrong
       length keeps the count of fields per set, which holds only for a late
       ``chip_last`` (row M3).
     - core_reset run, errors run, pairing run (1.2)
   * - C3
     - The half-cycle SRAM read path assumes a 50% duty cycle. A high phase of
       52% moves the falling edge 0.26 ns later and takes that time off the
       path, which nothing in the constraints allowed for.
     - serious
     - The specification and the integration notes limit the duty cycle at
       the ``core_clk`` pin to 50% +/- 2%. The constraints add 0.26 ns of
       setup uncertainty to every path from a falling to a rising edge of
       ``core_clk``.
     - sign-off timing at the slow corner (R12, met)
   * - C4
     - A field with no enabled code sends no beat, so no beat carries
       ``sym_last``, the field is never served and the next field is never
       accepted.
     - serious
     - Such a field sends one empty beat with ``sym_index`` 31 and
       ``sym_last``, and counts as served. The APB-reset case, whose reset
       values have no code enabled, takes the same path.
     - codes run (zero case), apb_reset run
   * - E1
     - A saturation limit set one short stops a count at 254 and loses the
       255th error. Release 1.0 counts to 255 correctly, so this fault can
       only come with the change.
     - minor
     - Each error count rises only while it is below 255, so the 255th
       error reads 255.
     - ``saturate`` run (STATUS after 254 and after 255 errors of each kind)
   * - E2
     - Release 1.0 wraps both error counts at 256. With 255 tap errors
       counted, the 256th field error makes STATUS read 0xFF00_0100, and 260
       errors of each kind read 0x0404_0104, so a long burst of errors looks
       like a few.
     - serious
     - An error at 255 leaves the count at 255 until a core reset.
     - ``saturate`` run (STATUS after error 256 of each kind and after 260),
       which fails on the 1.0 RTL
   * - E3
     - Both counts must leave 255 on a core reset and count again from 0.
       A saturated state kept apart from the count, and not cleared by the
       reset, would read 255 after it or stop the next count early. Release
       1.0 clears both counts and passes.
     - minor
     - A core reset clears both counts to 0, and the next errors count from
       there.
     - ``saturate`` run (core reset of minimum length with both counts at
       255, STATUS 0 after it, then three field errors and one tap error
       read as 3 and 1)
   * - E4
     - The counts live in the core. After an APB reset alone the APB side
       reads the reset value of STATUS until the next status transfer
       arrives, which firmware can take for cleared counts. Release 1.0
       behaves the same and passes.
     - minor
     - An APB reset does not clear the counts, and STATUS shows them again
       within the status lag of 24 ``apb_clk`` cycles. Firmware reads the
       counts after that lag.
     - ``saturate`` run (APB reset alone with both counts at 255, STATUS
       read after the lag). A read inside the lag is not checked.
   * - E5
     - On 1.0 a reader that polls STATUS while the 256th field error is
       counted sees the field-error count fall from 255 to 0 (0xFFFF_00FF,
       then 0xFF00_0100).
     - serious
     - The count saturates in the core before the status crossing, which
       carries the whole status word as one held copy, so every read shows
       a value that the core held.
     - ``saturate`` run (STATUS read back to back through every burst of
       errors and for 30 ``apb_clk`` cycles after it; no count may fall or
       pass the errors seen at the ports)
   * - E6
     - Saturating all three counts would stop fields served at 65,535 and
       break the difference that firmware takes between two reads. An error
       field must also still count as served. Release 1.0 passes both.
     - minor
     - Only the error counts saturate. Fields served stays 16 bits, wraps
       from 65,535 to 0, and counts every error field.
     - ``saturate`` run checks fields served exactly at each step, up to
       260 error fields. The wrap itself is not covered, because it needs
       65,536 fields, about 17 million cycles or three and a half minutes in
       Verilator.
   * - E7
     - The testbench asserts both resets at the start of the run, before any
       clock edge. From a random start state in which a reset synchronizer's
       output already reads 0, the flops behind it see no falling reset edge,
       and those behind a stopped clock gate (the signature builder's
       ``chan_rd_en``) are never reset in simulation, although silicon resets
       them by level. Both channel macros are then written on every tap
       word. The sign-off's mutant baseline on the 1.1 copy failed the
       core_reset and reset_min runs this way, and the 1.0 testbench, built
       the same way, fails both at simulator seeds 4, 5, 7, 10 and 11 of 1
       to 12.
     - serious
     - In the 1.1 testbench only, ``start_up`` holds both resets for a core
       cycle, then releases each for the two edges that its synchronizer
       needs and asserts it again 1 ns later, before the logic behind it is
       clocked. A longer release runs that logic from an unknown state, and
       RTL assertions then fail in four-state simulation. The 1.0 testbench
       is frozen and keeps the fault. The apb run releases the resets
       itself and is run only from the simulator's default start state.
       Started from a random state it fails the same way (seeds 1 and 8 of
       1 to 12).
     - core_reset and reset_min runs from a random start state, built as
       the sign-off's mutant bench, pass at simulator seeds 1 to 40, where
       the 1.1 testbench without the change fails both at seeds 1 and 8.
       All ten runs also pass from X in four-state simulation.
   * - E8
     - Release 1.1 changes how ``STATUS`` counts errors but leaves ``ID`` at
       0x5349_4301, the value of 1.0. Firmware cannot tell the two apart, so
       a field-error count of 4 may mean 4 errors (1.1) or 260 (1.0, which
       wraps at 256).
     - serious
     - ``ID`` reads 0x5349_4312 in release 1.2, with the major release in
       bits 7:4 and the minor in bits 3:0. Releases 1.0 and 1.1 keep
       0x5349_4301.
     - every ``ID`` read of the 1.2 testbench; the fault target
       ``release_code_1_1`` of ``signoff/prattle_sic-metal.toml`` and
       ``make metal-bench-fault`` run the 1.2 testbench on the 1.1 RTL,
       where those reads fail on ``ID`` alone
   * - M1
     - A planned 1.2 change would end a tap set at ``tap_last`` or at word
       511, by an OR on the loader's end condition. A 512-word set with
       ``tap_last`` 0 on word 511 then ends there, and because the set is
       judged good by its word count alone, it becomes valid and no tap
       error is counted.
     - serious
     - The framing change is not made. Release 1.2 changes ``ID`` only, and
       the framing of both streams stays that of 1.1.
     - errors run on the 1.2 RTL, which keeps the 1.1 outcome (a tap error
       for a set without ``tap_last``)
   * - M2
     - The same planned change would end a field at ``chip_last`` or at beat
       366 by an OR on the loader's flag net. That net also carries the
       length error, so a 367-beat field with no ``chip_last`` takes the end
       branch at beat 366 with no overrun and is detected as a good field,
       with no error beat.
     - serious
     - As M1: no framing change in 1.2.
     - errors run on the 1.2 RTL (an error beat for a field without
       ``chip_last``)
   * - M3
     - The specification said that a field of wrong length counts as served,
       so that the count of fields per set never slips. That holds only for
       a late ``chip_last``. An early ``chip_last`` splits one field into two
       error fields, a missing one merges two fields into one, and a tap error
       leaves the slot's fields waiting for the next slot's set. Each time
       the later fields are detected on another slot's taps and configuration
       until a core reset.
     - serious
     - No change without a slot marker at the ports can prevent the slip,
       so the behaviour stays. The specification, the interface notes
       (Requests that meet) and the integration notes state it, and that
       firmware restores the pairing with a core reset after any field or
       tap error, after which the sources restart at a tap set.
     - pairing run of the 1.2 testbench: each case, the fields after it
       checked against the model of the slip, then the core reset and the
       restored pairing
   * - M4
     - Release 1.2 takes spares out of use, but ``make signoff`` also
       rebuilds 1.1, whose sign-off compares its own spare table with the
       committed ``eco/spare_cells.csv`` and ``doc/spare_cells.rst``. Editing
       those files for 1.2 would fail 1.1.
     - serious
     - Release 1.2 has its own generated table of used and free spares
       (``eco/metal/spare_cells.csv``, ``doc/spare_cells_metal.rst``, from
       ``eco/metal/spare_use.py``) with its own rebuilt entries. The 1.1
       files stay as they are.
     - clean ``make signoff`` of all three releases
   * - M5
     - The equivalence check compares register by register from matching
       start states, and a metal-only change removes no cell. A 1.2 patch
       that dropped a 1.1 register or guard would leave a register in the
       layout that the new synthesis lacks, and the check would fail.
     - minor
     - The 1.2 RTL patch changes only the ``ID`` constant and keeps every
       1.1 register and guard. The patch step stops if the two syntheses
       differ in any register input.
     - sign-off ``equiv`` of ``prattle_sic-metal``; ``make metal-equiv``
   * - P1
     - A shallower or new clock tree moves the insertion delay at the port
       registers. The integration notes tell the chip to clock each
       neighbour by 1.2's insertion, so a 1.6 ns earlier tree costs the chip
       that much of the west input budget, and the block's own sign-off still
       passes because its budgets follow the new tree.
     - serious
     - Release 1.3 takes over 1.2's clock tree cell for cell, with every
       register, gate and clock mux at its 1.2 place, and synthesis adds no
       clock gates of its own, so that every register keeps its 1.2 clock
       root. For each clock, mode and corner of the clock table the mean
       insertion must stay within 20 ps of 1.2's and the largest offset must
       not grow. The new routing alone moved the APB registers and, in
       ``shift``, the APB registers behind the clock mux up to 29 and 34 ps
       early, so a last layout stage resizes four routed tree cells
       (``lp/insertion.tcl``, R47). All nine rows then meet both limits.
     - ``make lp-clock-table-check`` and its fault target; trials R42, R47,
       clean run R49
   * - P2
     - A moved macro row moves the met5 straps and their end points, so the
       chip's 1.2 power joins would miss them while 1.3 signs off IR drop at
       joins that do not exist.
     - serious
     - The ten macro positions and the power grid are 1.2's. 1.3 includes the
       committed feed points with a rebuilt entry against its own.
     - sign-off ``rebuilt``; ``make lp-macro-positions`` and its fault target
   * - P3
     - Dropping macro selects on idle cycles saves nothing, because the
       macro's Liberty charges its clock energy on every ``clk0`` edge.
     - serious
     - Each macro's ``clk0`` is gated in ``sic_sram`` on the cycles that select
       it. The gate is a sink of the register tree, hung one level above the
       macro's 1.2 leaf. The floorplan notes give the measured read-path
       offsets, whose worst is 0.060 ns over the budget's allowance.
     - power breakdown R40 and sign-off power of R49; ``make clock-offsets``
       on the 1.3 layout
   * - P4
     - A gating enable could change a port or a register read in a case
       that no testbench run reaches, under the same ``ID``.
     - serious
     - ``sic_sram`` is the only changed unit, and it is proved equal to its 1.2
       form by k-induction, with the macro by two models. With the kit's
       model, which drives x on ``dout0`` after an unselected edge, 1.3 gives
       every word that 1.2 gives and holds the last word where 1.2 gives x.
       The top level, which only wires ``scan_en`` into the ten wrappers, is
       proved equal to 1.2's in ``func`` at every port, register and macro
       pin, with each macro's ``clk0`` joined to ``core_clk`` again, since the
       wrapper proof covers the gate.
     - ``make lp-proof``, ``lp-proof-fault``, ``lp-proof-models``,
       ``lp-equiv-top``, ``lp-equiv-top-fault``, in CI
   * - P5
     - 1.3's settings read through a file with 1.0 defaults would move the
       shipped 1.1 and 1.2 layouts while a check of the 1.0 DEF still passes.
     - serious
     - 1.3's settings stand in ``lp/``, which no earlier stage reads. The
       synthesis script and the ECO script gained a switch whose default is
       the earlier behaviour. The final DEFs of 1.0, 1.1 and 1.2 must equal
       R38's byte for byte.
     - ``make lp-earlier-defs`` and its fault target in ``make signoff``
   * - P6
     - A new placement restitches the scan chains, so ``scan_out`` differs
       from 1.2 in shift.
     - minor
     - The drop-in promise is for ``func``. The chains stay eight and
       balanced, and the chip generates its scan patterns again for 1.3.
     - ``make scan-shift`` on the 1.3 layout
   * - P7
     - The 0.3 ns shift hold margin covers scan-in paths that lost about
       0.2 ns at extraction. Trimming it spends hold at the fast corner.
     - minor
     - The correlation R41 traced the loss to route-stage edits of the shift
       repair's cells, with the wire model within 0.034 ns. 1.3 keeps the
       shift hold buffers from those edits and repairs shift hold at 0.1 ns.
     - R41; hold at ``ff_n40C_1v95`` in both modes at the sign-off of R49
   * - S1
     - A new tree moves the ``core_clk`` mean at the port registers (a new
       tree for 1.3 left it 120 ps late at ss, R42). The chip clocks its
       neighbours by 1.2's insertion, so a port budget loses the difference
       while the sign-off, which counts from the block's own mean, passes.
     - serious
     - 1.4 takes over 1.2's tree cell for cell, as 1.3 does, with the same
       insertion stage, and schedules no skew on port registers. The mean
       stays within 20 ps of 1.2's and the largest offset no larger, at
       every clock, mode and corner of 1.2's table.
     - ``make lp-clock-table-check`` on the 1.4 layout and its fault target,
       in ``make fast-checks``
   * - S2
     - The testbench runs ``core_clk`` at 12.82 ns unless given
       ``+period_ns``, so power read from such runs is 78 MHz activity,
       about 5 mW below the 86 MHz figure.
     - serious
     - Every run of the 1.4 run list (``fast/design.json``) gives
       ``+period_ns=11.63``, and the project's own bench list is made from the
       1.3 list with the period added and held equal to it.
     - the workload log line and the sign-off power figure in the 1.4 run
       record
   * - S3
     - Skew scheduled on setup slack alone costs hold at ff by about a third
       of the skew, on short paths and scan-in hops that share the tree, and
       the hold buffers that follow take back the gain and cost power.
     - serious
     - Skew only where hold at ff in both modes is at least the skew divided
       by 2.8, with the hold buffers counted in each trial's power. The first
       1.4 layout met 11.63 ns without scheduled skew, so none is scheduled.
     - hold at ``ff_n40C_1v95`` in both modes and the power figure of the
       1.4 sign-off
   * - S4
     - Releasing a miss at the best period that signs off needs a slower
       limits file and hands the chip views of a part that cannot run at 86
       MHz under an unchanged ``ID``.
     - serious
     - The 11.63 ns limit stays. A miss would be listed in
       ``signoff/pending`` with its best slack, the limiting group and the
       pipeline change it needs, and nothing would move to a slower period.
     - ``signoff run signoff/prattle_sic-fast.toml``
   * - S5
     - The 1.4 level is the only one with a new SDC and period, yet CI would
       first see an SDC that disagrees with the 11.63 ns limits in the
       three-hour ``make signoff``.
     - minor
     - CI runs ``signoff run --early`` on the 1.4 floorplan with its taps and
       grid (the placement needs the 1.2 layout, which CI does not build),
       beside the 1.4 lock, design and bench checks.
     - ``make ci-fast``, in CI (17 min 51 s in all, early check SIGNOFF
       PARTIAL with 4 passed, R54 record)
   * - S6
     - The crossing bounds and the falling-edge uncertainty of the
       functional SDC are tied to 12.82 ns.
     - minor
     - ``constraints/fast/func.sdc`` is generated from the 1.0 constraints by
       ``constraints/fast/derive_sdc.py``: period 11.63 ns, setup uncertainty
       0.349 ns, falling-edge uncertainty 0.609 ns (the 0.26 ns duty-cycle
       allowance stays in ns) and both crossing bounds 11.63 ns.
     - ``make fast-sdc-check`` and its fault target; the early check and the
       sign-off's ``sdc`` check on the 1.4 SDC
   * - S7
     - The plan cited the first trial placements (+0.003 ns) as the
       ideal-clock starting point; the committed floorplan placed at +0.663
       ns (R04).
     - minor
     - Corrected in the plan.
     - none needed
   * - S8
     - Spare flops placed before the tree in a full flow could be hung on
       the tree or stitched into a chain.
     - minor
     - 1.4 adds the spares after every repair, with 1.1's script and 1.1's
       20 groups, and routes only their ties.
     - ``make fast-spares`` and its fault target (a spare flop's clock on a
       clock net, a spare flop's scan input on a chain, a missing spare)
   * - Q1
     - Three columns of four upright macros leave 110 um across each side
       column for the 131 west pins and two pair channels, and four turned
       macros across the south edge fail the same way for the 103 south pins.
     - serious
     - The floorplan notes count every channel of four arrangements before any
       layout. The first candidate (A) fails at its 43.12 um north pair
       channels and, placed once, walled the core in two (20,256 tracks of
       overflow, R56). Arrangement D passes every count and is built: the
       turned north row, and three upright stacks on the south edge with the
       channel banks in the middle one.
     - ``square/channel_counts.py`` and its fault; the congestion maps of R56
       and R62; global route overflow of 3 tracks (R62, R63) and of none
       (R68), and no router violation
   * - Q2
     - Bank ports at the pair channels' mouths would put ``dout0`` 140 to 340
       um from its mux, past the pin's 27.56 fF.
     - serious
     - The bank-select muxes stand along each pair channel beside the pins,
       and the far ends of the corner pair channels are kept free of cells.
       The farthest cell on a ``dout0`` net is 87 um from its pin (R68).
     - the sign-off's electrical check (R68); ``runs/r62_dout_distance.py``;
       the worst read path, +0.924 ns at ss (``runs/r62_read_paths.tcl``)
   * - Q3
     - 1.2's tree and port-register table cannot hold in a new slot, and the
       builder balances each macro gate with the flops, so ``clk0`` trails its
       capture flops.
     - serious
     - A new tree, with each macro gate moved above the leaf of most of its
       capture flops behind the same clock source (the channel banks' gates
       above their own leaf), then up to two levels higher until its
       ``clk0`` trails the flop mean by at most 0.15 ns (bounded rule, R66).
       The leaf rule alone left the A0 pair's ``clk0`` 0.545 ns after the
       flop mean, which the 1.0 clock check failed (R63). The new
       port-register table goes to the chip. The ``clk0`` offsets are
       reported: the latest is +0.108 ns at ss against the 0.15 ns
       allowance, and the half-cycle read is judged by slack.
     - the sign-off's clocks and slack checks and the 1.0 clock check
       (R68); ``make square-clock-table`` and ``make clock-offsets``, in the
       integration and floorplan notes
   * - Q4
     - 1.3's 109.0 mW goal rested on 1.2's tree and register places.
     - serious
     - The goal is the chip's budget per instance, 121.19 mW. Power is read at
       each arrangement's first layout with a tree and split by clock
       network, registers, combinational logic and macros against 1.3's
       108.66 mW. Arrangement A got no tree.
     - the sign-off's power check and goal (R61 and R63: 108.59 mW; R68:
       109.03 mW)
   * - Q5
     - CI would repeat the bench of the 1.3 RTL.
     - minor
     - CI adds only the outline and the floorplan and scan check on the 1.5
       placement, and the early check on the 1.5 floorplan and grid.
     - ``make ci-square``, in CI (14 min 33 s for all of CI at ``debabaa``,
       early check SIGNOFF PARTIAL with 4 passed, R68 record)
   * - Q6
     - The pin placer orders a group by the netlist, which failed the frozen
       pin order on 203 pins (R42).
     - minor
     - Every signal pin is placed by script in 1.2's order along its edge,
       from ``square/pin_order.txt``.
     - the sign-off's frozen check of ports and pin order (R61, R63, R68)
   * - Q7
     - The 1.2 floorplan and scan check, slot check and grid script assume
       quarter-turned macros.
     - minor
     - 1.5 has its own floorplan and scan check, outline check and grid
       script, which no earlier stage reads, and the earlier final DEFs are
       checked unchanged.
     - ``make square-floorplan-check``, ``make square-outline``, ``make
       square-earlier-defs``, each with its fault; the sign-off's grid and IR
       checks (R63, R68)
