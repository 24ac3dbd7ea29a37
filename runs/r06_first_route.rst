R05 to R08 first routed layouts
===============================

R05 proved the back-end scripts on the R02 placement. From R06 on, the whole
flow runs from a clean build folder to the merged GDS (``make gds``, about
five to eight minutes at four threads), and R06 was timed by the sign-off
command (``signoff run --only timing``).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - global route WNS, ns
     - router violations
     - final result
   * - R05
     - trial of the tree, route, ECO and finish scripts on the R02 placement
     - -0.570
     - 0
     - hold -0.082 ns at the fast corner on the flow's own extraction
   * - R06
     - whole flow on the R04 placement, ECO pads hold on the kit's
       maximum and minimum extraction rules (175 hold buffers, 383 nets
       routed again)
     - -0.390
     - 0
     - sign-off timing: setup +0.516 ns, functional hold met at all corners,
       shift hold -0.101 ns, slew, load and port-buffer faults
   * - R07
     - port buffers, ``scan_en`` repaired in shift mode, wider shift hold
       margin, slew repair in the ECO
     - -0.556
     - 29 after the ECO
     - extraction refused (46 touching nets), no final DEF
   * - R08
     - slew and load repaired with 25% in hand before the detailed route,
       none in the ECO
     - -1.248
     - 0
     - sign-off timing: setup -0.129 ns (one builder path), shift hold
       -0.035 ns (three scan-in paths), 106 slew and 18 load faults

R06 sign-off timing
-------------------

The clock, constraint, exception and corner checks passed (``clocks`` 13 of
13, ``sdc`` 21 of 21, ``constrained`` 19 of 19). These failed::

    fail hold/shift/tt_025C_1v80: -0.10079 ns (at least 0), scan_in[7] to u_apb.prdata[28]$_DFF_PP0_/SCD; 3 of 16905 endpoints miss
    fail slew/func/ss_100C_1v60: 162 pins over; worst rebuffer444/A 3.249 ns (at most 1.5), u_builder.window_i[11][2]$_DFFE_PP_/SCE 3.249 ns
    fail capacitance/func/ss_100C_1v60: 29 pins over; worst rebuffer1391/X 517.4 fF (at most 330.5)
    fail slew/func/tt_025C_1v80: 36 pins over; worst u_res_a1_b0.u_macro/addr0[5] 2.197 ns (at most 1.5)
    fail port_buffers: 48 ports meet logic with no buffer or pad between: apb_paddr[10], apb_paddr[11], ...

Diagnosis and fixes:

- ``scan_en`` and ``test_mode`` are held by case analysis in the functional
  constraints, so no repair ever buffered the scan-enable net (3.2 ns at the
  scan flops' SCE pins). The placement now lifts the case analysis for the
  port buffers and the design repair, and the shift-mode session repairs the
  net where it switches.
- No step put a buffer on every port. ``buffer_ports`` now runs before the
  timing-driven placement.
- The scan-in paths lost about 0.2 ns of hold between the placement estimate
  and the extracted wires. The shift hold margin went from 0.1 to 0.3 ns.
- The macro address slews come from long wires that the flow's wire
  estimate sees about a fifth lighter than the kit's extraction rules.

R07 moved the slew repair into the ECO, on the extracted wires. Its 40 new
buffers landed in the mouth of the A1 pair channel, the one spot that was
already full, and the incremental route left 29 shorts and spacing faults
there, so the extraction refused the layout. R08 does the slew and load
repair with 25% in hand before the detailed route instead and leaves the ECO
to hold and setup.

R08 sign-off timing
-------------------

Port buffers passed. The remaining faults::

    fail setup/func/ss_100C_1v60: -0.12911 ns (at least 0), u_builder.shift[1]$_DFFE_PP_/Q to u_builder.chip[21][13]$_DFFE_PP_/D; 1 of 16908 endpoints miss
    fail hold/shift/ff_n40C_1v95: -0.035288 ns (at least 0), scan_in[6] to u_apb.prdata[2]$_DFF_PP0_/SCD; 3 of 16905 endpoints miss
    fail slew/func/ss_100C_1v60: 106 pins over; worst load_slew15225/A 4.763 ns (at most 1.5), _46183_/B 4.562 ns (at most 1.5)
    fail capacitance/func/ss_100C_1v60: 18 pins over; worst u_sig_a0.g_buffer[0].older_chips[189]$_DFF_P_/Q 543.3 fF (at most 194.1)

Most of the slew list are antenna diodes and antenna buffers (``antload``,
``ANTENNA_*``) that the antenna repair placed after the last design repair,
and the loads they add. The next run repairs slew and load again after the
antenna repair, gives the ECO 0.15 ns of setup margin for the difference
between its extraction and the sign-off one, and adds a second ECO pass in
shift mode for the scan-in hold paths, which the functional constraints hide.
