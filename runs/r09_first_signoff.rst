R09 first whole sign-off run
============================

The R08 layout was rebuilt with the ECO run once for each mode and the slew
repair repeated after antenna repair (commit ``f804f81``), and the whole
sign-off ran on it: ``signoff run signoff/prattle_sic.toml -j 8 --record``,
about 16 minutes, most of it DRC.

::

    SIGNOFF FAIL prattle_sic (not signed off): 24 passed; failed: rtl, structure, crossings, slack, electrical;
    not applicable: frozen, rebuilt, levels, faults, record

Every other check passed, among them bench, gatesim (18 of 18), coverage,
mutants, equiv, placement, macros, grid, routing, antenna, power, ir, drc
and lvs.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst mode and corner
     - -0.535 ns (one endpoint)
   * - hold slack
     - +0.110 ns
   * - placed cells (sign-off count, with tree, repair buffers and diodes)
     - 56,180
   * - wire length
     - 3,113,641 um
   * - router violations
     - 0
   * - power (workload run, typical corner)
     - 121.1 mW, of which 75.1 mW in the macros
   * - static IR drop
     - 0.011% (fed over every met5 strap)
   * - clock latency, skew at port registers
     - 4.30 ns, 0.246 ns

The failures::

    fail unread_input: 11 unread inputs not listed under [[allow]] what = "unread_input": apb_paddr[0], apb_paddr[1], apb_penable, apb_pwdata[24], ...
    fail unlisted/func: 136 crossings with no [[crossing]] entry: u_apb.cfg_ack (core_clk) to u_apb.u_sync_cfg_ack.sync_stage1 (apb_clk), ...
    fail slew/func/ss_100C_1v60: 200 pins over; worst _48400_/B1 2.964 ns (at most 1.5)
    fail capacitance/func/ss_100C_1v60: 29 pins over; worst _56440_/X 361.3 fF (at most 187.7)
    fail setup/func/ss_100C_1v60: -0.53511 ns (at least 0), u_sequencer.stage_read[18]$_DFF_PP0_/Q to u_bank_a1.regen_i_e0[8]$_DFFE_PP_/D; 1 of 16908 endpoints miss
    fail registers: 84 of 8291 registers' next states differ from the RTL: u_decision.queue[0][0], ...

Diagnosis and fixes
-------------------

- ``rtl``: the output queue was written through a computed index in the same
  block as its shift. The sign-off's reading of the RTL gave that write a
  different priority from synthesis. The write is now decoded entry by entry
  (commit ``c4fa35e``), as the ranker's order write was before.
- ``structure``: the byte-address bits, write-data bits 31:24 and the APB
  enable are unread by design. They are listed under ``[[allow]]`` with their
  reasons.
- ``crossings``: the four-phase handshakes, the core reset seen by the APB
  side and the two held-data transfers are listed as synchroniser, reset and
  qualified crossings.
- ``electrical``: the slew faults sit on long nets in the west half, mostly
  around the A1 and A0 pair channels and the west pin strip. The route-stage
  repair sees these nets lighter than the sign-off extraction does. Keeping
  half the limit in hand there (R10, in a separate build folder) added 2,137
  buffers and the detailed route then failed with 1,731 violations and 580
  antenna nets, so the repair went back to a quarter. This stays open.
- ``slack``: one path from the sequencer to the A1 bank port's regenerator
  input crosses the crowded A1 mouth. The route stage now repairs setup with
  0.3 ns in hand.

The IR figure is low because the grid is fed over every met5 strap, which is
where the chip top connects. The static drop from a single feed point was not
computed.
