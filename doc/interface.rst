Interface
=========

The block ``gmp`` has three streaming ports on ``core_clk``, a register port on
``cfg_clk``, two resets and the scan ports. This chapter gives what can be seen at
those ports and in the registers, and is the reference for the testbench.
Release 1.3 has exactly the ports, registers and behaviour of release 1.2. Its
spare cells (see Specification, section Spare cells) have no port and no
register. Release 1.4 adds bit 14 of ``STATUS``, ``saturated``, and changes
nothing else at any port. In release 1.3 and earlier that bit reads 0.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - north
     - core clock, 943 ps
   * - ``core_rst_n``
     - in
     - 1
     - async
     - north
     - core reset, active low
   * - ``cfg_clk``
     - in
     - 1
     -
     - north
     - register port clock, 5 ns, asynchronous to ``core_clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - north
     - register port reset, active low
   * - ``feat_valid``
     - in
     - 1
     - core_clk
     - west
     - feature word offered
   * - ``feat_ready``
     - out
     - 1
     - core_clk
     - west
     - feature word accepted
   * - ``feat_data``
     - in
     - 64
     - core_clk
     - west
     - one slice of one point, channel 8k+i in byte i
   * - ``list_valid``
     - in
     - 1
     - core_clk
     - west
     - list word offered
   * - ``list_ready``
     - out
     - 1
     - core_clk
     - west
     - list word accepted
   * - ``list_data``
     - in
     - 64
     - core_clk
     - west
     - one word of a group list
   * - ``out_valid``
     - out
     - 1
     - core_clk
     - east
     - result slice offered
   * - ``out_ready``
     - in
     - 1
     - core_clk
     - east
     - result slice taken
   * - ``out_data``
     - out
     - 64
     - core_clk
     - east
     - eight INT8 results, channel 8k+i in byte i
   * - ``out_last``
     - out
     - 1
     - core_clk
     - east
     - high with slice 7 of a group
   * - ``cfg_req``
     - in
     - 1
     - cfg_clk
     - north
     - register request
   * - ``cfg_we``
     - in
     - 1
     - cfg_clk
     - north
     - 1 for a write, 0 for a read
   * - ``cfg_addr``
     - in
     - 8
     - cfg_clk
     - north
     - word address
   * - ``cfg_wdata``
     - in
     - 32
     - cfg_clk
     - north
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - cfg_clk
     - north
     - register acknowledge
   * - ``cfg_rdata``
     - out
     - 32
     - cfg_clk
     - north
     - read data, valid while ``cfg_ack`` is high after a read
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - scan shift enable, 0 in functional operation
   * - ``test_mode``
     - in
     - 1
     -
     - south
     - test mode, 0 in functional operation
   * - ``scan_in``
     - in
     - 16
     -
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - south
     - scan chain outputs, low in functional operation

Every input of the streaming ports is sampled on the rising edge of ``core_clk``
and every output changes only after that edge. A word moves on a valid/ready
port at a rising edge where both valid and ready are high. Valid must not depend
on ready. A producer on a write port may lower valid, or change its data, before
the word is taken. Once ``out_valid`` is high, ``out_data`` and ``out_last`` stay
unchanged until the word is taken, or until a core reset takes effect.

Data format
-----------

Feature words
~~~~~~~~~~~~~

A tile is 128 points of 64 signed INT8 channels, sent as 1024 words, point 0 to
127 and within a point slice 0 to 7. Word ``8p + k`` holds channels ``8k`` to
``8k+7`` of point ``p``, channel ``8k+i`` in bits ``8i+7:8i``. Tiles are numbered
from 0 after a core reset, modulo 4. Tile ``t`` is stored in tile slot ``t mod 2``.

Point ``p`` lives in bank ``p mod 8`` at address ``{t mod 2, p[6:3], k}``.

List words
~~~~~~~~~~

A group is four words that name 32 neighbor points and one centroid point of
one tile.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Content
   * - 0
     - 6:0
     - centroid index
   * - 0
     - 62:7
     - neighbors 0 to 7, neighbor j in bits ``7j+13:7j+7``
   * - 0
     - 63
     - last group of its tile
   * - 1, 2, 3
     - 55:0
     - neighbors ``8w+j`` (w = word, j = 0 to 7) in bits ``7j+6:7j``
   * - 1, 2, 3
     - 63:56
     - ignored

A group belongs to the tile whose number equals the count, modulo 4, of groups
with the last-group flag that arrived before it since the core reset. A group is
admitted for processing only when its tile is completely loaded in its slot.
Neighbor indices may repeat, and may equal the centroid index.

Result words
~~~~~~~~~~~~

For each group the block sends eight words, slice 0 to 7, ``out_last`` high with
slice 7. Groups leave in the order in which their lists arrived. Byte ``i`` of
slice ``k`` is the result for channel ``c = 8k + i``:

.. code-block:: text

   d  = max over the 32 neighbors n of f[n][c], minus f[centroid][c]   (9 bits, signed)
   p  = d * m[c]                                                         (25 bits, signed)
   q  = p                                    if s[c] = 0
   q  = p / 2^s[c], rounded to nearest, ties to even, otherwise
   y  = q + z[c], saturated to -128 .. 127

``m`` is unsigned 16 bits, ``s`` is 5 bits and ``z`` is signed 8 bits, taken from
the scale table entry of channel ``c``.

From release 1.2, while ``relu`` in ``ACTIVATION`` is 1, the byte is
max(y, z[c]) instead of y. Because z[c] lies in the range of y, this is z[c]
whenever q is negative and y otherwise. While ``relu`` is 0 the byte is y.

Flow control
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Ready or valid is low when
   * - ``feat_ready``
     - core reset is in effect, or the slot of the next tile still holds an
       earlier tile that is in use
   * - ``list_ready``
     - core reset is in effect, or the list buffer holds 128 words (32 groups)
   * - ``out_valid``
     - core reset is in effect, or the next slice in group order has not reached
       the reorder buffer

A tile slot is released when the last group of the tile it holds has been
admitted and every admitted group of that tile has issued its final read.
Feature words for the next tile of that slot are then accepted. The feature port
accepts one word per cycle while loading. The list port accepts one word per
cycle while the buffer has room, and a group frees its four words when it is
admitted. The list buffer thus holds at most 32 groups that are not yet
admitted, and tile t is accepted only after every group of tile t - 2 has had
its final read, so neither producer may wait for the other port's words.

``out_ready`` may stay low for any number of cycles. The reorder buffer holds
three groups. When it is full, the block stops finishing slices, and the write
ports keep accepting words until the list buffer and both tile slots are full.
No word is lost and nothing times out.

Register port
-------------

The register port is a four-phase handshake on ``cfg_clk``.

1. The user drives ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` and raises ``cfg_req``
   on the same edge.
2. The block carries out the access in the ``core_clk`` domain and raises
   ``cfg_ack``. For a read, ``cfg_rdata`` holds the data from that edge on.
3. The user lowers ``cfg_req``.
4. The block lowers ``cfg_ack``. The next access may start on the following edge.

``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` must stay unchanged from the rise of
``cfg_req`` until ``cfg_ack`` is seen high. ``cfg_rdata`` changes only at the edge at
which ``cfg_ack`` rises, and holds the data of a read until the next access is
acknowledged. After a write it holds an undefined value. The timing of ``cfg_ack`` is not
specified beyond the order above, because it depends on the phase between the
two clocks.

Registers
---------

Addresses are word addresses on ``cfg_addr``. Reserved bits read 0 and ignore
writes. Addresses not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00 to 0x3F
     - ``SCALE[c]``
     - RW
     - kept
     - channel ``c``: m in 15:0, s in 20:16, z in 31:24
   * - 0x40
     - ``CONTROL``
     - RW
     - 0
     - bit 0 ``enable``, bit 1 ``clear`` (write 1 to clear the counts,
       ``refused`` and ``saturated`` and to return ``LATENCY`` to 0x00FF, reads 0)
   * - 0x41
     - ``STATUS``
     - RO
     - see below
     - state of the block
   * - 0x42
     - ``GROUPS``
     - RO
     - 0
     - groups whose slice 7 has been sent
   * - 0x43
     - ``TILES``
     - RO
     - 0
     - tiles completely loaded
   * - 0x44
     - ``CONFLICTS``
     - RO
     - 0
     - conflict cycles of the scheduler
   * - 0x45
     - ``LATENCY``
     - RO
     - 0x00FF
     - slice latency in cycles, minimum in 7:0, maximum in 15:8
   * - 0x46
     - ``PARAMS``
     - RO
     - fixed
     - groups in flight G in 3:0 (3), slice latency in 11:8 (12)
   * - 0x48
     - ``ACTIVATION``
     - RW
     - 0
     - bit 0 ``relu`` (from release 1.2, see Result words)

.. list-table:: STATUS
   :header-rows: 1

   * - Bits
     - Name
     - Reset
     - Content
   * - 0
     - ``idle``
     - 1
     - every admitted group has been sent, whatever the list buffer holds
   * - 1
     - ``refused``
     - 0
     - a write to ``SCALE`` or ``ACTIVATION`` was refused since the last
       clear (sticky)
   * - 2
     - ``loaded0``
     - 0
     - tile slot 0 holds a completely loaded tile
   * - 3
     - ``loaded1``
     - 0
     - tile slot 1 holds a completely loaded tile
   * - 5:4
     - ``tile0``
     - 0
     - number of the tile in slot 0
   * - 7:6
     - ``tile1``
     - 1
     - number of the tile in slot 1
   * - 13:8
     - ``list_groups``
     - 0
     - complete groups in the list buffer that are not yet admitted, 0 to 32
   * - 14
     - ``saturated``
     - 0
     - from release 1.4, a slice with a clipped channel has been written into
       the reorder buffer since the last clear (sticky)
   * - 19:16
     - ``in_flight``
     - 0
     - groups admitted and not yet completely sent, 0 to G + 4

``enable`` controls group admission only. While it is 0, groups stay in the list
buffer, admitted groups finish and are sent, and both write ports keep
accepting words. It is 0 after a core reset, so software loads the scale table
and then sets ``enable``.

A write to ``SCALE`` takes effect only while ``enable`` is 0 and ``idle`` is 1.
Any other write to ``SCALE`` is dropped and sets ``refused``. Every slice of a
group is therefore requantized with one set of scales. Reads of ``SCALE`` are
allowed at any time.

``ACTIVATION`` follows the same rule. A write takes effect only while
``enable`` is 0 and ``idle`` is 1, and any other write is dropped, leaves
``relu`` unchanged and sets ``refused``.

Software changes layers by the steps given in Integration, section Register
port.

A conflict cycle is a cycle in which two or more of the following want the same
bank: the feature load, a centroid read, and each group slot that has a pending
neighbor read on that bank.

A channel is clipped when the requantizer saturates it, that is when
q + z[c] lies below -128 or above 127 and the byte is therefore -128 or 127.
A channel whose q + z[c] is exactly -128 or 127 is not clipped. Under ``relu``
a channel with negative q takes z[c] and is not clipped, whatever q + z[c]
is, while a channel with q of 0 or more is clipped as without ``relu``.
``saturated`` is set at the rising edge of ``core_clk`` that ends the cycle in
which a slice with at least one clipped channel is written into the reorder
buffer. It stays set until a ``CONTROL`` write with ``clear`` or a core reset.
A slice is written into the reorder buffer before its word can leave on the
output port, so a ``STATUS`` read that starts after the last word of a group
has been taken (``out_valid`` and ``out_ready`` high with ``out_last``) sees
the clipping of every slice of that group. The flag counts no values.
Software that tunes a layer's scales clears it, runs the layer and reads it.

The counts are 32 bits and wrap. ``LATENCY`` holds 0xFF as its minimum and 0 as
its maximum until a slice has been written to the reorder buffer after a reset
or a clear. The slice latency is the number of ``core_clk`` cycles from the cycle
in which the centroid read of a slice is granted to the cycle in which the slice
is written into the reorder buffer. It is fixed at 12 and is given in ``PARAMS``.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - feature load and a neighbor or centroid read on one bank in one cycle
     - the load takes the bank; the read is granted in a later cycle
   * - list write and a group fetch in one cycle
     - both proceed; a group can be fetched from the cycle after its fourth word
       is written
   * - scale-table write while slices are requantized
     - the write is dropped and ``refused`` is set, since ``idle`` is 0
   * - ``ACTIVATION`` write while ``enable`` is 1 or ``idle`` is 0, including
       ``enable`` = 1 with ``idle`` = 1 (between frames)
     - the write is dropped, ``relu`` is unchanged and ``refused`` is set
   * - ``SCALE`` or ``ACTIVATION`` write in the cycle in which the last group in
       flight is sent
     - the write is dropped and ``refused`` is set, because ``idle`` becomes 1
       in the next cycle
   * - ``ACTIVATION`` write and a ``CONTROL`` write (``enable`` or ``clear``)
     - never in one access, because an access carries one address. Accesses are
       carried out one at a time in handshake order, and each ``ACTIVATION``
       write is judged on ``enable`` and ``idle`` as they stand when it is
       carried out. A refusal is thus cleared only by a later ``clear``.
   * - ``ACTIVATION`` read at any time
     - allowed. The read returns ``relu`` in bit 0 and 0 in the other bits,
       and changes no state.
   * - core reset with ``relu`` = 1
     - ``relu`` returns to 0, so a layer with ReLU needs ``ACTIVATION`` written
       again before ``enable`` is set. ``cfg_rst_n`` alone leaves ``relu``
       unchanged.
   * - ``ACTIVATION`` write under way when a core reset takes effect
     - carried out again after the reset if ``cfg_req`` is still high, and then
       taken, because ``enable`` is 0 and ``idle`` is 1
   * - a count read in the cycle in which it changes
     - the read returns the value before that cycle's change
   * - ``clear`` in the cycle in which a count changes
     - the clear wins and that change is lost
   * - ``clear`` in the cycle in which a slice with a clipped channel is
       written into the reorder buffer
     - the clear wins and ``saturated`` is 0 after that cycle. A later clipped
       slice sets it again.
   * - ``STATUS`` read in the cycle in which ``saturated`` is set
     - the read returns the value before that cycle's change
   * - ``CONTROL`` write of ``enable`` = 0 while groups are in flight
     - admitted groups finish and are sent, and no further group is admitted
   * - list words for a tile that is not yet loaded
     - accepted; the group waits for its tile before admission
   * - ``out_ready`` low for any length of time
     - see Flow control; results are neither lost nor reordered

Resets
------

Each reset input may fall at any time. Inside the block each reset is asserted
and released on rising edges of its own clock, through a two-flip-flop
synchronizer, so every output changes only after a clock edge. A reset takes
effect at the second or third rising edge of its clock after the input falls and
ends at the second or third rising edge after it rises.

Both resets must be held low for at least 25 ns and at least 32 cycles of
``core_clk``, with both clocks running. That covers the synchronizer in either
domain, the three cycles of ``cfg_clk`` that carry a core reset to ``cfg_ack``,
and the cycles of ``core_clk`` in which the core side of the register handshake
clears after a register port reset.

.. list-table::
   :header-rows: 1

   * - State
     - ``core_rst_n`` alone
     - ``cfg_rst_n`` alone
   * - streaming ports
     - ready and valid low; words in the block are dropped
     - unaffected
   * - list buffer, group slots, reorder buffer
     - emptied
     - unaffected
   * - tile slots and tile numbering
     - both slots free, both ports count tiles from 0
     - unaffected
   * - ``CONTROL``, ``ACTIVATION``, counts, ``STATUS``
     - reset values
     - unaffected
   * - ``SCALE``
     - kept
     - kept
   * - register handshake
     - ``cfg_ack`` low; an access still requested when the reset ends is carried
       out then
     - ``cfg_ack`` low; the request is ignored during the reset, and one still
       high when the reset ends is carried out then
   * - ``cfg_rdata``
     - kept
     - kept

``cfg_ack`` is low from the third rising edge of ``cfg_clk`` after the core
reset takes effect until the reset ends. A register access that starts during a
core reset is carried out after the reset ends. An access that is under way when a core reset takes effect is
carried out again after the reset if ``cfg_req`` is still high. Every register
access can be repeated without changing the result, so this is harmless.
A feature word, list word or register request offered in the first cycle after
a reset ends is accepted as in any other cycle, as soon as the ready or
acknowledge rule above allows it.

Scan
----

In functional operation ``scan_en`` and ``test_mode`` are 0 and ``scan_out`` is
low. ``test_mode`` = 1 holds both internal resets inactive, and ``scan_en`` = 1
opens every clock gate and shifts the 16 chains from ``scan_in`` to ``scan_out``
at 100 MHz.
