R30 sign-off IR drop at the chip's feed points
==============================================

Until R27 the sign-off fed each supply over its block pins, which are the
whole length of every met5 strap, and gave 0.009%. No chip top can feed the
block so: met5 is the kit's top layer, and the integration notes have the
chip join every strap at its west and east ends. ``flow/feed_points.py``
now writes both ends of every met5 strap of the final layout as the
sign-off's power sources (``signoff/feed_points.toml``, 116 points a net at
x = 10.92 um and 1,849.32 um), and both configurations include it. The
committed file is compared with the one built from each final layout
(``[[rebuilt]]``).

R30 is ``signoff run signoff/prattle_sic.toml --only power,ir`` on the 1.0
layout (R18/R19) with these sources, at the workload's 121.2 mW::

    PASS  ir           2 of 2 items passed
      drop/VDD  0.45517 % (at most 3), 8.19 mV at u_res_a0_b1.u_macro (736.55, 1343.15)
      drop/VSS  0.43644 % (at most 3), 7.86 mV at u_res_a0_b1.u_macro (736.55, 1343.15)

R29 gave the same on the 1.1 layout.

.. list-table::
   :header-rows: 1

   * - feed
     - VDD
     - VSS
     - run
   * - every strap over its whole length (sign-off until R27)
     - 0.166 mV (0.009%)
     -
     - R19
   * - west and east strap ends, sign-off
     - 8.19 mV (0.455%)
     - 7.86 mV (0.436%)
     - R30, R29
   * - west and east strap ends, own estimate
     - 9.25 mV (0.514%)
     - 8.44 mV (0.469%)
     - R26
   * - west and east strap ends, OpenROAD's solver, R11 layout
     - 8.25 mV
     - 7.87 mV
     - R25

The sign-off reads 11% less than the project's estimate on the same points,
instance power and layer resistances. The estimate of R26 uses the router's
own solver, and OpenROAD's solver, which the sign-off runs, gave nearly the
sign-off's figure in R25 (8.25 against 8.19 mV). The gap is therefore
between the two solvers, as R25 found; its cause inside them was not traced.
The points themselves differ little: the sign-off takes most east points as
5 um boxes rather than 1.6 um squares, under 0.4% of a strap's length.

Both figures lie under a third of the block's 27 mV share in the integration
notes, and well under the 3% limit. They rest on the macros' typical-only
view and the specification's 6 mW a macro, so they are estimates.
