R33 make signoff of both releases from a clean checkout: SIGNOFF PASS
=====================================================================

R33 repeats R31 on commit ``8fbf70b``, which mends the spare cell page:
``make signoff SIGNOFF_OPTIONS=--record`` in a fresh clone with an empty
build folder, in 78 min 11 s. Both final DEFs again equal R31's byte for
byte, and every own check and fault target passed on both layouts.

::

    SIGNOFF PASS prattle_sic: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS prattle_sic-eco: 32 passed; not applicable: levels, record

Both runs wrote their figures to ``runs/signoff.csv``, committed in
``3e17e8f``. The figures of 1.1 equal R29's and R31's (setup +0.718 ns,
hold +0.153 ns, IR 0.455% on VDD at the feed points, 325 cells added, 36
removed, 0 moved or resized, 1,033 nets rerouted).

R34 release run
---------------

R34 is ``signoff run signoff/prattle_sic-eco.toml --release`` in the same
clone, updated to ``3e17e8f`` so that the record check compares with the
committed figures, with ``lock`` and ``record`` judged::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS prattle_sic-eco: 33 passed; not applicable: levels
