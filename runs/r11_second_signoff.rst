R10 to R12 second and third whole sign-off runs
===============================================

R10 repaired slew and load before the detailed route with half the limit in
hand, in a separate build folder. The repair found 2,782 slew and 2,704 load
faults on the global routes and added 2,137 buffers. The detailed route then
ended with 1,731 violations and 580 antenna nets, and the extraction in the
ECO refused the layout (46 touching nets). The repair went back to a quarter
of the limit.

R11 is the layout built from the frozen RTL (decoded output queue write) with
the crossing and unread-input entries (commits ``c4fa35e`` and ``0234af1``):
42,501 cells at placement, 47.63% utilization, global-route overflow 43
gcells on tracks at placement (R04 had 1) and 0 at the route stage, 0 router violations after the route and both ECO passes. The whole
sign-off run (about 13 minutes) gave::

    SIGNOFF FAIL prattle_sic (not signed off): 27 passed; failed: slack, electrical;
    not applicable: frozen, rebuilt, levels, faults, record
    fail setup/func/ss_100C_1v60: -0.98021 ns (at least 0), scan_in[4] to u_apb_rst_sync.sync_stage1$_DFF_PN0_/SCD; 4 of 16908 endpoints miss
    fail slew/func/ss_100C_1v60: 67 pins over; worst _50306_/B2 2.762 ns (at most 1.5), _60782_/B2 2.681 ns (at most 1.5)
    fail capacitance/func/ss_100C_1v60: 10 pins over; worst u_apb.scramble[11]$_DFFE_PP0P_/Q 369.1 fF (at most 206.9)

``rtl``, ``structure`` and ``crossings`` now pass, as do DRC, LVS, gate
simulation, power, IR drop and the rest.

The setup miss was ``scan_in`` reaching the scan pin of an APB-domain flop
under the core-to-APB crossing bound of one core period. After the 6.4 ns
port budget and the 5.6 ns latency of the reference register that bound
leaves under a nanosecond, while in functional mode ``scan_en`` is 0 and the
scan pins capture nothing. The functional constraints now bound these paths
on their own at 20 ns (commit ``bda3d1e``). The sign-off timing group on the
same layout then passed slack in every mode and corner (45 of 45 items).

.. list-table::
   :header-rows: 1

   * - figure
     - R09
     - R11
     - R11 with the scan-in bound
   * - setup slack, ns
     - -0.535
     - -0.980
     - met in every mode and corner
   * - hold slack, ns
     - +0.110
     - met
     - met
   * - slew faults at ss_100C_1v60
     - 200
     - 67
     - 67
   * - load faults at ss_100C_1v60
     - 29
     - 10
     - 10
   * - checks failed
     - 5
     - 2
     - 1 (``electrical``)

R12 is the third whole run on the R11 layout with the new constraints
(``signoff run signoff/prattle_sic.toml -j 8 --record``, about 13 minutes)::

    SIGNOFF FAIL prattle_sic (not signed off): 28 passed; failed: electrical;
    not applicable: frozen, rebuilt, levels, faults, record
    figures: ... setup_slack_ns=0.45271 hold_slack_ns=0.17962 power_mw=122 wire_length_um=3.1078e+06

The slew and load faults are the one open sign-off item
(``signoff/pending``). The pending list was written after R12 started, so
R12 still reports FAIL rather than OPEN. Its figures are in
``runs/signoff.csv``, written by the sign-off command.

What was not run: ``make signoff`` as one command from a clean checkout, the
hand-off views (``make views``), and the project's equivalence proof to a
result.
