PRATTLE-SIC integration notes
=============================

The chip carries three instances of ``prattle_sic``, one for each carrier of
a sector. Each instance is a hard block with its own streams, its own APB
slave and its own resets. The chip can drive ``core_clk`` and ``apb_clk`` of
all three from one source each, provided every pin meets the clock limits
below. The block is placed with its west edge towards the slot buffer, its
east edge towards the bit-rate processor, and its north edge towards the
channel estimator that sends the taps. Its size follows from the cell area
at RTL freeze, as the floorplan document derives (PRATTLE-SIC floorplan and
clocking, Sizes).

Hand-off views
--------------

Every view is written from the final routed database of the block.

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - full layout with the ten SRAM macros merged in
   * - LEF abstract
     - outline, signal pins, met5 supply straps as pins, obstructions on met1
       to met4
   * - netlist
     - Verilog with scan chains, clock tree and the macros as instances
   * - SDC
     - the block's constraints for ``func`` and ``shift``
   * - Liberty
     - one timing model per corner (``ss_100C_1v60``, ``tt_025C_1v80``,
       ``ff_n40C_1v95``)
   * - SPEF
     - extracted parasitics per corner, for flat timing at the chip top

The macros have only a typical Liberty view, so the block's timing models
carry the 20% late derate on the SRAM arcs, and their figures on those paths
are estimates. The Liberty models are written without the input driving cells
of the block's SDC, so that the chip's own drivers are not counted twice.

Supplies and IR drop
--------------------

The block has one power and one ground net, which also supply the macros'
``vccd1`` and ``vssd1`` pins. Their pins are the block's horizontal met5
straps, which run from the west edge to the east edge. Signals stay on met1
to met4, so the chip's met5 grid must join the straps at the block's east and
west edges and must not cross the block on met5.

The static IR limit is 3% (54 mV at 1.8 V) per rail, for the drops of the
block and of the chip added together. We split it as follows:

.. list-table::
   :header-rows: 1

   * - level
     - share
     - mV
     - estimate
   * - inside the block, from its met5 pins
     - 1.5%
     - 27
     - about 10 mV with both edges fed
   * - chip grid, down to the block's pins
     - 1.5%
     - 27
     -

Fed from one edge only, the block's own drop rises to about 20 mV, still
within its share. These estimates use 6 mW per macro and about 40 mW of logic.
The chip should use the block's power figure from its sign-off report, which
replaces them.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - mode
     - period
     - limit at the block pin
   * - ``core_clk``
     - ``func``
     - 12.82 ns (78 MHz)
     - high phase 50% +/- 2% of the period (6.15 to 6.67 ns)
   * - ``apb_clk``
     - ``func``
     - 40 ns (25 MHz)
     - asynchronous to ``core_clk``
   * - ``core_clk``
     - ``shift``
     - 50 ns (20 MHz)
     - also clocks the APB domain

The duty-cycle limit holds at the ``core_clk`` pin of each instance and must
include the chip tree's own distortion. The residual macros give read data
after the falling edge, so a late falling edge shortens a half-cycle path
inside the block. The block's constraints allow 0.26 ns for it and nothing
more.

Ports
-----

Each budget below is the part of the period that the chip may use outside
the block. It counts from the mean arrival of the clock at the block's port
registers, not from its clock pin. The chip must therefore clock the
neighbours' registers in step with those of the block, which means adding the
block's insertion delay (in its timing model) to the clock at its pin. The
block's sign-off bounds the skew among its port registers.

.. list-table::
   :header-rows: 1

   * - edge
     - interface
     - clock
     - input delay
     - output delay
   * - west
     - ``chip_*``
     - ``core_clk``
     - 5.1 ns
     - 5.1 ns (``chip_ready``)
   * - north
     - ``tap_*``
     - ``core_clk``
     - 5.8 ns
     - 5.8 ns (``tap_ready``)
   * - east
     - ``sym_*``
     - ``core_clk``
     - 6.4 ns (``sym_ready``)
     - 6.4 ns
   * - south
     - ``apb_p*``
     - ``apb_clk``
     - 20 ns
     - 20 ns

The budgets assume a ``sky130_fd_sc_hd__buf_2`` driving each input and 30 fF
on each output. Every ready output and every data output comes straight from
a flop. ``test_mode`` is static in each mode, and ``scan_en``, ``scan_in`` and
``scan_out`` are timed only in ``shift``.

Resets
------

``core_rst_n`` and ``apb_rst_n`` are asynchronous and active low. Each is
released through a synchronizer in its own domain, and each resets its own
domain alone, so the chip may assert either one without the other.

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

The clocks must run during the minimum length. A core reset clears the tap
set, the field in progress, the output queue and the configuration. After it
the sources must restart at a tap set followed by that slot's first field,
because a second field of a slot has no taps to pair with. ``chip_ready``
stays low until the core has received the last committed configuration,
which the APB side resends without software action.

An APB reset returns the registers to their reset values and sends those to
the core once. Software must then program the registers again and write
``COMMIT`` before the next tap set.

Configuration
-------------

Software writes ``CODE_EN``, ``CODE_MAP0``, ``CODE_MAP1``, ``SCRAMBLE`` and
``SHIFTS``, then writes ``COMMIT``, which sends them to the core as one set.
The set becomes active at the first field of the next tap set, never during a
slot. A second commit waits, with ``apb_pready`` low, until the first
transfer ends (at most 16 ``apb_clk`` cycles), and ``COMMIT`` bit 0 reads 1
while a transfer is open. ``STATUS`` and ``STATE`` lag the core by at most 24
``apb_clk`` cycles. The register map is in the interface document
(PRATTLE-SIC interface, APB).

Test
----

The block has full scan in eight chains, ``scan_in[7:0]`` to
``scan_out[7:0]``, shifted at 20 MHz. In ``shift`` the chip holds
``test_mode`` and ``scan_en`` at 1. The APB domain is then clocked from
``core_clk`` through the block's clock mux and both reset synchronizers are
bypassed, so every chain runs on one test clock without lockup latches. In
``func`` both pins must be held at 0. With about 8,000 flops the chains are
about 1,000 flops long (estimate), so one load takes about 50 us.

The RTL has no chains and drives ``scan_out`` at 0. The chains exist only in
the hand-off netlist, which is the one to use for test pattern generation.

Status
------

The README gives the block's sign-off status, with the measured figures
against the targets and every open item.
