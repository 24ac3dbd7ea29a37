R40 power breakdown of release 1.2
==================================

Release 1.3 must draw at most 109.0 mW, 12.19 mW less than 1.2. Before any
change is built, we split the 1.2 figure by group, by unit and by the kind
of cell that each layout stage added, so that every planned change names the
share it attacks.

The figures come from the sign-off's power check on the 1.2 layout, run on
the final DEF of a fresh build (md5 ``a88b3a11``, the same as R38)::

    signoff run signoff/prattle_sic-metal.toml --only power --out build/signoff-metal-power

The check passed in 232 s and gave ``power_mw`` 121.186, as in
``runs/signoff.csv``. Its items in ``report.json``::

    total      121.2 mW on the run test=workload,seed=1, mode func, corner tt_025C_1v80
    annotated  100 % (at least 95), of 207220 pins

The breakdown is ``make -f Makefile -f lp/power.mk lp-power-breakdown``
(``lp/power_breakdown.py``, 12 s). It reads the check's instance table,
its grouping of the instances, its workload activity and report, the placed
DEF and the DEF of each later stage of 1.0, 1.1 and 1.2. The tables land in
``build/lp_power/breakdown.txt`` and each instance with its unit, stage and
kind in ``build/lp_power/cells.tsv``. Set ``LP_POWER_RUN``,
``LP_POWER_PLACED``, ``LP_POWER_STAGES``, ``LP_POWER_DEF`` and
``LP_POWER_HOLD_LOGS`` to run it on the 1.3 layout.

Method
------

- Groups are the sign-off's own. A cell with a clock on an output is in the
  clock group (tree buffers, clock gates, the clock mux), a register is
  sequential, a macro is a macro and the rest is combinational. The table
  holds Liberty power only, and the sign-off adds the specification's
  6 mW to each macro afterwards.
- The script sums the table and holds each sum to the report. All eight
  figures agree to 0.001 mW, and any difference over 0.005 mW fails the run.
- Synthesis flattens the design, so only registers, macros and wrapper cells
  carry a unit in their names. Every other cell is given the unit that its
  outputs reach through unnamed cells, or else the unit that drives it.
  A cell that reaches and is driven by several units is counted as shared.
  Of the 874 shared cells, the 210 trunk buffers of the clock tree make up
  nearly all of the power.
- A cell is added after placement if the placed DEF does not hold it. Its
  stage is the first stage DEF that holds it, and its kind follows from its
  name (``clkbuf_``, ``hold``, ``rebuffer``, ``remap``, ``load_slew``,
  ``ANTENNA_``, ``spare_`` and so on).
- The clock tree stage runs the functional repair and the shift-mode hold
  repair in two sessions. The hold buffers are numbered in order of creation,
  so the first 1,301 belong to the functional session and the last 7,989 to
  the shift session, as the two session logs count them (1,301 and 7,989).
  The script fails if the two counts do not add up to the stage's hold
  buffers in the DEF (9,290).

Power by group
--------------

.. list-table::
   :header-rows: 1

   * - group
     - mW
     - share of 121.19 mW
   * - macros, flat 6 mW each
     - 60.000
     - 49.5%
   * - macros, Liberty (clock pin)
     - 15.104
     - 12.5%
   * - clock network
     - 12.157
     - 10.0%
   * - registers
     - 14.724
     - 12.2%
   * - combinational logic
     - 19.201
     - 15.8%
   * - total
     - 121.186
     - 100%

Internal power is 39.89 mW, switching 21.21 mW and leakage 0.10 mW (all
without the flat macro figure).

Power by unit
-------------

Liberty power in mW. The macro column holds the macro's Liberty power without
the flat 6 mW.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - clock
     - registers
     - combinational
     - macro
     - total
   * - ``u_mf``
     - 12,264
     - 1.133
     - 2.683
     - 9.467
     -
     - 13.283
   * - ``u_sig_a0``
     - 3,578
     - 1.316
     - 1.581
     - 1.025
     -
     - 3.922
   * - ``u_sig_a1``
     - 3,648
     - 1.363
     - 1.585
     - 1.031
     -
     - 3.978
   * - ``u_sig_a2``
     - 3,838
     - 1.417
     - 1.584
     - 1.085
     -
     - 4.086
   * - ``u_sig_a3``
     - 3,960
     - 1.320
     - 1.594
     - 1.089
     -
     - 4.003
   * - shared (clock trunk)
     - 874
     - 3.969
     -
     - 0.067
     -
     - 4.036
   * - ``u_sequencer``
     - 1,920
     - 0.161
     - 1.359
     - 0.718
     -
     - 2.237
   * - ``u_bank_a0``
     - 1,388
     - 0.243
     - 0.601
     - 0.713
     -
     - 1.557
   * - ``u_bank_a1``
     - 1,357
     - 0.162
     - 0.608
     - 0.657
     -
     - 1.427
   * - ``u_bank_a2``
     - 1,374
     - 0.151
     - 0.613
     - 0.627
     -
     - 1.391
   * - ``u_bank_a3``
     - 1,345
     - 0.057
     - 0.618
     - 0.648
     -
     - 1.323
   * - ``u_builder``
     - 11,485
     - 0.214
     - 0.353
     - 0.554
     -
     - 1.122
   * - ``u_apb``
     - 1,530
     - 0.266
     - 0.795
     - 0.014
     -
     - 1.074
   * - ``u_decision``
     - 2,029
     - 0.181
     - 0.594
     - 0.182
     -
     - 0.957
   * - ``u_loader``
     - 809
     - 0.021
     - 0.072
     - 0.056
     -
     - 0.149
   * - ``u_ranker``
     - 4,585
     - 0.057
     - 0.076
     - 0.015
     -
     - 0.148
   * - ``u_res_a0_b0`` to ``u_res_a3_b1`` (8)
     - 1,399
     - 0.030
     -
     - 1.222
     - 12.092
     - 13.343
   * - ``u_chan_b0``, ``u_chan_b1``
     - 192
     - 0.024
     -
     - 0.004
     - 3.012
     - 3.039
   * - clock mux, top-level gates, reset synchronizers, ports, spares
     - 553
     - 0.074
     - 0.010
     - 0.029
     -
     - 0.113

The four signature stores (``u_sig_a*``) draw 16.0 mW, more than any other
part of the logic. ``u_mf`` follows with 13.3 mW, of which 9.5 mW is the
multipliers' combinational logic. ``u_builder`` and ``u_ranker`` hold 16,070
cells between them but draw only 1.3 mW, because their clocks are gated off
for most of the field.

Clock network and registers
---------------------------

The 12.16 mW of the clock network splits by the rate at which each cell
toggles:

.. list-table::
   :header-rows: 1

   * - clock cells
     - cells
     - mW
     - rate
   * - trunk, ahead of every gate
     - 210
     - 3.969
     - 78 MHz
   * - ungated leaves (``u_bank_a*``, ``u_mf``, ``u_decision``,
       ``u_sequencer`` and others)
     - 88
     - 1.343
     - 78 MHz
   * - gated leaves of ``u_sig_a*``
     - 543
     - 5.355
     - 33%
   * - gated leaves of ``u_mf``
     - 41
     - 0.910
     - 83%
   * - other gated leaves and the apb_clk branch
     - 250
     - 0.580
     - 0% to 32%

The register clock pins draw an estimated 11.34 mW of the registers'
14.72 mW. We took this from the Liberty clock-pin energy at 100 ps slew and
the clock rate that the workload gives each register. We call a register
idle when its output changes on under 1% of its clock edges. 1,464
registers are idle, drawing 3.31 mW:

.. list-table::
   :header-rows: 1

   * - unit
     - registers
     - clocked, of core_clk cycles
     - idle registers
     - their power, mW
   * - ``u_sequencer``
     - 363
     - 98%
     - 279
     - 0.964
   * - ``u_apb``
     - 411
     - 55%
     - 405
     - 0.778
   * - ``u_decision``
     - 174
     - 100%
     - 161
     - 0.545
   * - ``u_bank_a0`` to ``u_bank_a3``
     - 660
     - 100%
     - 192
     - 0.604
   * - ``u_mf``
     - 660
     - 90%
     - 121
     - 0.318
   * - others
     - 6,063
     -
     - 306
     - 0.098

The ``u_sig_a*`` registers are clocked in 34% of cycles and change in 16%,
so their gates already stop most idle edges.

Cells added after placement
---------------------------

Placement holds 41,826 standard cells and the final 1.2 layout 58,118, both
without fill, taps and macros. The difference of 16,292 is 19,501 cells that
later stages added and that are still in the final layout, less 3,209 placed
cells that later stages removed. Most of the removed cells are 2,610
synthesized gates that the route stage's setup repair rebuilt (as ``remap``
cells) and 431 placement buffers that the clock tree stage's repair replaced.

.. list-table::
   :header-rows: 1

   * - stage
     - added
     - removed
     - cells after
   * - clock tree (functional session, shift-mode hold session)
     - 10,661
     - 462
     - 52,025
   * - route
     - 8,317
     - 2,759
     - 57,583
   * - 1.0 ECO, functional and shift rounds
     - 245
     - 0
     - 57,828
   * - 1.1 logic, spares, route and repair
     - 326
     - 36
     - 58,118
   * - 1.2 metal change
     - 0
     - 0
     - 58,118

The added cells that remain draw 21.15 mW, 17.5% of the total:

.. list-table::
   :header-rows: 1

   * - kind
     - stage
     - in final
     - mW
   * - clock tree buffers
     - clock tree
     - 1,100
     - 12.032
   * - hold buffers, func
     - clock tree (margin 0.1 ns)
     - 1,301
     - 0.247
   * - hold buffers, shift
     - clock tree, shift session (margin 0.3 ns)
     - 7,965
     - 2.671
   * - setup repair buffers
     - clock tree
     - 226
     - 0.116
   * - setup repair, rebuilt logic
     - route (margin 0.3 ns)
     - 5,632
     - 2.808
   * - setup repair buffers
     - route (margin 0.3 ns)
     - 1,424
     - 2.183
   * - slew and load buffers
     - clock tree, route, ECOs
     - 1,052
     - 0.997
   * - hold buffers, func
     - route, 1.0 ECO, 1.1 repair
     - 140
     - 0.012
   * - hold buffers, shift
     - 1.0 ECO, 1.1 repair
     - 5
     - 0.000
   * - clock leaf split buffers
     - 1.0 ECO
     - 16
     - 0.055
   * - antenna diodes, repeaters and loads
     - route, 1.0 ECO, 1.1 route and repair
     - 320
     - 0.028
   * - 1.1 logic, spares and tie cells
     - 1.1 ECO, clock tree, route
     - 320
     - 0.000

Of the 7,970 shift-mode hold buffers, 7,389 are driven by a register output,
so they switch with its data in ``func``, and 5,544 of these also drive
functional logic. 2.22 mW of their 2.67 mW is on the paths of the
``u_sig_a*`` registers.

Resizing does not add cells. The route stage left 3,973 existing cells on
another master (2,604 larger, 459 smaller, 910 of the same area), and these
cells draw 5.01 mW now. Its log counts every resize, including those of cells
that it added itself: 1,804 buffers inserted and 12,415 cells resized (9,243
up, 3,172 down).

The clock tree stage resized 1,037 cells (1.04 mW now).

Macro clocks
------------

The macro's Liberty charges 9.589 pJ on every ``clk0`` edge, whatever the
state of ``csb0`` and ``web0``, or 1.496 mW at 78 MHz. That is 99% of each
macro's Liberty power. We took each macro's share of selected cycles from the
sign-off's activity of ``csb0``, as the share of the workload in which it is
low:

.. list-table::
   :header-rows: 1

   * - macros
     - selected
     - clock power, mW
     - saving if ``clk0`` runs only on selected cycles, mW
   * - ``u_res_a*_b0`` (4)
     - 34.5%
     - 4 x 1.496
     - 4 x 0.976
   * - ``u_res_a*_b1`` (4)
     - 34.3%
     - 4 x 1.496
     - 4 x 0.979
   * - ``u_chan_b0``, ``u_chan_b1``
     - 3.6%
     - 2 x 1.496
     - 2 x 1.437
   * - all ten
     -
     - 14.96
     - 10.69

The saving counts one clock gate of 4.4 uW for each macro. This is the mean
power of the 15 clock gates in the layout.

Planned changes
---------------

.. list-table::
   :header-rows: 1

   * - change
     - share attacked
     - power now
     - expected saving
   * - (a) gate each macro's ``clk0`` by its select
     - macro clock pins
     - 14.96 mW
     - 10.69 mW (estimate, from the selects above)
   * - (b) shift-mode hold margin below 0.3 ns
     - shift-mode hold buffers from the shift session
     - 2.67 mW (7,970 cells)
     - not estimated, because it needs a new correlation of the scan-in
       paths first. At most 2.67 mW.
   * - (b) setup margin below 0.3 ns at routing
     - setup repair cells of the route stage, and cells it resized
     - 4.99 mW added (7,056 cells), 5.01 mW in resized cells
     - not estimated. The rebuilt logic replaced 2,610 gates whose power is
       no longer known, and the resized cells' power at their placed size
       is not in the table.
   * - (c) gating or enables for idle registers
     - clock pins of registers clocked in most cycles that rarely change
       (``u_sequencer``, ``u_apb``, ``u_decision``, ``u_bank_a*``, ``u_mf``)
     - 3.31 mW (1,464 registers), and the ungated leaves above them,
       1.34 mW
     - not estimated
   * - (c) clock tree of the signature stores
     - gated leaves of ``u_sig_a*``
     - 5.36 mW
     - not estimated
   * - (c) clock trunk
     - 210 buffers ahead of every gate
     - 3.97 mW
     - none planned, because the trunk's depth stays as in 1.2
   * - (c) multiplier logic
     - combinational logic of ``u_mf``
     - 9.47 mW, of which setup repair cells draw 4.15 mW (4.11 mW from the
       route stage)
     - not estimated

Change (a) leaves 1.50 mW to be found in the logic, since 121.19 - 10.69 =
110.50 mW is still above 109.0 mW.

Fault targets
-------------

``make -f Makefile -f lp/power.mk lp-power-breakdown-fault`` runs the
breakdown on four broken copies of the instance table, and each one fails
with its own message. The changed row also fails the macro and internal
sums, which are not shown::

    POWER BREAKDOWN FAIL: build/lp_power/fault/not_a_number.tsv line 2: 'n/a' is not a number
    POWER BREAKDOWN FAIL: the instance table and the final DEF differ: without a row 1 u_chan_b0.u_macro, without an instance 0
    POWER BREAKDOWN FAIL: power: 122.186 mW from the table, 121.186 mW in the report
    POWER BREAKDOWN FAIL: build/lp_power/fault/no_table.tsv: No such file or directory

Not checked
-----------

- The macro figures rest on the typical-only Liberty and the flat 6 mW, so
  they are estimates. The sign-off leaves glitch power out.
- The clock-pin share of the register power is a Liberty estimate at one
  slew, not a sign-off figure.
- The macro saving does not include the enable logic of the new gates, nor
  the smaller switching of the ``clk0`` wires behind them.
- The unit of an unnamed cell follows from connectivity. It is a convention
  and not part of the design.
- The split of the clock tree stage's hold buffers between the two sessions
  relies on the numbering order of their names. The two logs' counts agree
  with it, but the split was not checked cell by cell.
- The 1.2 rewire and route stages were not read, because 1.2 adds no cell
  (``cells_added`` 0 in R38).
