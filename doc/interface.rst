===================
Louny-RRU interface
===================

The slice ``rru`` receives 32-byte cells from ``PLANES`` fabric planes, rebuilds the packets of the 32
sources that it owns, and sends them to the egress queue manager in sequence order for each source.
Every cell carries a 40-bit header with its source, packet sequence, last-cell flag, byte count and
CRC-8. A source sends every cell of one packet down one plane, so its packets can arrive out of order
across planes, and the slice puts them back in order within a window of 16 packets per source.

This document specifies what is seen at the ports and in the registers. It is written so that the
testbench and the reference model can be derived from it without reading the RTL. It describes
release 2.0, the 1.55 GHz grade, whose core clock runs at 645 ps. Releases 1.0 and 1.1 run it at
678 ps (1.475 GHz), so their rates per ``fab_clk`` cycle and in Gb/s are lower by that ratio, and
release 1.0 has no overrun drop (see Error register).

Parameters
==========

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - name
     - value
     - meaning
   * - ``PLANES``
     - 2 (2 to 4)
     - fabric planes served by the slice
   * - ``BANKS``
     - ``PLANES`` + 2
     - cell-buffer banks of 256 slots each (1,024 slots at ``PLANES`` = 2)
   * - sources
     - 32
     - sources owned by the slice, local index = header source [4:0]
   * - window
     - 16
     - packets held per source for reordering
   * - scan chains
     - 16
     - chain 0 on ``mgmt_clk``, chains 1 to 6 on ``fab_clk``, chains 7 to 15 on ``core_clk``

Ports
=====

Every input is sampled and every output is driven on the rising edge of the clock given in the table.
Resets are active low and are asserted asynchronously at the pin.

.. list-table::
   :header-rows: 1
   :widths: 20 8 14 12 46

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 645 ps
   * - ``fab_clk``
     - in
     - 1
     -
     - fabric clock, 1000 ps, asynchronous to the others
   * - ``mgmt_clk``
     - in
     - 1
     -
     - register-port clock, 4000 ps, asynchronous to the others
   * - ``core_rst_n``, ``fab_rst_n``, ``mgmt_rst_n``
     - in
     - 1 each
     - async
     - reset of each clock domain
   * - ``pl_valid``
     - in
     - ``PLANES``
     - ``fab_clk``
     - bit p high: a cell is on plane p's slice of ``pl_cell``
   * - ``pl_cell``
     - in
     - 296 x ``PLANES``
     - ``fab_clk``
     - plane p at bits [296p+295:296p], header in the low 40 bits, payload in the high 256
   * - ``pl_credit``
     - out
     - ``PLANES``
     - ``fab_clk``
     - bit p high for one cycle returns one crossing-FIFO entry to plane p's sender
   * - ``eg_valid``
     - out
     - 1
     - ``core_clk``
     - a beat is offered
   * - ``eg_ready``
     - in
     - 1
     - ``core_clk``
     - the beat transfers in a cycle where ``eg_valid`` and ``eg_ready`` are both high
   * - ``eg_data``
     - out
     - 256
     - ``core_clk``
     - payload of one cell
   * - ``eg_desc``
     - out
     - 48
     - ``core_clk``
     - packet descriptor, constant over the beats of a packet
   * - ``eg_first``, ``eg_last``
     - out
     - 1 each
     - ``core_clk``
     - first and last beat of a packet (both high on a one-cell packet)
   * - ``cfg_req``, ``cfg_write``
     - in
     - 1 each
     - ``mgmt_clk``
     - request and direction (1 = write), held until acknowledged
   * - ``cfg_addr``, ``cfg_wdata``
     - in
     - 16, 32
     - ``mgmt_clk``
     - byte address and write data, held until acknowledged
   * - ``cfg_ack``
     - out
     - 1
     - ``mgmt_clk``
     - high for one cycle when the access is done
   * - ``cfg_rdata``
     - out
     - 32
     - ``mgmt_clk``
     - read data, valid in the ``cfg_ack`` cycle of a read, zero otherwise
   * - ``scan_en``
     - in
     - 1
     - all
     - scan shift enable, low in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     - per chain
     - scan chain data, stitched after synthesis (``scan_out`` is tied low in RTL)

After reset, ``pl_credit``, ``eg_valid``, ``eg_first``, ``eg_last`` and ``cfg_ack`` are never unknown.
``eg_first`` and ``eg_last`` are low whenever ``eg_valid`` is low. ``eg_data`` and ``eg_desc`` are
meaningful only while ``eg_valid`` is high.

Cells
=====

Header
------

Plane p's header is ``pl_cell[296p+39:296p]``.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - rule
   * - [39:32]
     - CRC
     - CRC-8 over bits [31:0]
   * - [31:25]
     - source
     - 7-bit source, whose bits [6:5] select the slice and bits [4:0] give the local index
   * - [24:9]
     - sequence
     - packet sequence of the source, modulo 2\ :sup:`16`
   * - [8]
     - last
     - 1 on the packet's last cell
   * - [7:2]
     - bytes
     - valid bytes in this cell, 1 to 32, and exactly 32 on every cell whose last flag is 0
   * - [1:0]
     - reserved
     - sent as zero, covered by the CRC, otherwise ignored

The CRC uses polynomial x\ :sup:`8` + x\ :sup:`2` + x + 1 (0x07), initial value 0, no reflection and no
final XOR. It is computed over header bits [31:0] taken from bit 31 down to bit 0, which is the same
as CRC-8/SMBUS over the bytes [31:24], [23:16], [15:8] and [7:0] in that order. A cell is good when
its received CRC field equals the value computed from its received bits [31:0].

.. list-table:: Worked header values
   :header-rows: 1

   * - source
     - sequence
     - last
     - bytes
     - bits [31:0]
     - CRC
     - header [39:0]
   * - 0x00
     - 0x0000
     - 1
     - 32
     - 0x0000_0180
     - 0x9C
     - 0x9C_0000_0180
   * - 0x25
     - 0x1234
     - 0
     - 32
     - 0x4A24_6880
     - 0x3B
     - 0x3B_4A24_6880
   * - 0x7F
     - 0xFFFF
     - 1
     - 1
     - 0xFFFF_FF04
     - 0x31
     - 0x31_FFFF_FF04

Payload
-------

``pl_cell[296p+295:296p+40]`` is carried unchanged to ``eg_data[255:0]``. Bytes beyond the valid
count of a last cell are carried as received. A packet has 1 to 256 cells, and its length in bytes
is (cells - 1) x 32 + the valid bytes of its last cell.

Plane ports and credits
=======================

Each plane has a crossing FIFO of 16 entries. A cell is transferred in every ``fab_clk`` cycle in
which ``pl_valid[p]`` is high, and the sender may set ``pl_valid[p]`` only while it holds a credit for
plane p, using one credit per cell. Every cycle with ``pl_credit[p]`` high returns one credit.

After ``fab_rst_n`` is released, and once the slice is ready (see Resets), the slice grants 16
credits to each plane in 16 consecutive ``fab_clk`` cycles. From then on it returns one credit for
each entry that its core side has read. At every moment the sender's credits, the cells on their way
into the FIFO, the FIFO's entries and the credits not yet returned add up to exactly 16 for each
plane.

A cell sent without a credit is a sender error. The slice keeps its own count of the credits that the
sender holds on each plane. A credit counts from the cycle in which ``pl_credit[p]`` is high, so a
cell in that same cycle may use it, and every cell transferred takes one. A cell transferred while the
count is zero is an overrun. It is dropped at the port, before the FIFO, and sets ``ERROR.OVERRUN[p]``
(see Error register). It is counted in no counter, and it takes no credit and no FIFO entry. The FIFO,
the credit count and every other cell on every plane go on exactly as if it had not been sent, so no
reset is needed. The plane ports stay in reset while ``fab_rst_n`` is asserted and for four
``fab_clk`` edges after its release (the reset synchronizer), and ``pl_valid`` is then ignored and
sets nothing. From then on the count is zero until the first credit of the grant, so a cell sent
before that credit is an overrun.

How soon a credit comes back depends on the load that the reorder windows carry. A packet that
completes ahead of its source's expected sequence is stored in its window, and so is an in-order
packet while about ten released packets already wait for the egress. A stored packet takes two
accesses of one single-port window macro, so the windows are certain to keep up with one stored
packet every two core cycles, whichever macros the packets fall into. With ``eg_ready`` high,
``FREE_SLOTS`` at 256 or more and no discarded packet waiting for the egress reader, credit return
falls into one of two regimes, by the traffic at the plane ports:

.. list-table::
   :header-rows: 1
   :widths: 18 42 20 20

   * - regime
     - traffic, summed over the planes and averaged over any 32 core cycles
     - credit on ``pl_credit`` no later than
     - delivered at the egress
   * - within the window limit
     - At most one stored packet every two core cycles (0.78 per ``fab_clk`` cycle). Packets of three
       cells or more always meet this. One-cell packets meet it while the out-of-order ones come no
       faster than one every two core cycles and all their cells no faster than one per core cycle.
     - the 10th ``fab_clk`` cycle after the one with the cell on ``pl_valid``
     - every packet
   * - saturating the windows
     - One-cell packets of many sources, spread over two or three planes, beyond either of those
       rates, up to the full rate of every plane, while the 16 reports ahead of a cell on its plane
       meet no same-source tie, lost lane turn, second jump, shut flop queue or full release queue.
     - the 47th ``fab_clk`` cycle after it at two planes and the 69th at three; none is given at four
       planes
     - every packet, at least one cell every two core cycles (198.4 Gb/s)

In the first regime the link layer uses a credit at most 6 cycles after it is returned, so the loop
takes at most 16 cycles and one cell per ``fab_clk`` cycle can be sustained on every plane.

While ``FREE_SLOTS`` is below 256, a plane can wait up to 16 core cycles for each cell's slot (see
Admission and slots), and behind discarded packets it waits as Overload states. Credit return is not
bounded then.

In the second regime the reports run ahead of the releases and the windows fill. A source is crowded
while its expected packet is complete and its window holds a complete entry 9 or more ahead of it.
The report of a crowded source waits at the head of its plane, and the release stage serves that
source next, so the window moves on before the report is taken. While ``eg_ready`` holds the egress
back for more than 7 core cycles, the reports no longer wait (see Overload). Every packet is then delivered, in
order and without a release timeout, as long as each packet completes at most two sequences ahead of
the oldest packet of its source that is not yet complete, as when the packets of a source alternate
between two planes. A report granted in the cycle before its source turns crowded is still taken, so
the farthest entry that a window can reach is 8 + 3 + 3 = 14, one short of its end. The design
plan derives this regime's credit return from one report of the plane taken every 4 core cycles,
which the window macros and the crowded wait each give when both planes' head reports meet them at
once: 45 cycles at the 1.55 GHz grade and 47 at 1.475 GHz, with a quarter of a ``fab_clk`` cycle to
spare at the slower grade. At three planes a plane's report is taken every 6 core cycles, and the same
count gives 66 cycles at the 1.55 GHz grade and 69 at 1.475 GHz. No bound is given at four planes.
While several planes' heads are crowded, the release stage serves them in turn, so a crowded head waits through at most ``PLANES`` - 1 jumps to
other planes' sources before one to its own. A report waiting at a plane's head is passed by older
reports of its own source from other planes and by at most ``PLANES`` - 1 others.

The window limit is kept at the ports, while the reports reach the windows through paths of different
depth. A packet that completes within the limit is therefore never discarded because its report
arrived ahead of an older report of its source on another plane, within the bound given under Window: a
report outside its window is set aside in its plane's hold while an older cell is still on another
plane's path or in a hold, and is judged once it is not (see Window). The plane goes on with the
reports behind it. The hold takes 8 x
``PLANES`` reports and takes a plane's reports while three entries are free, so it covers any lag
during which the lagging source sends at most 13 packets
beyond its window on the other plane at two planes. A longer lag, which needs a single source sending
nothing but one-cell packets on one plane while its expected packet waits behind a full path on
another, makes that plane's reports wait at its head for the rest of the lag, up to 85 ``fab_clk``
cycles at the 1.475 GHz grade. Each core cycle of the wait counts in ``HOLD_FULL``, and the credits of
the cells behind it are not held to the bounds above. No packet is lost then while the egress takes
packets. While ``eg_ready`` holds the egress back, packets beyond the window are dropped as Overload
allows.

Packets of two cells beyond the egress rate fill the cell buffer rather than the windows. Bursts of
them that fit the buffer are still delivered whole and in order, at the egress rate, but their credit
return is not bounded here: bursts four cycles above the window limit returned credits after up to 46
``fab_clk`` cycles in thirty seeds at each grade (up to 190 in release 2.1). Sent at the full rate of
every plane for longer, they overflow the buffer, and ``RESERVE`` refuses packets as Overload allows.
Longer packets beyond the egress rate fill the buffer too (see Overload).

The 16 credits granted after ``fab_rst_n`` hold ``pl_credit`` for 16 cycles, so the credits of cells
sent during the grant are returned after it, one a cycle and in order, and a full-rate sender keeps
that backlog until its traffic has gaps. Both bounds therefore apply to cells sent after the first
cycle, after the grant, in which ``pl_credit[p]`` is low.

Egress port
===========

Handshake
---------

A beat transfers in a ``core_clk`` cycle in which ``eg_valid`` and ``eg_ready`` are both high. Once
``eg_valid`` is high it stays high, with ``eg_data``, ``eg_desc``, ``eg_first`` and ``eg_last``
unchanged, until the beat transfers. The only exception is a core reset. Beats go on transferring at
the first three ``core_clk`` edges after ``core_rst_n`` falls, and ``eg_valid`` is low from the third
edge on (see Ports during reset), so a beat offered before the third edge can still transfer.
``eg_ready`` may change in any cycle and only reaches registers, so ``eg_valid`` never
depends on ``eg_ready`` in the same cycle.

The beats of one packet are sent in cell order and are never interleaved with another packet's beats.
Gaps with ``eg_valid`` low can occur between beats of a packet.

At most one beat transfers per core cycle, so the egress carries up to 256 bits in 645 ps,
396.9 Gb/s. The testbench steps time in 1 ps and rounds the half period up, so its core clock runs
at 646 ps and its ceiling is 396.3 Gb/s. Its workload run (``+test=workload``) must deliver at least
395.6 Gb/s with ``eg_ready`` high, which keeps the 1.475 GHz grade's allowance of about 0.15% below
the ceiling (377.0 of 377.6 Gb/s there). The run sends packets of all 32 sources on both planes at
the rate that their credits allow, 85% of them of 1 to 12 cells and 15% of 12 to 64 cells, so about
7% are one-cell packets, and measures 6,000 beats after the first 1,500. The bar applies to that
mix.

Descriptor
----------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - value
   * - [6:0]
     - source
     - full 7-bit source, {``CONTROL.SLICE``, local index}
   * - [22:7]
     - sequence
     - packet sequence
   * - [36:23]
     - length
     - length in bytes, 1 to 8,192
   * - [45:37]
     - cells
     - cell count, 1 to 256
   * - [47:46]
     - plane
     - plane on which the packet arrived

The source field takes ``CONTROL.SLICE`` as it is when the packet is released. ``CONTROL.SLICE``
should therefore be changed only while no traffic is in the slice.

Order
-----

The packets of one source leave in increasing sequence order, modulo 2\ :sup:`16`, starting from the
sequence that the source was synchronized to. Sequences that were lost, discarded or passed by the
timeout are missing from that order. The order between packets of different sources is free (release
is round-robin over the sources that have a packet ready). Discarded packets produce no beats.

Register port
=============

Protocol
--------

An access starts in a ``mgmt_clk`` cycle in which ``cfg_req`` is high and the port is idle. The
master holds ``cfg_req``, ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` until ``cfg_ack``. ``cfg_ack``
is high for exactly one cycle, and ``cfg_rdata`` holds the read data in that cycle (zero for a write).
In the cycle after ``cfg_ack`` the port is idle again, so a ``cfg_req`` that is still high then starts
the next access with the address and data present in that cycle.

The access itself is performed in the core domain through a four-phase handshake. A write has taken
effect, and a read has been sampled, before its ``cfg_ack``. With both domains out of reset,
``cfg_ack`` follows within 12 ``mgmt_clk`` cycles of the first cycle of the request.

Addresses are byte addresses of 32-bit registers and bits [1:0] are ignored. An unmapped address reads
as zero, ignores writes and is acknowledged. Writes to read-only registers are ignored.

Register map
------------

The reset values are loaded by ``core_rst_n``. ``mgmt_rst_n`` and ``fab_rst_n`` leave every register
as it is. Bits outside the fields read as zero and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 14 50

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x5252_0402
     - [31:16] 0x5252, [15:8] ``BANKS``, [7:0] ``PLANES`` (the reset value is for ``PLANES`` = 2)
   * - 0x0004
     - ``CONTROL``
     - RW
     - 0x0000_0000
     - [1:0] ``SLICE``, the slice number compared with source bits [6:5]
   * - 0x0008
     - ``TIMEOUT``
     - RW
     - 0x0000_4000
     - [23:0] timeout period in ``core_clk`` cycles, 0 disables every timeout
   * - 0x000C
     - ``RESERVE``
     - RW
     - 0x0000_0100
     - [10:0] free slots kept back for packets in progress
   * - 0x0010
     - ``STATUS``
     - RO
     - 0x0400_0000
     - [0] ``READY``, [26:16] ``FREE_SLOTS`` (the reset value is for ``PLANES`` = 2)
   * - 0x0014
     - ``ERROR``
     - RW1C
     - 0x0000_0000
     - [``PLANES``-1:0] ``OVERRUN``, one bit per plane (see Error register)
   * - 0x0020
     - ``DROP_CRC``
     - counter
     - 0
     - cells dropped for a bad CRC
   * - 0x0024
     - ``DROP_SOURCE``
     - counter
     - 0
     - cells from a source outside the slice
   * - 0x0028
     - ``DROP_FORMAT``
     - counter
     - 0
     - cells with a bad byte count
   * - 0x002C
     - ``DROP_LONG``
     - counter
     - 0
     - cells dropped because their packet exceeded 256 cells
   * - 0x0030
     - ``DROP_NOSLOT``
     - counter
     - 0
     - cells dropped for lack of a slot or refused by ``RESERVE``
   * - 0x0034
     - ``DROP_RESYNC``
     - counter
     - 0
     - cells dropped while their source resynchronizes, or after their packet was discarded
   * - 0x0038
     - ``LOST``
     - counter
     - 0
     - packets ended as lost at ingress
   * - 0x003C
     - ``DROP_WINDOW``
     - counter
     - 0
     - completed packets discarded by the reorder manager
   * - 0x0040
     - ``TIMEOUT_SKIP``
     - counter
     - 0
     - sequences passed by the release timeout
   * - 0x0044
     - ``PKT_OUT``
     - counter
     - 0
     - packets sent on egress, counted on the transfer of the first beat
   * - 0x0048
     - ``CELL_OUT``
     - counter
     - 0
     - beats transferred on egress
   * - 0x004C
     - ``CELL_IN``
     - counter
     - 0
     - cells written into the cell buffer, including cells of packets discarded later
   * - 0x0050
     - ``HOLD_FULL``
     - counter
     - 0
     - core cycles in which a plane's head report waits because its hold is full, per plane

``STATUS.READY`` is 1 once the contexts of every plane have been rewritten after the last core reset.
The credit grant follows it in the fab domain. ``STATUS.FREE_SLOTS`` counts the slots that hold no
cell, are not pre-allocated in a context as a head or tail, and belong to no packet that is waiting,
stored or being read. It starts at 256 x ``BANKS`` (1,024) after a core reset and settles at
256 x ``BANKS`` - 32 x ``PLANES`` (960) once the contexts are rewritten. It returns to that value
whenever the slice is empty and idle. A cell's slot is freed when the egress reader reads the cell, so
while ``eg_ready`` holds a packet back, the slots of up to 7 of its cells that wait for their beats
(6 in the output FIFO and one on ``eg_data``) already count as free.
While traffic flows, a read returns a value that was exact in some core cycle of the access.

Counters
--------

Counters are 32 bits wide and wrap. A write to a counter clears it and its data is ignored. Events in
the same core cycle as the clear are counted after it, so the counter then holds their number. A read
returns the value at the start of the core cycle in which it is sampled. Events of several planes in
one core cycle are all counted.

Every cell that the core side takes from a FIFO is counted exactly once, either in ``CELL_IN`` or in
one of the six cell drop counters, by the first rule that applies:

1. ``DROP_CRC``: the CRC is bad.
2. ``DROP_SOURCE``: source bits [6:5] differ from ``CONTROL.SLICE``.
3. ``DROP_RESYNC`` (or ``DROP_LONG`` after a packet that was too long): the source resynchronizes, or
   drops the rest of a discarded packet of this sequence.
4. ``DROP_FORMAT``: the byte count is 0, above 32, or below 32 on a cell that is not last.
5. ``DROP_LONG``: the cell would be the 257th of its packet.
6. ``DROP_NOSLOT``: the cell starts a packet that ``RESERVE`` refuses, or no slot is free for it.

Cells discarded by a reset in a FIFO are not counted. ``LOST``, ``DROP_WINDOW`` and ``TIMEOUT_SKIP``
count packets or sequences, one for each report, discard or pass.

Error register
--------------

``ERROR`` is present from release 1.1. In release 1.0 address 0x0014 is unmapped and reads as zero.

.. list-table::
   :header-rows: 1
   :widths: 14 16 10 12 48

   * - bits
     - field
     - access
     - reset
     - meaning
   * - [p], p below ``PLANES``
     - ``OVERRUN[p]``
     - RW1C
     - 0
     - an overrun on plane p (see Plane ports and credits) since the bit was last cleared
   * - [31:``PLANES``]
     -
     - RO
     - 0
     - reads as zero

Every overrun on plane p sets ``OVERRUN[p]``, and the bit stays set until a write with 1 in bit p
clears it. A write of 0 to a bit leaves it as it is. ``core_rst_n`` clears every bit, ``fab_rst_n``
neither sets nor clears a bit, and ``mgmt_rst_n`` leaves them. An overrun that is transferred while
``core_rst_n`` is asserted, or within 8 ``fab_clk`` cycles after its release, may leave its bit clear.

The testbench cannot see the core cycle in which an overrun reaches ``ERROR`` or in which an access
reads or writes it, so no rule is given in core cycles. The rules below compare three port edges: the
overrun's edge, which is the ``fab_clk`` edge that samples its ``pl_valid[p]``, the access's start
edge, which is the ``mgmt_clk`` edge that samples its ``cfg_req`` and starts it, and the access's
acknowledge edge, which is the ``mgmt_clk`` edge at which its ``cfg_ack`` is sampled high.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - access to ``ERROR``
     - outcome for ``OVERRUN[p]``, with one overrun on plane p and no other access
   * - read
     - Reads 1 if the overrun's edge is at or before the read's start edge. Reads the value that the
       bit had without the overrun if the overrun's edge comes after the read's acknowledge edge.
   * - write with 1 in bit p
     - The bit is clear after the write if the overrun's edge is at or before the write's start
       edge. It is set after the write if the overrun's edge comes after the write's acknowledge edge.
   * - either, with the overrun's edge after the start edge and at or before the acknowledge edge
     - Either outcome is correct.

Ingress behaviour
=================

States
------

Each plane keeps a context for each of the 32 local sources. The context holds the packet in progress
and one of these states:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - state
     - meaning
   * - ``IDLE``
     - no packet in progress
   * - ``ACTIVE(s)``
     - packet of sequence s in progress, with 1 to 256 cells written or queued
   * - ``DROPPING(s)``
     - the rest of packet s is dropped up to and including its last cell
   * - ``RESYNC``
     - every cell is dropped up to and including the source's next last cell

A source leaves ``DROPPING(s)`` or ``RESYNC`` on its next last cell, which is dropped. A
``DROPPING(s)`` source that receives a cell of another sequence treats it as in ``IDLE``.

A sequence "reported lost" is counted once in ``LOST`` and tells the reorder manager that the packet
will not arrive. A packet "discarded" is reported lost and its written cells are freed without beats.

Cells with a good header
------------------------

The source must belong to the slice. A cell whose source bits [6:5] differ from ``CONTROL.SLICE`` is
dropped (``DROP_SOURCE``) and no context is touched. Otherwise the cell is handled by its source's
context on its plane.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - state
     - cell of sequence t
     - outcome
   * - ``IDLE``
     - admitted
     - a new packet starts, ``ACTIVE(t)``, or the packet is complete at once if the cell is last
   * - ``IDLE``
     - refused
     - dropped (``DROP_NOSLOT``), t reported lost, then ``DROPPING(t)`` unless the cell is last
   * - ``ACTIVE(s)``
     - t = s, cells 2 to 256
     - appended, and the packet is complete if the cell is last
   * - ``ACTIVE(s)``
     - t = s, 257th cell
     - dropped (``DROP_LONG``), s discarded, then ``DROPPING(s)`` counting ``DROP_LONG`` unless last
   * - ``ACTIVE(s)``
     - t = s, no free slot
     - dropped (``DROP_NOSLOT``), s discarded, then ``DROPPING(s)`` unless the cell is last
   * - ``ACTIVE(s)``
     - t differs from s
     - s discarded, then the cell is handled as in ``IDLE``
   * - ``DROPPING(s)``
     - t = s
     - dropped (``DROP_RESYNC``, or ``DROP_LONG`` after a packet that was too long)
   * - ``DROPPING(s)``
     - t differs from s
     - handled as in ``IDLE``
   * - ``RESYNC``
     - any
     - dropped (``DROP_RESYNC``), and a last cell reports t lost and returns the source to ``IDLE``

A cell with a bad byte count is dropped (``DROP_FORMAT``). If its source is ``ACTIVE(s)`` with s
different from t, packet s is discarded first. Packet t is discarded if it is in progress, and
otherwise reported lost, and the source goes to ``DROPPING(t)`` unless the cell is last.

When a source is marked ``RESYNC`` while a packet s is in progress, packet s is discarded no later
than the source's next cell on that plane, a context timeout or a kill that names it. A last cell that
ends ``RESYNC`` reports nothing more if its sequence is the one that the context last reported lost
(the packet discarded at the mark, or the packet that a ``DROPPING`` state was dropping), so each
sequence is reported lost at most once per mark. After a core reset the first last cell of each
context reports its sequence lost.

Cells with a bad CRC
--------------------

A cell with a bad CRC is dropped (``DROP_CRC``). Its source field cannot be trusted, so every local
source on that plane is marked ``RESYNC``. The other planes are not affected.

Admission and slots
-------------------

Every written cell takes exactly one new slot, from a bank other than the bank of its own slot. The
slot taken by a last cell stays in the context as the head of the source's next packet on that plane.

The first cell of a packet is admitted only if ``STATUS.FREE_SLOTS`` is at least ``RESERVE``, so that
packets already admitted can normally complete. Later cells of an admitted packet are not subject to
``RESERVE``. The free count used for admission may lag the true count by a few cycles and several
planes can admit in one cycle, so the outcome is free while ``FREE_SLOTS`` is within 2 x ``PLANES`` of
``RESERVE``.

A cell is dropped for lack of a slot (``DROP_NOSLOT``), and its packet discarded, when no slot outside
the bank of its own slot is offered to its plane in time. While none is offered yet, the plane waits
for the allocator to refill its pools, and the FIFO absorbs the wait. The wait lasts until a slot is
offered while ``FREE_SLOTS`` is 256 or more, since one is then certain to be free outside the cell's
bank, and at most 16 core cycles below that. A cell is therefore never dropped for lack of a slot
while ``FREE_SLOTS`` is 256 or more, may be dropped while it is 1 to 255, and is always dropped while it
is 0. Apart from these short waits, a plane never stops for an error or for lack of slots. A packet is reported to the reorder manager,
complete or discarded, only after every one of its cells that was admitted has been written into the
cell buffer.

Context timeout
---------------

A free-running counter gives a tick every ``TIMEOUT`` core cycles. A packet in progress that has
received no cell during a whole period between two ticks is discarded, and its source goes to
``DROPPING(s)``. Such a packet is therefore discarded between ``TIMEOUT`` and 2 x ``TIMEOUT`` core
cycles after its last cell reached the context. ``TIMEOUT`` = 0 stops the tick.

Reorder-timeout kill
--------------------

When the reorder manager passes sequence s of a source by timeout, every plane whose context for that
source is ``ACTIVE(s)`` discards the packet and goes to ``DROPPING(s)``. A context in another state is
left alone.

Reorder behaviour
=================

Window
------

For each source the reorder manager keeps a synchronized flag, an expected sequence E and a window of
16 entries. Entry i belongs to the sequence that equals i modulo 16 within E to E + 15, and is empty,
complete or lost. A completed packet of sequence t has the distance d = (t - E) modulo 2\ :sup:`16`.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - completed packet
     - outcome
   * - d = 0, entry E empty
     - released at once, even with later entries pending
   * - d = 0 with entry E already complete or lost, or 1 to 15
     - stored as complete, or discarded (``DROP_WINDOW``) if its entry is already complete or lost
   * - d of 16 or more, an older cell still on another plane's path or in a hold
     - held, and judged again once no older cell is left
   * - d of 16 to 31, entry E complete or lost, and releases going on
     - held, and judged again once entry E is empty, d is below 16 or releases have stopped for 7
       core cycles
   * - d of 16 or more otherwise
     - discarded (``DROP_WINDOW``), which covers packets behind E

A cell is older than another when it was on ``pl_valid`` in an earlier ``fab_clk`` cycle. This order is
exact while either of two cells was on ``pl_valid`` at most 384 ``fab_clk`` cycles before they are
compared. When both waited longer, as behind a long stretch of ``eg_ready`` low, a report with d of 16
or more may be judged, and discarded, ahead of an older report of its source, and no wait stops a plane.
A held report is judged by the same table once it leaves its hold, and held reports leave in the order
in which their last cells were on ``pl_valid``, over all planes. While entry E is empty and every hold
has been empty in some core cycle since E became the expected sequence, the reports held from a
report's own plane do not count as older for it, because E's report is then in no hold and, if it came
on that plane, has been judged already. From the first core cycle with every hold empty, a packet lost
at ingress (a bad last cell, a ``RESYNC``) therefore delays each later packet of its source outside the
window only by the older cells still on the other planes' paths and in their holds, and never by the
release timeout.

A held report whose older cells have all left can still be judged after a younger report of its
source that reached the window first, such as E's report from a loaded plane. Either order of the two
is correct there. In that example the held report is stored and delivered in order rather than
discarded.

The release side walks the window from E. A complete entry is released and E advances. A lost entry
is passed without beats and E advances. An empty entry stops the walk.

A lost report with d from 0 to 15 marks its entry lost unless it is already complete, and otherwise
changes nothing. A lost report with d of 16 or more is held as a completed packet would be, and is
otherwise ignored. A discarded packet gives no beats, whether it was discarded at ingress or by the
window. It waits in a discard queue of its own, and its cells return to ``FREE_SLOTS`` one a cycle as
the egress reader follows it. The reader follows one discarded packet at a time, and while released
packets wait it takes a discarded one only after three released ones. While ``eg_ready`` holds the
egress back, the slots of a discarded packet therefore stay out of ``FREE_SLOTS`` until it is
followed.

Release timeout
---------------

When entry E is empty while a later entry in the window is complete, and this has lasted ``TIMEOUT``
core cycles with the same E, sequence E is passed (``TIMEOUT_SKIP``), E advances, and the kill for that source and
sequence is sent to every plane. Each passed sequence counts once. When the waiting packet is the
first later packet of its source to complete, and nothing else is queued for egress, its first beat
appears between ``TIMEOUT`` and ``TIMEOUT`` + 64 core cycles after its last cell was on ``pl_cell``.

Synchronization
---------------

Core reset clears every source's synchronized flag and empties every window. A source without the
flag adopts the sequence of its next completed packet: that packet is released, E becomes its
sequence + 1 and the flag is set. Lost reports for an unsynchronized source are ignored. Packets of
that source which complete later behind the adopted one are discarded as behind E.

A synchronized source loses its flag at a tick of the timeout counter if, during the whole period
since the previous tick, at least one of its completed packets was discarded for d of 16 or more and
none was stored or released. It then first releases every complete entry of its window in sequence
order, passes the lost and empty ones without counting them, and empties the window. Only then does it
adopt the sequence of its next completed packet. Completions of every source wait while a drain is in
progress, which is seen only as added latency. A source whose report is being accepted in the cycle
of a tick keeps its flag at that tick, and the check moves to the next tick.

Overload
========

The planes can deliver up to ``PLANES`` x 0.645 cells per core cycle (1.29 at two planes), while
egress takes one. When the buffer fills, ``RESERVE`` refuses new packets at their first cell, so
slots go to packets already admitted, and those complete. A refused packet is reported lost at once,
so its source does not wait for a timeout. With sustained overload on every plane, 47-cell packets and
``RESERVE`` at its reset value (256), delivered packets must still take at least 90% of the egress
cycles.

Back-pressure on ``eg_ready`` does not stop the planes either. A report of a crowded source (see Plane
ports and credits) waits only while packets leave, and no longer than 7 core cycles after the last
window release or the last packet handed to the egress reader. Packets longer than about 7 cells are
handed over less often than that, so beyond the egress rate their traffic lets the reports of crowded
sources through with ``eg_ready`` high, too. Discarded packets never take the room that a crowded window needs, since they wait in a queue of
their own, and the egress reader follows at most one of them between every three released packets.
A plane's report therefore waits behind other sources' discarded packets of K cells, sent at the full
rate of every other plane, for at most (2 x ``PLANES`` + 1) x min(K, 7) + 6 x ``PLANES`` + 7 core
cycles: 54 at two planes (37 ``fab_clk`` cycles at 678 ps), 74 at three and 94 at four for K of 7 or
more. From K = 8 on, a chase hands nothing over for longer than the 7-cycle gap, so crowded reports
flow again, and in-order packets of a crowded window may then be dropped as this section allows. A
plane whose own discards come faster than the egress reader follows them waits for its own chases,
and no other plane does. Packets that find no slot, or whose source's window is full, are dropped and
counted, and which ones is free. Packets that do leave are complete, correct
and in order.

Release latency
===============

Release latency is counted in ``core_clk`` cycles from the cycle in which the last cell of a packet is
written into its cell macro (the cell macro's write enable is sampled at the end of that cycle) to the
first cycle in which the packet's first beat has ``eg_valid`` high. It is at most 8 cycles for a packet
whose sequence is the source's expected one with an empty window, when the egress reader is idle,
``eg_ready`` is high and no other traffic is present.

Resets
======

Effect of each reset alone
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - reset
     - effect
   * - ``fab_rst_n``
     - The input registers and the write side of every plane FIFO are emptied, and cells in them are
       lost uncounted. ``pl_valid`` is ignored and ``pl_credit`` stays low. The core side clears its
       read pointers and reads nothing, and every context of every plane is marked ``RESYNC``. After
       release, each plane grants 16 credits once it sees its read pointer at zero and the contexts
       ready. Buffer, windows, holds, egress and registers are not affected, and complete packets keep
       leaving. The arrival order of cells runs on across it: a cell after the release is younger
       than every cell and report already in the core. The link layer's sender must be reset with
       it.
       Cells that the core side read before the reset are still handled. A last cell among them that
       is handled after the fourth ``core_clk`` edge after the release, as on a plane that waits
       through the reset, ends its source's ``RESYNC``, so that source's next packet on that plane is
       taken. One handled by that edge leaves the source in ``RESYNC``.
   * - ``core_rst_n``
     - Registers and counters take their reset values. The buffer, the windows, the holds and the
       egress reader are emptied without beats, and a packet being sent is cut off without ``eg_last``. Every
       context of every plane is marked ``RESYNC`` and every source loses its synchronized flag. The
       read pointers are kept, and the core side discards every FIFO entry while it is in reset. The
       credits of those entries are returned once ``READY``, so the sender needs no reset. Cells that
       arrive after the release wait in the FIFO until ``READY``. After release the planes rewrite all
       32 contexts in 32 cycles, each with an empty packet and a fresh head slot, and ``READY`` is set
       when they are done. Register requests wait, and ``cfg_ack`` stays low.
   * - ``mgmt_rst_n``
     - Only the mgmt side of the register port is reset. A request in progress is abandoned without
       ``cfg_ack``, and whether its write took effect is free. The core half of the handshake returns
       to idle before the next request is taken. Registers, counters and traffic are not affected.

Resets may overlap in any way, and their effects then add up. At power-up all three resets must be
asserted together with every clock running. Every context therefore starts marked ``RESYNC``, so the
first packet of each source on each plane after power-up is dropped up to its last cell
(``DROP_RESYNC``) and its sequence is reported lost. A sender that must not lose it sends a one-cell
priming packet per source and plane first.

Ports during reset
------------------

No port accepts or offers a transfer while the logic behind it is in reset. From the third rising edge
of its own clock after the governing reset pin is asserted, until that reset has been released and the
slice is ready again, each output holds its idle value:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - output
     - idle value
     - held by
   * - ``pl_credit``
     - 0
     - ``fab_rst_n`` or ``core_rst_n``, and until the grant after ``READY``
   * - ``eg_valid``, ``eg_first``, ``eg_last``
     - 0
     - ``core_rst_n``
   * - ``cfg_ack``, ``cfg_rdata``
     - 0
     - ``mgmt_rst_n`` or ``core_rst_n``

Before that third edge, an acknowledge or a credit for work done before the reset may still appear.
The plane FIFOs' write side belongs to the fab domain, so a cell sent with a credit during a core
reset is taken and discarded, and its credit is returned after ``READY``. A cell sent from one
``fab_clk`` cycle before the release of ``core_rst_n`` to 8 cycles after it may be discarded uncounted
or processed, and its credit is returned either way.

Minimum lengths
---------------

Each reset must stay asserted for at least the cycles given below of every clock it must clear.
Reset synchronizers need four edges of their own clock, and the rest is margin for the pipelines and
handshakes behind them. A core reset must also empty full crossing FIFOs, whose 16 entries are
discarded one per core cycle while the core side is in reset (design plan, Sizes, Crossing FIFO).

.. list-table::
   :header-rows: 1

   * - reset
     - ``core_clk`` cycles
     - ``fab_clk`` cycles
     - ``mgmt_clk`` cycles
   * - ``fab_rst_n``
     - 8
     - 8
     -
   * - ``core_rst_n``
     - 16
     - 8
     -
   * - ``mgmt_rst_n``
     - 8
     -
     - 8

A core reset is caught in the mgmt domain at any length, because the synchronizers clear
asynchronously. After the last reset is released, ``READY`` is set within 48 core cycles, and the
credit grant starts within 8 ``fab_clk`` cycles after that.

Colliding events
================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - events in the same cycle or window
     - outcome
   * - two planes complete packets of one source
     - The reorder manager takes first the one whose last cell was on ``pl_valid`` earlier, as the
       heads of the planes' report queues stood a core cycle before, and those of the same
       ``fab_clk`` cycle in the order of its tie turn, which passes to the other plane after each such
       tie. Each is handled by the window rules. A testbench cannot see which arrives first, so for two different sequences it accepts
       either order of the window rules (this matters only for an unsynchronized source), and for the
       same sequence it accepts either one released and the other discarded. Either order is
       accepted while the two last cells were on ``pl_valid`` at most the largest lag of one plane's
       path behind another's apart (design plan, Sizes, Plane lag), which is 93, 140 and 186
       ``fab_clk`` cycles at two, three and four planes (98, 147 and 196 at 678 ps).
   * - a lost report and a completion of one sequence
     - The first to reach the window wins. A complete entry ignores the lost report, and a lost entry
       discards the completion (``DROP_WINDOW``).
   * - the release timeout and a late completion of the passed sequence
     - The sequence never leaves. Either the kill finds the packet in progress (``LOST``) or the
       completion arrives behind E (``DROP_WINDOW``), so exactly one of the two counts.
   * - a kill or a context timeout and a cell of that packet at the context stage
     - The kill or timeout takes effect first, so the cell is dropped (``DROP_RESYNC``) and a last cell
       ends ``DROPPING(s)``. Seen from the ports the crossing hides the cycle, so either outcome of the
       race is accepted.
   * - a register write and a counter event
     - The write clears first and the event is counted after it.
   * - a register read and a counter event
     - The read returns the value before the event.
   * - a clearing write to ``ERROR`` and an overrun on that plane
     - The outcome is fixed outside the window that Error register states, and free inside it.
   * - a register access and a core reset
     - The access waits and is performed after the core reset. A write then applies to the reset
       value.
   * - ``CONTROL.SLICE`` written while cells arrive
     - Each cell is checked against the value seen at its header check, and the order is free.
   * - ``TIMEOUT`` written while timers run
     - The new value applies from the next tick or timer start, and the order is free.
   * - a free-list push and an egress read on one bank
     - The egress read goes first and the push waits. The reader pauses for a cycle when a bank's pool
       of ready slots is full, so freed slots are never lost.

Testbench tolerances
====================

The crossings make the core cycle of a cell's arrival unknown to the testbench by a few cycles. The
checks that depend on it use these bounds:

* context timeout between ``TIMEOUT`` and 2 x ``TIMEOUT`` + 64 core cycles after the packet's last
  cell was on ``pl_cell``, while the plane's credits meet their bounds (a plane that waits passes its
  cells to the context later, and the timeout counts from there),
* release timeout as given under Release timeout,
* loss of the synchronized flag within 2 x ``TIMEOUT`` + 64 core cycles after the last cell of the
  first out-of-window packet was on ``pl_cell`` (that packet itself is always discarded),
* admission within 2 x ``PLANES`` of ``RESERVE`` free,
* a cell may be dropped for lack of a slot while ``FREE_SLOTS`` is 1 to 255,
* a held report whose older cells have left may be judged before or after a younger report of its
  source that reached the window first (see Window).

A cell is counted when it leaves its plane's decide stage (``CELL_IN`` once it is written into the
cell buffer), which can come long after its credit while the plane waits.

Outside those bounds the outcome is exact and the reference model gives it.
