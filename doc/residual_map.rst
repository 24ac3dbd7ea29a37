PRATTLE-SIC residual map
========================

Each antenna's residual is held in two macros. Chip ``m`` of antenna ``a``
is stored in ``u_res_a<a>_b<m[0]>`` at address ``m[8:1]``, with I in bits
31:16 and Q in bits 15:0. Even chips lie in bank 0 and odd chips in bank 1,
so consecutive chips alternate between the two macros of a pair. This page
is written by ``residual_map.py`` beside it, which also checks that no two
chips or taps share a word, and it must be regenerated with it.

Residual banks
--------------

.. list-table::
   :header-rows: 1

   * - instance
     - antenna
     - chips
     - words
     - addresses used
     - unused
     - first to last chip
   * - ``u_res_a0_b0``
     - 0
     - even
     - 184
     - 0 to 183
     - 184 to 255
     - 0 to 366
   * - ``u_res_a0_b1``
     - 0
     - odd
     - 183
     - 0 to 182
     - 183 to 255
     - 1 to 365
   * - ``u_res_a1_b0``
     - 1
     - even
     - 184
     - 0 to 183
     - 184 to 255
     - 0 to 366
   * - ``u_res_a1_b1``
     - 1
     - odd
     - 183
     - 0 to 182
     - 183 to 255
     - 1 to 365
   * - ``u_res_a2_b0``
     - 2
     - even
     - 184
     - 0 to 183
     - 184 to 255
     - 0 to 366
   * - ``u_res_a2_b1``
     - 2
     - odd
     - 183
     - 0 to 182
     - 183 to 255
     - 1 to 365
   * - ``u_res_a3_b0``
     - 3
     - even
     - 184
     - 0 to 183
     - 184 to 255
     - 0 to 366
   * - ``u_res_a3_b1``
     - 3
     - odd
     - 183
     - 0 to 182
     - 183 to 255
     - 1 to 365

The unused words are never read or written. Every pass reads each used
word once and writes it back once.

First and last chips
--------------------

The map is the same for every antenna. Symbol ``i`` starts at chip ``16i``,
and chips 352 to 366 are the tail.

.. list-table::
   :header-rows: 1

   * - chip
     - symbol start
     - part
     - instance
     - address
     - hex
   * - 0
     - 0
     - data
     - u_res_a<a>_b0
     - 0
     - 0x00
   * - 1
     - 0
     - data
     - u_res_a<a>_b1
     - 0
     - 0x00
   * - 2
     - 0
     - data
     - u_res_a<a>_b0
     - 1
     - 0x01
   * - 3
     - 0
     - data
     - u_res_a<a>_b1
     - 1
     - 0x01
   * - 350
     - 21
     - data
     - u_res_a<a>_b0
     - 175
     - 0xAF
   * - 351
     - 21
     - data
     - u_res_a<a>_b1
     - 175
     - 0xAF
   * - 352
     - 22
     - tail
     - u_res_a<a>_b0
     - 176
     - 0xB0
   * - 353
     - 22
     - tail
     - u_res_a<a>_b1
     - 176
     - 0xB0
   * - 364
     - 22
     - tail
     - u_res_a<a>_b0
     - 182
     - 0xB6
   * - 365
     - 22
     - tail
     - u_res_a<a>_b1
     - 182
     - 0xB6
   * - 366
     - 22
     - tail
     - u_res_a<a>_b0
     - 183
     - 0xB7

Channel bank
------------

Tap ``l`` of user ``u`` and antenna ``a`` (word ``64u + 16a + l`` of a tap
set) is stored in ``u_chan_b<a[1]>`` at address ``{u, a[0], l}``, with I in
bits 23:12, Q in bits 11:0 and bits 31:24 zero. Antennas 0 and 1 lie in
``u_chan_b0`` and antennas 2 and 3 in ``u_chan_b1``, so every word of both
macros is used.

.. list-table::
   :header-rows: 1

   * - tap (u, a, l)
     - word of the set
     - instance
     - address
     - hex
   * - (0, 0, 0)
     - 0
     - ``u_chan_b0``
     - 0
     - 0x00
   * - (0, 0, 15)
     - 15
     - ``u_chan_b0``
     - 15
     - 0x0F
   * - (0, 1, 0)
     - 16
     - ``u_chan_b0``
     - 16
     - 0x10
   * - (0, 2, 0)
     - 32
     - ``u_chan_b1``
     - 0
     - 0x00
   * - (0, 3, 15)
     - 63
     - ``u_chan_b1``
     - 31
     - 0x1F
   * - (1, 0, 0)
     - 64
     - ``u_chan_b0``
     - 32
     - 0x20
   * - (7, 2, 0)
     - 480
     - ``u_chan_b1``
     - 224
     - 0xE0
   * - (7, 3, 15)
     - 511
     - ``u_chan_b1``
     - 255
     - 0xFF
