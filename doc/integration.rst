PRATTLE-SIC integration notes
=============================

The chip carries three instances of ``prattle_sic``, one for each carrier of
a sector. Each instance is a hard block of 1,860.24 x 1,593.92 um with its own
streams, its own APB slave, its own resets and its own supply pins. Nothing
passes between the instances. The chip may drive ``core_clk`` and
``apb_clk`` of all three from one source each, as long as every pin meets
the clock limits below. The ports and registers are specified in the
interface document (PRATTLE-SIC interface).

Neighbours
----------

Each instance is placed with its west edge towards its carrier's slot buffer,
its north edge towards the channel estimator that sends its taps, its east
edge towards its bit-rate processor and its south edge towards the APB
fabric, the clocks, the resets and the test controls.

.. list-table::
   :header-rows: 1

   * - edge
     - neighbour
     - what the neighbour must do
     - budget outside the block
   * - west
     - slot buffer
     - offer 367-beat fields on ``chip_*``, hold each beat until it moves
     - 5.1 ns in, 5.1 ns on ``chip_ready``
   * - north
     - channel estimator
     - offer 512-word tap sets on ``tap_*``, one set for the two fields of
       a slot
     - 5.8 ns in, 5.8 ns on ``tap_ready``
   * - east
     - bit-rate processor
     - take soft symbols on ``sym_*``. Low ``sym_ready`` stalls detection,
       so the field time grows with the backpressure.
     - 6.4 ns out, 6.4 ns on ``sym_ready``
   * - south
     - APB fabric
     - give each instance its own ``apb_psel`` and a 4 KB window
       (``apb_paddr[11:0]``), and wait up to 16 ``apb_clk`` cycles for
       ``apb_pready`` on a commit
     - 20 ns in and out on ``apb_clk``

A budget is the part of the period that the chip may use outside the block.
It counts from the sign-off's mean arrival of the clock over all the block's
rising-edge registers on that clock, not from the clock pin (see Clocks). The budgets hold with a
``sky130_fd_sc_hd__buf_2`` or stronger driving each input and at most 30 fF,
wire included, on each output. Every ready and data output comes straight
from a flop. The stream rules, including the order of taps and chips when
both are offered, are in the interface document (PRATTLE-SIC interface,
Streams).

Pins
----

Every signal pin lies on the die edge. The 131 west and 44 east pins are met3
shapes of 0.8 x 0.3 um, and the 27 north and 103 south pins are met2 shapes of
0.14 x 0.485 um. The spans below are measured on the R11 layout, from the
south-west corner of the die. Within a group the bits are in the order that
the pin placer left, not in index order, and the LEF abstract gives the
place of each pin. The floorplan document explains the grouping (PRATTLE-SIC
floorplan and clocking, Pins).

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - span (um)
   * - west
     - ``chip_data[127:0]``, ``chip_valid``, ``chip_ready``, ``chip_last``
     - y 491.30 to 1,101.94
   * - east
     - ``sym_q[15:0]``, ``sym_index[4:0]``, ``sym_last``
     - y 504.90 to 542.98
   * - east
     - ``sym_code[3:0]``, ``sym_i[15:0]``, ``sym_ready``, ``sym_valid``
     - y 1,038.02 to 1,066.58
   * - north
     - ``tap_valid``, ``tap_ready``, ``tap_last``, ``tap_data[23:0]``
     - x 951.05 to 974.97
   * - south
     - ``apb_pwdata[31:0]``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - x 457.93 to 537.05
   * - south
     - ``core_clk`` (x 955.65), ``apb_clk``, ``core_rst_n``, ``apb_rst_n``,
       ``test_mode``, ``scan_en``, ``apb_psel``, ``apb_penable``,
       ``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pready``, ``apb_pslverr``
     - x 935.41 to 974.97
   * - south
     - ``apb_prdata[31:0]``, ``scan_in[7:4]``, ``scan_out[7:4]``
     - x 1,373.33 to 1,452.45

Keep-out
--------

- The chip routes nothing across the block on any layer. The block's signals
  use met1 to met4 out to the die edge, and its met5 straps cover the core.
- The margin between core and die (10.12 um on the west and east, 10.88 um on
  the north and south) belongs to the block. It holds the pins and the tie
  wires of the unused port 1 of those macros whose far edges lie on the core
  boundary.
- Outside the outline the chip keeps room along the west and east edges for
  its met5 supply joins (below), and leaves the pin spans free for the
  signals to leave straight out on their own layer.

Supplies and IR drop
--------------------

The block has one supply pair, ``VDD`` and ``VSS`` at 1.8 V, which also
feeds the macros. Its pins are its met5 straps: 58 for each net, 1.6 um wide,
running west to east from x = 10.12 um to 1,850.12 um. The straps of the two
nets alternate in pairs at a 27.2 um pitch, with a pair on each supply band of
every macro row (PRATTLE-SIC floorplan and clocking, Power grid).

The chip top must join every strap at both its ends, on the west and east
edges, with its own met5. The kit has no layer above met5, so the chip cannot
reach the straps anywhere else. Each strap end lies 10.12 um inside the die
edge, so the chip's met5 crosses the margin to meet it. At the R19 power each
rail carries about 67 mA, roughly half through each edge. That asks for at
least 3.3 um of met5 per rail along each edge by the kit's DC limit of
10.17 mA/um, and the chip's share of the drop, below, will usually ask for
more.

The specification's limit is 3% (54 mV) per rail for the drops of the block
and the chip together. We split it evenly, and the sign-off holds the block
to its 1.5%:

.. list-table::
   :header-rows: 1

   * - level
     - share
     - mV
   * - inside the block, from the strap ends
     - 1.5%
     - 27
   * - chip grid, down to the strap ends
     - 1.5%
     - 27

The sign-off's IR check feeds each net at the points that the chip can
build: both ends of every met5 strap, 116 points a net, which
``flow/feed_points.py`` takes from the final layout's straps into
``signoff/feed_points.toml``. It takes the power of the final netlist on the
testbench's workload run at ``tt_025C_1v80``, with 6 mW added to each macro's
Liberty power (7.5 mW a macro, 121.2 mW in all). The sign-off's figure is the
drop that these notes promise, provided the chip joins every strap at both
ends. ``make ir-feed`` estimates the drop for other feeds:

.. list-table::
   :header-rows: 1

   * - feed
     - VDD
     - VSS
     - worst drop at
     - run
   * - both ends of every strap (sign-off, 1.0 and 1.1 layouts)
     - 8.19 mV (0.455%)
     - 7.86 mV (0.436%)
     - ``u_res_a0_b1``, beside the middle channel
     - R30, R29
   * - both ends of every strap (own estimate)
     - 9.25 mV (0.51%)
     - 8.44 mV (0.47%)
     - ``u_res_a0_b1``
     - R26
   * - both ends of the north and south edge straps only (own estimate)
     - 69.90 mV (3.88%)
     - 63.00 mV (3.50%)
     - ``u_chan_b1``, east end of the middle row
     - R26
   * - every strap over its whole length (sign-off until R27)
     - 0.166 mV (0.009%)
     -
     -
     - R19

- Joined at the west and east ends of every strap, the block uses under a
  third of its 27 mV share.
- Fed from the north and south edges alone, the block is over the whole 3%
  limit by itself, because the straps run west to east and the current must
  climb the few full-height met4 straps in the vertical channels. The chip
  must not feed the block this way.
- The own estimate reads 11% above the sign-off on the same points. The
  estimate uses the router's solver and the sign-off OpenROAD's, which gave
  8.25 mV on the R11 layout (R25, R30).

Every figure rests on the macros' typical-only Liberty and the
specification's 6 mW a macro, so all of them are estimates. When the chip
sums its own drop it should take the block's power from the sign-off report
of the release layout.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - mode
     - period
     - at the block pin
   * - ``core_clk``
     - ``func``
     - 12.82 ns (78 MHz)
     - high phase 50% +/- 2% of the period (6.15 to 6.67 ns)
   * - ``apb_clk``
     - ``func``
     - 40 ns (25 MHz)
     - asynchronous to ``core_clk``, no phase relation needed
   * - ``core_clk``
     - ``shift``
     - 50 ns (20 MHz)
     - also clocks the APB domain, ``apb_clk`` unused

The duty-cycle limit holds at the ``core_clk`` pin of each instance and must
include the distortion of the chip's own tree. The residual macros give read
data after the falling edge, and the block's constraints allow 0.26 ns for a
late falling edge and nothing more.

The port budgets count from the sign-off's mean clock arrival over all the
block's rising-edge registers on that clock (the constraints set every port
delay against it, with the register nearest that mean as the reference), not
from the clock pin and not from the mean of the port registers alone. The
chip must therefore clock each neighbour's registers that much later than
the block's clock pin. The table gives that mean for each release, clock,
mode and corner, from the sign-off of the released layout (R73 for 1.0 to
1.4 and R72 for 1.5, each on the final DEF that R73 rebuilt), with
the largest offset of any port register from it. It is written by
``doc/clock_arrival_table.py`` from the sign-off reports.

.. list-table::
   :header-rows: 1

   * - release
     - clock, mode (port registers)
     - ``ss_100C_1v60``
     - ``tt_025C_1v80``
     - ``ff_n40C_1v95``
   * - 1.0
     - ``core_clk``, ``func`` (364)
     - 5,087.9 ps, 359.6 ps
     - 2,806.3 ps, 213.4 ps
     - 1,852.3 ps, 136.4 ps
   * -
     - ``apb_clk``, ``func`` (222)
     - 2,468.7 ps, 97.8 ps
     - 1,384.7 ps, 55.9 ps
     - 917.3 ps, 32.4 ps
   * -
     - ``core_clk``, ``shift`` (588)
     - 5,086.3 ps, 361.2 ps
     - 2,806.4 ps, 213.3 ps
     - 1,852.5 ps, 136.2 ps
   * - 1.1
     - ``core_clk``, ``func`` (364)
     - 5,070.5 ps, 359.2 ps
     - 2,796.2 ps, 213.1 ps
     - 1,844.7 ps, 136.2 ps
   * -
     - ``apb_clk``, ``func`` (222)
     - 2,471.2 ps, 99.2 ps
     - 1,386.3 ps, 56.4 ps
     - 918.3 ps, 32.7 ps
   * -
     - ``core_clk``, ``shift`` (588)
     - 5,068.9 ps, 360.8 ps
     - 2,796.3 ps, 212.9 ps
     - 1,845.0 ps, 136.0 ps
   * - 1.2
     - ``core_clk``, ``func`` (364)
     - 5,070.5 ps, 359.2 ps
     - 2,796.2 ps, 213.1 ps
     - 1,844.7 ps, 136.2 ps
   * -
     - ``apb_clk``, ``func`` (222)
     - 2,474.3 ps, 96.1 ps
     - 1,388.2 ps, 54.5 ps
     - 919.5 ps, 31.6 ps
   * -
     - ``core_clk``, ``shift`` (588)
     - 5,069.0 ps, 360.7 ps
     - 2,796.4 ps, 212.9 ps
     - 1,845.0 ps, 135.9 ps
   * - 1.3
     - ``core_clk``, ``func`` (376)
     - 5,059.2 ps, 315.4 ps
     - 2,795.3 ps, 186.4 ps
     - 1,848.8 ps, 118.5 ps
   * -
     - ``apb_clk``, ``func`` (222)
     - 2,487.7 ps, 34.2 ps
     - 1,378.9 ps, 21.4 ps
     - 911.3 ps, 12.4 ps
   * -
     - ``core_clk``, ``shift`` (600)
     - 5,058.9 ps, 315.6 ps
     - 2,795.6 ps, 186.1 ps
     - 1,848.9 ps, 118.3 ps
   * - 1.4
     - ``core_clk``, ``func`` (376)
     - 5,096.9 ps, 338.7 ps
     - 2,811.3 ps, 197.4 ps
     - 1,857.8 ps, 124.2 ps
   * -
     - ``apb_clk``, ``func`` (221)
     - 2,468.3 ps, 40.1 ps
     - 1,387.0 ps, 24.9 ps
     - 923.8 ps, 24.0 ps
   * -
     - ``core_clk``, ``shift`` (599)
     - 5,095.3 ps, 340.3 ps
     - 2,811.5 ps, 197.2 ps
     - 1,858.2 ps, 123.8 ps
   * - 1.5
     - ``core_clk``, ``func`` (376)
     - 5,699.7 ps, 377.7 ps
     - 3,146.7 ps, 185.8 ps
     - 2,067.7 ps, 101.5 ps
   * -
     - ``apb_clk``, ``func`` (221)
     - 2,077.0 ps, 91.0 ps
     - 1,162.8 ps, 59.2 ps
     - 757.5 ps, 44.3 ps
   * -
     - ``core_clk``, ``shift`` (598)
     - 5,701.9 ps, 375.5 ps
     - 3,148.5 ps, 184.1 ps
     - 2,068.6 ps, 100.6 ps

``apb_clk`` is asynchronous to ``core_clk``. Every crossing inside the block
goes through a two-flop synchronizer or a four-phase handshake, so the chip
needs no phase or frequency relation between them, except during an APB
reset (below). The bounds in ``apb_clk`` cycles that the interface gives
assume ``core_clk`` at least twice as fast as ``apb_clk``.

- ``apb_clk`` may stop outside an APB reset; after a core reset
  ``chip_ready`` then stays low until ``apb_clk`` runs again.
- ``core_clk`` may stop outside an APB reset; a commit that finds a transfer
  open then waits until ``core_clk`` runs again.

Resets
------

``core_rst_n`` and ``apb_rst_n`` are asynchronous and active low. Each is
released through a two-flop synchronizer in its own domain and resets only
its own domain, so the chip may assert either one without the other.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - while asserted
   * - ``core_rst_n``
     - 4 ``core_clk`` cycles (51.3 ns)
     - ``chip_ready``, ``tap_ready`` and ``sym_valid`` low, APB access to
       ``COMMIT`` or ``STATUS`` ends with ``apb_pslverr``
   * - ``apb_rst_n``
     - 4 ``apb_clk`` cycles (160 ns)
     - the APB slave takes no transfer

- The clock of a domain must run for the whole minimum length of its reset.
  During an APB reset ``core_clk`` must also run, at least twice as fast as
  ``apb_clk``.
- A core reset clears the tap set, the field in progress, the output queue
  and the configuration. The sources must then restart at a tap set followed
  by that slot's first field, because a second field of a slot would have no
  taps to pair with.
- Fields are paired with tap sets by count. After any field or tap error in
  ``STATUS`` (an early or missing ``chip_last``, or a tap set with an early
  or missing ``tap_last``) later fields are detected on another slot's taps
  and configuration until a core reset (PRATTLE-SIC specification, Pairing
  after framing errors). Firmware must then apply a core reset, and the
  sources restart at a tap set followed by that slot's first field. A late
  ``chip_last`` keeps the pairing, but ``STATUS`` does not tell it from the
  other field errors, so firmware resets after every one.
- After a core reset ``chip_ready`` stays low until the core has received the
  last committed configuration, which the APB side resends without software
  action.
- An APB reset returns the registers to their reset values and sends those
  to the core once. Software must program the registers again and write
  ``COMMIT`` before the next tap set (PRATTLE-SIC interface, APB).
- In ``shift`` both reset synchronizers are bypassed, so the chip holds both
  resets inactive while it shifts.

Test
----

The block has full scan in eight chains, ``scan_in[i]`` to ``scan_out[i]``,
shifted at 20 MHz. In ``shift`` the chip holds ``test_mode`` and ``scan_en``
at 1. The APB domain is then clocked from ``core_clk`` through the block's
clock mux, so every chain runs on one test clock without lockup latches. In
``func`` both pins must be held at 0. In ``shift`` every port, the scan ports
included, has a budget of 20 ns of the 50 ns period outside the block.

.. list-table::
   :header-rows: 1

   * - chain
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - flops
     - 1,036
     - 1,037
     - 1,036
     - 1,038
     - 1,037
     - 1,037
     - 1,037
     - 1,033

The lengths are those of the R17 final netlist, where ``make scan-shift``
shifts a pattern through every chain (8,291 flops in all). The longest chain
takes 1,038 shift cycles, 51.9 us a load at 20 MHz. Capture has not been
simulated. The RTL has no chains and drives ``scan_out`` at 0, so test
patterns must come from the hand-off netlist.

Timing model
------------

``make views`` writes a Liberty model of the block for ss_100C_1v60,
tt_025C_1v80 and ff_n40C_1v95, each from the final routed layout in a run of
its own, because with several corners loaded the fast model takes the slow
clock-to-output times and hides hold misses at the top. Each model uses its
corner's SPEF, extracted with the sign-off's rules, and the functional
constraints without ``set_driving_cell``, with propagated clocks and all
their derates, the 20% on the SRAM arcs among them.

- The input setup and hold arcs carry the block's 5% on-chip variation but
  no clock uncertainty, which the chip top adds.
- The early and late clock-to-output arcs and the clock-tree arcs are
  nominal, and the chip top derates them as it derates its own cells.
- The chip top reads inputs at its own slews, and outputs at its own load
  plus the model's pin capacitance, which stands for the wire inside the
  block.
- The models cannot express 18 arcs: the two resets, which the block bounds
  by a 5 ns path delay and the models give as setup arcs against their
  clocks, and ``scan_in[7:4]`` into the APB domain, which the block bounds by
  20 ns in functional mode and exempts from hold. The chip top must bound or
  exempt these itself.

The view check (``make views-check``) compares every port arc of each model
with the block's own port timing on the same layout, parasitics and
constraints, and fails on a difference over 20 ps. The tolerance covers
reading the load tables between their points and derating a whole arc where
the block derates each stage. It is 0.16% of the ``core_clk`` period and
below the 50 ps hold uncertainty. The figures of the last check are in the
run table.

No port path passes through an SRAM arc or ends at a macro pin, so no port
arc rests on the SRAM's typical-only view. The minimum period in the models
is set by a path between flops. The macro paths that the models also cover
are timed on the typical view with the derate and are estimates.

Release 1.1
-----------

Release 1.1 changes one behaviour at the registers: the field-error and
tap-error counts of ``STATUS`` stop at 255 until a core reset, where 1.0
wrapped them (PRATTLE-SIC interface, Registers). Firmware that took the
difference of two error-count reads must read them as saturating counts. The
fields-served count still wraps.

The change was made as an ECO on the 1.0 database. The sign-off's frozen
check shows ports, pins, pin order, outline and the place of every 1.0 cell
unchanged, so the chip's floorplan and the pins and outline of the
instances' abstracts stand. The hand-off views of 1.1 come from the ECO
layout (``build/eco11/views``).

Release 1.2
-----------

Release 1.2 gives ``ID`` a release code: it reads 0x5349_4312, with the
major release in bits 7:4 and the minor in bits 3:0, where 1.0 and 1.1 read
0x5349_4301. Firmware reads ``ID`` first and takes the error counts of
``STATUS`` as saturating only where the code is 0x12 or later. Nothing else
changes at the ports or registers.

The change was made in metal and vias alone on the 1.1 database. The
sign-off's frozen check shows ports, pins, pin order, outline, the place and
master of every cell (fill, taps and spares included) and the clock tree
unchanged, so a chip that placed the 1.1 abstract keeps its base layers and
needs new masks for the metal and via layers only. Six spare cells of group
00 are used (``doc/spare_cells_metal.rst``), and no spare flop, so the scan
chains and the clock tree are those of 1.1. The hand-off views of 1.2 come
from its layout (``build/eco12/views``, ``make metal-views``) and are the
ones to integrate.

Release 1.3
-----------

Release 1.3 is a new placement and route of the 1.2 function that draws less
power. Its ports, registers and ``ID`` (0x5349_4312) behave exactly as 1.2's
in ``func``, so firmware cannot tell the two apart, and 1.2 and 1.3 differ
only in layout and power. Its outline, pins, pin order, power straps, macro
positions and feed points are 1.2's, and the chip can put it in any of its
three slots in place of 1.2 with no change to pins or power joins.

- Each macro's clock is gated in its wrapper, and the clock tree is 1.2's,
  cell for cell and at the same places, with four cells resized after
  routing so that the port registers' insertion stays at 1.2's. The clock
  table above holds for 1.3: ``make lp-clock-table-check`` on the 1.3 final
  layout (R49) gives, for each clock and mode at ``ss_100C_1v60``,
  ``tt_025C_1v80`` and ``ff_n40C_1v95``, the mean insertion to the port
  registers against 1.2's and the largest offset:

  .. list-table::
     :header-rows: 1

     * - clock, mode
       - mean against 1.2, ps
       - largest offset, ps (1.2)
     * - ``core_clk``, ``func``
       - -14.6, -10.1, -5.2
       - 298.7 (366.3), 176.2 (214.5), 111.9 (135.4)
     * - ``apb_clk``, ``func``
       - +8.8, -15.3, -12.2
       - 39.3 (102.0), 20.4 (62.4), 12.5 (44.9)
     * - ``core_clk``, ``shift``
       - -10.3, -15.8, -10.7
       - 300.7 (372.4), 172.2 (205.0), 110.3 (128.3)

  These figures show the tree keeping 1.2's insertion at the port
  registers; the chip clocks the neighbours, the APB fabric and the scan
  paths of a 1.3 instance by the 1.3 rows of the table in Clocks.
- The scan chains are stitched again on the new placement. They stay eight
  and balanced, but ``scan_out`` differs from 1.2 in ``shift``, so the chip
  generates its scan patterns again for 1.3.
- Release 1.3 holds no spare cells, so a later metal-only change must start
  from 1.2.
- The hand-off views of 1.3 are in ``build/lp13/views`` (``make lp-views``),
  beside those of 1.2 in ``build/eco12/views``.

Power for the chip's budget, at the workload and ``tt_025C_1v80`` with the
specification's 6 mW a macro (sign-off power check of R49):

.. list-table::
   :header-rows: 1

   * - release
     - one instance
     - three instances
   * - 1.2
     - 121.19 mW
     - 363.6 mW
   * - 1.3
     - 108.66 mW
     - 326.0 mW

Release 1.4
-----------

Release 1.4 is the 86 MHz grade of the 1.2 function: the 1.3 design, placed,
routed and closed with ``core_clk`` at 11.63 ns. Its ports, registers,
latencies and ``ID`` (0x5349_4312) behave exactly as 1.2's in ``func``, cycle
for cycle, so firmware and the chip's testbench treat it as 1.2. Its outline,
pins, pin order, power straps, macro positions and feed points are 1.2's,
and it takes 1.2's slot with no change to pins or power joins. The port
budgets stay in ns (west 5.1, north 5.8, east 6.4 and APB 20 ns), because the
neighbours are the same blocks at the same clock, so at 11.63 ns the block
keeps 6.53 ns on the west edge, 5.83 ns on the north and 5.23 ns on the east.
``apb_clk`` stays at 40 ns and ``shift`` at 50 ns.

- The clock tree is 1.2's, cell for cell, as in 1.3, with two cells resized
  after routing (R53). The port registers keep 1.2's insertion (``make
  lp-clock-table-check`` on the 1.4 final layout, R54, below); the chip clocks
  the neighbours of a 1.4 instance by the 1.4 rows of the table in Clocks:

  .. list-table::
     :header-rows: 1

     * - clock, mode
       - mean against 1.2, ps
       - largest offset, ps (1.2)
     * - ``core_clk``, ``func``
       - +15.6, +5.8, +3.7
       - 332.7 (366.3), 193.5 (214.5), 122.4 (135.4)
     * - ``apb_clk``, ``func``
       - -9.9, -9.4, -1.7
       - 44.9 (102.0), 29.3 (62.4), 25.9 (44.9)
     * - ``core_clk``, ``shift``
       - +3.2, -3.1, -0.2
       - 351.3 (372.4), 192.8 (205.0), 119.2 (128.3)

- The scan chains are stitched again on the 1.4 placement, eight and
  balanced, so the chip generates its scan patterns again for 1.4.
- 1.4 carries the 260 spare cells of 1.1 in the same kinds and 20 groups, at
  places of its own (``build/fast14/spares/spares.csv``), with every input
  tied and every output open. A later metal-only change can start from 1.4.
- The hand-off views of 1.4 are in ``build/fast14/views`` (``make
  fast-views``). Their Liberty models and SDC are at 11.63 ns.

Power for the chip's budget, at the workload run at 11.63 ns and
``tt_025C_1v80`` with the specification's 6 mW a macro (sign-off power check
of R54):

.. list-table::
   :header-rows: 1

   * - release
     - clock
     - one instance
     - three instances
   * - 1.2
     - 78 MHz
     - 121.19 mW
     - 363.6 mW
   * - 1.3
     - 78 MHz
     - 108.66 mW
     - 326.0 mW
   * - 1.4
     - 86 MHz
     - 115.46 mW
     - 346.4 mW

Release 1.5
-----------

Release 1.5 is the 1.3 design in a square slot of 1.2's area, for a chip
floorplan that has no 1.17:1 slot, with the mend of the APB side's crossings
(PRATTLE-SIC interface, APB). Its ports, registers, latencies and ``ID``
(0x5349_4312) behave as 1.2's in ``func``, cycle for cycle, except that
``STATE`` and ``STATUS`` show the core's reset state while the core is in
reset and that the automatic send after an APB reset carries the reset
values; firmware cannot tell 1.5 from 1.2 by ``ID``. The port budgets,
clocks and modes are 1.2's. The slot, the pin positions, the power joins and
the clock insertion are new, and the chip's floorplan takes them from this
section and from the hand-off views in ``build/sq15/views`` (``make
square-views``).

- **Outline:** 1,721.78 x 1,721.76 um (3,743 sites by 633 rows,
  2,964,492 um2), with the core 10.12 um inside the west and east edges and
  10.88 um inside the north and south edges.
- **Pins:** on 1.2's edges and in 1.2's order along each edge, on 1.2's
  layers:

  .. list-table::
     :header-rows: 1

     * - edge
       - pins
       - layer
       - positions along the edge (um)
       - pitch (um)
     * - west (chip samples)
       - 131
       - met3
       - 925.82 to 1,191.02, from the south
       - 2.04
     * - north (taps)
       - 27
       - met2
       - 854.91 to 866.87, from the west
       - 0.46
     * - east (soft symbols)
       - 44
       - met3
       - 912.22 to 1,204.62, from the south
       - 6.80
     * - south (APB, clocks, resets, test, scan)
       - 52 and 51
       - met2
       - 497.03 to 614.33 and 1,108.83 to 1,223.83, from the west
       - 2.30

  The tap pins stand one met2 track apart, which the chip's route must meet
  on adjacent tracks.
- **Power joins:** the block's met5 strap pairs end on its west and east
  edges, at x = 10.92 and 1,710.86 um and 124 heights a net from 24.48 to
  1,705.25 um (``signoff/feed_points_square.toml``). The chip feeds them there,
  as in 1.2's slot, at the square's own heights.
- **Clock insertion:** the tree is new, so the neighbours of a 1.5
  instance are clocked by the 1.5 rows of the table in Clocks, not by 1.2's.
  ``make square-clock-table`` on the final layout of R73 gives, for each
  clock, mode and corner, the mean insertion to the port registers alone and
  the largest offset of one of them from that mean:

  .. list-table::
     :header-rows: 1

     * - clock, mode
       - port registers
       - mean insertion, ps (ss, tt, ff)
       - largest offset, ps (ss, tt, ff)
     * - ``core_clk``, ``func``
       - 376
       - 5,574.8, 3,058.8, 2,008.6
       - 403.7, 204.2, 115.8
     * - ``apb_clk``, ``func``
       - 222
       - 2,039.6, 1,138.7, 744.2
       - 89.7, 56.8, 43.6
     * - ``core_clk``, ``shift``
       - 598
       - 5,600.7, 3,082.0, 2,022.5
       - 377.8, 181.0, 101.8

  The mend's ECO keeps the tree's cells, but its route moves wires of the APB
  clock's leaf nets next to its new gates: against the layout without the
  mend (R68, 223 APB port registers), the ``apb_clk`` mean at the slow corner
  is 68.9 ps later and its largest offset 40.2 ps larger. A chip that took
  R68's figures for 1.5 takes these. The sign-off's clock check holds every
  port register within its bound around the mean (R72).
- **Scan:** the chains are stitched again on the 1.5 placement, eight and
  balanced (1,031 to 1,039 flops), so the chip generates its scan patterns
  again for 1.5.
- **Spares:** 1.5 carries the 260 spare cells of 1.1 in the same kinds and 20
  groups, at places of its own (``build/sq15base/spares/spares.csv``), with every
  input tied and every output open.

Power for the chip's budget, at the workload and ``tt_025C_1v80`` with the
specification's 6 mW a macro (sign-off power check of R72 for 1.5):

.. list-table::
   :header-rows: 1

   * - release
     - slot
     - one instance
     - three instances
   * - 1.2
     - 1.17:1
     - 121.19 mW
     - 363.6 mW
   * - 1.3
     - 1.17:1
     - 108.66 mW
     - 326.0 mW
   * - 1.5
     - square
     - 109.07 mW
     - 327.2 mW

Spare cells
-----------

Release 1.1 holds 260 spare cells for later metal-only changes, in 20 groups
of 13 spread by logic density: two inverters, two nand2, two nor2, one
xnor2, one mux2, one a21oi and one o21ai at drive 2, one ``sdfxtp_1`` and
one ``sdfrtp_1``, and a ``conb_1`` whose low output ties every input of the
group (the reset flop's ``RESET_B`` to its high output). Their outputs are
open. Every spare and tie net is dont_touch in the database, so a metal-only
change must lift that mark on what it rewires. ``doc/spare_cells.rst`` gives
each cell's name, kind and place, generated by ``eco/spare_table.py`` from
``eco/spare_cells.csv``, the table that the spares stage writes.

On the 1.0 placement a group lies within 180 um of 90% of the placed cells
(at most 537 um, at the east end of the lower pair channel). The spare flops' clock pins are tied
low, so they add no clock load, and a fix that uses one must connect its
clock to a leaf of the tree.

Release 1.2 uses six gates of group 00. The other 194 spare gates and all 40
spare flops stay free, with their inputs tied and their outputs open
(``doc/spare_cells_metal.rst``, generated by ``eco/metal/spare_use.py``).

Status
------

The README gives the block's sign-off status, with the measured figures
against the targets and every open item.
