R56 to R62 floorplan and first builds of release 1.5
=====================================================

Release 1.5 puts the 1.3 design into a square die of 3,743 sites by 633 rows
(1,721.78 x 1,721.76 um). The channel counts of the floorplan notes came first.
The plan's candidate (arrangement A) fails them at its 43.12 um north pair
channels, and it was placed once to see how it fails. Every later run uses
arrangement D, which passes the counts. Each run used the 1.3 synthesis, byte
for byte, at four threads.

R56, arrangement A
------------------

The channel banks stand back to back in the centre, below the north row. The
global route of the placement overflowed on 20,256 tracks, and 23% of the die
asked for more than the detailed route can fill. The map shows horizontal
overflow across both channel banks and vertical overflow over the upper A1
macro. The banks wall the west half of the core off from the east half, so
every net between the halves runs over them or around their south end. The
placement's worst setup path was still +0.01 ns
(``u_sequencer.stage_read[22]`` to ``u_bank_a3.regen_q_e0[10]``), because the
estimate does not see the detours. No tree was built on this arrangement.

.. image:: r56_congestion.png
   :width: 45%

R57 to R59, arrangement D at placement
--------------------------------------

The channel banks became a third stack on the south edge, between the A1 and A3
stacks. The logic band between the stacks and the north row then runs the full
width of the core. Each row below is one placement. Overflow is the
placement's global route, on tracks only.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow (tracks)
     - tightest area
   * - R57
     - channel banks as the south centre stack, facing each other
     - 5,974
     - A2 pair channel mouth, 326%
   * - R58
     - taps in the two north pair channels (no middle channel), placement driven by routability as well as timing
     - 2,604
     - A2 pair channel, 286%
   * - R59
     - channel bank 0 faces the band
     - 5,496
     - over ``u_res_a1_b1``, 251%
   * - R59
     - soft blockages on the strips beside the upper macros of the stacks
     - 2,251
     - A2 pair channel mouth, 343%
   * - R59
     - partial blockages (40%) in the north pair channels
     - stopped
     - the legalizer treats them as hard and finds taps under them
   * - R59
     - soft blockages in the band in front of the north mouths
     - 790
     - A2 pair channel mouth, 266%
   * - R59
     - soft blockage at the channel bank channel's mouth
     - 286
     - A2 pair channel, 196%
   * - R59
     - the lower strips kept for the south pins' logic only
     - 1,414
     - A3 mouth, 229% (rejected)
   * - R59
     - corner pair channels 45 um instead of 60 um
     - 7,320
     - A2 pair channel mouth, 391% (rejected)

The nets over ``u_res_a1_b1`` and in the west strip were chip-sample load data
and signature-builder nets between the band and logic that the placer had put
in the lower strips and the A1 pair channel. Their estimated route runs
straight over the macro, and their real route runs through the strip. With the
strips kept for routes, and the band clear in front of each north mouth, most
of that traffic stayed in the band.

The first tree and route, on the 286-track placement, stopped in the detailed
route with DRT-0073: the router found no access point for ``clk1`` of
``u_res_a0_b1`` and ``u_res_a2_b0``. With no middle channel, those two turned
macros abut, and their port 1 pins face each other. Its global route had
overflow on 10 tracks, and setup was -0.85 ns after the route-stage repair, on
``u_bank_a1.residual[0]`` to ``u_mf.g_mac[0].q_sum[7]``. That path leaves the
A1 pair channel through the west strip, and it was the only group that missed.

R60 to R62, arrangement D built
-------------------------------

R60 gives the north row a 14 um middle channel. It holds the 27 tap pins one
met2 track apart, and the port 1 ties of the two middle macros reach it. The
north pair channels become 48.77 um. The corner and channel bank channels grow
from 60 to 80 um, and the band shrinks from 365 to 345 um.

.. list-table::
   :header-rows: 1

   * - figure
     - R60
     - R61
     - R62
   * - placement overflow (tracks)
     - 834
     - 5,876
     - 5,876
   * - route-stage global route overflow (tracks)
     - 0
     - 3
     - 3
   * - setup after the route-stage repair (ns)
     - -0.159
     - -1.253
     - -1.253
   * - router violations after the route
     - 7
     - 0
     - 0
   * - slew and load misses after the ECO rounds (flow)
     - 18
     - 0
     - 0
   * - sign-off setup and hold slack (ns)
     - +0.247, +0.101
     - +0.546, +0.102
     - see R63
   * - sign-off electrical check
     - 22 slew pins over, 1 load pin
     - 3 slew pins over, by up to 8 ps
     - pass
   * - sign-off power (mW)
     - the workload failed on the final netlist
     - 108.59
     - see R63

R60 left three faults. R61 mended them, and R62 mended the one that R61 left.

- **The workload failed on the R60 netlist.** Every symbol came out as zero.
  The equivalence tool's layout proof named the clock gates of ``u_chan_b0``
  and ``u_chan_b1``. Their capture flops sit behind a clock gate of their own,
  and the tree stage had moved the macro gates under that gate, so each channel
  macro was clocked only while the other gate was open. A macro gate now moves
  only to a net behind its own clock source. The channel bank gates, whose
  capture flops are all behind another source, go one level above their own
  leaf.
- **Seven met3 spacing faults stayed after every ECO round in R60.** All sat
  at pins on the bottom edges of the upper stack macros, whose edge lay 0.20 um
  below a met3 track. The upper row now sits 0.12 um above a track, as the
  lower macros' top edges sit 0.12 um below one, and R61 routed clean.
- **22 slew pins in R60.** Repair buffers on nets from the far west end of the
  A1 pair channel to the band had been placed on the estimated route over the
  upper macro. Legalizing moved them up to 400 um, and the wire then ran
  through the strip. The far ends of the corner pair channels, beyond the last
  port 0 pin, are now kept free of cells. R61 had no slew misses in the flow.
- **Three pins in R61 were 6 to 8 ps over the 1.5 ns slew limit at the slow
  corner.** The sign-off derates net delay by 5%, and 1.0's 10% margin in the
  ECO rounds was not enough on these long strip nets. With a 20% margin, R62
  passes the electrical check (19 of 19).

The route-stage global route reports setup -1.25 ns in R61 and R62. After the
repairs on the global routes, legalization moved one cell 403 um. The ECO
rounds on extracted wires then reach +0.56 ns, and the sign-off's own figure
is +0.546 ns (R61). The placement's global route keeps to tracks and reports
5,876 tracks of overflow in R61, while the route stage's reports 3. The detailed
route of R61 and R62 ended with no violations. We judged the arrangement by the
route stage's global route and by the detailed route.

.. image:: r62_congestion.png
   :width: 45%

R61 sign-off checks
-------------------

``signoff run signoff/prattle_sic-square.toml -D layout=build/sq15r61 --only
slack,electrical,clocks,power,routing,antenna,drc,ir,grid,frozen,rebuilt,placement,macros,goals``
took 18 minutes::

    PASS  rebuilt      1 of 1 items passed
    PASS  grid         7 of 7 items passed
    PASS  placement    4 of 4 items passed
    PASS  macros       7 of 7 items passed
    PASS  antenna      1 of 1 items passed
    FAIL  electrical   17 of 19 items passed
            fail slew/func/ss_100C_1v60: 3 pins over; worst load_slew22095/A 1.508 ns (at most 1.5)
    PASS  slack        45 of 45 items passed
    PASS  clocks       13 of 13 items passed
    PASS  frozen       2 of 2 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed

The goals check failed only because a partial run measures no bench figures.
The whole sign-off of 1.5 is R63.

Not checked
-----------

- Arrangements B and C were counted, not placed.
- The partial blockage trial did not reach a global route.
