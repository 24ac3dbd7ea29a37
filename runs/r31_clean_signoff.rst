R31 make signoff of both releases from a clean checkout
=======================================================

R31 is ``make signoff SIGNOFF_OPTIONS=--record`` in a fresh clone of commit
``1d9612e`` with an empty build folder, in 70 min 47 s. It rebuilt release
1.0 from synthesis to the GDS and views, then the 1.1 ECO on that database,
ran the own checks on both layouts and both sign-off runs. The two final
DEFs equal those of the working tree byte for byte (1.0 ``5cebadb8``, as in
R18 and R19; 1.1 ``7f40702a``, as in R28).

Every own check and fault target passed on both layouts: ``check`` and
``equiv`` on 1.0, ``eco-equiv``, ``eco-locality``, ``eco-bench`` and
``eco-bench-fault`` on 1.1, and ``clocks``, ``clock-offsets``,
``scan-shift``, ``xcheck``, ``views-check`` and ``macro-slots`` with their
fault targets on each.

::

    SIGNOFF PASS prattle_sic: 30 passed; not applicable: frozen, levels, faults, record
    FAIL  rebuilt      3 of 4 items passed, 0 s
            fail doc/spare_cells.rst: differs from build/eco11/final/spare_cells.rst
    SIGNOFF FAIL prattle_sic-eco (not signed off): 31 passed; failed: rebuilt; not applicable: levels, record

The committed spare cell page still named the build copy of the table as
its source: it had been copied from a page made before the rule gained
``--source eco/spare_cells.csv``, and make did not remake the page for a
changed recipe. Every other line of the page, and the table itself, equal
the built ones. Commit ``8fbf70b`` commits the page as the rule writes it,
and R33 repeats the clean run.

The figures of the 1.1 run equal R29's (setup +0.718 ns, hold +0.153 ns,
IR 0.455%, 325 cells added, 36 removed, 0 moved, 1,033 nets rerouted). Both
runs wrote their figures to the clone's ``runs/signoff.csv``, which was not
kept.
