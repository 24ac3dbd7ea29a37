PRATTLE-SIC specification
=========================

PRATTLE-SIC is the four-antenna successive interference cancellation (SIC)
detector of the TD-SCDMA base-station baseband chip. It takes one data field of
four antennas and the channel taps of up to eight users, ranks the active codes
by their users' power, and detects them one at a time. Each code's QPSK hard
decisions are respread and subtracted from the stored residual before the next
code is detected. Soft symbols leave on a valid/ready stream. The block runs at
78 MHz in sky130hd with ten 256x32 single-port-used SRAM macros, and the chip
carries three instances, one per carrier.

What is seen at the ports and registers is specified in the interface
specification (PRATTLE-SIC interface). This document gives the function with
every number format, the schedule, the pipeline, the memories, clocks, resets
and test, and the floorplan.

Function
--------

Number formats
~~~~~~~~~~~~~~

All values are two's complement. ``sat_N(x)`` clamps ``x`` to
``[-2^(N-1), 2^(N-1)-1]``. ``rnd(x, k)`` is ``floor((x + 2^(k-1)) / 2^k)`` for
``k > 0`` and ``x`` for ``k = 0`` (round half up, arithmetic shift).

.. list-table::
   :header-rows: 1

   * - quantity
     - format
   * - residual chip ``r[a][m]``
     - 16-bit I and Q
   * - channel tap ``h[u][a][l]``
     - 12-bit I and Q
   * - convolution sum ``v[a][n]``
     - 18-bit I and Q (exact)
   * - signature chip ``s[a][n]``
     - 8-bit I and Q
   * - matched-filter sum ``y[i]``
     - 32-bit I and Q (exact, no overflow is possible)
   * - user power ``P[u]``
     - 30-bit unsigned (exact)
   * - soft symbol
     - 16-bit I and Q
   * - hard decision ``d[i]``
     - one sign bit each for I and Q, value +1 or -1

Indices: antenna ``a`` 0..3, user ``u`` 0..7, tap ``l`` 0..15, code ``c``
0..15, chip ``m`` 0..366, signature chip ``n`` 0..30, symbol ``i`` 0..21.

Spreading codes
~~~~~~~~~~~~~~~

Code ``c`` at chip ``j`` (0..15) is ``w[c][j] = -1`` when
``parity(c AND j) XOR SCRAMBLE[j]`` is 1, else ``+1``. This is row ``c`` of the
16 x 16 Sylvester Hadamard matrix, multiplied chip by chip by the cell's
scrambling word (register ``SCRAMBLE``). The codes are real.

Ranking
~~~~~~~

As the 512 taps of a set arrive, the ranker forms for each user

``P[u] = sum over a, l of (hI[u][a][l]^2 + hQ[u][a][l]^2)``.

At the start of each field the active codes (``CODE_EN`` bit set) are ordered
by ``P[MAP[c]]``, largest first, ties broken by the lower code index. Pass
``k`` of the field detects the ``k``-th code of this order. ``K`` is the number
of active codes (0 to 16).

Signature
~~~~~~~~~

The signature of code ``c`` for antenna ``a``, with user ``u = MAP[c]``, is the
convolution of the code with that user's taps:

``v[a][n] = sum over l = max(0, n-15) .. min(15, n) of w[c][n-l] * h[u][a][l]``,
``n`` = 0..30, for I and Q alike,

``s[a][n] = sat_8(rnd(v[a][n], SIG_SHIFT))``.

Matched filter
~~~~~~~~~~~~~~

Symbol ``i`` of a code covers residual chips ``16i`` to ``16i+30``. With the
residual ``r`` as it stands in that code's pass (after the previous code has
been subtracted):

``y[i] = sum over a, n of conj(s[a][n]) * r[a][16i+n]``, that is

``yI = sum (sI*rI + sQ*rQ)``, ``yQ = sum (sI*rQ - sQ*rI)``.

Chips 352 to 366 are the tail and belong only to symbol 21.

Decision and soft symbol
~~~~~~~~~~~~~~~~~~~~~~~~

``dI[i] = -1`` if ``yI < 0``, else ``+1`` (likewise Q). The soft symbol is
``sat_16(rnd(yI, SOFT_SHIFT))`` and ``sat_16(rnd(yQ, SOFT_SHIFT))``.

Regeneration
~~~~~~~~~~~~

In the pass after code ``c`` was detected, every chip ``m`` of every antenna is
replaced by

``r'[a][m] = sat_16(r[a][m] - g[a][m] * 2^REGEN_SHIFT)``, with

``g[a][m] = sum over i with 0 <= m-16i <= 30 of d[i] * s[a][m-16i]``,

where ``d * s`` is the complex product
``(dI*sI - dQ*sQ) + j (dI*sQ + dQ*sI)``. ``g`` fits in 11 bits, and the shifted
product is formed exactly before the saturation. The first pass of a field
subtracts nothing. The last code's decisions are not subtracted, because no
pass follows.

Field schedule
--------------

1. Tap load. A tap set is 512 words in the order user, antenna, tap (word
   ``64u + 16a + l``), written into the channel bank. The ranker accumulates
   ``P[u]`` as the words pass. A new set is accepted while no set is valid, or
   once the valid set has served two fields.
2. Chip load. The loader accepts 367 beats of four complex chips and writes
   them into the residual banks, only while a valid tap set has served fewer
   than two fields. Loading and detection never overlap.
3. Configuration. At the first chip of the first field of a tap set, the
   pending configuration becomes the active one. The second field of a set
   uses the same active configuration as the first.
4. Ranking, about 50 cycles.
5. Passes. Before pass ``k`` the signature of its code is built into the free
   signature buffer (about 70 cycles). Pass ``k`` reads every residual chip
   once in ascending chip order, subtracts the regenerated chip of pass
   ``k-1``, writes the result back in place, and feeds the same value to the
   matched filter. It emits the code's 22 soft symbols in symbol order.
6. End of field. The field's last output beat carries ``sym_last``. A field
   with no active code produces exactly one empty beat (``sym_index`` 31), and
   a field of wrong length exactly one error beat (``sym_index`` 30), both with
   ``sym_last``, so every accepted field ends with exactly one ``sym_last``.
   Each of these fields counts as served.

A field is in detection from the edge after its ``chip_last`` beat until it
is served, and it is served when its last beat has been loaded into the output
register or queue. Only then can a new tap set or a new field be accepted.

Signature buffers
~~~~~~~~~~~~~~~~~

There are two signature buffers per antenna. During pass ``k`` the buffer of
code ``k-1`` drives the regenerator and the buffer of code ``k`` drives the
matched filter. The buffer of code ``k+1`` is built after pass ``k`` has read
its last chip and its last write-back has completed, into the buffer freed by
code ``k-1``. Each buffer is held as two rotating 16-chip registers, which
present signature chips ``m mod 16`` and ``16 + m mod 16`` for chip ``m``, and
is realigned to chip 0 at the start of every pass that uses it.

Matched-filter pool and product order
-------------------------------------

The matched filter is a pool of ``MF_MACS`` complex 16 x 8 multipliers
(accepted 3 to 6, set to 3). A pass is a stream of 367 x 2 x 4 = 2,936
products taken in order, ``MF_MACS`` a cycle. Product ``p`` is chip
``floor(p/8)``, half ``floor(p/4) mod 2`` and antenna ``p mod 4``. Half 0 is
the older symbol (signature chip ``16 + m mod 16``, absent for ``m mod 16`` =
15 and for chip 0 to 15), half 1 the newer one (signature chip ``m mod 16``,
absent from chip 352 on). An absent product is a zero. The older symbol comes
first because it is the one that a chip can complete. A pass takes
``ceil(2936 / MF_MACS)`` cycles of issue.

Pipeline and latencies
----------------------

Edge ``E0`` is the rising edge at which a residual macro samples a read
address. The macro gives its data after the falling edge in cycle 0, so the
capture flop behind the bank-select mux closes a half-cycle path.

.. list-table::
   :header-rows: 1

   * - edge
     - residual read-modify-write
     - symbol decision
   * - E0
     - read address sampled by the macro
     - read of the symbol's last chip
   * - E1
     - bank-select mux, capture flop
     - capture
   * - E2
     - subtract previous code, saturate to 16 bits
     - subtracted chip registered
   * - E3
     - write-back sampled by port 0
     - complex products registered in carry-save form
   * - E4
     - write-back, if E3 held a read of that macro
     - symbol accumulated with the final add
   * - E5
     -
     - hard decision registered, soft symbol loaded into the output register

Every pass writes every chip back, the first one unchanged. At the macro
pins, a read is an edge at which ``csb0`` is 0 and ``web0`` is 1, and a write
an edge at which both are 0.

The read-modify-write latency is the number of edges from the read of a word
to the write-back of that word, at most 4. The decision latency is the number
of edges from the read of a symbol's last chip (chip ``16i+30``) to the edge
that loads that symbol into the output register, at most 6.

.. list-table::
   :header-rows: 1

   * - ``MF_MACS``
     - 3
     - 4
     - 5
     - 6
   * - read-modify-write, worst (limit 4)
     - 3
     - 3
     - 4
     - 4
   * - symbol decision, worst (limit 6)
     - 6
     - 5
     - 6
     - 6
   * - pass, cycles of issue
     - 979
     - 734
     - 588
     - 490

Only the issue of new residual reads stops, on output backpressure or a
signature that is not built yet. Nothing behind an issued read stalls. The
output queue holds two beats behind the output register, and issue stops
while three symbols are in flight, queued or in the register, so no symbol is
ever dropped. An empty queue is bypassed, so a symbol that finds the queue
empty with ``sym_ready`` high leaves in its decision cycle.

At the ports, the decision edge of a symbol is the edge after which
``sym_valid`` is 1 with that symbol's beat. A symbol that finds the queue empty
and ``sym_ready`` high therefore shows the decision latency at the ports.

Field time at ``MF_MACS`` = 3: tap load 512, chip load 367, ranking about 50,
and 16 passes of 979 cycles with about 70 each for the next signature and the
drain, about 17,700 cycles against the limit of 27,000.

Memories
--------

Every macro is ``sky130_sram_1kbyte_1rw1r_32x256_8`` behind the wrapper
``sic_sram``. Only port 0 is used. Port 1 is tied off (``csb1`` high, ``clk1``
low). Writes use all four byte lanes.

.. list-table::
   :header-rows: 1

   * - bank
     - instances
     - contents
     - address
   * - residual, antenna ``a``
     - ``u_res_a<a>_b0``, ``u_res_a<a>_b1``
     - chip ``m``, I in bits 31:16, Q in 15:0
     - bank ``m[0]``, address ``m[8:1]``
   * - channel
     - ``u_chan_b0``, ``u_chan_b1``
     - tap ``(u, a, l)``, I in bits 23:12, Q in 11:0, bits 31:24 zero
     - bank ``a[1]``, address ``{u, a[0], l}``

Even chips lie in bank 0 and odd chips in bank 1, so each macro sees at most
one read in two chips and port 0 carries the read and the write-back of a chip
without collision. A macro never sees a read and a write in one cycle. The
channel bank is written on tap load and read by the signature builder, never
both at once. The chip-to-address map is in the residual map.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``core_clk``
     - 12.82 ns (78 MHz)
     - everything but the APB registers
   * - ``apb_clk``
     - 40 ns (25 MHz), asynchronous to ``core_clk``
     - APB registers and their side of the crossings
   * - ``core_clk`` in shift
     - 50 ns (20 MHz)
     - every flop, through the test clock mux

The half-cycle read path from each macro to its capture flop depends on the
falling edge of ``core_clk``. The high phase at the ``core_clk`` pin must lie
within 50% +/- 2% of the period, so the falling edge comes at most 0.26 ns
after 6.41 ns. The constraints add this 0.26 ns to the setup uncertainty of
every path from a falling to a rising edge.

Resets
~~~~~~

``core_rst_n`` and ``apb_rst_n`` are active low, asserted asynchronously and
released through a two-flop reset synchronizer in their own domain. Each resets
its own domain alone.

- A core reset clears the tap set, the field in progress, the output queue, the
  pending and active configuration and the status counters. The core then
  raises "configuration wanted" until it has taken a configuration transfer.
  ``chip_ready``, ``tap_ready`` and ``sym_valid`` are low while the core is in
  reset, and ``chip_ready`` stays low while configuration is wanted.
- An APB reset returns the programmable registers to their reset values and
  then sends them to the core once, as a commit does. It does not clear the
  held copy while a transfer is open, so the core never takes half-cleared
  data.
- The minimum length of either reset is 4 cycles of its own clock (51.3 ns
  for ``core_rst_n``, 160 ns for ``apb_rst_n``). Assertion clears every
  control flop at once, and 4 cycles cover the two-flop release synchronizer
  with margin. The handshakes need no longer reset, because each side restarts
  a four-phase transfer from idle.

Because a core reset clears the tap set, the sources must restart after it at
a tap set, followed by that slot's first field.

Pairing after framing errors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block pairs fields with tap sets by count alone: a valid set serves the
next two fields taken, and no port marks a slot. A framing error keeps the
pairing only where it keeps both counts.

- A late ``chip_last`` ends the field at that beat as one error field, which
  counts as served. The pairing holds.
- An early ``chip_last`` ends the field at that beat, and the rest of its
  beats, up to the source's own ``chip_last``, form a second error field. The
  set counts both, so the slot's second field is taken by the next slot's
  set.
- A missing ``chip_last`` joins the field and the next one into a single error
  field, which counts once. The next slot's first field is then taken by
  this slot's set.
- An early ``tap_last`` ends the set at that word as an invalid set, and the
  rest of its words form a second invalid set. A missing one joins the set
  and the next into one invalid set. Each invalid set is a tap error, and the
  slot's fields wait for the next valid set, which belongs to a later slot.

From then on fields are detected on another slot's taps, and with the
configuration pending at the first field of the set that takes them, until a
core reset. The block keeps this behaviour in every release, because only a
slot marker at the ports could prevent it. After any field or tap error
(``STATUS``) firmware restores the pairing with a core reset, after which the
sources restart at a tap set followed by that slot's first field.

Configuration crossing
~~~~~~~~~~~~~~~~~~~~~~

The configuration (code enables, code-to-user map, scrambling word, shifts) is
sent to the core as one set on a write to ``COMMIT``. The APB side copies its
registers into a held copy and opens a four-phase request/acknowledge transfer
on two-flop synchronizers. The held copy is loaded only while no transfer is
open, and it is stable from request to acknowledge. The core takes the set at
once into its pending copy and acknowledges, so a commit completes within the
synchronizer round trip (at most 16 ``apb_clk`` cycles), never a field. The
pending copy becomes active at the first field of the next tap set. When the
core raises "configuration wanted", the APB side resends its held copy, which
is the last committed set.

Status (field, tap-error and field-error counts, state flags) is copied back
to the APB side by a second four-phase transfer that repeats continuously.
The fields-served count is 16 bits and wraps. The two error counts are 8 bits
and saturate: an error at 255 leaves the count at 255, and only a core reset
clears it. Release 1.0 wrapped the error counts at 256.

Supplies
~~~~~~~~

The block has one supply pair, ``VDD`` and ``VSS`` (1.8 V), joined to every
cell and to the macros' ``vccd1`` and ``vssd1``. Its pins are the met5 straps.

Modes, scan and clock gating
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The modes are ``func`` and ``shift``. In ``shift``, ``test_mode`` and
``scan_en`` are 1, the APB domain is clocked from ``core_clk`` through the
clock mux wrapper ``sic_clock_mux``, and the reset synchronizers are bypassed,
so the eight chains share one test clock and need no lockup latches. Scan
flops and chains are inserted after synthesis. No chain ends on the first
stage of a synchronizer.

Clock gates are ``sky130_fd_sc_hd__sdlclkp`` cells behind the wrapper
``sic_clock_gate``, with the test enable on ``scan_en``: one per signature
buffer and antenna, per multiplier, and per unit that idles between fields.

RTL freeze
----------

The RTL is frozen from the commit that adds this section. The measured cell
area of the placed netlist (469,482 um2 in run R11) over 48% utilization,
plus the ten macros (1,907,126 um2), asks for a core of 2,885,212 um2. We
keep the 1,840 um width of the macro grid and round the height up to
1,572.16 um, so that the middle macro row sits on the router's gcell grid
(PRATTLE-SIC floorplan and clocking). The core is 1,840 x 1,572.16 um
(2,892,774 um2, aspect 1.17:1) and the die, with the pin margin, is
1,860.24 x 1,593.92 um, a die area of 2,965,074 um2. Placed utilization is
47.63%.

After the freeze an RTL change needs a reason from a report, a review or a
failing test, recorded in the run records.
