R28 first build of the release 1.1 ECO
======================================

R28 is the first run of the ECO stages (``make eco-gds``) on the release 1.0
final database (R18/R19 layout, commit ``828c490``), at commit ``90b3103``.
Every stage from the cone transfer to the merged GDS took 1 min 42 s on four
threads.

Cone transfer
-------------

The synthesis of the patched RTL gave 40,054 cells against the 1.0
synthesis's 38,796, with every register under the same name and behind the
same clock gate, but with gates and nets renamed throughout, so the changed
logic was taken over by register name. ``eco/registers.txt`` names the 16
error-count registers (``u_sequencer.stat_field_err[7:0]``,
``u_sequencer.stat_tap_err[7:0]``). The tap-error count sits behind the
clock gate ``clockgate$_1``, whose enable changes too, and which gates no
other register.

.. list-table::
   :header-rows: 1

   * - figure
     - R28
   * - root pins (16 data pins, one clock-gate enable)
     - 17
   * - gates of the new cones, added
     - 53 (9 nand2, 7 nor2, 6 o21a, 6 nand3, 5 xnor2, 5 inv, 15 others)
   * - leaves (registers, ports), found in the database by name
     - 34 (``tap_valid`` and ``tap_last`` through their input buffers)
   * - gates of the old cones
     - 68
   * - of these, driving nothing after the transfer and removed
     - 36 (with two hold buffers and one slew buffer), listed under
       ``except`` in the generated ``[frozen]`` table
   * - nets unwired for the route
     - 102
   * - largest legalization move of a new gate
     - 61.8 um (``eco11_cell_4``, in the dense sequencer area)
   * - 1.0 cells moved
     - 0

The spares stage then added 20 groups of 13 cells (260 cells, 2,778 um2)
with their 40 tie nets (``doc/spare_cells.rst``).

Route and repair
----------------

The incremental route took the 142 nets without wires. Its detailed route
began with 967 violations where the new pins met existing wires and ended
with 0. The functional repair round then found the new cones too slow:

::

    Startpoint: tap_valid (input port clocked by core_clk)
    Endpoint: clockgate$_1 (rising clock gating-check end-point clocked by core_clk)
       0.54   12.08 ^ input3813/X (sky130_fd_sc_hd__clkbuf_2)
       4.46   16.53 ^ eco11_cell_5/X (sky130_fd_sc_hd__and2_1)
       0.55   17.08 ^ clockgate$_1/GATE (sky130_fd_sc_hd__sdlclkp_4)
      -1.82   slack (VIOLATED)

The enable of ``clockgate$_1`` runs from the ``tap_valid`` input buffer at
the north edge (y = 1,561 um) to the clock gate at the south edge (y = 41
um), as it did in 1.0, where repair had buffered it. The new and2_1 at the
mean place of its pins drove the whole 1.5 mm alone. The repair round sized 4 new gates,
added 5 slew buffers and 3 hold buffers, and rerouted 25 nets; the shift
round added 2 buffers and 1 hold buffer and rerouted 5. Antenna repair added
one diode. No 1.0 cell was sized or moved, since every one is dont_touch and
locked in these rounds.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, ns (ss, own extraction)
     - hold WNS, ns (ff)
     - slew and load misses
     - router violations
   * - after the incremental route
     - -1.820
     - +0.176
     - 24
     - 0
   * - after the functional round
     - +0.702
     - +0.176
     - 0
     - 0
   * - final, after fill
     - +0.700
     - +0.176
     - 0
     - 0

Cells added in all: 53 cone gates, 260 spares, 11 buffers and 1 diode (325).
The router moved wires of 900 nets of the 1.0 layout besides the new ones.
``make eco-locality`` shows that each of them changed within 150 um of a
new or removed cell (652 within 10 um, 186 within 50 um, 61 within 100 um, 1
within 150 um). Twenty of them are clock nets (trunk and leaf nets near
spares and repair buffers), whose effect R29 reports.

Not done in R28: any sign-off check, which R29 ran.
