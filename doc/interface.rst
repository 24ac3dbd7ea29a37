PRATTLE-SIC interface
=====================

The block has three streams on ``core_clk`` (chips in, taps in, soft symbols
out), an APB slave on ``apb_clk``, and the clock, reset and test pins. Every
ready output and every data output comes straight from a flop. Numbers are in
the formats of the specification (PRATTLE-SIC specification, Function).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - south
     - core clock, 78 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``apb_clk``
     - in
     - 1
     -
     - south
     - APB clock, 25 MHz
   * - ``apb_rst_n``
     - in
     - 1
     - async
     - south
     - APB reset, active low
   * - ``chip_valid``
     - in
     - 1
     - core
     - west
     - chip beat offered
   * - ``chip_ready``
     - out
     - 1
     - core
     - west
     - chip beat accepted
   * - ``chip_data``
     - in
     - 128
     - core
     - west
     - antenna ``a`` in bits ``32a+31:32a``, I high, Q low
   * - ``chip_last``
     - in
     - 1
     - core
     - west
     - last beat of a field
   * - ``tap_valid``
     - in
     - 1
     - core
     - north
     - tap word offered
   * - ``tap_ready``
     - out
     - 1
     - core
     - north
     - tap word accepted
   * - ``tap_data``
     - in
     - 24
     - core
     - north
     - I in 23:12, Q in 11:0
   * - ``tap_last``
     - in
     - 1
     - core
     - north
     - last word of a tap set
   * - ``sym_valid``
     - out
     - 1
     - core
     - east
     - soft symbol offered
   * - ``sym_ready``
     - in
     - 1
     - core
     - east
     - soft symbol accepted
   * - ``sym_i``, ``sym_q``
     - out
     - 16 each
     - core
     - east
     - soft symbol
   * - ``sym_code``
     - out
     - 4
     - core
     - east
     - code index
   * - ``sym_index``
     - out
     - 5
     - core
     - east
     - symbol index 0..21; 30 error beat, 31 empty beat
   * - ``sym_last``
     - out
     - 1
     - core
     - east
     - last beat of a field
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - apb
     - south
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - apb
     - south
     - byte address, bits 1:0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - apb
     - south
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - apb
     - south
     - read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - apb
     - south
     - APB completion and error
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - static / shift
     - south
     - test controls, 0 in ``func``
   * - ``scan_in``, ``scan_out``
     - in / out
     - 8 each
     - core
     - south
     - scan chains; ``scan_out`` is 0 in the RTL

Streams
-------

A beat moves on a rising edge of ``core_clk`` at which ``valid`` and ``ready``
are both 1. A source must hold its data until the beat moves. ``chip_ready``
and ``tap_ready`` do not depend on ``chip_valid`` or ``tap_valid``.

Tap set. 512 words in the order user, antenna, tap, with ``tap_last`` on word
511. ``tap_ready`` is 1 only while the core is out of reset, no field is being
loaded or detected, and either no set is valid or the valid set has served two
fields, and rises within 2 cycles once they hold. A set whose ``tap_last`` comes on word 511 becomes valid with zero
fields served. If ``tap_last`` comes earlier, or is 0 on word 511, the set is
invalid, the tap-error count increases by one (up to 255), and words up to and including
``tap_last`` are taken and dropped. No set is valid after an error.

A missing ``tap_last`` therefore swallows the words of the next set as
well, which counts as one tap error. After an early ``tap_last`` the rest of
the set's words, up to the source's own ``tap_last``, are taken as a second
set, which is invalid as well and counts as a second tap error.

Field. 367 beats with ``chip_last`` on beat 366. ``chip_ready`` is 1 only while
the core is out of reset, configuration is not wanted, a valid set has served
fewer than two fields, and no field is being detected, and rises within 2
cycles once they hold. If ``chip_last`` comes
early, the field ends at that beat. If it is 0 on beat 366, beats up to and
including ``chip_last`` are taken and dropped (beat 366 is still written).
Either way the field-error
count increases by one (up to 255), the field is not detected, one error beat is sent, and
the field counts as served. After an early ``chip_last`` the rest of the field's
beats, up to the source's own ``chip_last``, are taken as the next field, which
is an error field as well. Fields are paired with tap sets by count, so every
framing error but a late ``chip_last`` moves the later fields onto another
slot's taps until a core reset (PRATTLE-SIC specification, Pairing after
framing errors).

Soft symbols. Each pass sends 22 beats (``sym_index`` 0..21) of its code in
symbol order, passes in rank order. The field's last beat has ``sym_last`` 1.
A field with no active code sends one beat with ``sym_index`` 31, an error
field one beat with ``sym_index`` 30, both with ``sym_code``, ``sym_i`` and
``sym_q`` 0 and ``sym_last`` 1. ``sym_valid`` stays 1 and the beat stays
unchanged until it moves.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - taps and chips offered together, set served two fields
     - taps are taken first; chips wait until the set is valid
   * - taps and chips offered together, set valid and served under two
     - chips are taken; taps wait until the set has served two fields
   * - tap set offered during detection
     - waits (``tap_ready`` 0) until the field is served
   * - ``chip_last`` late
     - one error beat, the field served; the pairing of fields and sets holds
   * - ``chip_last`` early
     - two error fields (up to the flag, then the rest of the field), each
       with an error beat and counted as served; the slot's second field is
       taken by the next slot's set, and later fields stay moved
   * - ``chip_last`` missing
     - the field and the next are one error field, served once; the next
       slot's first field is taken by this slot's set, and later fields stay
       moved
   * - ``tap_last`` early or missing
     - two invalid sets or one joined invalid set, one tap error each; the
       slot's fields wait for the next valid set, a later slot's, and later
       fields stay moved
   * - any field or tap error, then a core reset
     - the sources restart at a tap set and that slot's first field, and
       every field is again detected on its own slot's taps and configuration
   * - APB commit during a field
     - taken at once into the pending copy; active from the next set's first field
   * - APB commit while a commit is open
     - ``apb_pready`` is held low until the open transfer ends, at most 16 ``apb_clk`` cycles
   * - commit waiting for an open transfer when the core enters reset
     - completes with ``apb_pslverr`` 1, no effect
   * - commit whose transfer is still open at the first chip of a set
     - the set runs on it or on the set before; the order is free
   * - APB access to an unmapped address
     - completes at once with ``apb_pslverr`` 1, no effect, read data 0
   * - APB access to ``COMMIT`` or ``STATUS`` while the core is in reset
     - completes at once with ``apb_pslverr`` 1, no effect, read data 0
   * - core reset alone
     - tap set, field, queue, configuration and counts cleared; configuration wanted until the APB side resends its last committed set
   * - APB reset alone
     - registers to reset values, then sent once to the core; the core's active set is kept until the next tap set
   * - both resets
     - both sides to reset values; the APB side sends its reset values
   * - first cycle after a reset ends
     - a stream beat offered there is taken only if its ready is 1 in that cycle; an APB access there completes normally

APB
---

Transfers follow APB3: setup with ``apb_psel`` 1 and ``apb_penable`` 0, then
access with ``apb_penable`` 1 until ``apb_pready`` is 1. Every access completes
in its first access cycle except a commit that waits for an open transfer.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5349_4312
     - block identifier; bits 7:4 major and 3:0 minor release (1.0 and 1.1:
       0x5349_4301)
   * - 0x008
     - ``CODE_EN``
     - RW
     - 0
     - bit ``c``: code ``c`` is active
   * - 0x00C
     - ``CODE_MAP0``
     - RW
     - 0
     - bits ``3c+2:3c``: user of code ``c``, codes 0..7
   * - 0x010
     - ``CODE_MAP1``
     - RW
     - 0
     - bits ``3(c-8)+2:3(c-8)``: user of code ``c``, codes 8..15
   * - 0x014
     - ``SCRAMBLE``
     - RW
     - 0
     - bits 15:0: scrambling word
   * - 0x018
     - ``SHIFTS``
     - RW
     - 0x0008_0505
     - ``SIG_SHIFT`` 3:0, ``REGEN_SHIFT`` 11:8, ``SOFT_SHIFT`` 20:16
   * - 0x01C
     - ``COMMIT``
     - W, R
     - 0
     - write: send the set; read bit 0: a transfer is open
   * - 0x020
     - ``STATUS``
     - RO
     - 0
     - fields served 15:0 (wraps), field errors 23:16 and tap errors 31:24 (saturate at 255)
   * - 0x024
     - ``STATE``
     - RO
     - 0
     - bit 0 configuration wanted, bit 1 set valid (0 from the first word of
       a tap set until a good ``tap_last``), bits 3:2 fields served of the set
       (0 from each ``tap_last``), bit 4 field in detection (an error field
       too, until its error beat is loaded)

The fields-served count wraps from 65,535 to 0, so firmware takes the
difference between two reads. The field-error and tap-error counts stop at 255
and hold there until a core reset clears them. The counts live in the core, so
an APB reset does not clear them, though ``STATUS`` reads 0 until the APB side
has its first copy after the reset (below). Release 1.0 wrapped all three counts, so on
1.0 a burst of 256 errors read as 0 and one of 260 as 4.

Unused bits read 0 and ignore writes. A write to ``ID``, ``STATUS`` or
``STATE`` completes without error and changes nothing. ``COMMIT`` bit 0 reads
1 from the commit until the transfer has closed. ``STATE`` bit 0 is the APB
side's synchronized copy of the core's "configuration wanted" level.

The APB side sees a core reset through a two-flop synchronizer, so
``COMMIT`` and ``STATUS`` start and stop giving ``apb_pslverr`` 2 to 3
``apb_clk`` cycles after the core reset is asserted and released. An access
that starts within 2 ``apb_clk`` cycles after ``apb_rst_n`` is released may
take wait states, at most 16, and then completes without error. A commit in
that window waits behind the automatic send of the reset values. The APB side
relies on ``core_clk`` running, at least twice as fast as ``apb_clk``, during
an APB reset. The bounds in ``apb_clk`` cycles assume ``core_clk`` at least
twice as fast as ``apb_clk``. ``STATUS`` and ``STATE`` lag the core by at
most 24 ``apb_clk`` cycles. While the core is in reset, ``STATE`` reads 0x01.
After an APB reset, ``STATUS`` and ``STATE`` read 0 for up to 8 ``apb_clk``
cycles after ``apb_rst_n`` is released.

Releases 1.0 to 1.4 differ from this in two cases, which release 1.5 mends:

- Through a core reset their ``STATE`` keeps the value from before the reset
  until about 9 ``apb_clk`` cycles after the release, and ``STATUS``, once it
  stops giving ``apb_pslverr``, reads the counts from before the reset for
  about 6 more cycles before it reads 0.
- The automatic send after an APB reset takes any register written in an
  access whose setup falls on the second or third ``apb_clk`` edge after
  ``apb_rst_n`` is released, and a commit at the edge of that send joins it
  instead of waiting behind it. Firmware for those releases writes no
  register in the first 4 ``apb_clk`` cycles after an APB reset.
