Ordesa-MCE interface
====================

Ordesa-MCE takes an uncorrected six-axis stage pose from the head receiver, corrects it with the grid maps of four grating plates, and passes the corrected pose to the servo-link framer. Configuration and maps arrive over an 8-bit register ring shared with the other engine of the ASIC. This document gives everything that is visible at the ports and through the ring.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     -
     - west
     - core clock, 133 MHz
   * - ``rst_n``
     - in
     - 1
     - clk
     - west
     - core reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - west
     - ring clock, 25 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ring_clk
     - west
     - ring reset, active low
   * - ``pose_in_valid``
     - in
     - 1
     - clk
     - north, west half
     - input pose present
   * - ``pose_in_ready``
     - out
     - 1
     - clk
     - north, west half
     - engine can accept a pose in this cycle
   * - ``pose_in_data``
     - in
     - 192
     - clk
     - north, west half
     - uncorrected pose
   * - ``pose_in_tag``
     - in
     - 8
     - clk
     - north, west half
     - sample tag, returned with the output
   * - ``pose_out_valid``
     - out
     - 1
     - clk
     - south, east half
     - one-cycle pulse per corrected pose
   * - ``pose_out_data``
     - out
     - 192
     - clk
     - south, east half
     - corrected pose
   * - ``pose_out_tag``
     - out
     - 8
     - clk
     - south, east half
     - tag of the corrected pose
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - ring_clk
     - west
     - ring bytes from the upstream node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - ring_clk
     - west
     - ring bytes to the downstream node
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - west
     - scan shift enable and test mode, both low in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - ring_clk (bit 0), clk (bits 1 to 7)
     - west
     - scan chains, stitched in the layout; ``scan_out`` is low in the RTL

Every output is driven from a register, except ``scan_out`` in shift mode.

``clk`` may be slowed from 133 MHz down to a period of 80 ns, twice that of ``ring_clk``, so that the handshake of a ring request has returned to idle before the master can send the next. Every rule of this document holds over that range, with the reply bound of Ordering rule and the reset length of Resets.

Pose format
-----------

A pose is six signed 32-bit two's-complement words packed from bit 0 upward.

.. list-table::
   :header-rows: 1

   * - Bits
     - Axis
     - Unit
   * - 31:0
     - x
     - 0.25 nm
   * - 63:32
     - y
     - 0.25 nm
   * - 95:64
     - z
     - 0.25 nm
   * - 127:96
     - Rx
     - 1 nrad
   * - 159:128
     - Ry
     - 1 nrad
   * - 191:160
     - Rz
     - 1 nrad

The same format is used on ``pose_in_data`` and ``pose_out_data``. The corrected pose is the input pose less the correction computed from the maps, with each axis saturated to the 32-bit range. The arithmetic is given bit for bit in the specification (doc/plan.rst, Fixed-point datapath), and the reference model in model/ computes it.

Pose input handshake
--------------------

A pose is accepted in a cycle in which ``pose_in_valid`` and ``pose_in_ready`` are both high at the rising edge of ``clk``. ``pose_in_ready`` depends only on the engine's state, never on ``pose_in_valid``. ``pose_in_data`` and ``pose_in_tag`` are sampled in the accepting cycle only.

The engine works in frames of ``II`` cycles (12 with four multipliers per lane, the built configuration). ``pose_in_ready`` is high in the first cycle of every frame, and in every cycle while the engine holds no pose (see Configuration sets for when a pose stops being held). A pose accepted by an empty engine starts a new frame in its accepting cycle, so an isolated pose never waits. With ``pose_in_valid`` held high, one pose is accepted every ``II`` cycles.

``pose_in_ready`` is low while the core is in reset (see Resets).

Pose output
-----------

``pose_out_valid`` is high for exactly one cycle per accepted pose, ``LATENCY`` cycles after the accepting cycle (a pose accepted in cycle *t* is presented in cycle *t* + ``LATENCY``). ``LATENCY`` is 75 for the built configuration and does not depend on traffic, map writes or ring activity. Poses leave in the order in which they were accepted, with their tags. There is no back-pressure: the receiver must take every pose.

``pose_out_data`` and ``pose_out_tag`` change only in a cycle in which ``pose_out_valid`` is high and hold their values until the next output. After a core reset they are undefined until the first output.

Correction outcome per head
---------------------------

Each of the four heads has a lookup point computed from the current pose estimate. A head whose point lies on no plate, or that is the third or fourth head on one plate, contributes a correction of exactly zero (in-plane and vertical) in that pass. Each such pass sets a sticky status bit and increments a counter (see Registers). The event of pass *n* (0 to 3) of a pose accepted in cycle *t* is recorded at the end of cycle *t* + 6 + 17\ *n*, so a read carried out in cycle *t* + 7 + 17\ *n* or later shows it. An event in the cycle in which a clearing ``STATUS`` read is carried out is not in that read's data and stays set for the next read. These cases do not occur in normal operation, but their outcome is fixed so that it can be tested.

A point is on plate *p* when its cell row lies in 0 to 14 and its cell column in 0 to 31 (the plate's grid has 16 node rows and 33 node columns). The test is made on the offset from the plate's node (0, 0) rounded to 1/64 of a pitch, and is half-open, so a point that rounds onto the last node row or column of a plate is not on it, and one that rounds onto the first is. Where plates overlap, the lowest-numbered plate that holds the point is used. Up to two heads on one plate are served without any effect on the result or the latency.

Register ring
-------------

The ring carries bytes on ``ring_clk``. Engines and the ring master form a loop: the master drives the first node's ``ring_in``, each node's ``ring_out`` drives the next node's ``ring_in``, and the last node's ``ring_out`` returns to the master.

Packets
~~~~~~~

A packet is a run of bytes with ``ring_in_valid`` high in every cycle of the packet. ``ring_in_valid`` must be low for at least one cycle between packets. Multi-byte fields are sent most significant byte first.

Request packet, 12 bytes:

.. list-table::
   :header-rows: 1

   * - Byte
     - Field
   * - 0
     - header: bit 7 = 0 (request), bits 6:0 = hop count
   * - 1
     - command: 0x01 write, 0x02 read, 0x03 commit
   * - 2, 3
     - address, 16 bits
   * - 4 to 11
     - data, 64 bits (zero for read and commit)

Reply packet, 10 bytes:

.. list-table::
   :header-rows: 1

   * - Byte
     - Field
   * - 0
     - header: 0x80
   * - 1
     - reply status (see below)
   * - 2 to 9
     - read data, 64 bits (zero except for a read that is done)

Reply status bits:

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - ``done``
     - the request took effect (write written, read data valid, commit made)
   * - 1
     - ``refused``
     - a write to the configuration set still in use, or a commit while ``core_reset_seen`` is set; nothing was changed
   * - 2
     - ``dropped``
     - the core was in reset; nothing was changed and no data was read
   * - 3
     - ``core_reset_seen``
     - the value of the sticky core-reset bit after the request
   * - 4
     - ``error``
     - unknown command, unmapped address, or a write to a read-only register; nothing was changed
   * - 7:5
     - reserved
     - zero

Exactly one of ``done``, ``refused``, ``dropped`` and ``error`` is set in every reply.

Positional addressing
~~~~~~~~~~~~~~~~~~~~~

Nodes have no address of their own. A node that receives a request with a non-zero hop count forwards it to ``ring_out`` with the hop count decreased by one, and the node that receives hop count zero takes the request and does not forward it. A request for the *n*-th node after the master (counting from zero) carries hop count *n*. Replies (header bit 7 set) are forwarded unchanged. A forwarded byte leaves ``ring_out`` one ``ring_clk`` cycle after it arrives, so a packet crosses a node with one cycle of delay and its gaps are kept.

Ordering rule
~~~~~~~~~~~~~

The ring has no back-pressure. The master must have at most one request outstanding on the whole ring: it sends the next request only after the reply to the previous one has returned, or after ``RING_TIMEOUT`` ring cycles without a reply. A node takes the request, then sends its reply in place of the consumed packet, so a reply never meets a packet passing through the same node.

The node sends the first byte of its reply at most ``RING_RESPONSE`` = 24 ``ring_clk`` cycles after the last byte of the request arrived, with the clocks at their specified frequencies. With ``clk`` at any period up to 80 ns the reply begins at most 6 ``ring_clk`` cycles plus 21 ``clk`` cycles after that byte, which stays under ``RING_TIMEOUT``. Inside the core a request takes at most 20 ``clk`` cycles from ``req`` to ``ack`` for a map access (two in the synchroniser, two to take and carry out the request, one in the scheduler's request register, up to eleven waiting for a free bank cycle, three for read data and one for ``ack``) and six for any other request, whose ``ack`` waits until a head register write has taken effect. At 133 MHz that is at most 150 ns, under four ``ring_clk`` cycles; the rest is the node's framing and the two synchronisers. ``RING_TIMEOUT`` is 64 cycles, which also covers a reply that crosses every other node of a two-engine ring.

If a request for a node arrives while the node is still busy with an earlier one (a master that breaks the ordering rule), the new request is dropped without a reply and ``ring_error`` is set. If a packet for another node or a reply arrives while the node is sending its own reply, the packet is forwarded, the rest of the reply is not sent, and ``ring_error`` is set. A request with hop count zero and of the wrong length (``ring_in_valid`` falling before byte 12, or staying high after it) is dropped without a reply and sets ``ring_error``; bytes up to the next low cycle of ``ring_in_valid`` are ignored. A packet for another node, request or reply, is forwarded whole whatever its length.

Commands and addresses
~~~~~~~~~~~~~~~~~~~~~~

A write stores the data field into the addressed register or map word. A row scale below 16 is taken as 16, which the host must avoid, since the row's result is then too small by a factor of 2^(16 - SCALE). A read returns it. A commit (address and data ignored) makes the idle configuration set the active one.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Width
     - Reset
     - Description
   * - 0x0000 to 0x07FF
     - ``MAP``
     - read, write
     - 64
     - kept
     - map word; address bits 10:9 plate, 8:5 node row (0 to 15), 4:0 word (0 to 31)
   * - 0x1000 + 0x20 *h* + 0x00
     - ``HEAD_OX``
     - write
     - 32
     - 0
     - head *h* x offset, signed, 0.25 nm
   * - 0x1000 + 0x20 *h* + 0x01
     - ``HEAD_OY``
     - write
     - 32
     - 0
     - head *h* y offset, signed, 0.25 nm
   * - 0x1000 + 0x20 *h* + 0x02
     - ``HEAD_AX``
     - write
     - 16
     - 0
     - head *h* x arm coefficient, signed
   * - 0x1000 + 0x20 *h* + 0x03
     - ``HEAD_AY``
     - write
     - 16
     - 0
     - head *h* y arm coefficient, signed
   * - 0x1000 + 0x20 *h* + 0x04 + *i*
     - ``SOLVE3``
     - write
     - 16
     - 0
     - in-plane solve coefficient, row *i* (0 x, 1 y, 2 Rz), column *h*, signed
   * - 0x1000 + 0x20 *h* + 0x08 + *i*
     - ``SOLVE6_C``
     - write
     - 16
     - 0
     - full solve coefficient, row *i* (0 to 5: x, y, z, Rx, Ry, Rz), in-plane column *h*, signed
   * - 0x1000 + 0x20 *h* + 0x10 + *i*
     - ``SOLVE6_W``
     - write
     - 16
     - 0
     - full solve coefficient, row *i*, vertical column 4 + *h*, signed
   * - 0x1100 + 0x04 *p* + 0x00
     - ``PLATE_X0``
     - write
     - 32
     - 0
     - plate *p* x position of node (0, 0), signed, 0.25 nm
   * - 0x1100 + 0x04 *p* + 0x01
     - ``PLATE_Y0``
     - write
     - 32
     - 0
     - plate *p* y position of node (0, 0), signed, 0.25 nm
   * - 0x1180
     - ``PITCH``
     - write
     - 5
     - 20
     - node pitch as a power of two of 0.25 nm, 12 to 28
   * - 0x1190 + *i*
     - ``SCALE3``
     - write
     - 5
     - 0
     - in-plane solve row scale, row *i* (0 to 2), 16 to 31
   * - 0x11A0 + *i*
     - ``SCALE6``
     - write
     - 5
     - 0
     - full solve row scale, row *i* (0 to 5), 16 to 31
   * - 0x2000
     - ``STATUS``
     - read, clears
     - 8
     - see below
     - status; a read that is done clears the sticky bits
   * - 0x2001
     - ``OFF_PLATE_COUNT``
     - read
     - 16
     - 0
     - passes with a head on no plate, saturating
   * - 0x2002
     - ``THIRD_HEAD_COUNT``
     - read
     - 16
     - 0
     - passes with a third or fourth head on one plate, saturating
   * - 0x2003
     - ``IDENT``
     - read
     - 16
     - 0x4D34
     - engine identity; the low digit is the number of multipliers per lane

Bits of a register narrower than the data field are taken from the low end of the data field on a write and read back as zero above it. Other addresses are unmapped. The configuration registers (0x1000 to 0x11FF) are write-only: a read of them is answered with ``error``.

``STATUS`` bits:

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Reset
     - Description
   * - 0
     - ``active_set``
     - 0
     - index of the active configuration set
   * - 1
     - ``idle_free``
     - 1
     - no pose in flight (see Configuration sets) uses the idle set, so it can be written
   * - 2
     - ``core_reset_seen``
     - 1
     - sticky: a core reset or a ring reset happened since the last ``STATUS`` read
   * - 3
     - ``off_plate``
     - 0
     - sticky: a head was on no plate
   * - 4
     - ``third_head``
     - 0
     - sticky: a third head was on one plate
   * - 5
     - ``ring_error``
     - 0
     - sticky: a request was dropped for its length or because the node was busy, or a reply was cut by a passing packet

The reply to a ``STATUS`` read carries the values before the clear, while its status byte carries ``core_reset_seen`` after it.

Configuration sets
~~~~~~~~~~~~~~~~~~

All configuration registers (head offsets, arm coefficients, solve coefficients, plate origins, pitch and row scales) exist twice, as set 0 and set 1. One is active and the other idle. A pose is computed entirely with the set that was active in its accepting cycle. Writes always go to the idle set. A commit makes the idle set active for every pose accepted from the ``clk`` cycle after the core carries out the commit, and the previously active set becomes idle. The commit's reply is sent after that, so every pose accepted after the reply arrives uses the new set. A write to a head's register takes its value three ``clk`` cycles after the core carries it out, before its reply is sent.

A pose accepted in cycle *t* is in flight up to cycle *t* + 83, the end of its seventh frame, or up to cycle *t* + 74 if no later pose has been accepted by then, so that the engine holds no pose from its output on. While any pose in flight still uses the idle set (``idle_free`` low, for at most ``AGES`` x ``INTERVAL`` = 84 core cycles after a commit), a write to a configuration register is refused and changes nothing. At the specified clock frequencies a request that follows the commit's reply reaches the core more than 100 core cycles later, after every pose of the old set has left, so the refusal is seen only with a slower core clock. A commit is refused while ``core_reset_seen`` is set, so that a set partly cleared by a reset is never made active. The master reads ``STATUS`` after any reset before it loads and commits a set.

Map
~~~

Each plate's map has 16 rows and 33 columns of nodes. A node holds an in-plane correction *c* and a vertical correction *w*, signed 16-bit values with an LSB of 1/32 nm. Map word *k* of row *r* holds nodes *k* and *k* + 1:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - *c* of node *k*
   * - 31:16
     - *w* of node *k*
   * - 47:32
     - *c* of node *k* + 1
   * - 63:48
     - *w* of node *k* + 1

The master writes every word of a row, so that node *k* + 1 of word *k* and node *k* + 1 of word *k* + 1 agree. The engine reads each word whole and never checks that they agree.

A map write or read waits for a free cycle of its bank, and never delays a pose. A write and a lookup of the same word by a pose in flight may be served in either order, and the lookup gets either the whole old word or the whole new one. The map is kept through both resets, and its content after power-up is undefined.

Resets
------

Each reset is asserted and released independently.

``rst_n`` resets the core: it drops every pose in flight without an output, returns both configuration sets to their reset values with set 0 active, clears the counters and the core's sticky status bits, and sets ``core_reset_seen`` in the ring node. The map is kept. ``rst_n`` is sampled by ``clk``, which must run: the core enters reset within 4 ``clk`` cycles of ``rst_n`` falling and stays in reset until 4 ``clk`` cycles after it rises. ``pose_in_ready`` is low from the first cycle of that reset until the core has left it, and the first pose can be accepted in the first cycle in which ``pose_in_ready`` is high again. While the core is in reset, every request is answered with ``dropped``. A request whose last byte arrives up to 3 ``ring_clk`` cycles after the core has left reset may also be answered with ``dropped``, since the ring node sees the core's reset state through a synchroniser. A request caught by a core reset while it is being carried out is answered with ``dropped`` too. It was either done whole or not at all: a map write so answered may or may not have been written and must be repeated, and every other request's effect is undone by the reset.

``ring_rst_n`` resets the ring node: it returns to idle, drops any packet in progress, sets ``core_reset_seen`` and clears ``ring_error``. The core keeps running and poses are not disturbed. A request caught by a ring reset is done whole or not at all, and gets no reply. ``ring_out_valid`` is low while the node is in reset. After ``ring_rst_n`` rises the node ignores ``ring_in`` until it has sampled ``ring_in_valid`` low, so it never starts in the middle of a packet. The first packet may begin at the third rising edge of ``ring_clk`` after ``ring_rst_n`` rises; a packet that begins earlier is ignored whole.

Minimum reset length: each reset must be held low for at least 4 ``ring_clk`` cycles (160 ns) and at least 21 ``clk`` cycles, with both clocks running. At 133 MHz the first covers the second. This covers the synchronisers in both domains and clears both halves of the ring-to-core handshake. Both resets may be asserted together or overlap in any order.

In test mode (``test_mode`` high) the reset synchronisers are bypassed and ``rst_n`` and ``ring_rst_n`` act directly on the registers of their domains. The first packet may then begin at the first rising edge of ``ring_clk`` after ``ring_rst_n`` rises.
