PRATTLE-SIC floorplan and clocking
==================================

The ten macros take about two thirds of the core, so the floorplan is set by
where their port 0 pins face and by the residual traffic between each bank
and the central logic. We place the macros on a grid of four columns and
three rows. The two middle slots of the middle row stay open for the central
logic (loader, matched-filter pool, signature stores and builder, ranker,
sequencer, decision and output queue, APB registers). Each antenna's pair of
residual macros faces across a pair channel that holds its ``sic_bank_port``,
and every pair channel opens on a corner of the central logic.

::

                     taps enter down the middle channel (north)
       +--------+------+--------+---+--------+------+--------+
     w | a0_b0  | pair | a0_b1  | m | a2_b0  | pair | a2_b1  |
     e |        |  A0  |        | i |        |  A2  |        |
     s +--------+------+--------+-d-+--------+------+--------+  east:
     t | chan_b0|   central logic, two open slots    | chan_b1| soft symbols
       | port 0 |   and the channels between them    | port 0 | through the
     s |  east  |                                    |  west  | horizontal
     t +--------+------+--------+---+--------+------+--------+ channels
     r | a1_b0  | pair | a1_b1  | m | a3_b0  | pair | a3_b1  |
     i |        |  A1  |        | i |        |  A3  |        |
     p +--------+------+--------+-d-+--------+------+--------+
              APB, clocks, resets and scan enter from the south

Horizontal channels run the full width above and below the middle row. The
instance names in the picture drop the ``u_res_`` and ``u_`` prefixes.

Macros
------

Every macro is ``sky130_sram_1kbyte_1rw1r_32x256_8``, 479.78 x 397.5 um as
drawn. Four unrotated macros need 1,919 um across, more than the outline
that 48% utilization gives, so every macro is rotated to 397.5 um wide and
479.78 um tall (190,713 um2 each, 1,907,126 um2 for ten).

We read the pin and supply shapes from the kit's LEF of the macro and placed
one instance in each rotated orientation to see where they land. Port 0 lies
on one long edge and one corner:

- ``clk0``, ``addr0[0]``, ``wmask0``, ``din0`` and ``dout0`` are met4 pins on
  the long edge, from 29 um (``clk0``) to 334 um (``dout0[31]``) along it,
  measured from the control corner.
- ``csb0``, ``web0`` and ``addr0[7:1]`` are met3 pins on the short edge, 28 to
  171 um from that same corner.

.. list-table::
   :header-rows: 1

   * - orientation
     - port 0 edge
     - control corner
     - used for
   * - ``R90``
     - east
     - south-east
     - west macro of a north pair, ``u_chan_b0``
   * - ``MXR90``
     - west
     - south-west
     - east macro of a north pair, ``u_chan_b1``
   * - ``MYR90``
     - east
     - north-east
     - west macro of a south pair
   * - ``R270``
     - west
     - north-west
     - east macro of a south pair

With these orientations both macros of a pair show the same bit of ``dout0``
at the same height, so the bank-select mux of each bit takes its two inputs
straight across the channel. The control corners face the horizontal channel
next to the pair channel's mouth.

Port 1 is tied off, but its pins are not all on the far side. ``addr1[7:4]``
sit on the port 0 edge, about 415 um from the control corner. ``clk1``,
``addr1[0]``, ``csb1`` and ``addr1[3:1]`` sit on the opposite long edge and
on the far short edge. On the north and south rows and in the east column
some of these edges are the core boundary, so the tie wires must reach them
from outside the core, which is one reason for the margin between core and
die below.

The LEF obstructs met1 to met4 over the whole macro and leaves met5 free. No
signal crosses a macro, and the met5 straps of the core grid can run over
them.

Sizes
-----

The first size fixes the channels from the data flow and the sizes of the
macros:

.. list-table::
   :header-rows: 1

   * - item
     - width (um)
     - count
     - total (um)
   * - west pin strip
     - 50
     - 1
     - 50
   * - macro columns
     - 397.5
     - 4
     - 1,590
   * - pair channels
     - 80
     - 2
     - 160
   * - middle channel
     - 40
     - 1
     - 40
   * - core width
     -
     -
     - 1,840
   * - macro rows
     - 479.78
     - 3
     - 1,439.34
   * - horizontal channels
     - 60
     - 2
     - 120
   * - core height
     -
     -
     - 1,559.34

This gives a core of 2,869,186 um2 at 1.18:1, with 962,060 um2 outside the
macros. At 48% that holds 0.462 mm2 of standard cells.

Utilization is the placed standard-cell area ``C`` (fill, decap and tap cells
left out) over the core area outside the macros. The core area therefore
follows from the measured cell area as

``A_core = 1,907,126 um2 + C / 0.48``.

The macros stay flush with the core edge and on the grid, and every channel
scales by the same factor ``k`` from its first width (pair channels ``80k``,
middle channel ``40k``, horizontal channels ``60k``, the pin strip staying at
50 um). ``k`` is the positive root of

``(1,640 + 200k) x (1,439.34 + 120k) = A_core``

and the core is then ``1,640 + 200k`` um wide and ``1,439.34 + 120k`` um tall.
The outline is fixed from the cell area measured at RTL freeze, rounded up to
the placement site and row grid. The placed netlist of run R04 holds
470,012 um2 of cells, which gives 2,886,317 um2. We keep the 1,840 um width
and take the extra height in the horizontal channels, which places the middle
macro row so that the router's gcell rows on both its edges keep about three
quarters of their tracks. The core is 1,840 x 1,572.16 um (2,892,774 um2,
1.17:1, 47.69% utilization in R04).

.. list-table::
   :header-rows: 1

   * - cell area (mm2)
     - ``k``
     - pair channel (um)
     - core (um)
     - aspect
   * - 0.36
     - 0.59
     - 48
     - 1,759 x 1,511
     - 1.16
   * - 0.40
     - 0.76
     - 60
     - 1,791 x 1,530
     - 1.17
   * - 0.46
     - 1.00
     - 80
     - 1,840 x 1,559
     - 1.18
   * - 0.50
     - 1.15
     - 92
     - 1,870 x 1,577
     - 1.19
   * - 0.55
     - 1.34
     - 107
     - 1,908 x 1,600
     - 1.19

The aspect stays between 1.16 and 1.19 over the whole range, well inside 1:1
to 1.4:1. The grid holds for cell areas from about 0.36 to 0.55 mm2:

- Below about 0.36 mm2 the pair channels fall under 48 um, and their mouths
  no longer carry the bank port's traffic (see the track counts below).
- Above about 0.55 mm2 the grid still fits, but the pair channels pass
  107 um, more than the bank ports need, and the residual and clock wires
  lengthen with them. The slot assignment is redrawn there.

The die extends about 10 um beyond the core on every side, rounded to whole
sites and rows. This margin holds the block pins, lets the east and south pins spread beyond the
channel mouths, and carries the port 1 tie wires of the corner macros.

Other rules for the macros:

- Each macro sits on the manufacturing grid, with a halo for the tap rows.
- No channel is narrower than 14 um, because rows narrower than that get no
  tap cells.
- The channel mouths round the central logic get soft placement blockages, so
  that the router keeps room where the traffic turns.
- The bank ports are not fenced. A placement region for each bank port's
  registers, alone or with their logic, made global-route overflow worse in
  every form tried (run R04), so the placer keeps each bank port near its
  pair channel by wire length alone.

Channel mouths
--------------

The residual traffic leaves each pair channel through its mouth on the
central logic. Counted from the unit split, one bank port exchanges about
110 signals with the central logic (estimate): the loader's 32-bit write
data, the 32-bit subtracted chip to the matched filter, the 22-bit
regenerated chip, about 13 address and control lines, the shift setting and
the scan and clock-gate lines. The macro pins themselves stay inside the
pair channel.

Tracks are counted from the kit's technology LEF. Pitches are 0.34 um on
met1 (horizontal), 0.46 um on met2 (vertical), 0.68 um on met3 (horizontal)
and 0.92 um on met4 (vertical). We count 70% of the met2 to met4 tracks as
usable after power straps and vias, and 30% of met1, which the cells' pins
and rails mostly take (both estimates).

.. list-table::
   :header-rows: 1

   * - cut
     - width (um)
     - tracks across it
     - usable
     - demand (estimate)
   * - pair channel mouth (each of four)
     - 80
     - 173 met2, 86 met4
     - 181
     - 110, and 150 at A1 and A3 with the south pins
   * - middle channel, north mouth
     - 40
     - 86 met2, 43 met4
     - 90
     - 27 tap pins
   * - middle channel, south mouth
     - 40
     - 86 met2, 43 met4
     - 90
     - 23 pins and the clock roots
   * - horizontal channel, west end (each)
     - 60
     - 176 met1, 88 met3
     - 114
     - about 66 chip pins
   * - horizontal channel, east end (each)
     - 60
     - 176 met1, 88 met3
     - 114
     - 22 symbol pins
   * - west pin strip, across
     - 50
     - 108 met2, 54 met4
     - 113
     - at most 66

Every cut fits with the bank ports in their pair channels. A planning
figure of about 3,000 signals between the banks and the central logic would
put about 750 at each 80 um mouth, four times its tracks. The floorplan
therefore depends on the bank ports staying in their pair channels, where the
macro pins are wired locally.

In front of each mouth the horizontal channel also meets the control
corners of two residual macros and, at A1 and A3, that of a channel macro.
Left to the placer, the signature builder and the signature stores spread
into these junctions and took the tracks that the bank nets need to turn
(R14). A soft blockage now covers the horizontal channel in front of each
mouth, one pair-channel width to either side, so that global placement
keeps the central units out and only bank, tree and repair cells land there.

Slew at the macro inputs
------------------------

The macro's timing view is characterized up to 0.04 ns of input slew on its
address and mask pins, which no standard cell meets on any real wire, and
its setup and hold tables are flat over their slew range. Setup and hold at
the macro pins are therefore read outside the characterized range and are
estimates. We bound the slew at every port 0 input (``addr0``, ``wmask0``,
``din0``, ``csb0``, ``web0``) by what a register or buffer in the pair
channel can give over the longest pin net.

Every port 0 input loads 6.9 fF. The port 0 pins lie from 29 um to 334 um
along the long edge from the control corner, so a driver at the mouth
reaches the farthest pin over about 370 um of met3 and met4, about 90 fF at
the fitted 0.24 fF/um (R13), or 100 fF with the pin. The wire adds under
5 ps of its own (90 ohm). At ss_100C_1v60, from the cells' tables:

.. list-table::
   :header-rows: 1

   * - driver
     - output slew at 50 fF, ns
     - at 100 fF, ns
   * - ``sdfxtp_1``
     - 0.74
     - 1.46
   * - ``sdfxtp_2``, ``buf_2``
     - 0.40
     - 0.78
   * - ``sdfxtp_4``, ``buf_4``
     - 0.25
     - 0.46

A x4 driver at the mouth meets 0.5 ns on the longest pin net, and a x2
driver on the nearer half of the pins. We take 0.5 ns as the bound. The
constraints cannot carry it, since SDC limits slew only on the design, its
ports and clocks, so the run-time copy of the macro's view sets
``max_transition`` to 0.5 ns on these pins, and both the flow's repair and
the sign-off read it there. The tied port 1 address pins get the same bound.

Pins
----

Pins are placed by edge to match the neighbours (slot buffer west, taps
north, bit-rate processor east, APB and test from the south).

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - count
     - placement
   * - west
     - ``chip_valid``, ``chip_ready``, ``chip_data[127:0]``, ``chip_last``
     - 131
     - along the pin strip, on met3, carried to the two horizontal channels
   * - north
     - ``tap_valid``, ``tap_ready``, ``tap_data[23:0]``, ``tap_last``
     - 27
     - at the middle channel's north mouth
   * - east
     - ``sym_valid``, ``sym_ready``, ``sym_i``, ``sym_q``, ``sym_code``,
       ``sym_index``, ``sym_last``
     - 44
     - 22 at each horizontal channel's east end
   * - south
     - ``core_clk``, ``apb_clk``, ``core_rst_n``, ``apb_rst_n``,
       ``test_mode``, ``scan_en``, APB control and ``apb_paddr``
     - 23
     - at the middle channel's south mouth, ``core_clk`` at its centre
   * - south
     - ``apb_pwdata``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - 40
     - at the south mouth of the A1 pair channel
   * - south
     - ``apb_prdata``, ``scan_in[7:4]``, ``scan_out[7:4]``
     - 40
     - at the south mouth of the A3 pair channel

The block has 305 signal pins. The south pins need 103 tracks, more than the
middle channel's 90, so the APB data buses enter through the south pair
channels, whose south ends carry no residual traffic.

Power grid
----------

The grid follows the channels:

- met1 rails follow the cell rows.
- met4 straps run in every vertical channel and in the pin strip.
- met5 straps run across the whole core, over the macros as well, since the
  macros leave met5 free.
- Each rotated macro gets a macro grid. Its met4 supply pins are now
  horizontal bands 1.74 um tall along its top and bottom edges (``vssd1`` at
  1.36 to 3.10 um and ``vccd1`` at 4.76 to 6.50 um from each edge). A 1.6 um
  met5 strap is laid on each band (1.43 to 3.03 um and 4.83 to 6.43 um), joined
  to it by met4 to met5 vias and, past the macro edge, to the channel met4
  straps. The core straps keep clear of these four straps.

Signals use met1 to met4 only. The block's supply pins are its met5 straps,
which the chip top meets at the block's east and west edges, because sky130
has no layer above met5.

IR drop is estimated at 6 mW per macro and about 40 mW for the logic
(estimate, to be replaced by the workload's power figure), 100 mW in all, so
55.6 mA on each rail at 1.8 V. The limit is 3% (54 mV) per rail, split with
the chip top (PRATTLE-SIC integration notes, Supplies and IR drop).

- Along a met5 strap of 1.6 um (0.0178 ohm/um from 0.0285 ohm a square) at a
  27.2 um pitch, each of 57 straps carries 0.98 mA over 1,840 um. Fed from
  both ends, the drop at the middle is ``I r L / 8`` = 4.0 mV (0.22%). Fed
  from one end it is 16 mV (0.88%).
- One macro band strap carries half a macro's 3.3 mA over 397.5 um, fed from
  both ends: 1.5 mV.
- The met4 straps and met1 rails down to the cells add a few millivolts
  (estimate).

The block's own drop is therefore about 10 mV (0.55%) with both edges fed,
within the block's share of 1.5%.

Clocks
------

``core_clk`` enters at the south mouth of the middle channel, below the
central logic, and the tree root runs up that channel. ``apb_clk`` enters
beside it.

The tree balances the ten macro clock pins with the flops. The capture flop
of the half-cycle read path is clocked by the rising edge at its own pin,
while the macro launches on the falling edge at ``clk0``, so every picosecond
by which a macro's clock trails its capture flops comes straight off that
path. For this reason the macro clock pins are sinks of the register tree,
never of a separate macro tree. Each macro's ``clk0`` lies 29 um from its
control corner, next to the bank port's capture flops, so macro and flops can
share a branch.

The tree builder is given a skew bound of 0.15 ns (``flow/cts.tcl``). It meets
the bound by its own wire model, which put the tree at 94 ps, but the bound
does not hold on the timed layout. Timing repair, the routed and extracted
wires, the clock gates and the leaf buffers of the ECO all come after it. The
sign-off report of the release run (R27) gives these figures for ``core_clk``
in ``func`` at ``ss_100C_1v60``:

.. list-table::
   :header-rows: 1

   * - figure
     - ns
     - in the R27 report
   * - insertion delay, mean over the 364 port registers
     - 5.088
     - ``clock_latency_ns``
   * - global skew over the 8,019 flops of ``core_clk``
     - 0.628
     - ``clock_skew_ns``
   * - largest offset of a port register from the mean
     - 0.360
     - item ``port_skew/func/ss_100C_1v60/core_clk`` of the clocks check

The global skew is about four times the old 0.15 ns estimate. It does not
enter the half-cycle read path, which sees only the offset of each macro's
``clk0`` from the flops that capture its ``dout0``.
``flow/clock_offsets.tcl`` (``make clock-offsets``) measures that offset in
one session for each corner, with the sign-off's extraction rules. The offset
is the latency of the falling edge at ``clk0`` less the latency of the rising
edge at a capture flop, each taken midway between its early and late arrival.
A positive offset comes straight off the path. On the release 1.0 layout
(the final DEF of R18, equal to R19's), the range over each macro's capture
flops is, in ns:

.. list-table::
   :header-rows: 1

   * - macros
     - capture flops
     - ``ss_100C_1v60``
     - ``tt_025C_1v80``
     - ``ff_n40C_1v95``
   * - ``u_res_a0_b0``, ``u_res_a0_b1``
     - 32
     - +0.000 to +0.011
     - +0.018 to +0.024
     - +0.026 to +0.030
   * - ``u_res_a1_b0``, ``u_res_a1_b1``
     - 32
     - +0.132 to +0.144
     - +0.093 to +0.101
     - +0.072 to +0.077
   * - ``u_res_a2_b0``, ``u_res_a2_b1``
     - 32
     - -0.031 to +0.002
     - +0.001 to +0.026
     - +0.022 to +0.039
   * - ``u_res_a3_b0``, ``u_res_a3_b1``
     - 32
     - +0.048 to +0.082
     - +0.046 to +0.058
     - +0.041 to +0.047
   * - ``u_chan_b0``
     - 24
     - -0.030 to +0.023
     - +0.000 to +0.033
     - +0.019 to +0.042
   * - ``u_chan_b1``
     - 24
     - -0.120 to -0.066
     - -0.053 to -0.019
     - -0.007 to +0.015

- The two macros of a residual bank share their capture flops through the
  bank-select mux and differ by at most 1 ps.
- The worst is the A1 bank, whose ``clk0`` trails its capture flops by
  0.144 ns at the slow corner. That is inside the 0.15 ns that the half-cycle
  read budget below sets aside.
- The script reads the flops' insertion about 1.3% below the sign-off
  (4.809 to 5.427 ns against 4.876 to 5.504 ns at ``ss_100C_1v60``) and the
  global skew as 0.618 ns. If the gap scales with the arrival, as it does at
  the earliest and the latest flop, it moves the offsets by about 2 ps
  (estimate).

Leaf clusters are left to the tree builder, which sizes them on met3's wire
values. A leaf whose sinks lie far from its buffer is then wired on met1 and
met2, at about seven times met3's resistance, and can pass the clock slew
limit at the typical corner (R17). The ECO gives such far sinks a buffer of
their own (R18).

In releases 1.0 to 1.2 the macro clocks are not gated. ``csb0`` already stops
every access, and a gate would add its delay to the half-cycle path. The
macro's Liberty, however, charges its clock energy on every ``clk0`` edge,
selected or not, about 1.5 mW a macro (R40).

Release 1.3 gates each macro's ``clk0`` in ``sic_sram`` with the project's
clock gate, enabled by the wrapper's select and opened by ``scan_en`` in
shift. The gate sits beside its macro and stays a sink of the register tree.
The tree builder would balance the gate's clock pin with the flops, so that
``clk0`` trailed them by the gate's delay, and the 1.3 flow hangs each gate
one level above its macro's 1.2 leaf instead. ``make clock-offsets`` on the
1.3 layout measures ``clk0`` against the capture flops, in ns:

.. list-table::
   :header-rows: 1

   * - macros
     - ``ss_100C_1v60``
     - ``tt_025C_1v80``
     - ``ff_n40C_1v95``
   * - ``u_res_a0_b0``, ``u_res_a0_b1``
     - +0.037 to +0.056
     - +0.037 to +0.048
     - +0.036 to +0.043
   * - ``u_res_a1_b0``, ``u_res_a1_b1``
     - +0.196 to +0.210
     - +0.130 to +0.137
     - +0.095 to +0.100
   * - ``u_res_a2_b0``, ``u_res_a2_b1``
     - +0.006 to +0.126
     - +0.022 to +0.097
     - +0.032 to +0.083
   * - ``u_res_a3_b0``, ``u_res_a3_b1``
     - +0.141 to +0.165
     - +0.095 to +0.103
     - +0.069 to +0.075
   * - ``u_chan_b0``
     - +0.145 to +0.170
     - +0.099 to +0.118
     - +0.077 to +0.091
   * - ``u_chan_b1``
     - +0.055 to +0.080
     - +0.045 to +0.064
     - +0.054 to +0.068

The worst offset, 0.210 ns on the A1 bank at the slow corner, is 0.066 ns
later than 1.2's and 0.060 ns over the 0.15 ns that the half-cycle read
budget below sets aside. The sign-off times these paths on its own
extraction, and they meet setup in 1.3 (R49), so the budget's other terms
carry the difference. The figures are those of the final layout of R49,
after the insertion stage, whose smaller ``clkbuf_leaf_8_core_clk`` also
delays the A1 bank's capture flops by about 25 ps at the slow corner; on
the layout before that stage (R44) the worst offset was 0.236 ns.

Release 1.4 keeps 1.3's gates and tree and schedules no skew: its first
layout met 11.63 ns without it (R52), and any skew would have cost hold at
the fast corner, where the shift round leaves +0.038 ns on one scan hop.
``make clock-offsets`` on the 1.4 layout (R54), in ns:

.. list-table::
   :header-rows: 1

   * - macros
     - ``ss_100C_1v60``
     - ``tt_025C_1v80``
     - ``ff_n40C_1v95``
   * - ``u_res_a0_b0``, ``u_res_a0_b1``
     - +0.050 to +0.064
     - +0.045 to +0.053
     - +0.041 to +0.047
   * - ``u_res_a1_b0``, ``u_res_a1_b1``
     - +0.163 to +0.188
     - +0.117 to +0.131
     - +0.087 to +0.095
   * - ``u_res_a2_b0``, ``u_res_a2_b1``
     - +0.031 to +0.139
     - +0.035 to +0.105
     - +0.044 to +0.087
   * - ``u_res_a3_b0``, ``u_res_a3_b1``
     - +0.116 to +0.152
     - +0.078 to +0.094
     - +0.061 to +0.068
   * - ``u_chan_b0``
     - +0.113 to +0.131
     - +0.080 to +0.098
     - +0.066 to +0.078
   * - ``u_chan_b1``
     - -0.046 to -0.027
     - -0.014 to +0.004
     - +0.016 to +0.028

The worst offset, 0.188 ns on the A1 bank at the slow corner, is 0.022 ns
earlier than 1.3's and still 0.038 ns over the 0.15 ns that the half-cycle
read budget below sets aside. 1.4 keeps ``clkbuf_leaf_8_core_clk`` at its 1.2
size, which in 1.3 delayed those capture flops by about 25 ps. The sign-off
times these paths and they meet setup at 11.63 ns (half-cycle read budget).

Clock gates are ``sky130_fd_sc_hd__sdlclkp`` cells behind ``sic_clock_gate``,
placed beside the registers they drive: one per signature buffer and
antenna, one per multiplier and one per unit that idles between fields, plus
those that synthesis infers. Their test enable is ``scan_en``, so every flop
is clocked in shift.

In ``shift``, ``sic_clock_mux`` switches the APB domain to ``core_clk``. The
mux sits beside the APB registers in the central logic, and the APB branch
after it is balanced to the core tree, because the chains cross between the
domains without lockup latches and hold in shift depends on that balance.
``scan_en`` reaches every scan flop and clock gate, about 8,000 loads, and
gets its own buffer tree from the south mouth.

Half-cycle read budget
----------------------

The residual macros give read data after the falling edge of ``clk0``, and
the capture flop behind the bank-select mux samples it on the next rising
edge. We timed this path on a scratch netlist of one macro, a ``buf_4``
driving 60 fF, a ``mux2_2`` and a ``sdfxtp_1`` with OpenSTA, using the slow
standard-cell corner (``ss_100C_1v60``) and the macro's typical view with a
20% late derate. Clocks were ideal, and the skew and the 5% on-chip
variation were added by hand.

.. list-table::
   :header-rows: 1

   * - item
     - ns
   * - half period
     - 6.41
   * - duty-cycle allowance (50% +/- 2%)
     - -0.26
   * - setup uncertainty (3% of the period)
     - -0.385
   * - ``clk0`` fall to ``dout0`` (0.484 typical at full load, +20%)
     - -0.58
   * - buffer at the macro pin and wire across the channel
     - -0.33
   * - bank-select mux
     - -0.64
   * - capture flop setup
     - -0.41
   * - skew between ``clk0`` and the capture flop (estimate)
     - -0.15
   * - on-chip variation on the cells (estimate)
     - -0.05
   * - slack (estimate)
     - 3.61

The Liberty arc is 0.339 to 0.484 ns typical across its load range, so the
path has about 3.6 ns to spare. The slack rests on a typical-only macro view
and is an estimate until the routed sign-off timing replaces it.

At 86 MHz (release 1.4) the half period is 5.815 ns and the setup
uncertainty 0.349 ns, which leaves about 3.0 ns in the same estimate. The
routed 1.4 layout meets the worst read path with +0.293 ns at the sign-off
(R52, ``u_res_a3_b1`` bit 28), far below the estimate. There the data passes
the bank-select mux and then three slew buffers (1.74 ns, the last driving
388 fF) before its capture flop, and the falling-edge uncertainty of 0.609 ns and the
on-chip variation on 5 ns of tree take the rest. The estimate above assumes
the capture flop beside the mux, which the layout does not give for every
bit.

The limit that binds in the layout is the pin's load, not the time.
``dout0`` allows at most 27.6 fF, which is about 150 um of route with the
buffer's input (estimate from the kit's wire capacitance). The buffer or
mux for each bit must therefore stand within that distance of its pin. The
data pins span 195 um of the macro edge, so the bank port's capture flops
and muxes form a column in the pair channel beside them.

Release 1.5, the square outline
-------------------------------

Release 1.5 places the 1.3 design in a square die of 1.2's area for a chip
floorplan without a 1.17:1 slot. The die is 3,743 sites by 633 rows, 1,721.78
x 1,721.76 um (2,964,492 um2, 0.020% below 1.2's 2,965,074 um2). The ring
between die and core is 1.2's, so the core is 1,701.54 x 1,700.00 um. The
macros, the 1.3 synthesis and the limits are unchanged, and the floorplan,
grid, tree, placement and route are new (``square/``). The release layout is
that layout with the mend of the APB side's crossings added by an ECO
(``square/rtl.patch``): the cones of the 260 changed APB registers go in
beside the placed cells, every other cell keeps its size and place, and only
the touched nets are routed again, from the wires that they keep
(``square/mend.tcl``). The figures of this section are those of
the layout without the mend unless they say otherwise.

Arrangements
~~~~~~~~~~~~

Four turned macros in a line take 1,590 um of the 1,701.54 um core and leave
111.54 um for every channel across them. The counts below use the model of
the 1.0 counts above (70% of the met2 to met4 tracks, 30% of met1). They are
generated by ``square/channel_counts.py``, which checks arrangement D
against the floorplan log and fails on a table with a narrowed A1 pair
channel (``--fault``).

.. include:: square_channels.rst

Arrangement A, the first candidate, fails the count at its 43.12 um north
pair channels. Its placement (R56) showed a worse fault that the count does
not model. The two channel banks in the centre wall the west half of the
core off from the east half, and the global route overflowed on 20,256
tracks across and around them. Arrangement D moves the channel banks to a
third stack on the south edge, so the logic band between the stacks and the
north row runs the full width of the core. It passes every count, with one
track to spare in each north pair channel. The run records R56 to R62 give
the placements, the congestion maps and the worst paths.

Slots
~~~~~

.. list-table::
   :header-rows: 1

   * - macro
     - orientation
     - lower-left corner (um)
     - port 0 faces
   * - ``u_res_a0_b0``
     - R90
     - 10.12, 1,231.10
     - A0 pair channel, near its south mouth
   * - ``u_res_a0_b1``
     - MXR90
     - 456.39, 1,231.10
     - A0 pair channel
   * - ``u_res_a2_b0``
     - R90
     - 867.89, 1,231.10
     - A2 pair channel
   * - ``u_res_a2_b1``
     - MXR90
     - 1,314.16, 1,231.10
     - A2 pair channel
   * - ``u_res_a1_b0``
     - R180
     - 10.12, 10.88
     - A1 pair channel, near its east mouth
   * - ``u_res_a1_b1``
     - MY
     - 10.12, 488.70
     - A1 pair channel
   * - ``u_chan_b1``
     - R180
     - 621.00, 10.88
     - channel bank channel, near its east end
   * - ``u_chan_b0``
     - MX
     - 621.00, 488.70
     - the logic band
   * - ``u_res_a3_b0``
     - MX
     - 1,231.88, 10.88
     - A3 pair channel, near its west mouth
   * - ``u_res_a3_b1``
     - R0
     - 1,231.88, 488.70
     - A3 pair channel

The channels are 48.77 um for each north pair channel, 14.00 um for the
north middle channel and 80.32 um for the three horizontal channels of the
south stacks. The strips between the stacks are 131.10 um, and the band
between the stacks and the north row is 344.90 um tall.

- The middle channel holds the 27 tap pins one met2 track apart. It also
  lets the router reach ``clk1`` of the two middle macros, whose port 1 pins
  face each other. With the two pairs abutting, the router found no access
  point there (R59).
- The upper row of the stacks sits 0.12 um above a met3 track. At 0.20 um
  below one, the router's via enclosures at seven bottom-edge pins broke
  the spacing to the macro's met3 obstruction (R60).
- The horizontal channels are 80 um. At 45 um, the corner pair channels'
  mouths overflowed (R59).

Soft blockages keep global placement out of twelve areas, where repair, tree
and tie cells may still be legalized:

- the north middle channel, which carries the tap wires
- the first 30 um of the four pair channels and of the channel bank channel
  at their mouths
- the band in front of each north mouth, one channel width to either side
  and 30 um deep, where the bank traffic turns
- the two strips beside the upper stack row, kept for the routes between
  the band and the south channels. Filled with cells, they overflowed, and
  the global route sent those nets over the A1 and A3 macros (R59).
- the far end of each corner pair channel beyond its last port 0 pin. Logic
  there reached the band over the upper macro on its estimated route and
  through the strip on its real one (R60).

The pins keep 1.2's edges and 1.2's order along each edge
(``square/pin_order.txt``, generated by ``square/pin_order.py`` from the 1.2
final DEF). The west pins stand 2.04 um apart between the south-west stack
and the north row, the east pins 6.80 um apart in the same stretch, the tap
pins 0.46 um apart in the middle channel, and the south pins 2.30 um apart
at the foot of the two strips, 52 in the west one and 51 in the east. Every
pin is placed by script. The sign-off's frozen check of ports and pin order
against 1.2 passes (R61).

Utilization at placement is 47.23% of the core outside the macros (1.2:
47.07%), measured by ``square/floorplan_check.tcl`` on the placed database.

Each bank port's bank-select muxes stand beside its ``dout0`` pins. In the
final layout of R68 (``runs/r62_dout_distance.py``), the farthest cell on
any ``dout0`` net is 87 um from its pin (``u_res_a1_b1``; 88 um in R62), within the 150 um
of route that the pin's 27.56 fF allows, and the sign-off's electrical check
passes.

Grid
~~~~

``square/pdn.tcl`` draws 1.2's grid again: met1 rails, met4 straps 1.6 um
wide every 27.14 um, and met5 strap pairs every 27.2 um. The turned north
row gets its band straps on met5 as in 1.2. The six upright macros keep
their met4 supply bands vertical, and every met5 strap of the core grid
crosses them. The grid's ends on the die edge are the 124 feed points of
each net in ``signoff/feed_points_square.toml``, generated by
``flow/feed_points.py`` from the final layout and signed off with
``[[rebuilt]]``.

Clock tree
~~~~~~~~~~

The tree is new. The builder builds it with the 1.0 settings, and each
macro clock gate then moves in two steps (``square/cts.tcl``):

- **Leaf rule.** The gate moves above the leaf that clocks most of the
  flops that capture its ``dout0``, on a net behind its own clock source.
  The channel banks' capture flops sit behind another clock gate, and a
  macro gate moved there would clock its macro only while that gate is open,
  which R60's workload run showed. Those two gates move one level above
  their own leaf instead.
- **Bound.** A gate whose ``clk0`` then trails the mean clock arrival of
  the ``core_clk`` flops by more than 0.15 ns climbs one tree level at a
  time, up to two, and stops at the first net where it no longer does. The
  mean is the one that the 1.0 clock check takes, estimated on placement
  wires at the slow corner after each move. With the leaf rule alone, the
  A0 pair's leaf lay late in the tree and its ``clk0`` arrived 0.545 ns
  after that mean at ss, over the check's 3% of the period (R63); the other
  residual banks were within 76 ps of that limit.

From the tree stage log of R68:

.. list-table::
   :header-rows: 1

   * - macros
     - leaf rule: gate above
     - bound: levels up, net
     - ``clk0`` from the flop mean, estimate (ns)
   * - ``u_res_a0_b0``, ``u_res_a0_b1``
     - the leaf of 7 of their 32 capture flops, ``clknet_leaf_128_core_clk``
     - 1, ``clknet_16_49_0_core_clk``
     - +0.089, +0.118
   * - ``u_res_a1_b0``, ``u_res_a1_b1``
     - the leaf of 10 of 32, ``clknet_leaf_74_core_clk``
     - 2, ``clknet_15_4_0_core_clk``
     - -0.095, -0.042
   * - ``u_res_a2_b0``, ``u_res_a2_b1``
     - the leaf of 7 of 32, ``clknet_leaf_112_core_clk``
     - 1, ``clknet_16_43_0_core_clk``
     - +0.104, +0.128
   * - ``u_res_a3_b0``, ``u_res_a3_b1``
     - the leaf of 12 of 32, ``clknet_leaf_67_core_clk``
     - 1, ``clknet_16_8_0_core_clk``
     - +0.097, +0.136
   * - ``u_chan_b0``
     - its own leaf (24 capture flops behind another source),
       ``clknet_leaf_37_core_clk``
     - 0
     - -0.109
   * - ``u_chan_b1``
     - its own leaf, ``clknet_leaf_8_core_clk``
     - 0
     - -0.110

The capture flops of one pair spread over several leaves, so no single net
matches them all. ``make clock-offsets`` on the final DEF of R68 gives each
macro's offset from its capture flops, in ns:

.. list-table::
   :header-rows: 1

   * - macro
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - ``u_chan_b0``
     - -0.180 to -0.150
     - -0.089 to -0.070
     - -0.039 to -0.027
   * - ``u_chan_b1``
     - -0.270 to -0.240
     - -0.144 to -0.125
     - -0.076 to -0.064
   * - ``u_res_a0_b0``
     - -0.279 to -0.009
     - -0.131 to +0.031
     - -0.063 to +0.041
   * - ``u_res_a0_b1``
     - -0.285 to -0.016
     - -0.135 to +0.028
     - -0.065 to +0.038
   * - ``u_res_a1_b0``
     - -0.607 to -0.160
     - -0.306 to -0.066
     - -0.177 to -0.030
   * - ``u_res_a1_b1``
     - -0.607 to -0.160
     - -0.306 to -0.066
     - -0.177 to -0.030
   * - ``u_res_a2_b0``
     - -0.287 to +0.108
     - -0.135 to +0.078
     - -0.066 to +0.065
   * - ``u_res_a2_b1``
     - -0.292 to +0.103
     - -0.139 to +0.075
     - -0.068 to +0.063
   * - ``u_res_a3_b0``
     - -0.268 to -0.002
     - -0.115 to +0.031
     - -0.053 to +0.038
   * - ``u_res_a3_b1``
     - -0.273 to -0.007
     - -0.118 to +0.028
     - -0.055 to +0.036

The latest ``clk0``, +0.108 ns on ``u_res_a2_b0`` at the slow corner, is
within the 0.15 ns that the half-cycle read budget sets aside; with the leaf
rule alone it was +0.520 ns on ``u_res_a0_b0`` (R63). The A1 pair, two
levels up, now runs up to 0.607 ns ahead of its latest capture flop, which
the read path gains and the write paths into the macro give up. The release
judges the half-cycle read by the sign-off's slack. Re-timed on R68's
sign-off parasitics and effective constraints at the slow corner
(``runs/r62_read_paths.tcl``), the worst read path of each residual macro
has 2.537 to 3.886 ns of slack, and that of the channel banks 0.924 ns
(``u_chan_b0`` into ``u_builder.tap_word[4]``; 1.610 ns in R63), whose gates
did not move. The core tree's insertion at the slow corner is 5.453 to
5.998 ns over 8,019 flops in the same run, a skew of 0.545 ns (R63: 0.680),
where 1.3's tree, taken over from 1.2, gave 0.580 ns by the sign-off's own
figure (R54).
