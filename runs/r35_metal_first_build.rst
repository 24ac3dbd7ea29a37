R35 first build of the release 1.2 metal change
===============================================

R35 is the first run of the release 1.2 stages (``make metal-gds``) on the
release 1.1 final database (R33 layout), at commit ``1c6a1a2`` and again,
with the same layout, at ``7e31313``. From the patched synthesis to the
merged GDS it took under two minutes on four threads.

Changed logic
-------------

The patch changes only the ``ID`` constant (0x5349_4301 to 0x5349_4312). The
compare step evaluated every register input, clock-gate enable and output
port of the 1.1 synthesis and the patched synthesis on 65,536 random leaf
values, with leaves paired by register name, macro pin and port.

.. list-table::
   :header-rows: 1

   * - figure
     - R35
   * - points compared
     - 9,910
   * - points that differ
     - 3, the data pins of ``u_apb.prdata[0]``, ``[1]`` and ``[4]``
   * - difference, collapsed over the cone leaves
     - one cube of 13 leaves: ``apb_paddr[11:2]`` zero, ``apb_psel`` 1,
       ``apb_pwrite`` 0, ``u_apb.pready`` 0, the same for all three bits
   * - nets of the 1.1 layout's old cones searched for a cut
     - 109, 85 of distinct value on biased patterns
   * - cut found
     - two nets of the read-address decode, ``_03557_`` (``_36252_``,
       o2111a) and ``_03574_`` (``_36269_``, or3b); the difference is true
       where both are 0
   * - proof of the 1.1 cones with the patch against the new synthesis
     - equivalent, about 3 s; the copy that keeps bit 1 at its 1.1 value is
       caught (``make metal-proof-fault``)

Mapped from the leaves onto the spare masters, the whole difference took 19
gates, more than any group holds; the cut brings it to six. The
patch maps each output alone onto the spare masters and the tied forms of
them (an inverter from a nand2 with one input high, an OR from a mux2 with
one data input high, and so on), shares equal gates, and keeps the
combination whose spares lie nearest the three ``prdata`` flops:

.. list-table::
   :header-rows: 1

   * - spare (group 00, about 120 um north of the flops)
     - use
   * - ``spare_00_nor2_0``
     - difference = NOR of the two cut nets
   * - ``spare_00_inverter_0``, ``spare_00_nor2_1``
     - ``prdata[0]`` takes 0 where the difference is true
   * - ``spare_00_mux2_0``, ``A1`` tied high
     - ``prdata[1]`` takes 1 there
   * - ``spare_00_nand2_1`` (``B`` tied high), ``spare_00_o21ai_0``
     - ``prdata[4]`` takes 1 there

Route
-----

The rewire stage reconnected 13 nets and left every cell, fill cell and tap
in place. The incremental route reported 33 antenna faults on the global
routes, which the router's jumpers cleared (``repair_antennas -jumper_only``,
then the detailed router with jumpers only). The detailed route began with
30 violations where the new pins met existing wires and ended with 0 in its
second iteration.

::

    nets_routed 13
    nets_left_without_wires 0
    router_violations 0
    antenna_violations 0

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 (flow's extraction)
     - R35
   * - setup, ss_100C_1v60
     - +0.700 ns
     - +0.700 ns
   * - hold, ff_n40C_1v95
     - +0.176 ns
     - +0.176 ns
   * - slew and load faults
     - 0
     - 0
   * - router and antenna violations
     - 0
     - 0

The sign-off's frozen check on this layout (``--only
frozen,goals,antenna,routing``) passed all seven kept items, with cells
added, removed, moved and resized all 0 and 23 nets rerouted. The goals
check failed there only on the four bench and area figures that the run
left out. The locality check found 17 nets of the 1.1 layout with changed
wires, 16 of them within 10 um of a rewired cell and one within 50 um.

Layout sign-off, R36
--------------------

R36 ran every layout, logic and timing group of the sign-off on the same
layout (``--only equiv,rtl,structure,crossings,frozen,placement,...,goals``,
17 min) while the 1.2 testbench was still being written. 22 groups passed,
and goals failed only on the three bench figures that the run left out.
Against the 1.1 sign-off of R33 on the same extraction:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 (R33)
     - 1.2 (R36)
   * - setup slack
     - +0.718233 ns
     - +0.718233 ns
   * - hold slack
     - +0.153112 ns
     - +0.153112 ns
   * - global skew, ``core_clk``
     - 0.629139 ns
     - 0.629139 ns
   * - port-register skew
     - 0.360838 ns
     - 0.360733 ns
   * - mean port-register insertion
     - 5.070502 ns
     - 5.070504 ns
   * - IR drop at the feed points, VDD
     - 0.4552%
     - 0.4552%
   * - wire length, vias
     - 3,154,426 um, 553,679
     - 3,154,760 um, 553,744

No clock net is among the 17 nets of the 1.1 layout whose wires changed.
The own macro-offset check gives the same ``core_clk`` figures as on 1.1;
the mean insertion of ``apb_clk`` rose by 3 ps at ss (2.433 to 2.436 ns),
which we take to be coupling to the new wires and did not trace further.
Every own check of the 1.2 layout passed on this layout (``make
metal-checks`` but the bench: scan shift through the eight chains, the
four-state reset check, the clock, clock-offset, view and macro-slot checks
with their faults, locality, the patch proof fault and the two-step
equivalence in 16 s).
