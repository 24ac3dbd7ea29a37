R74 to R76: proof budgets that hold on a slower machine, and ``make signoff`` from a clean checkout
=====================================================================================================

A clean ``make signoff`` of ``934cb5d`` on an 8-core machine with 23 GB
exited 2. Every sign-off run ended in ``SIGNOFF PASS`` and the 1.5 checks
passed; ``make -k lp-checks`` (1.3) and ``make -k fast-checks`` (1.4) each
failed at ``lp-equiv-top-fault``, whose broken copy ended INCONCLUSIVE::

    Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 266 s; ...
    lp-equiv-top-fault: FAIL, exit 2, the moved select was not caught at u_res_a1_b0.u_macro.csb0 alone

(264 s in 1.4). The good proof, ``lp-equiv-top``, ended EQUIVALENT both
times. In 1.3 the flow ran ``square-all-checks``, with 1.5's own equivalence
proof, beside ``lp-checks``.

R74: what the fault's proof needs
---------------------------------

Scratch copies of the 1.3 fault job (``build/lp_proof/top_fault``, inputs of
commit ``934cb5d``), at 4 threads on the reference machine (15 cores,
47 GB), with only ``budget_wall_s`` changed, or the cores that the job may
use (``taskset``), or a busy loop beside each of its threads. Up to three
jobs ran side by side, sharing the 15 cores or on cores of their own.

.. list-table::
   :header-rows: 1

   * - budget, s
     - cores, load
     - verdict
     - wall, s
     - processor, s
   * - 60
     - 4
     - INCONCLUSIVE, end of the wall budget
     - 53
     - 104
   * - 120
     - 4
     - INCONCLUSIVE, end of the wall budget
     - 112
     - 287
   * - 200
     - 4
     - INCONCLUSIVE, no proof and no difference
     - 185
     - 555
   * - 240
     - 4
     - INCONCLUSIVE, the search for a relation used up its share at 215 s
     - 217
     - 693
   * - 260
     - 4
     - NOT-EQUIVALENT, frame 3,904
     - 250
     - 781
   * - 300
     - 4, alone
     - NOT-EQUIVALENT, frame 3,904
     - 289
     - 899
   * - 400
     - 4
     - NOT-EQUIVALENT, frame 3,904
     - 248
     - 804
   * - 1,500
     - 4
     - NOT-EQUIVALENT, frame 3,904
     - 310
     - 999
   * - 1,500
     - 4, ``make lp-equiv-top-fault`` with the new budget
     - NOT-EQUIVALENT, frame 3,904
     - 237
     - 790
   * - 3,000
     - 4
     - NOT-EQUIVALENT, frame 3,904
     - 319
     - 1,038
   * - 1,500
     - 2
     - NOT-EQUIVALENT, frame 3,904
     - 299
     - 517
   * - 1,500
     - 4, a busy loop on each
     - NOT-EQUIVALENT, frame 3,904
     - 626
     - 1,011
   * - 1,500
     - 2, a busy loop on each
     - NOT-EQUIVALENT, frame 3,904
     - 581
     - 507
   * - 1,500
     - 1
     - INCONCLUSIVE, no proof and no difference
     - 834
     - 834

Every NOT-EQUIVALENT names ``u_res_a1_b0.u_macro.csb0`` as the only point
that differs. The job ends at its verdict, so its time does not grow with the
budget; the old 300 s budget left it about 1.2 times its need on this machine.
Held to one core, eqcheck counts one hardware thread, and its search ends
without a difference well inside the budget: that is a need of the machine,
not of the budget.

The step budget, which would give the same search on any machine, leaves out
the ladder of hints. Under it the good job ended INCONCLUSIVE at 10^6 and
10^8 steps (10 s and 16 s), and the fault's job at 10^8, 10^9 and 10^10 steps
(14 to 59 s). ``search: moved`` ended INCONCLUSIVE in 32 s, and
``search: points`` is refused beside ``clock_gates: as_enables`` and hints.
The jobs therefore keep a wall budget.

The other checks with a limit, measured the same way at ``bb8e9a3`` with the
1.0 placement: ``equiv`` 15 to 21 s and 1 s of 300 s and 120 s,
``equiv-fault`` 3 s in its second job, ``mutant-proofs`` 51 s and 27 s of
900 s, ``mutant-proofs-fault`` 2 to 3 s, ``lp-proof`` 17 s and
``lp-proof-fault`` 7 s of 170 s, ``lp-proof-models`` about 1 s of 300 s,
``lp-equiv-sram`` 56 s (not in ``make signoff``). The tools notes (Budgets and
time-outs) list them all.

The mend
--------

- ``LP_TOP_BUDGET`` 300 -> 1,500 s (``bb8e9a3``): about five times the fault
  job's time with 4 free cores, and 2.4 times its time at half speed.
- ``PROOF_LOCK``: every equivalence job and the open prover's run take one
  lock (``build/.proofs.lock``), so that no two proofs of the flow run at
  once when 1.3 or 1.4 checks run beside 1.5's. The lock is taken before a
  job's budget and time-out start, and the printed time leaves out the wait.
- No job, claim, fault or condition changed: the broken copy must still end
  NOT-EQUIVALENT at ``u_res_a1_b0.u_macro.csb0`` alone, and the good job
  EQUIVALENT. No layout input changed.

R75: ``make signoff`` in a fresh clone
--------------------------------------

``make signoff`` with no options in a fresh clone of ``4b120f8``
(``/var/cache``), with an empty build folder and an empty ``HOME``, on the
reference machine (15 cores, 47 GB), its output stamped with the time. It
started at 23:05.

.. list-table::
   :header-rows: 1

   * - step
     - from
     - to
     - result
   * - 1.0 build and checks; 1.5 build beside it
     - 23:05
     - 23:47
     - every check passed; ``equiv`` 17 s and 1 s
   * - 1.1 ECO build and checks
     - 23:47
     - 00:18
     - every check passed
   * - 1.2 metal change build and checks
     - 00:18
     - 00:51
     - every check passed
   * - sign-off of 1.0
     - 00:51
     - 01:19
     - ``SIGNOFF PASS prattle_sic: 30 passed``
   * - sign-off of 1.1
     - 01:19
     - 01:47
     - ``SIGNOFF PASS prattle_sic-eco: 32 passed``
   * - sign-off of 1.2
     - 01:47
     - 02:19
     - ``SIGNOFF PASS prattle_sic-metal: 32 passed``
   * - ``make -k lp-checks`` (1.3)
     - 02:19
     - 02:51
     - every check passed; ``lp-equiv-top`` EQUIVALENT after 15 s,
       ``lp-equiv-top-fault`` NOT-EQUIVALENT at ``u_res_a1_b0.u_macro.csb0``
       alone after 267 s
   * - ``make -k square-all-checks`` (1.5), beside the 1.3 checks
     - 02:19
     - 02:49
     - status 0: every check passed, ``ECO LOCALITY PASS`` among them
   * - sign-off of 1.3
     - 02:51
     - 03:18
     - ``SIGNOFF PASS prattle_sic-lp: 32 passed``
   * - ``make -k fast-checks`` (1.4)
     - 03:18
     - 03:50
     - every check passed; ``lp-equiv-top`` EQUIVALENT after 14 s,
       ``lp-equiv-top-fault`` NOT-EQUIVALENT at ``u_res_a1_b0.u_macro.csb0``
       alone after 238 s
   * - sign-off of 1.4
     - 03:50
     - 04:19
     - ``SIGNOFF PASS prattle_sic-fast: 32 passed``
   * - sign-off of 1.5
     - 04:19
     - 04:57
     - ``SIGNOFF PASS prattle_sic-square: 32 passed``

``make signoff`` exited 0 at 04:57, after 351 min.

``fast-sdc-check-fault`` prints ``derive_sdc: FAIL, ...`` from its broken
copy without the ``expected on the broken copy:`` prefix; the target passed.

The final DEFs equal R73's: 1.0 ``5cebadb8``, 1.1 ``7f40702a``, 1.2
``a88b3a11``, 1.3 ``11afb66a``, 1.4 ``d4790c38``, the 1.5 base ``57c9f42f``
and 1.5 ``40e269af``. The mend changed no layout input, so the layouts and
their figures are R73's.

R76: the 1.3 checks on eight cores, beside the 1.5 checks
---------------------------------------------------------

R75's layouts of 1.0 to 1.3 and 1.5, copied into a second clone of
``4b120f8`` (1.4 was still being built and was left out), with ``make -k
lp-checks`` and ``make -k square-all-checks`` started together and both held
to 8 cores (``taskset -c 0-7``), as ``make signoff`` runs them. R75 ran its
1.0 sign-off on the other cores at the same time.

- ``make -k lp-checks`` exited 0 after 36 min (00:47 to 01:23).
- ``lp-equiv-top``: EQUIVALENT after 18 s. ``lp-equiv-top-fault``: the broken
  copy ended NOT-EQUIVALENT at ``u_res_a1_b0.u_macro.csb0`` alone after
  288 s of its 1,500 s budget, and the target passed. The 1.5 ``equiv`` proof
  waited for the lock and then took 18 s and 4 s.
- ``make -k square-all-checks`` exited 2 in this copy, at
  ``square-earlier-defs`` and its fault target alone, because the copy had no
  1.4 final DEF (``build/fast14/final/prattle_sic.def: FAILED open or
  read``). Every other 1.5 check passed.
