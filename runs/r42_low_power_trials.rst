R42 release 1.3 layout trials
=============================

Release 1.3 must draw at most 109.0 mW and keep 1.2's clock offsets at the
chip: for each clock, mode and corner of the integration notes' table, the
mean insertion to the port registers within 20 ps of 1.2's and the largest
offset no larger. Every trial below is the 1.3 flow in a build folder of its
own, from the patched RTL to the final layout, with the macro clock gates of
``lp/rtl.patch``. Power is the sign-off's power check alone
(``signoff run ... --only power``) on the trial's final layout, and the
clock figures are ``make lp-clock-table-check`` on the same layout. Setup and
hold are the flow's own figures on extracted wires.

Clock tree
----------

The first trial let the tree builder work on a free placement. Its tree ran
deeper to the APB registers, which spread east, and the core and APB
insertion moved 450 and 730 ps late. Placing every register, clock gate and
clock mux at its 1.2 place and building a new tree over them still left the
core mean 120 ps late at ``ss_100C_1v60`` and its largest offset at 531 ps
against 1.2's 366 ps, because the builder's tree follows more than the sinks.

The flow therefore takes over 1.2's tree (``lp/clock_tree.tcl``). Placement
reserves the 1,116 tree cells at their 1.2 places, and the clock-tree stage
connects them as the 1.2 final DEF does. A sink joins its 1.2 net only where
its clock comes from the same root in both netlists. With the synthesis
clock gates on, seven gates of 12 registers each had no 1.2 subtree, and
their registers, spread where 1.1's ECO had put them, arrived up to 2.9 ns
late behind one buffer each. Synthesis of 1.3 therefore leaves its own gates
out, and 8,299 sinks keep their 1.2 nets; only the eight ``stat_tap_err``
registers, which 1.0's synthesis had gated, join their nearest leaf.

The taken-over tree was then 26 ps slower at the slow corner at the common
port registers (median 29 ps), about 1% a level along the whole path, and the
shift ECO gave five APB registers a clock leaf buffer of their own, 0.3 ns
late. The ECO of 1.3 adds no leaf buffers, since the tree already holds 1.2's
sixteen, and 1.2's root rule (wider spacing) goes on more trunk nets.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - tree
     - shift hold, route setup margin
     - power, mW
     - core func mean at ss, ps
     - APB mean at ss, ps
     - largest offset
   * - t1
     - new, free placement
     - 0.3, 0.3
     - not run
     - +450 (clock offsets)
     - +730
     - not met
   * - t1b
     - new, 1.2 sink places
     - 0.3, 0.3
     - 112.02
     - +120.4
     - +132.4
     - not met
   * - t4
     - 1.2's, synthesis gates
     - 0.1, 0.15
     - 108.74
     - +183.4
     - -34.9
     - 2,870 ps
   * - t5
     - 1.2's, synthesis gates
     - 0.1 with kept shift buffers, 0.06
     - 108.72
     - +158.1
     - -52.8
     - 2,181 ps
   * - t6
     - 1.2's
     - 0.1 with kept shift buffers, 0.06
     - 108.66
     - +25.4
     - +37.9
     - APB 367 ps
   * - t7
     - as t6, no route setup repair
     - 0.1, none
     - 107.72
     - not read
     - not read
     - final setup -0.311 ns
   * - t8
     - as t6, rule on four levels, no new leaf buffers
     - 0.1 with kept shift buffers, 0.06
     - 108.26
     - -37.9
     - -117.5
     - not met
   * - t10
     - as t8, rule on core level 1 and tree roots
     - 0.1 with kept shift buffers, 0.06
     - 108.53
     - +5.2
     - -56.8
     - met for core, not for APB
   * - t12
     - as t10, APB root net without the rule, its level 2 with it
     - 0.1 with kept shift buffers, 0.06
     - 108.81
     - +10.1
     - -56.6
     - APB 8 ps over
   * - t14
     - as t12, pins at their 1.2 places, second functional ECO round
     - 0.1 with kept shift buffers, 0.06
     - 108.45
     - -22.5
     - -58.7
     - APB 10 ps over

- The shift margin of 0.1 ns cut the shift repair from 7,848 hold buffers
  (t1b, 0.3 ns) to 41 to 57. The route stage, whose hold repair also times the
  scan data pins in ``func``, then padded about 2,500 paths, so 1.3 holds
  about 5,300 fewer hold buffers than 1.2.
- Without the route stage's setup repair (t7) the ECO left 428 endpoints to
  repair on extracted wires and closed at -0.311 ns, so the repair stays.
- The root rule on the APB branch's root net alone moved the APB registers
  88 ps early (t6 to t10), and the shift mode's core mean with them.

- The core means of t12 and t14, whose trees carry the same rule, differ by
  33 ps at the slow corner, and the APB branch moved 90 ps between t6 and
  t10 with the same rule on it. Routing, not the tree's cells, sets these
  differences, so the rule cannot be tuned to a few picoseconds, and the
  flow keeps the setting of t12.
- A whole sign-off run of t12 failed ``frozen`` on 203 pins, because the
  floorplan's pin placer ordered the pins of a group by 1.3's netlist, and
  ``electrical`` on three slew misses of 1.541 ns that the functional ECO
  left after its last reroute. Placement now gives every signal pin its 1.2
  shape and place, and a second functional ECO round runs before the shift
  round (t14).
- Sign-off checks on t14 (``--only frozen,electrical,power,rebuilt,slack,clocks``)
  passed all but ``electrical``: one tied macro address pin, which the
  route stage's setup repair had rebuilt into a buffered net, reached
  0.579 ns of slew against 0.5 ns. The own clock check of t12 read 152.9 ps
  at one macro ``clk0`` in ``shift`` at the typical corner, against 150 ps.
  The route stage now gives every tied macro input a tie cell of its own,
  and each macro gate is ``sdlclkp_4`` (t15 and R44).

Not checked
-----------

- Only t12 was signed off in full, and t14 in part; the other trials' timing
  is the flow's own.
