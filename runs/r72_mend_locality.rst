R72 and R73: the 1.5 mend within 150 um of its edits, and ``make signoff`` from a clean checkout
=================================================================================================

``make signoff`` at ``c5ad240`` exits 2 on a clean checkout. Its only failing
step is ``make -k square-all-checks`` (``build/sq15-checks.log``), where
``square-locality`` and ``square-locality-fault`` fail; every sign-off run
ends in ``SIGNOFF PASS``. The other lines of its output that read as failures
are the expected output of fault targets that pass:

- ``CLOCK OFFSETS FAIL func ss_100C_1v60: no clock falls at
  u_res_a1_b0.u_macro/clk0`` comes from ``clock-offsets-fault``, whose broken
  copy has that macro's clock cut;
- ``FAIL pin chip_data[5] shapes differ`` and ``FAIL arc tap_data[3] rise
  setup ...`` come from ``views-check-fault``, whose broken abstract and
  model have that pin moved and that arc changed by 0.2 ns;
- the three ``SPARE CHECK FAIL`` lines come from ``fast-spares-fault``, one
  for each broken copy.

Since ``3c7bafb`` and ``5e60c44`` every fault target shows what the check
prints on its broken copy behind ``expected on the broken copy:``, writes the
sub-makes that must fail to a log, and ends with ``<target>: pass, ...``.

Where the locality miss came from
---------------------------------

``eco/locality.py`` against the base layout's final DEF (``57c9f42f``), on
each stage of the mend as built at ``c5ad240`` (final DEF ``2ed4e3d9``), with
the check as it stood then:

.. list-table::
   :header-rows: 1

   * - stage
     - cells added, removed or changed
     - nets with changed wires
     - of them only farther than 150 um
   * - logic
     - 810
     - 308
     - 0
   * - route
     - 816
     - 644
     - 165
   * - repair, ``func``
     - 889
     - 740
     - 158
   * - repair, ``shift``
     - 1,102
     - 858
     - 116
   * - fill (final)
     - 1,102
     - 858
     - 116

Every edited cell of the logic and route stages lies between x = 1,103 and
1,225 um and y = 11 and 196 um, in the APB block at the south edge. The far
changes of the route stage lie in two clusters, x = 600 to 690 um and 910 to
1,110 um, both at y = 390 to 460 um: the north ends of the south stacks.
Two causes:

- The logic stage took the wires off every touched net, and among them are
  long nets whose far pins stay. ``net3482`` runs from its port buffer at
  x = 572 um on the south edge to five gates of the APB block; the mend
  replaces those five gates, and the route drew the whole net anew, round
  the north ends of the south stacks (up to y = 436 um). The global route's
  incremental pass then rerouted the nets round the congestion there
  (``GRT-0752``), and the detailed route moved neighbours to make way,
  200 to 500 um from any edited cell.
- The antenna repair on global routes checks every net with its 30% ratio
  margin, and put bridges into nets far from the edit that meet the rule: a
  met1 or met3 run split by a hop to the layer above (``net3842``,
  ``net5833``, ``net7197``, ``net7418``, ``u_loader.load_data[125]``).

Two faults of the check itself came to light:

- It compared the via text of each wire with the semicolon that ends a net's
  last wire, so a net whose wires were only listed in another order counted
  as changed (``net3337``). The semicolon is now dropped.
- It listed only the first 20 far nets by name. With 116 real ones, the moved
  tap wire of ``square-locality-fault`` was found but not listed, and
  ``square-locality-fault`` also matched ``tap_data[0]`` as a regular
  expression, where ``[0]`` stands for ``0``. The check now lists every far
  net, and the target matches the name as it stands (``fe12b24``).

Mend settings (R72)
-------------------

``square/mend.tcl``, read through ``ECO_SETTINGS`` by ``eco/common.tcl`` in
every stage of the mend, and by no stage of 1.1 or of the 1.5 base:

- ``eco_keep_wires``: the logic stage keeps the wires of the touched nets of
  the base layout and lists them (``nets_to_route.txt``); the route stage
  updates them in its incremental session, and the detailed route goes on
  from what is left of them (``DRT-9862``: 95 nets).
- ``eco_local_antennas``: the antenna repair on global routes holds every
  other signal net under ``dont_touch`` and leaves it (``-spare_given``).

Trials in the working checkout, on the base layout of ``57c9f42f`` (the
check with the semicolon dropped):

.. list-table::
   :header-rows: 1

   * - settings
     - route: nets with changed wires, far
     - final: nets with changed wires, far
   * - ``eco_keep_wires`` alone (``build/trial_keep``, route only)
     - 459, 5 (the five bridged nets above)
     -
   * - both (``build/trial_keep2``)
     - 454, 0
     - 680, 0; every one within 10 um
   * - both, through ``make square-gds`` at ``a6b6450``
     - 454, 0
     - 680, 0; final DEF ``40e269af``, equal to the trial's

The route of the mend updates 710 nets (402 new, 308 with kept wires) and ends
with no router violation. The ``func`` repair takes 28 slew and load misses
to 0 and routes 112 nets again (R70: 47 misses, 136 nets), the ``shift``
repair routes 362 (R70: 336), and the fill stage's check finds no violation.
On the ECO's own extraction the final layout has setup +0.663 ns and hold
+0.122 ns (R70: +0.659 and +0.122).

R72 is the sign-off of that layout in the working checkout at ``fe12b24``
(``signoff run signoff/prattle_sic-square.toml``): ``SIGNOFF PASS
prattle_sic-square: 33 passed; not applicable: levels``, with

.. list-table::
   :header-rows: 1

   * - figure
     - R70 (final DEF ``2ed4e3d9``)
     - R72 (final DEF ``40e269af``)
   * - setup, hold (ns)
     - +0.746, +0.112
     - +0.749, +0.113
   * - power (mW): total; clock, registers, combinational, macros
     - 109.06; 12.16, 15.01, 17.52, 64.37
     - 109.07; 12.16, 15.01, 17.52, 64.37
   * - cell area (um2)
     - 554,247
     - 554,190
   * - wire length (um)
     - 3,345,397
     - 3,344,550
   * - IR drop
     - 0.495%
     - 0.495%
   * - clock skew, latency (ns)
     - 0.521, 5.700
     - 0.522, 5.702
   * - ``apb_clk`` func mean arrival over all rising-edge registers, ss (ns)
     -
     - 2.077

``make square-clock-table`` on the R72 layout puts the ``apb_clk`` mean at the
APB port registers at 2,039.6 ps at ss, 68.9 ps later than on R68's layout
(R70's: 2,024.9 ps, 54.2 ps later). The detailed route still moves wires of
the APB clock's leaf nets (``clknet_leaf_*__00653_``) near the new gates;
each such change lies within 10 um of an edited cell. ``runs/r66_detours.tcl``
finds 11 detoured nets on the R72 layout, as on the base layout.

R73, clean build and sign-off
-----------------------------

A fresh clone of ``fe12b24``, an empty build folder and an empty ``HOME``:
``make signoff SIGNOFF_OPTIONS=--record`` from 09:29 to 14:37, exit 0. Every final DEF of 1.0 to 1.4 equals R54's (``5cebadb8``,
``7f40702a``, ``a88b3a11``, ``11afb66a``, ``d4790c38``), the 1.5 base equals
R68's (``57c9f42f``), and the 1.5 final DEF is ``40e269af``, R72's. Every own
check passed on the six layouts; ``build/sq15-checks.log`` ends with exit 0,
with ``ECO LOCALITY PASS`` (680 nets with changed wires, all within 10 um)
and ``square-locality-fault: pass, the moved wire of tap_data[0] was
caught``.

.. list-table::
   :header-rows: 1

   * - release
     - verdict
     - setup, hold, ns
     - power, mW
     - IR drop
   * - 1.0
     - SIGNOFF PASS, 29 passed
     - +0.724, +0.153
     - 121.17
     - 0.455%
   * - 1.1
     - SIGNOFF PASS, 31 passed
     - +0.718, +0.153
     - 121.19
     - 0.455%
   * - 1.2
     - SIGNOFF PASS, 31 passed
     - +0.718, +0.153
     - 121.19
     - 0.455%
   * - 1.3
     - SIGNOFF PASS, 31 passed
     - +0.583, +0.119
     - 108.66
     - 0.403%
   * - 1.4
     - SIGNOFF PASS, 31 passed
     - +0.236, +0.043
     - 115.46
     - 0.418%
   * - 1.5
     - SIGNOFF PASS, 31 passed
     - +0.749, +0.113
     - 109.07
     - 0.495%

``lock`` and ``record`` are not applicable in the clone; 1.0 also leaves
``frozen``, ``levels`` and ``faults`` not applicable, as in R70. The figures
of 1.0 to 1.4 equal R70's, and those of 1.5 R72's. A ``.ci/run`` in another clone of ``fe12b24``, with
an empty ``HOME``, passed beside this run in 34 min 51 s, over CI's 20-minute
aim; the landing CI of ``c5ad240`` had taken 27 min 32 s.

Not run: the release run of 1.5 (``--release``) on this layout; R71's ran on
R70's. ``runs/signoff.csv`` keeps R70's 1.5 figures, since the clone cannot
record; R72's sign-off passed its record check against them (every main
figure within 2%). The commits after ``fe12b24`` change documents and the
output of ``square-outline-fault`` alone.

Open
----

- The mend's detailed route still moves wires of the APB clock's leaf nets
  next to its new gates, and the ``apb_clk`` mean at the APB port registers
  is 68.9 ps later at ss than on R68's layout (R70: 54.2 ps).
- ``square-gds`` draws the picture and the feed points in a sub-make that
  marks the final DEF as old, so an incremental rebuild of the mend keeps
  those of the earlier DEF (seen in the working checkout, where the picture
  stayed R70's). A build from an empty folder, as in R73, draws them anew;
  the grid, and so the feed points, do not change with the mend.
