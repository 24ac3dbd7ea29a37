R41 correlation of the shift hold and route setup margins
=========================================================

Release 1.3 may cut the 0.3 ns shift-mode hold margin only with a new
correlation of the scan-in paths, and the route stage's 0.3 ns setup margin
is to be derived as well. We compared, endpoint by endpoint, the slack that
each repair sees with the slack on the extracted layout of the release 1.0
build (final DEF md5 ``5cebadb8``, the same as R38)::

    make lp-correlation          137 s from an empty build/lp_correlate
    make lp-correlation-fault     56 s, nine bad inputs, each refused

- Shift hold is read at ff_n40C_1v95 on the placement estimate of the
  clock-tree database after the shift repair. The slack before the repair
  comes from the clock-tree stage run again on the 1.0 placement. Its
  layout after the shift repair equals the flow's byte for byte.
- Setup is read at ss_100C_1v60 on the global-route estimate. The route
  stage's repairs up to its detailed route are repeated on the clock-tree
  database and end at the route stage's own figures (-0.408, -0.746 and
  0.171 ns). The slack before the setup repair is read after its slew and
  load repair.
- The routed layout before the ECO passes gives the margins, because the
  ECO passes pad hold and repair setup on extracted wires and so hide the
  largest losses on the final layout. The final layout is reported as well.
  Both are extracted as the flow does, and each corner's SPEF must hold
  every net with wires and loads.
- The same-layout rows put the estimate on the routed cells and places.
  A path counts as changed when a later stage added, removed or resized a
  cell on it, gave one of its cells other loads, or gave one of its
  registers another clock driver.

Scan-in hold
------------

Delta is the extracted slack less the estimated slack, in ns, on the routed
layout. The 0.1 and 1 columns are percentiles.

.. list-table::
   :header-rows: 1

   * - endpoints
     - count
     - min
     - 0.1
     - 1
     - median
   * - scan data pins (SCD)
     - 8,291
     - -0.277
     - -0.181
     - -0.076
     - +0.035
   * - from ``scan_in`` ports
     - 8
     - -0.277
     - -0.277
     - -0.275
     - +0.047
   * - chain hops within a domain
     - 8,186
     - -0.205
     - -0.178
     - -0.071
     - +0.034
   * - chain hops across domains
     - 97
     - -0.157
     - -0.142
     - -0.005
     - +0.040
   * - scan data pins, same layout
     - 8,291
     - -0.034
     - -0.017
     - -0.000
     - +0.037
   * - all shift hold endpoints
     - 16,992
     - -0.340
     - -0.206
     - -0.099
     - +0.045

The wire model is not the cause. On the same cells and places the estimate
is within 0.034 ns of extraction on every scan data pin. The losses come
from edits that the route stage makes in functional mode after the shift
repair::

    u_apb.closing$_DFFE_PP0P_/SCD (changed): -0.277 = launch -0.013, data -0.358, capture +0.094
    u_apb_rst_sync.sync_stage1$_DFF_PN0_/SCD (changed): -0.241 = launch -0.011, data -0.263, capture +0.033
    u_bank_a1.defer_data[14]$_DFFE_PP_/SCD (changed): -0.205 = launch +0.008, data -0.232, capture +0.019

The shift repair made the ``scan_in[5]`` and ``scan_in[3]`` port buffers
(``input3784``, ``input3782``) delay cells, and the route stage sized both
back to ``buf_2``, in this run and in the trial below. R06 saw a loss of
about 0.2 ns on the same kind of path. The route stage also removed the
shift hold buffer ``hold10806`` from the third path, and put a slew buffer
in front of a far load of ``u_sequencer.detecting``, which sped up its
clock to output by 0.19 ns.

We take each pin to leave the shift repair at the larger of its slack before
the repair and the margin, and to change from there by its own delta. At
0.23 ns no chain hop falls below the shift ECO's 0.05 ns, and at 0.18 ns
none falls below zero. The two port paths into the APB domain fall below
zero at any margin under 0.28 ns, since the route stage undoes their fix.
The shift ECO pass, added after R08 for these paths, pads them on extracted
wires: three of its four hold buffers in this build sit on them.

.. list-table::
   :header-rows: 1

   * - margin, ns
     - 0.05
     - 0.10
     - 0.15
     - 0.20
     - 0.23
     - 0.30
   * - endpoints below it before the repair
     - 5
     - 17
     - 3,637
     - 4,699
     - 6,732
     - 13,190
   * - scan data pins below it before the repair
     - 4
     - 13
     - 3,442
     - 4,121
     - 5,282
     - 7,420
   * - chain hops predicted below 0
     - 9
     - 9
     - 3
     - 0
     - 0
     - 0
   * - chain hops predicted below 0.05
     - 21
     - 21
     - 13
     - 3
     - 0
     - 0
   * - ``scan_in`` ports predicted below 0
     - 3
     - 3
     - 2
     - 2
     - 2
     - 0

The prediction errs on the safe side, because a hold buffer can lift a path
past the margin. At 0.3 ns it puts 8 endpoints below 0.05 ns where the routed
layout has none (worst 0.130 ns).

Route setup
-----------

Delta on the routed layout, for the paths that the repair left below 1 ns,
which are the ones that a margin moves.

.. list-table::
   :header-rows: 1

   * - endpoints
     - count
     - min
     - 0.1
     - 1
     - median
   * - estimated below 1 ns after the repairs
     - 179
     - -0.058
     - -0.058
     - -0.020
     - +0.402
   * - the same, same layout
     - 179
     - -0.943
     - -0.918
     - -0.746
     - -0.334
   * - estimated 1 to 3 ns
     - 1,486
     - -0.572
     - -0.410
     - -0.254
     - +0.364
   * - all setup endpoints
     - 17,927
     - -0.637
     - -0.422
     - -0.342
     - +0.034

The estimate that the repair works on is pessimistic where it counts. The
paths left below 1 ns gained 0.40 ns at the median and lost at most
0.058 ns, on two matched-filter MAC paths. A new global route of the same
cells is optimistic instead (by 0.17 to 0.94 ns), so the pessimism lies in
the route stage's incremental routes. The prediction used for hold gives
0.24 ns. For setup it is a bound, because the sizing repair leaves most of
the paths it raises far above its margin: at 0.3 ns it counts 6 endpoints
below the ECO's 0.15 ns, and the ECO found none.

.. list-table::
   :header-rows: 1

   * - margin, ns
     - 0.05
     - 0.10
     - 0.15
     - 0.20
     - 0.24
     - 0.30
   * - endpoints below it before the setup repair
     - 740
     - 754
     - 777
     - 804
     - 823
     - 851
   * - predicted below 0
     - 21
     - 6
     - 6
     - 3
     - 0
     - 0

The margin moves little of the repair's work. After its slew and load repair
the route stage's estimate puts the worst path at -4.447 ns
(``u_ranker.user_greater[6]``), where the clock-tree stage's placement
estimate had no path below +0.572 ns, and the repair resizes 12,415 cells.
We have not looked into that gap.

Trial
-----

We ran the 1.0 shift repair, route stage, both ECO passes and fill once more
in a build folder of their own, from the rebuilt clock-tree database, with
the shift hold margin at 0.23 ns and the route setup margin at 0.06 ns, and
correlated the result.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (0.30 and 0.30 ns)
     - trial (0.23 and 0.06 ns)
   * - endpoints below the shift margin
     - 13,190
     - 6,732
   * - shift repair hold buffers
     - 7,989
     - 4,655
   * - endpoints below the route setup margin
     - 851
     - 705
   * - cells resized by the route setup repair
     - 12,415
     - 11,961
   * - routed, extracted: shift hold WNS, ns
     - 0.130
     - 0.125
   * - routed, extracted: setup WNS, ns
     - 0.757
     - 0.804
   * - hold buffers of the ECO passes (func, shift)
     - 23, 4
     - 30, 9
   * - final: setup WNS, hold WNS (func), shift hold WNS, ns
     - 0.754, 0.175, 0.175
     - 0.767, 0.160, 0.160
   * - cells without fill, taps and decaps
     - 57,838
     - 54,083
   * - standard-cell area without fill, taps and decaps, um2
     - 592,766
     - 562,959

The trial's own correlation found its largest scan data pin loss, 0.277 ns,
on a chain hop that the shift repair had not raised, and the 0.1 % point at
0.176 ns. Every path that its route repair left below 1 ns gained at
extraction (at least +0.095 ns on the routed layout).

Margins for release 1.3
-----------------------

- Shift hold 0.1 ns. The correlation puts the whole loss on the route
  stage's functional edits of the shift repair's cells, not on the wire
  model (0.034 ns at most on the same cells). Release 1.3 marks the shift
  hold buffers so that the route stage leaves them, and the route stage's
  own hold repair, which also times the scan data pins at 0.1 ns, pads
  what its other edits take. The shift ECO pass still pads on extracted
  wires, and the sign-off times shift hold at every corner (R42).
- Route setup 0.06 ns, the largest loss of a path that the route repair
  left below 1 ns. The derived 0.24 ns is a bound that the sizing repair
  never reaches, and the trial above closed at 0.06 ns with more setup
  slack than 1.0 at 0.3 ns.

Not checked
-----------

- Hold at tt_025C_1v80, which the sign-off also reads in shift (R06 failed
  there), and setup at the other corners.
- The sign-off's own extraction. The trial layout was not signed off.
- The release 1.3 layout. The correlation was not repeated there, so the
  1.3 shift margin rests on this decomposition and on the sign-off's
  shift-mode hold check of the 1.3 layout.
- The functional hold margins of the clock-tree and route stages (0.1 ns).
