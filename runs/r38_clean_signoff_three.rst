R38 clean sign-off of releases 1.0, 1.1 and 1.2
===============================================

R38 is ``make signoff SIGNOFF_OPTIONS=--record`` in a fresh clone of commit
``d635b06`` with an empty build folder and an empty ``HOME``. It rebuilt
release 1.0, the 1.1 ECO on the 1.0 database and the 1.2 metal change on the
1.1 database, ran every own check on the three layouts and the sign-off on
the three configurations, and ended with exit 0 after 128 min::

    SIGNOFF PASS prattle_sic: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS prattle_sic-eco: 32 passed; not applicable: levels, record
    SIGNOFF PASS prattle_sic-metal: 32 passed; not applicable: levels, record

The three final DEFs equal those of the earlier builds byte for byte:

.. list-table::
   :header-rows: 1

   * - release
     - final DEF (md5, first 8)
     - equal to
   * - 1.0
     - ``5cebadb8``
     - R19, R31, R33
   * - 1.1
     - ``7f40702a``
     - R28, R31, R33
   * - 1.2
     - ``a88b3a11``
     - R35

Own checks
----------

Every own check passed on all three layouts: scan shift through the eight
chains, the four-state reset check, clocks and macro offsets, views and
macro slots, each with its fault target, and the two-step equivalence (13
to 17 s each). For 1.2 also the patch proof and its fault, the locality
check and its fault, the wrap run (197 s) and the 1.2 bench on the 1.1 RTL,
where six runs fail on ``ID`` alone. The failures in the log are those of
the fault targets, each followed by its pass line.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0
     - 1.1
     - 1.2
   * - synthesized cells (sign-off count)
     - 38,786
     - 40,044
     - 39,360
   * - setup slack
     - +0.724 ns
     - +0.718 ns
     - +0.718 ns
   * - hold slack
     - +0.153 ns
     - +0.153 ns
     - +0.153 ns
   * - global skew, ``core_clk``
     - 0.628 ns
     - 0.629 ns
     - 0.629 ns (R36)
   * - cells added, removed, moved, resized
     -
     - 325, 36, 0, 0
     - 0, 0, 0, 0
   * - nets rerouted
     -
     - 1,033
     - 23
   * - power
     - 121.17 mW
     - 121.19 mW
     - 121.19 mW

The 1.2 figures were written to ``runs/signoff.csv`` and committed for the
release run. That run's folder replaced R38's 1.2 report folder, so the 1.2
skew is quoted from R36 on the same layout; the other 1.2 figures are from
the R38 log.

Release run, R39
----------------

The release run of 1.2 used the same clone and layout, updated to commit
``a020db4`` so that the record check compares with the committed figures,
with the release bars (``--release``), 19 min::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS prattle_sic-metal: 33 passed; not applicable: levels
