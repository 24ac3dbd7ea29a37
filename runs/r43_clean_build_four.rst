R43 and R44 clean build of releases 1.0 to 1.3 and sign-off of 1.3
===================================================================

R43 is ``make signoff SIGNOFF_OPTIONS=--record`` in a fresh clone of commit
``be1c222`` with an empty build folder and an empty ``HOME``. It rebuilt
release 1.0, the 1.1 ECO and the 1.2 metal change, and the three final DEFs
equal R38's byte for byte:

.. list-table::
   :header-rows: 1

   * - release
     - final DEF (md5, first 8)
     - equal to
   * - 1.0
     - ``5cebadb8``
     - R38
   * - 1.1
     - ``7f40702a``
     - R38
   * - 1.2
     - ``a88b3a11``
     - R38
   * - 1.3
     - ``b3f9744c``
     - trial t15 (R42)

Every own check of the three earlier layouts that R43 reached passed, each
with its fault target: the constraint, floorplan and scan checks,
equivalence, clocks and macro offsets, feed points, scan shift, the
four-state reset check, views and macro slots on all three, and the 1.1 and
1.2 bench, locality and patch checks. The 1.3 build beside them stopped at
the route stage on a bracket in the new macro tie step
(``build/lp13-build.log``), which commit ``4ffe121`` mends.

R43 was stopped before its three sign-off runs of 1.0, 1.1 and 1.2, because
they would not have ended inside the session. Their layouts are those of
R38, which signed all three off, and no sign-off input of theirs changed
since, apart from the make rules and the two switches whose defaults keep
the earlier behaviour (review table, P5).

R44 is the 1.3 part in the same clone, updated to the mended commit:
``make lp-gds lp-views``, ``make -k lp-checks`` and ``signoff run
signoff/prattle_sic-lp.toml --record``. Its final DEF equals that of trial
t15 byte for byte.

Own checks of 1.3
-----------------

Passed, each with its fault target: the wrapper proof (eight tasks) and its
models, the two-step equivalence (14 s), macro positions, the committed 1.2
clock table against the one rebuilt from the 1.2 DEF, the three earlier
DEFs, clocks and macro offsets, feed points, scan shift through the eight
chains (1,033 to 1,038 flops), the four-state reset check, views and macro
slots, and the bench.

Failed: ``lp-clock-table-check`` on five rows, which ``tb/pending`` lists::

    apb_clk func ss_100C_1v60      mean 2411.6 ps (1.2 2440.6, -29.0)  largest offset 123.0 ps (1.2 102.0)
    apb_clk func tt_025C_1v80      mean 1346.7 ps (1.2 1363.8, -17.1)  largest offset  85.7 ps (1.2  62.4)
    apb_clk func ff_n40C_1v95      mean  892.3 ps (1.2  901.5,  -9.2)  largest offset  57.2 ps (1.2  44.9)
    core_clk shift ss_100C_1v60    mean 4914.9 ps (1.2 4949.2, -34.3)  largest offset 325.0 ps (1.2 372.4)
    core_clk shift tt_025C_1v80    mean 2707.4 ps (1.2 2728.8, -21.4)  largest offset 177.9 ps (1.2 205.0)

The core clock in ``func`` meets both bars at every corner (means 5 to
14 ps early, largest offsets below 1.2's). ``lp-clock-table-fault`` failed
in the first pass only because it compared the broken 1.2 tables with the
1.3 table, whose own misses it then reported; commit ``e155f38`` holds them
against the true 1.2 table, and it passed in the clone.

Sign-off
--------

R44 ended with exit 0 after about 21 min::

    PASS  electrical   19 of 19 items passed, 134 s
    PASS  slack        45 of 45 items passed, 139 s
    PASS  equiv        6 of 6 items passed, 166 s
    PASS  clocks       13 of 13 items passed, 238 s
    PASS  frozen       4 of 4 items passed, 288 s
    PASS  power        4 of 4 items passed, 412 s
    PASS  ir           2 of 2 items passed, 477 s
    PASS  lvs          10 of 10 items passed, 667 s
    PASS  drc          3 of 3 items passed, 979 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       1 of 1 items passed, 107 s
    SIGNOFF PASS prattle_sic-lp: 31 passed; not applicable: lock, levels, record

``lock`` was not applicable in the clone, which has no locked copy beside
it; ``signoff lock`` passes in the project. ``--record`` wrote the 16
figures of ``prattle_sic-lp`` to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2 (R38)
     - 1.3 (R44)
   * - power
     - 121.19 mW
     - 108.67 mW (goal 109.0)
   * - cell area
     - 595,658 um2
     - 543,306 um2 (goal 595,658)
   * - synthesized cells
     - 39,360
     - 39,191
   * - setup, hold slack
     - +0.718, +0.153 ns
     - +0.589, +0.119 ns
   * - mean core_clk insertion at the port registers, ss (sign-off)
     - 5.071 ns
     - 5.058 ns
   * - port-register offset, global skew (sign-off, ss)
     - 0.361, 0.629 ns
     - 0.318, 0.605 ns
   * - clock slew at the register pins, tt
     - 134.7 ps
     - 135.2 ps
   * - IR drop
     - 0.455% (8.19 mV)
     - 0.403% (7.25 mV)

Release run, R45
----------------

The release run of 1.3 used the same clone and layout, updated to commit
``2aabe6c`` so that the record check compares with the committed figures,
with the release bars (``--release``), about 18 min::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS prattle_sic-lp: 32 passed; not applicable: lock, levels

Not run
-------

- The sign-off runs of 1.0, 1.1 and 1.2 in this clone (R38 signed the same
  layouts off).
- A single ``make signoff`` that ends with all four verdicts; 1.3 was built
  and signed off in the same clone, in the steps above.
