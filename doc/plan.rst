=====================
Louny-RRU design plan
=====================

The slice is one flat block, ``rru``, on ASAP7. Its RTL is parameterized for 2 to 4 fabric planes,
and the slice is built with two (see Sizing), which gives a four-bank cell buffer, 12 SRAM macros and
about 79,500 standard cells at trial synthesis. The deeper write queues and the two-lane reorder
manager that the testbench called for bring synthesis to 106,851 cells, 33,558 of them registers
(release run of release 1.0, a clean checkout of 5a124f2). Each plane ingress unit takes cells from
the fabric clock domain into the core clock domain, checks their headers and writes them into the
cell buffer, linking the cells of each packet as they arrive. A reorder manager keeps a 16-packet window for each of the 32 sources and
releases packets in sequence. An egress reader follows each released packet's list at one cell per
core cycle onto the egress bus. The behaviour at the ports and registers is specified in the
Louny-RRU interface document. This plan gives the implementation, its sizes and its physical design.

Cell counts come from trial synthesis. The outline, the macro placement and the wire counts are
planned figures until the placed run gives them. Timing figures for the macros come from their
typical-only views and are estimates.

Release 2.0 is the 1.55 GHz grade and runs ``core_clk`` at 645 ps, against 678 ps (1.475 GHz) in
releases 1.0 and 1.1. Figures that follow from the core period are given at 645 ps. A figure measured
at 678 ps says so. The testbench steps time in 1 ps and rounds the half period up, so its core clock
runs at 646 ps, and the testbench figures below come from ``make sim`` at that clock unless a run at
678 ps is named.

Sizing
======

The plane count moves the size most, because each plane brings its own ingress unit, context macro
and cell bank (``BANKS`` = ``PLANES`` + 2). Trial synthesis of this design at the SS corner, with every
register kept, gave these counts:

.. list-table::
   :header-rows: 1

   * - ``PLANES``
     - banks
     - macros
     - cells
     - registers
   * - 4
     - 6
     - 18
     - 126,873
     - 46,009
   * - 3
     - 5
     - 15
     - 103,142
     - 36,523
   * - 2
     - 4
     - 12
     - 79,511
     - 27,040

Four planes would exceed the roughly 110,000 cells that the sign-off run fits on one machine. Two
planes come nearest the planned 80,000 cells, so the slice is built at ``PLANES`` = 2 with these
macros:

* 4 fakeram7_256x256 cell macros,
* 4 fakeram7_256x32 link macros and 2 fakeram7_256x32 reorder macros,
* 2 fakeregfile_32x46 context macros.

The buffer then holds 1,024 slots, of which 64 are context heads at rest. The cell counts above
include the macros. At two planes synthesis reports 26,587 um\ :sup:`2`, of which 13,236 um\ :sup:`2`
is the Liberty area of the 12 macros, so the 79,499 standard cells take 13,350 um\ :sup:`2`.

Ingress peaks at 256 Gb/s per plane, 512 Gb/s for the two planes, against 396.9 Gb/s of egress. The
credit loop, the release latency and the three one-cycle loops do not depend on the plane count.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - unit (module)
     - count
     - contents
   * - plane ingress (``rru_plane_ingress``)
     - ``PLANES`` (2)
     - input register, crossing FIFO of 16 x 296 bits with credit return, header check, context
       stage with its 32x46 macro, per-source state flops, write queue of 8 cells
   * - cell buffer (``rru_cell_buffer``)
     - 1
     - ``BANKS`` banks (4), each a 256x256 cell macro and a 256x32 link macro, bank arbitration,
       fixed-lag registers, write crossbar, egress read mux
   * - allocator (``rru_allocator``)
     - 1
     - per bank a free list threaded through its link macro, a pool of 8 ready slots and a counter of
       never-used addresses, two slot offers and a spare slot per plane, free-slot count
   * - reorder manager (``rru_reorder``)
     - 1
     - per-source windows, expected sequences, synchronized flags and timers in flops, reorder entries
       in two 256x32 macros interleaved by sequence, release arbiter, timeout kill
   * - egress reader (``rru_egress``)
     - 1
     - descriptor queue, chase loop, output FIFO, slot return, counters of packets and beats
   * - registers (``rru_regs``, ``rru_cfg_port``)
     - 1
     - core-domain registers, counters and timeout tick, mgmt-domain port with a four-phase handshake
   * - wrappers
     -
     - ``rru_sync``, ``rru_reset_sync``, ``rru_clock_gate``, ``rru_sram_cell``, ``rru_sram_256x32``,
       ``rru_sram_ctx``

Data flow
=========

Ingress
-------

The input register captures ``pl_valid`` and ``pl_cell`` on ``fab_clk`` and writes the crossing FIFO.
Its storage is fab-domain flops behind one clock gate per entry, and its read side is a 16-way mux
read from the core domain. The write and read pointers are 5-bit Gray counts, each crossing through a
two-flop ``rru_sync``. Every entry read on the core side advances the read pointer, and the fab side
turns each step of the synchronized read pointer into one ``pl_credit`` pulse.

The core side of each plane is a short pipeline:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - stage
     - work
   * - read
     - FIFO entry registered in the read register
   * - check
     - CRC-8 over header bits [31:0], slice and byte-count checks, the source's state flops looked up
       and its sequence compared, with the decision of the previous operation forwarded when it is
       for the same source
   * - decide
     - outcome chosen and the state flops updated, one offered slot taken from a bank other than the
       tail bank, context macro read issued at the local source
   * - context
     - head and tail from the macro's read data (or the word forwarded from the previous operation
       on the same source), new head and tail chosen and the macro written, write-queue entry ready,
       report pushed toward the reorder manager
   * - queue
     - entry waits in the 8-entry write queue for a grant

Context initialization after a core reset, kills from the reorder manager and context timeouts pass
through the same stages, ahead of cells.

Each (plane, source) pair keeps in flops beside the macro its state, the sequence of its packet in
progress or being dropped, its cell count, the bank of its tail slot and a two-bit age for the context
timeout. The states are ``IDLE``, ``ACTIVE``, ``DROPPING`` and ``RESYNC``, with variants for a packet
dropped as too long, for a packet in progress that a ``RESYNC`` mark has yet to discard, and for a
``RESYNC`` whose sequence has already been reported lost. A CRC error therefore marks all 32 sources in
one cycle without touching the macro. The sequence compare, the count increment and the choice of a
slot from another bank work on flops in the decide stage. The macro still holds head, tail, count and
sequence, but only head and tail are read back, so the context loop through the macro holds only two
multiplexers: the forwarding select and the choice of new head and tail. The age counts ticks of the
timeout counter and is cleared by every cell of the source, and a packet in progress whose age reaches
two ticks is discarded.

Allocation
----------

Every cell takes one slot as the next tail of its packet. The allocator offers each plane two ready
slots from two different banks, and the plane takes the one whose bank differs from the cell's own
slot. Offers rotate over the banks: in every cycle each bank is a candidate of exactly one plane,
over ceil(``BANKS`` / ``PLANES``) ways a plane in turn, so at three and four planes a plane refills
from 1.5 banks a cycle on average. A plane that holds both offers and its spare draws nothing, so in
that cycle its ways are lent to the next plane, after a turning step, that holds no offer at all. A
plane that draws alone, or whose own banks have run dry, then refills from the idle planes' banks too.
A plane that still holds an offer can write its
next cell and borrows nothing. A plane's offers refill first from banks whose free lists hold 8 nodes
or more, then from shorter lists, so that one plane's draw does not empty some banks ahead of the
rest. At three and four planes a bank with four or more queued writes over all planes is the last that
a plane's offers refill from, and the spare skips it, so that no plane's cells pile into the banks that
the other planes write. Each plane also holds a spare slot in
a third bank, loaded from its candidate pools while both offers are held, and a taken offer is replaced at the take by the spare
or by the slot that fills the spare in that cycle. The decide stage therefore finds two offers in two
banks in every cycle, one of which suits its cell, and can take a cell in every core cycle. A take
that finds no spare (both candidate banks held by the offers, or their pools not ready) leaves one
offer for the next cycle, which may cost the next cell a cycle. The spare comes first from a candidate
pool that is one slot short of full, because a slot returned to a full pool pauses the chase. Each
bank keeps a pool of up to 8 ready slots in flops. A pool with 2 or fewer slots pops its free list,
and a pool with 7 or more pushes three slots onto it in a cycle when its link macro is otherwise idle.
After a core reset each bank first hands out its 256 addresses from a counter, so no list needs
initializing. The free-slot count is a registered counter.

Cell buffer
-----------

A bank serves one link operation and one cell operation per cycle. The link macro is accessed first
and the cell macro exactly two cycles later at the same slot, from registered grants. The lag is the
same for every bank and every operation, and every cell macro's inputs and read data are registered
once at the bank. A pipeline register that is added later goes into every bank's path alike.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - cycle
     - write of a queued cell
     - egress read
   * - 0
     - link write of {next slot, last, bytes} at the cell's slot, cancelled if the egress names the
       bank
     - link read at the slot from the chase loop
   * - 1
     - result back to the plane, cell data read from the granted entry and registered at the bank
     - cell address registered at the bank
   * - 2
     - cell macro write, only after a link write that was not cancelled
     - cell macro read
   * - 3
     -
     - read data registered at the bank
   * - 4
     -
     - read mux, output FIFO

The egress has priority at every link macro. Other link operations (next-pointer writes, pops and
pushes) are issued at once and cancelled when the egress next pointer names the same bank. Each plane
gets at most one write grant per cycle and may be granted any of its 8 queued entries, since each
entry's slot is fixed. A packet is reported to the reorder manager only after the last of its cells
has a link write that was not cancelled, and the same holds for a packet discarded part-way.

The arbiter registers one candidate for each bank: the plane that the bank picked and that plane's
first entry in it. In the next cycle each plane writes one of its candidate banks. Inside a packet the
egress reads its next cell from another bank than the one it reads now, so a write to the bank that
the egress reads in this cycle cannot be cancelled, and a plane takes that bank whenever it holds its
candidate. Each plane also has a second candidate bank, the last in turn or the first in turn where
the safe bank was chosen. Both choices use registers alone (the chase's current bank and its
in-packet flag), and both entries' link words are read ahead. The bank of the chase's head read in
this cycle, from the egress front and the chase state without the slot-return handshake, then
switches a plane whose first bank it is to its second, so a write is never granted into the bank of
a head read. A cancelled write would be offered again two cycles later, and with one-cell packets
the chase reads the banks in the order in which they were written, so it met the chase again for up
to eight cycles running. The cell data is read from the granted entry in the cycle after the grant,
through a registered entry index, because the entry keeps it until it is filled again, two cycles
after its write is answered. A bank with a candidate takes no plain free-list operation in that
cycle.

Reorder
-------

A completion of the expected sequence E whose entry is empty goes straight to release and touches no
macro, even while later entries of the window are pending. The exception is a completion that meets
its own source's previous release still being read from a macro, which is stored and released behind
it. Any other completion in the window writes a 27-bit entry at (source, sequence mod 16). The two
reorder macros are interleaved by sequence bit 0 at address {source, sequence[3:1]}, each with a
12-entry flop queue and a read bypass in front, so that a source's consecutive packets alternate
between them. The bitmaps, expected sequences and synchronized flags are flops. The window compare and
the round-robin choice among ready sources take one stage.

The planes can deliver up to 1.29 one-cell packets per core cycle, so the reorder manager accepts up
to two reports a cycle, from two planes and of two sources. The first lane is the round-robin choice;
the second takes another plane's report when the release queue has room for both. A cycle that grants
both planes leaves the round robin's turn where it was, since the single grants that follow a double
one would otherwise always go to plane 0 and starve plane 1 of credits. Each flop queue takes a store
from each lane in one cycle. Its room flag is registered from the entries held and the stores offered
in that cycle, so the stores granted in the cycle that reads the flag and in the one before are not in
the count. The queue is therefore refused at a fill of 10, and for one cycle after both lanes are
granted stores for it. At most three stores then arrive on a fill of 9, and the 12 entries always
hold them. The second lane's release or discard item is registered
and joins the 15-entry release queue a cycle later, between the window release and the first lane,
so a source's packets stay in order and a single report keeps the release latency below. Releases
stop while the queue has fewer free entries than the reports in flight can take, so that reports keep
flowing while the egress is blocked. A source without its synchronized flag whose first completion
finds no room in the release queue adopts its sequence and stores it at the head of its window.

A completion of E is also stored, rather than released, while the release queue holds 10 or more
items counting those in flight, so that a busy egress does not hold up the reports. A store and a
release each take one access of a window macro, and the release's read has priority over the store's
write. A completion that is read while it still waits in its flop queue is taken from the bypass and
never written. The arbitration does not balance the two macros, and in the worst pattern that it
allows every stored packet falls into one macro, which then does two accesses for each while the
other stays idle. The windows therefore pass at least one stored packet every two core cycles, and up
to one a cycle when the macros are evenly loaded. One-cell packets offered at the egress rate keep the
egress behind, so nearly all of them are stored, and they then fill both macros. The reorder manager
is then the limit, the planes wait for report room and their credits return late. The two regimes
of credit return that follow are derived under Sizes, Credit return.

Nothing else slows the reports down to the releases. When more packets are offered than the egress
takes, the windows fill until the next completion of a source lands 16 or more ahead of its E and is
discarded. A source is therefore crowded while its entry E is complete and an entry 9 or more ahead is
complete too. A report of a crowded source waits at the head of its plane, and the release stage's
round robin jumps to that source, so the window moves on at once instead of after a full turn over the
sources. The crowded flags are read from registers and the jump changes only the round robin's turn,
so neither the report grant nor the release grant gets longer. When both planes' heads are crowded,
the jump takes the plane named by a jump turn, which then passes to the other plane. A crowded head
therefore waits through at most one jump to the other plane's source before a jump to its own, and
the assertion ``crowded_head_served`` holds this in every run.

A report waits only while packets leave: once 7 cycles pass without a window release and without a
packet handed from the release queue to the egress reader, as when ``eg_ready`` holds the egress
back, the reports flow again and a full window drops them, so that the planes never stop for the
egress. The hand-offs count because the reports in flight can keep the release queue without room
while the egress still drains it, and the windows then cannot release. The gap is counted from the
second release stage and from the release queue's registered handshake, to keep the grants off its
path. A report granted in the cycle before its source turns crowded is still taken, and the window
limit of the interface (each packet at most two sequences ahead of its source's oldest incomplete
one) keeps the farthest entry at 14.

Reports of one source at several planes' heads are taken one at a time, the older stamp first. The
stamps of the heads are compared a cycle ahead into one flop for each ordered pair of planes, which
keeps the compare off the grant path, so the order follows the heads a cycle late. A plane whose
report path has fallen behind another's therefore catches up at the source's spare rate: at 0.90
reports a core cycle from one source (same-cycle pairs at 678 ps) the manager takes one a cycle and
gains 0.1 report a cycle on the lag. Reports of the same fab cycle, and two stale ones, are ordered by
a tie turn (one flop for each pair of planes), and a plane whose report is taken in a tie goes behind
every other plane. A report waiting at a plane's head is therefore passed by older reports of its own
source and by at most ``PLANES`` - 1 others, whatever the other planes send behind them and whichever
planes the source leaves idle. The assertions ``tie_turn_to_waiting``, ``tie_turn_first`` and
``older_first`` hold this in every run, at any plane count.

Arrival order
^^^^^^^^^^^^^

The interface's window limit is kept at the ports, but the reports reach the reorder manager through
paths of different depth, so a report can arrive ahead of an older report of its source that is still
on a lagging path. Every cell is therefore stamped at its plane's input register with a 10-bit count
of ``fab_clk`` cycles that all planes share, and every report carries the stamp of the cell that made
it (a report made without a cell, after a kill or a context timeout, carries the plane's last cell's
stamp). Each plane registers the stamp of the oldest cell on its path: the report queue's head if the
queue holds a report, else the cell in the context stage, else the oldest cell in the read registers,
else the crossing FIFO's head. Paths are in order, so that cell is the oldest one on the path.

Nothing bounds how long a cell or report waits while ``eg_ready`` holds the egress back, so stamps also
age. The count's upper five bits cross into ``core_clk`` Gray coded, each part that holds stamps in
arrival order (read registers with the unread FIFO entries, report queue, hold) counts its stale entries
from the oldest, testing one a cycle (the FIFO registers a hit and counts it a cycle later while its
scan goes on behind it), and the single registers keep a stale bit. A stamp turns stale 385
to 416 ``fab_clk`` cycles after its cell and is found within about 60 more. A stale stamp is older than
every fresh one and two stale ones are not ordered, while fresh stamps lie less than 512 cycles apart
and compare modulo 1,024. The order is therefore exact while either of two cells has waited at most 384
``fab_clk`` cycles, and it has no cycle however long they wait. After a longer wait of both, a report
beyond its window can be judged, and dropped, ahead of an older report of its source. Reports held from
a report's own plane count as older than it whatever their stamps.

A report outside its window is not judged at once when an older cell is still on another plane's path
or in a hold, or when it lands 16 to 31 ahead while entry E is complete or lost and releases go on, so
that the window is about to move on. It is set aside instead, at the report stage, into its plane's
hold, a FIFO of 8 x ``PLANES`` entries (16 at two planes), and its plane goes on with the reports
behind it. The hold's head goes back into the second lane once no older cell is left on another
plane's path or at another hold's head and the window can judge it (its entry E empty, the report now
within the window, or releases stopped). Once 7 cycles pass without a release, a report waits in the
hold only for arrival order, and one that the window would still refuse is judged as in release 2.2,
so a held egress never fills a hold and stops a plane. A cycle
that injects a report makes no second-lane grant and takes no head report of the same source. The
injected report is judged like any other: it is stored or released, or discarded, or it stays at the
hold's head if it would be set aside again. Held reports are judged in arrival order over all planes,
and the oldest never waits on a younger one, because a hold only takes from its own path and paths
drain in order. A report discarded with entry E empty does not show that E is on no path, because E's
cell can be younger than that report, and a later report of the source can then complete within the
limit after E. Every report outside its window is therefore judged only once no older cell is left
elsewhere. A hold injects about one report in four core cycles, slower than a plane delivers, so once
one report of a source whose E was lost is held, its later ones would all follow it into the hold and
fill it. Each source therefore keeps a flag, set in a cycle in which every hold and pending push is
empty and cleared when E moves. While it is set and entry E is empty, E's report is in no hold, since
a report within its window is never set aside, and if it came on the report's own plane it was judged
first. A report of that source then waits only for older cells on the other planes' paths, in their
holds and in the report stage from them, and the grant registers this answer beside the full one. A
packet lost at ingress thus costs each later report of its source the other planes' drain, and its
reports no longer fill a hold.

A plane whose hold has fewer than three free entries, after the push that it is writing, takes no
report until an entry leaves, because the report in the report stage and the one granted with it may
both be set aside. Up to 8 x ``PLANES`` - 3 held reports (13 at two planes) therefore leave their plane
moving. No report is lost to a full hold, and each core cycle in which a head report waits for it counts
in ``HOLD_FULL``. Its head report then gives way in a same-source tie, because the hold may be waiting for
the other plane's head to move, and the tie would otherwise close the cycle (the reorder model's lost
run shows it). The hold is sized under Sizes, Plane lag.

The stamp count restarts only with the core, from the core reset synchronized into ``fab_clk``, so a
reset of ``fab_clk`` alone, which empties the crossing FIFOs but keeps the reports already in the
core, leaves every stamp after it later than every stamp before it. A core reset empties the paths
and the holds together with the count.

Discard queue
^^^^^^^^^^^^^

Discarded packets, whether discarded at ingress (a ``REPORT_DISCARD``) or by the window, leave a
chase item for the egress reader, which follows the packet's list to free its slots. These items go to
a 12-entry discard queue of their own, and the 15-entry release queue holds released packets alone,
so the room that a crowded window needs to move on is never taken by discards. The output hands the
egress reader a discard only while the reader holds no discard item (in its descriptor queue or in
its chase) and, while releases wait, only after three releases since the last discard. A report that
is a discard is taken only while the discard queue keeps two entries spare after the reports in
flight, which are all counted as discards, and any other report needs room for its own possible
window discard. A plane whose discards outrun the chase therefore waits for its own chases, and no
other plane does. The 7-cycle gap still restarts on every hand-off, discards included, so that a
crowded window behind a run of chases waits rather than drops.

The release timeout is timed exactly for each source, unlike the context timeout, which counts ticks.
When a source's entry E is empty while a later entry is complete, it sets a deadline ``TIMEOUT``
cycles ahead on a free-running 24-bit cycle count that all sources share, and E is passed when the
count reaches it. Every advance of E restarts the timer, and ``TIMEOUT`` = 0 stops it. A pass sends
the kill for that source and sequence to every plane, and the next pass waits until every plane has
taken it.

A source that loses its synchronized flag drains its window before it adopts a new sequence. While any
source drains, or may start a drain at the coming tick, the reports of every source wait at the input
of the reorder manager. Drains are rare, and a hold per source would put a 32-way lookup on the late
report path. A source whose report is being accepted in the cycle of a tick keeps its flag at that
tick, so that no report meets its own source's drain, and the check moves to the next tick.

Egress
------

The reader takes a released descriptor, bypassing its 4-entry descriptor queue when that is empty, and
follows the packet's list one cell per cycle. The link read data passes a bank select over the
``BANKS`` link macros (by the registered one-hot current bank) and a two-way select between the next
slot and the next packet's head (by a registered end-of-packet flag from the cell count), and returns
to the link macro addresses and enables. The link word holds the next bank one-hot, so no decoder sits
in the loop. Cell data goes through a 6-entry output FIFO, so ``eg_ready`` reaches only registers and
never the loop. Every cell read returns its slot to its bank's pool. When that pool is full the reader
pauses one cycle on the bank, so that a push can proceed. A discarded packet is followed in the same
way without beats.

Storage formats
===============

A slot is {bank[2:0], address[7:0]}, 11 bits, and there are 256 x ``BANKS`` of them.

.. list-table:: Link word of a cell (256x32 link macro)
   :header-rows: 1

   * - bits
     - field
   * - [7:0]
     - address of the next slot
   * - [13:8]
     - bank of the next slot, one-hot (bit 8 + b for bank b)
   * - [14]
     - last
   * - [20:15]
     - valid bytes
   * - [31:21]
     - zero

.. list-table:: Link word of a free-list node
   :header-rows: 1

   * - bits
     - field
   * - [7:0]
     - address of the next node in the same bank
   * - [15:8]
     - first spare free address
   * - [23:16]
     - second spare free address
   * - [31:24]
     - zero

A pop reads one node and yields three slots (the node and its two spare addresses). A push writes one
node holding two more, so it returns three. The list length is a per-bank count in flops, so a node
needs no end marker.

.. list-table:: Context word (32x46 macro, one per plane, address = local source)
   :header-rows: 1

   * - bits
     - field
   * - [10:0]
     - head slot of the packet in progress, or of the next packet
   * - [21:11]
     - tail slot, into which the next cell is written
   * - [29:22]
     - cells written minus one
   * - [45:30]
     - sequence of the packet in progress or being dropped

The count and sequence fields are written with every context write but not read back, since the
state flops hold the live copies.

.. list-table:: Reorder entry (256x32 macro)
   :header-rows: 1

   * - bits
     - field
   * - [1:0]
     - plane
   * - [7:2]
     - valid bytes of the last cell
   * - [15:8]
     - cell count minus one
   * - [26:16]
     - head slot
   * - [31:27]
     - zero

The descriptor's length is rebuilt at release as (cells - 1) x 32 + last-cell bytes. A write-queue
entry holds {slot 11, next slot 11, last 1, bytes 6, data 256}, 285 bits. A discard-queue item holds
only {head slot 11, cells minus one 8}, 19 bits, because a discarded packet is chased without beats.
Its other descriptor fields reach the egress reader as zero, and a release-queue item is stored
without its discard flag.

The crossing FIFO's entries and the report queue are written one entry at a time and sit behind one
clock gate per entry, so that no bit needs a hold mux. Each gate's enable comes from registers
through a few gates, and its test enable is ``scan_en``. A gate's clock pin lies early in the tree,
so an enable with a longer cone (the FIFO's read registers behind the pointer compare) keeps a hold
mux instead. The write queue keeps its hold muxes too, because each entry's 285 flops lie across the
whole die beside the cell buffer's banks, and their gated branches were the latest of the tree.

One-cycle loops
===============

Three loops must close in one core cycle. Each starts and ends at one macro's clock pin whenever it
stays in one bank, so no clock offset can help, and each is closed by logic and placement alone. The
macros' typical-only views give 218 ps from clock to output and 50 ps of input setup, which take the
10% derate for a typical-only view:

.. math::

   (645 - 1.1 \times 218 - 1.1 \times 50 - 20) / 1.05 = (645 - 240 - 55 - 20) / 1.05 = 314\ \text{ps}

The division by 1.05 is the 5% OCV derate on the logic and wire. At 678 ps the same budget is 346 ps.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - loop
     - path
     - 314 ps spent on
   * - chase
     - link read data, bank select by the registered one-hot bank, two-way select against the next
       head, each bank's egress-first address mux, back to every link macro's address and enable
     - about 150 ps of logic and about 100 um of wire between the four link macros
   * - pop
     - link read data of the free-list head, next head, address mux, back to the same link macro
     - a few gates and local wire, placed at the macro's pins
   * - context
     - context read data or the forwarded word, new head and tail select, back to the macro's write
       port and the forwarding registers
     - two multiplexers and local wire, placed at the context macro

The four link macros sit in the spine's two inner columns, facing a central channel that holds the
chase logic, so the chase wire stays near 100 um.

Sizes
=====

Crossing FIFO
-------------

A FIFO entry can be reused only after its credit has gone round the loop. Counted in ``fab_clk``
cycles for one cell at the worst phase of the two clocks:

.. list-table::
   :header-rows: 1

   * - step
     - fab cycles
   * - input register
     - 1
   * - FIFO write and write-pointer update
     - 1
   * - write pointer through two core flops, with up to one core cycle of phase
     - 1.9
   * - core read and read-pointer update
     - 0.6
   * - read pointer through two fab flops, with up to one cycle of phase
     - 3
   * - credit register to ``pl_credit``
     - 1
   * - link-layer turnaround
     - up to 6
   * - total
     - about 15

Sixteen entries therefore sustain one cell per ``fab_clk`` cycle on every plane, with about one cycle
of margin. The slice's own part of the loop is about 9 cycles by this count, and 6 counted edge by
edge under Credit return, inside the 10 allowed by the interface.

A core reset keeps the read pointers, and the read side discards one entry per core cycle while the
synchronized reset is seen, from the third ``core_clk`` edge after ``core_rst_n`` falls to the fourth
after it rises. A reset that spans n core edges therefore discards n + 2 entries, or n + 1 when it
falls too close to an edge for the synchronizer's plain stage to take it at the first. A plane that
waits with its FIFO full holds 16 entries, which need n of 15, so the interface's minimum length of
``core_rst_n`` is 16 core cycles. Entries left over would be read once the reset ends, against the
contexts' fresh state.

Credit return
-------------

A credit is returned when the read side takes its cell from the FIFO, and the read side takes a cell
only while one of its four read registers is free. The registers hold each cell until it leaves the
decide stage, so the credit waits whenever the decide stage holds cells. For a cell on ``pl_valid`` in
``fab_clk`` cycle t, read at the first core edge that can see it, the times in fab cycles from the
start of cycle t are:

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - event
     - no later than
   * - input register, FIFO write and write pointer
     - t + 2
   * - write pointer through two core flops, read at the third core edge
     - t + 3.94
   * - read pointer in the first fab flop, at the next fab edge
     - t + 4
   * - second flop, then the credit register: ``pl_credit`` high
     - t + 6

A read that comes up to 4.06 fab cycles (6 core cycles) late still returns the credit in cycle
t + 10, the interface's bound. Every credit of the workload run (seed 1) returns by cycle t + 6, and
so does every credit below the window limit in the other runs. At 678 ps the third core edge falls
after t + 4, so the same count gives t + 7, which release 1.x's runs measured.

Below the window limit
^^^^^^^^^^^^^^^^^^^^^^

The decide stage waits for report room only when its plane's 16-entry report queue is full, which
takes a reorder manager that refuses reports for a while. The planes deliver at most ``PLANES`` x
645 / 1000 = 1.29 reports per core cycle and the two lanes take up to two, so the lanes are never the
limit. A report is refused when the release queue is full, which takes an egress that is far behind,
or when the flop queue of its macro holds 10 stores. In the worst macro pattern, one stored packet
every two core cycles keeps that macro at one access per cycle. Averaged over any 32 core cycles this
admits a burst of 16 stores, which arrive over at least 12.4 cycles at 1.29 a cycle. The flop queue
takes 10 of them and the other 6 wait in the report queues, far from full, while the macro catches up
within the 32 cycles.

The same averaging for the cells of all planes together at one per core cycle lets 32 cells arrive in
no less than 24.8 cycles, while the egress sends 24.8 of them, so fewer than 10 items ever wait in the
release queue and no completion of E is stored for want of room. The decide stage takes a cell in
every core cycle while the pools hold slots (see Allocation), above a plane's 0.645 cells per core
cycle (0.678 at 678 ps), so it waits for a slot only after a take that found no spare, a cycle at a
time. Each read is then taken within the margin above, and every credit returns by cycle t + 10.
This needs 256 or more free slots, below which a cell can wait up to 16 cycles for a slot outside its
own bank, and no discard waiting for the egress reader (Waits behind discards). Without the spare,
one offer would be left after each take, and six sources interleaved on one plane would hold the
stage to about two cells in three core cycles, below a plane's rate at 678 ps.

Saturating the windows
^^^^^^^^^^^^^^^^^^^^^^

Beyond those rates the reports of one-cell packets back up into the planes and the FIFOs fill. Two
figures are then guaranteed.

The delivered rate is bounded by the window macros. Every delivered packet was stored at worst, and
the macro that carries the work is never idle while it holds a store or a read, because a read goes
first and a store is written in every cycle without one. In the worst macro pattern that is one packet
every two core cycles, so the egress carries at least 0.5 cells per core cycle, 256 bits x 0.5 /
645 ps = 198.4 Gb/s (188.8 Gb/s at 678 ps).

The credit return is bounded by the rate at which the reorder manager takes each plane's reports. In
this regime the decide stage leaves only when its plane's 16-entry report queue has room, so each of
the 16 cells that must leave before a cell is read needs one report of its plane taken. The 16
credits cover the cell itself and every cell ahead of it in the FIFO, so it finds at most 15 there and
4 more in the read registers, and it is read once 16 of those 19 have left the decide stage. The
credit of a cell on ``pl_valid`` in cycle t therefore returns at the first core edge after t, plus N
core cycles for 16 reports, plus the read at the next core edge, the next fab edge and two fab cycles:

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - event
     - no later than
   * - 16 reports of the plane taken, one every 4 core cycles, 64 core cycles from the first core
       edge after t
     - t + 41.9
   * - read at the next core edge
     - t + 42.6
   * - read pointer in the first fab flop, at the next fab edge
     - t + 43
   * - second flop, then the credit register: ``pl_credit`` high
     - t + 45

The same count at 678 ps gives t + 47, the interface's bound, with a quarter of a fab cycle to spare.
A return by t + 45 at 678 ps would need the 16 reports in 61 core cycles, 3.81 cycles each.

At three planes the window macro that every head needs serves all three, so a plane's report is taken
every 6 core cycles (Plane lag), 96 core cycles for the 16 reports. The same count then reads the cell
by t + 63.2 at 645 ps and by t + 66.4 at 678 ps, so the credit returns by t + 66 and t + 69, the
interface's bounds. The saturating runs build two planes, so these bounds are derived, not measured.
No bound is derived at four planes.

Two limits each give one report of a plane every 4 core cycles when both planes' head reports meet
them at once:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - limit
     - core cycles per report of one plane
   * - window macro
     - A stored packet takes a write and a read of its macro, so a macro that both heads need takes one
       store every two cycles, half of them for each plane: 4.
   * - crowded wait
     - The head is seen crowded, the jump serves the other plane's crowded head first and then its
       own, the source is released, its flag clears and the report is taken, and the next report
       reaches the head a cycle later: 4.

Every other wait adds to the report that it meets:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - wait
     - bound
   * - lane turn
     - one report of the other plane, when the second lane has no room: 1 cycle
   * - same-source tie
     - one report of the other plane's same source goes first, and it may itself wait a turn: 4 cycles
   * - jump
     - one jump to the other plane's crowded head before its own, and up to 6 releases each when the
       window's farthest entry is 14: 14 cycles in place of 4
   * - flop-queue room
     - 3 cycles shut, after which releases that would read the macro wait (crowded sources' excepted):
       9 cycles, and one more for each crowded source released from that macro meanwhile
   * - release-queue room
     - with ``eg_ready`` high the egress takes an item every cycle: 3 cycles
   * - drain hold
     - none, since no source loses its flag within the window limit
   * - injection
     - a held report injected into the second lane takes it for one cycle and holds back a head
       report of its source for that cycle; a plane injects at most one report every four cycles:
       1 cycle
   * - hold room
     - none while the hold takes the lag derived under Plane lag; beyond it the plane waits at its
       head for the rest of the lag
   * - discard room
     - none for a plane whose reports are not discards; a discarding plane waits for its own chases

One cycle of wait costs 0.68 fab cycles at 678 ps and one lost report 2.7, so the count passes t + 47
once the 16 reports ahead of a cell meet any of these waits. Nothing in the design limits how many of
the 16 meet them, so t + 47 is the count of the steady pattern, not a worst case over every wait. The
margin of 2 fab cycles at 678 ps cannot be reached while two single-port window macros carry every
stored packet: each of the two limits alone is 4 cycles a report. Two shorter crowd loops were tried
and dropped because the two-cell bursts then lost packets for want of slots (run record "Release 2.2
reorder hazards").

Before release 2.2 the release stage could read one macro for up to 13 cycles in a row while both
planes' heads waited on that macro's shut flop queue, and a credit took 56 cycles at 678 ps. A flop
queue shut for 3 cycles to a report that is not crowded now holds the releases that would read its
macro, except a crowded source's, until it opens. Thirty seeds of each run above the limit
(``make sim-beyond``) are judged against t + 45, the bound less 2 fab cycles, at both periods.

The small run (``+test=small``, seed 1) checks both regimes. Below the window limit it sends pairs of
one-cell packets, the later sequence first on one plane and its partner 4 cycles later on the other,
0.4 stored packets per core cycle, all of them in one macro, and every credit returns by cycle t + 6.
It then sends 300 bursts at the window limit itself. In each burst both planes send one-cell packets
at their full rate for 16 fab cycles, 32 cells of 16 sources. Each plane first sends the later
sequence of 8 pairs and then the earlier sequence of the pairs that the other plane began, 8 cycles
after their partners, so that 16 packets of odd sequence are stored in one macro. A burst starts every
22 fab cycles, one more than the shortest period (21) that keeps any 32 core cycles (20.6 ns) at 32
cells, so the 16 stores arrive in 8 fab cycles (12.4 core cycles) and the 32 cells in 24.8 core
cycles. The testbench derives the period from the core period, so at 678 ps it is 23 fab cycles. The
run measures the most cells and stored packets sent in any 32 core cycles, 32 and 16, fails if either
is exceeded, and every credit returns by cycle t + 6. A period of 21 fab cycles
(``+burst_margin=0``), with no cycle to spare, still returned every credit by t + 6. With 20
(``+burst_margin=-1``) 34 cells and 18 stores fall in 32 core cycles, above the egress rate on
average, and the bench judges the bursts by the saturating regime instead. Its standing
backlog of one-cell packets from 16 sources then saturates the windows, delivers 393.7 Gb/s and
returns every credit by cycle t + 29. Seeds 1 to 240 of that run gave every credit of the bursts by
t + 7 and, once the windows saturate, at most 40 cycles and at least 393.0 Gb/s. At 678 ps release
1.x's sign-off run of seed 1 gave 375.3 Gb/s and t + 22 for the backlog, and seeds 1 to 240 gave at
most 39 cycles and at least 373.7 Gb/s.

Releases 1.x and 2.0 stalled sources in bursts above the window limit, because nothing held the
reports back to the releases and full windows discarded legal packets (run record "Release 2.1
saturation fix"). The crowded windows of Reorder fix it. Six runs above the limit are judged in both
bins: ``+burst_margin=-2`` at seeds 1 to 3, ``+burst_margin=-1`` at seeds 1 and 26, and two-cell
bursts four cycles above the limit (``+burst_packet_cells=2``), which fill the buffer rather than the
windows. In these the bench expects every packet, in order, no release timeout, at least 0.5 cells
per core cycle and, for one-cell packets, every credit within t + 47. ``make sim-beyond`` runs thirty
seeds of each at a period and holds the one-cell bursts to t + 45, two fab cycles inside the bound.

The sign-off takes at most twelve runs, so the six are phases of one run, ``+test=small +beyond``,
after the small run itself. Before each phase the testbench asserts every reset, stops every clock
low, reseeds its random source with the phase's seed and starts the clocks again with the offsets
that this seed draws at time zero. It then replays the small run up to the end of its bursts, so each
phase sends exactly the traffic of the run alone and prints the same figures under its own name (for
example ``small_beyond_m2_s1_credit_cycles``).

The reorder manager's arbitration has phases of two other listed runs in the same way. The stall run
(``+test=stall +phases``) adds the plane overtaking case at seeds 6 and 21, in which a sender's
expected packet goes on plane 1 while its next 16 go on plane 0 inside one-cell bursts two cycles
above the window limit; the release gap case, in which six-cell packets of 28 sources at the full rate
of both planes keep the release queue without room while ``eg_ready`` stays high and four senders send
one-cell packets in order on plane 0; and the crowded jump case, in which 25 windows are filled to 15
complete packets behind a low ``eg_ready`` and both planes then report crowded sources. Every packet
must leave in order, no window may drop one and every credit must meet its bound. The ready run
(``+test=ready +phases``) repeats its bursty ``eg_ready`` at seeds 2, 4, 5, 8 and 10 and holds every
credit to t + 10. The stall run's phases fail on release 2.1's reorder manager, and the ready run's on
a wait held without its 7-cycle lapse (run record "Release 2.2 reorder hazards").

Release 2.3 adds stall phases for its holds: lagging report paths, waits behind discarded packets,
stamps aged behind a long ``eg_ready`` low and a report beyond the window that arrives before an older
one (run record "Release 2.3 defects"). Two more phases aim at mutants that the others let through. In
the tie-rate phase one source sends one-cell packets in order on both planes in the same fab cycles,
two cycles of every three, within the window limit, with every credit held to t + 10. In the unheld
phase a source's expected packet still waits in a hold when its window reaches it, and later reports
beyond the window must wait behind it.

Release 2.4 adds two stall phases of traffic within the window limit, each with every credit held to
t + 10: in the pairs phase (seed 1) one source's consecutive one-cell packets go on two planes in the
same fab cycle, two cycles of every three, with E on either plane of a pair, and in the uneven phase
(seed 11, at 678 ps) 4 to 16 sources send in-order one-cell packets on one plane in every fab cycle
and 2 to 8 others on the second plane every 3 to 5 cycles. Both fail on release 2.3's RTL (design
review M6 and M7). ``make sim-credit`` runs them and a phase of packets of 3 to 64 cells on every
plane at the rate of its credits.

Release 2.5 adds two stall phases of traffic within the window limit that fail on release 2.4's RTL
(design review M9 and M10), each with every credit held to t + 10: the pairs traffic in three rounds of
4,500 fab cycles (``+pairs_rounds_seed``), and four rounds in which six sources send one long packet each on a
plane drawn for the round, interleaved cell by cell at the rate of its credits, while in every second
round another plane carries 60 packets of 3 to 10 cells of other sources, one cell every 2 or 3 fab
cycles, from about when the long packets complete (``+long_interleave_seed``). The long packets are 176
cells at four planes and leave at least 352 slots free at every plane count. The five shapes run at
195 seeds and plane counts from two to four. The stall run (``+test=stall +phases``) also runs the
long-interleave rounds at seed 12 and 678 ps whatever its own period, because an allocator that never
loads a plane's spare slot returns credits after up to 15 fab cycles there and within the bound at 645 ps.

The full run (``+test=full``) ends with two slot phases, at 645 and 678 ps, each after a restart at
seed 5. Six sources interleave one 101-cell packet each on plane 0, cell by cell at its full rate,
while plane 1 carries 3- to 10-cell packets of the other sources at about 0.4 cells per fab cycle.
Every credit is held to t + 10, and every one returns by t + 7 (t + 6 at 645 ps). The 678 ps phase
fails on release 2.3's allocator, which has no spare slot, with credits up to t + 14.

The testbench holds each cell to the bound of the regime that its traffic falls in, which it knows
from what it sends. The reference case ``one_cell`` sends one-cell packets at the full rate of every
plane, so its cells are held to t + 47. Every other cell is held to t + 10. The priming traffic after
every power-up sends its one-cell packets one every 8 ``fab_clk`` cycles on each plane, at most 12 in
any 32 core cycles, which keeps it within the window limit. Sent at the full rate of every plane, it
had returned credits up to 18 cycles late in ``+test=reset_min`` at seeds 4 and 5 at 678 ps. In the
twelve runs, from zero and from a random start, and in ``+test=reset_min`` at seeds 1 to 16, every
credit now returns by t + 6.

Plane lag
---------

A report can reach the reorder manager ahead of an older report of its source when the older one's
path is deeper. The deepest path holds, ahead of a packet's last cell, at most 15 cells in the
crossing FIFO (its 16 credits cover the cell itself), 4 in the read registers, 1 in the context stage
and 16 reports in the report queue, so at most 36 reports when every packet has one cell. Each of them
is taken at worst once every 4 core cycles at two planes (Credit return). At ``PLANES`` planes the
window macro that every head needs takes one store every two cycles for all of them, so a plane's
report is taken every 2 x ``PLANES`` cycles:

.. list-table:: largest lag of one plane's path behind another's
   :header-rows: 1

   * - planes
     - reports
     - core cycles
     - ``fab_clk`` cycles at 645 ps
     - ``fab_clk`` cycles at 678 ps
   * - 2
     - 36
     - 144
     - 92.9
     - 97.6
   * - 3
     - 36
     - 216
     - 139.3
     - 146.4
   * - 4
     - 36
     - 288
     - 185.8
     - 195.3

A report of one source can therefore reach the reorder manager behind a report whose last cell was on
``pl_valid`` later, by up to this lag, so the interface accepts either order of two such completions
while their last cells lie within it, rounded up to whole ``fab_clk`` cycles.

Within that lag another plane can deliver at most one report a ``fab_clk`` cycle, and each report
outside its window goes to the hold. The held reports of a legal sender therefore number at most the
lag in ``fab_clk`` cycles, which a single source reaches only when it sends nothing but one-cell
packets on one plane while its expected packet waits at the end of the deepest path on another. Only
the lagging source's reports go to the hold, so a hold of 8 x ``PLANES`` entries covers any lag during
which that source sends at most 8 x ``PLANES`` - 3 packets beyond its window on the other planes (13 at
two planes). Beyond that, the plane's reports wait at its head until the expected report arrives, for at
most the rest of the lag: 80 ``fab_clk`` cycles at 645 ps and 85 at 678 ps at two planes. No report is
lost, the wait counts in ``HOLD_FULL``, and the saturating credit bound of Credit return does not hold
for the cells behind it. A hold sized for the whole lag would take 93 to 98 entries of 59 bits per
plane at two planes. With 32 entries per plane synthesis gave 128,932 cells and the layout missed
setup by 120 ps at global route, against 120,226 cells and 33 ps with 16, so the hold stays at 16 and
this case stays open. The listed runs fill at most one entry of a hold.

Waits behind discards
---------------------

A report of a crowded source waits at its plane's head until its window is no longer crowded, and the
window moves on only while the release queue has room for its releases. Discard items have a queue of
their own, so the wait behind other sources' discarded packets comes only from the egress reader's
time. The reader holds one discard at most, and a discard is handed over only after three releases
while releases wait, so every three releases meet at most one chase of K cells, and one more chase
may be under way when the wait starts. The crowded head needs at most 6 releases of its own window
(farthest entry 14) and waits through the jumps to the other planes' crowded heads, up to 6 releases
each, so the releases needed number at most 6 x ``PLANES``. With one-cell releases the wait behind
discards is then at most

    (2 x ``PLANES`` + 1) x K + 6 x ``PLANES`` + 7 core cycles,

the last 7 for the gap. A chase of 8 cells or more hands nothing over for longer than the gap, so the
reports of crowded sources flow again within 7 cycles and the wait is that of K = 7 at most, while a
crowded window can then drop packets as Overload allows. The bound does not depend on how fast the
other planes discard, since a plane whose discards outrun the chases waits for its own.

.. list-table:: wait of a plane's head behind other planes' discards, core cycles (fab cycles at 678 ps)
   :header-rows: 1

   * - K
     - 2 planes
     - 3 planes
     - 4 planes
   * - 1
     - 24 (16.3)
     - 32 (21.7)
     - 40 (27.1)
   * - 3
     - 34 (23.1)
     - 46 (31.2)
     - 58 (39.3)
   * - 7
     - 54 (36.6)
     - 74 (50.2)
     - 94 (63.7)
   * - 8 to 47
     - 54 (36.6)
     - 74 (50.2)
     - 94 (63.7)

The stall run's discard phases measure these waits as plane 0's longest stop with the other planes
discarding at their full rate (Testbench).

Write queue
-----------

The write queue holds 8 entries. The bank model (the cycle-level model of the cell buffer's link
macros, pools and free lists) first gave 4, and the table below is its result. The model lets an
entry go at its grant, while the RTL holds it until the result comes back three cycles later, and
the model's cancellations were fewer than the quarter of all writes that the testbench saw at two
planes. In the workload run at 678 ps, with 4 entries the queues stayed full and credits returned up
to 25 fab cycles late. With 8 entries and the candidate per bank, writes to the bank that the egress
reads were never cancelled (2 of 3,050 in that run), and cancellations fell to about one in five.
Every credit of the workload run returns within 6 fab cycles (7 at 678 ps). The model was run with
free-list pops of three slots, pools of 8, the different-bank rule and the chase pause. With 4 entries
per plane and any entry eligible, every plane took its full 0.645 cells per core cycle in a four-plane
burst from empty pools. The model's standard runs below are at four planes. Two planes put fewer
operations on each link macro. With the egress at one cell per cycle and one pop for every three
cells written, a link macro carries about 0.68 operations per cycle at two planes, against 0.74 at
four.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - run
     - accepted per plane
     - queue full
     - slots lost
   * - burst, pools empty, any of 4 entries eligible
     - 0.645 of 0.645
     - 0.0%
     - 0
   * - same burst, head entry only
     - 0.643 of 0.645
     - 2.0%
     - 0
   * - burst while egress reads at one cell per cycle
     - 0.645 of 0.645
     - 0.2%
     - 0
   * - sustained 0.25 per plane, 80,000 cells out
     - 0.250 of 0.250
     - 0.0%
     - 0
   * - six sources on one plane, 200-cell packets, two rounds
     - 0.645 of 0.645
     - 0.0%
     - 0
   * - same, without the different-bank rule and the pause
     - 0.385 of 0.645
     - 7.1%
     - 1,174

In the burst the link macros carried 0.43 egress reads, 2.57 writes and 0.73 pops per cycle out of
6. The head-only run kept up at 678 ps but falls just short at 645 ps, so any entry stays eligible.
The last row shows why the different-bank rule and the chase pause are kept. The model leaves out
``RESERVE`` and assumes that ``eg_ready`` stays high.

Release latency
---------------

Counted from the cycle W in which the last cell is written into its cell macro:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - cycle
     - step
   * - W - 2
     - link write of the last cell, not cancelled
   * - W - 1
     - result back to the plane, report cleared to leave its queue
   * - W
     - cell macro write, report valid and accepted by the reorder manager
   * - W + 1
     - report stage: window compare, straight release into the release queue
   * - W + 2
     - release valid, descriptor queue bypassed, link read of the head slot
   * - W + 3
     - cell address registered at the bank
   * - W + 4
     - cell macro read
   * - W + 5
     - read data registered at the bank
   * - W + 6
     - read mux into the output FIFO
   * - W + 7
     - ``eg_valid`` high with the first beat

This leaves one cycle of the 8 allowed. The sign-off testbench sees only the ports, where the
crossing and the ingress pipeline add to this, so the latency is measured by the project's own check
(``make check-release-latency``, see Own checks, section Release latency). A monitor bound into the
RTL times each packet of ``+test=latency`` from the cycle in which the reorder manager accepts its
completion at the head of an empty window, which is W when nothing else is in the slice, to its
first cycle on ``eg_valid``. All 16 packets of that run took 7 cycles at 645 ps, as at 678 ps.

Clocking
========

The three clocks are asynchronous to each other, and every crossing goes through ``rru_sync`` or the
Gray-coded FIFO pointers. Each domain has its own tree.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - clock
     - pin
     - tree
   * - ``core_clk``
     - south edge, at the spine
     - root at the centre of the block, trunks east and west along the length to the bank row, the
       spine and the planes' core-side stages at both ends
   * - ``fab_clk``
     - north edge, at the centre
     - root under the pin, trunks east and west through the north band to the two planes at the
       free ends
   * - ``mgmt_clk``
     - west edge
     - small tree for the register port at the west end

The trees target about 300 ps of nominal insertion at SS, with at most 380 ps and at most 60 ps of
skew among flops that have no scheduled offset. Offsets stay within 120 ps of nominal. They are early
by preference, because a macro output holds for about 196 ps at FF, so an early macro clock costs no
hold. A late offset adds hold buffers at macro inputs that already need 50 ps, and nominal insertion
plus any late offset stays within 380 ps, which limits a late offset to about 80 ps. Registers on
port paths get no offset and stay within 30 ps of the mean arrival. Every offset is listed in the
skew table.

The SRAM clock pins and the groups with an offset are left out when the tree is built, and each is
then hung on a buffer of its own, fed from a third- or fourth-level net near it. A tap adds wire and
load to its net, so the delay that it gives the net's other loads is counted as skew, like the pin's
own error, and no tap goes on a second-level trunk.

At 645 ps two groups of registers are clocked early. The buffer arbiter's candidate, plane and
bank-pointer registers (14 flops), 40 ps early, decide the grant that drives the link macros' address
and write data, the write bus and the next candidate entry. The chase's ``link_pending`` and
``read_bank`` (5 flops), 35 ps early, select the link macros' read address. The link macros take those
paths behind a 50 ps setup time, so they were the last to miss, while every path into the two groups
had 42 ps or more in hand and every hold path out of them 42 ps or more. Paths within a group keep
their timing, and the chase loop, which runs from link macro to link macro, is not touched. Release
2.1 planned both groups at 20 ps, and its unbalanced tree clocked them 38 and 34 ps early at SS.

Plane overrun
=============

From release 1.1 each plane drops a cell that its sender transfers without a credit, and flags it in
``ERROR.OVERRUN``. Release 1.1 is a functional change on the release 1.0 database, so its logic reads
only registers and ports that exist there and changes existing logic at two points: the D input of
the registered ``pl_valid`` and the read data of the register block.

Overrun logic
-------------

The fab side of the FIFO already holds both halves of the sender's credit count. ``credit_limit``
counts the credits granted, at the edge at which ``pl_credit`` goes high, and ``write_pointer`` counts
the cells written. The cell in the input register (``in_valid``) is not yet in ``write_pointer``. The
credits that the sender holds are therefore

.. math::

   \mathit{sender\_credits} = \mathit{credit\_limit} - \mathit{write\_pointer} - \mathit{in\_valid} \pmod{32}

which lies between 0 and 16, so the 5-bit count never wraps onto a wrong value. A cell on
``pl_valid`` while it is zero is an overrun. The input register then takes ``pl_valid`` and not the
overrun, so the cell reaches neither the FIFO nor the write pointer, and a new fab flop ``overrun``
records the event for one cycle. Both flops are cleared by the fab reset. A credit counts from the
cycle in which ``pl_credit`` is high, one cycle before the sender can have seen it. A sender that uses
it in that cycle is not flagged, which is harmless because the FIFO entry is free either way.

The FIFO keeps its ``no_overflow`` assertion, which now holds with any sender, and adds
``written_with_credit``: every cell in the input register is covered by a credit. The change adds 8
registers at two planes: ``overrun`` and its two synchronizer flops per plane, and the two bits of
``error`` in the register block.

Crossing of the overrun
-----------------------

``overrun`` crosses into ``core_clk`` as a level, through ``u_overrun_sync`` (two core flops), and
sets ``error`` one core edge later. The level is held for at least one fab cycle. Since 1000 ps
exceeds the core period of 645 ps plus a flop's setup and hold, at least one core edge samples it
cleanly. When only one core edge falls in the level's cycle, it lies at least 1000 - 645 = 355 ps
from either transition. When two do, at offsets t and t + 645 ps with t below 355 ps, the first is t
and the second 355 - t from the nearer transition, so one of them has at least 177 ps. A level seen
at two edges sets ``error`` twice, which changes nothing.

A toggle, flipped by each overrun and compared on the core side, would carry the event as well, but
the fab reset clears its fab flop. A toggle that stood at 1 would then flip at a fab reset and set the
flag with no overrun, so it is not used. The level is 0 whenever its flop is reset. The constraints'
crossing rules already cover every ``stage1`` input, so the new synchronizers need no new constraint.

Overrun and register access at the ports
----------------------------------------

The interface states when a read sees ``OVERRUN[p]`` and where a clearing write and an overrun meet,
in port edges only. The derivation below uses ideal clocks at the ports. F is the overrun's
``fab_clk`` edge, M the ``mgmt_clk`` edge that samples the access's ``cfg_req``, and K the
``mgmt_clk`` edge at which its ``cfg_ack`` is sampled high.

.. list-table:: Register access from its start edge M
   :header-rows: 1
   :widths: 55 45

   * - step
     - core edge or time
   * - ``cfg_req`` sampled, address and data captured, ``busy`` set
     - M
   * - ``request`` set
     - M + 4000 ps
   * - first synchronizer flop of ``request``
     - first core edge after it, or the next one after a metastable sample
   * - second flop, ``access`` high for one core cycle
     - one core edge later
   * - register read (``read_data``) or written (``error`` cleared)
     - next core edge, A
   * - ``acknowledge`` set
     - A + 645 ps
   * - ``acknowledge`` through two mgmt flops, ``cfg_ack`` driven
     - third or fourth mgmt edge after A + 645 ps
   * - ``cfg_ack`` sampled high
     - K, one mgmt edge later

A therefore lies after M + 4000 + 2 x 645 = M + 5290 ps and at most M + 4000 + 4 x 645 =
M + 6580 ps, and K lies more than A + 645 + 3 x 4000 = A + 12,645 ps.

.. list-table:: Overrun from its fab edge F
   :header-rows: 1
   :widths: 55 45

   * - step
     - core edge or time
   * - ``overrun`` high
     - from F for one fab cycle
   * - first flop of ``u_overrun_sync``
     - a core edge after F and at most F + 1000 ps
   * - second flop
     - one core edge later
   * - ``error`` set
     - next core edge, E, after F + 1290 ps and at most F + 2290 ps

A read at A sees the bit when E comes before A, since it reads the flop's output before A. A clear at
A leaves the bit clear when every set edge E comes before A, and leaves it set when one comes at or
after A, because a set and a clear at the same edge leave it set. Both are edges of ``core_clk``, so
the outcome is fixed once the bounds separate them:

.. list-table:: Windows at the ports
   :header-rows: 1
   :widths: 40 30 15 15

   * - outcome
     - holds when
     - stated
     - margin
   * - read sees the bit, clear leaves it clear
     - F + 2290 <= M + 5290, so F <= M + 3000 ps
     - F <= M
     - 3000 ps
   * - read misses the bit, clear leaves it set
     - F + 1290 >= A, for which F > K - 13,935 ps is enough
     - F > K
     - 13,935 ps
   * - overrun recorded after a core reset
     - F >= R + 2580 ps, where R is the release of ``core_rst_n``
     - 8 ``fab_clk`` cycles
     - 5420 ps

After a core reset, ``reset`` ends at the fourth core edge after R, or at the fifth after a
metastable sample, so by R + 3225 ps, and ``error`` takes a set from the next edge on. The earliest
E of an overrun at R + 2580 ps comes after R + 3870 ps and is taken. At 678 ps the same derivation
gives margins of 3000, 14,034 and 5288 ps, so both grades keep the stated windows. The margins cover
what the ideal clocks leave out: the flops' clock-to-output, setup and hold, and the difference
between the insertion delays of the three trees, which is below the 380 ps limit of each. Between
the two first rows the outcome depends on the core cycle of the access and on the core edge that
first samples the overrun, which the ports do not show, so the interface leaves it free and states
no rule in core cycles.

Hold-buffer budget
==================

Hold buffers must stay under 7% of standard-cell area. The standard cells take about
15,320 um\ :sup:`2` once the flops are swapped to their scan twins (see Outline), so the budget is
about 1,070 um\ :sup:`2` before the clock tree and repair add cells. The estimate below is made before
the tree is built, with HB1xp67 buffers of 0.058 um\ :sup:`2` that give about 14 ps each at FF.

.. list-table::
   :header-rows: 1
   :widths: 40 30 15 15

   * - source
     - basis
     - um\ :sup:`2`
     - share
   * - macro inputs
     - 1,432 pins at 50 ps, 4 buffers each
     - 334
     - 2.2%
   * - input ports with zero minimum delay
     - 645 pins at about 40 ps, 3 buffers each
     - 113
     - 0.7%
   * - scan shift
     - a tenth of the 27,026 scan flops, 2 buffers each
     - 315
     - 2.1%
   * - total
     -
     - 762
     - 5.0%

The macro inputs are 266 on each cell macro, 42 on each link and reorder macro and 58 on each context
macro, whose write masks are tied and left out. A late offset of 60 ps on all four cell banks would
add about 250 um\ :sup:`2` (1.6%) and take the estimate to 6.6%, which is why offsets are early. The
remaining 310 um\ :sup:`2` covers functional hold paths between offset clocks.

Floorplan
=========

Outline
-------

Release 1.x sized the outline at 62% utilization, counted as standard cells and macros over the core
area, with flops at the area of their SDFH scan twins, because the swap follows the floorplan. That
gave a core of 8605 sites by 430 rows (464.67 x 116.10 um) in a die of 468.99 x 120.42 um,
56,475.8 um\ :sup:`2` against the 56,500 um\ :sup:`2` bar. Release 2.0 keeps that die and core,
set as such, so that the chip can take either grade in the same slot: three more site columns would
still pass the bar and a fourth would not, while a synthesis aimed at 645 ps needs more cell area.
At 645 ps synthesis fills the core to 62.0% (19,974 um\ :sup:`2` of cells and 13,483 um\ :sup:`2`
of macros).

The sizing of release 1.x follows.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - item
     - um\ :sup:`2`
   * - 79,499 standard cells at synthesis
     - 13,350
   * - scan twins, 0.073 um\ :sup:`2` more for each of the 27,026 flops
     - 1,970
   * - 4 cell macros of 33.25 x 84.0 um
     - 11,172
   * - 6 link and reorder macros of 8.36 x 42.0 um
     - 2,107
   * - 2 context macros of 6.08 x 16.8 um
     - 204
   * - total
     - 28,803

At 62% the core needs 28,803 / 0.62, about 46,460 um\ :sup:`2`, which at 4:1 gives about 431 x 108 um.
This outline is planned until the placed run gives it.

Placement
---------

Every macro keeps orientation R0 or MY, because its pins are on one vertical edge on M4. Coordinates
are planned, in um from the south-west corner of the core.

.. list-table::
   :header-rows: 1
   :widths: 30 22 14 34

   * - macros
     - x
     - orientation
     - pins face
   * - cell bank W1
     - 86 to 119
     - R0
     - west, toward plane 0's core-side stage
   * - cell bank W0
     - 120 to 154
     - MY
     - east, channel to the spine
   * - spine, four link and two reorder macros
     - 183 to 248
     - R0 and MY
     - link macros two high in each inner column, facing a 30 um central channel, and one reorder
       macro in each outer column, facing its side's bank
   * - cell bank E0
     - 277 to 311
     - R0
     - west, channel to the spine
   * - cell bank E1
     - 312 to 345
     - MY
     - east, toward plane 1's core-side stage
   * - context macro of plane 0
     - west free end, 0 to 86
     - R0 or MY
     - plane 0's core-side stage
   * - context macro of plane 1
     - east free end, 345 to 431
     - R0 or MY
     - plane 1's core-side stage

The cell banks sit flush with the south edge, and with the spine and its two 29 um channels the bank
row takes 259 um, 60% of the length. Both ends of the block are therefore free at full height, about
86 um each. Plane 0's input register and crossing FIFO sit at the west end of the north band under its
pins, with its core-side stage (context macro, context stage, write queue) beside them at the west
free end. Plane 1 mirrors it at the east end. The register port and the registers sit at the west end
beside plane 0. The band above the bank row is about 24 um high (108 less the 84 um banks). The write
crossbar sits in the spine, so each cell bank gets one 256-bit write bus from the spine, and one read
bus runs from each side's banks to the spine.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - edge
     - ports
     - layer
   * - north
     - ``pl_*`` of each plane in plane order from west to east, plane 0 over the west free end and
       plane 1 over the east free end, ``fab_clk``, ``fab_rst_n``, scan chains 1 to 6
     - M5, and M7 where needed
   * - south
     - ``eg_*`` at the spine, ``core_clk``, ``core_rst_n``, scan chains 7 to 15
     - M5, and M7 where needed
   * - west
     - ``cfg_*``, ``mgmt_clk``, ``mgmt_rst_n``, ``scan_en``, scan chain 0
     - M4 and M6

Wires across the bank row
-------------------------

Over the macros only M5 to M7 are free, so horizontal wires there run on M6. With a 0.064 um pitch,
the 108 um height holds about 1,680 M6 tracks. The M6 power straps over the banks (see Power grid)
take about 120 of them, which leaves about 1,560. In the band above the banks M4 also runs
horizontally (0.048 um pitch, about 490 tracks over 24 um), and half of it is counted as usable
because the cells placed in the band need the rest. The usable total is about 1,800 tracks, and every
cut is kept under 60% of it (about 1,080 wires). Over the spine the core grid's M6 straps take about
200 tracks, which leaves about 1,720 there.

W1 and E1 face the free ends, so their write buses and read data cross both banks of their side on
the way to the spine. A plane's control is its slot offers, grants, queue state, reports, kills,
events and register values, 155 wires.

.. list-table::
   :header-rows: 1
   :widths: 22 48 15 15

   * - cut
     - wires
     - count
     - share
   * - over W1 or W0
     - plane 0 write bus 285, plane 0 control 155, registers 90, W1's write bus and control 266, west
       read bus 256
     - 1,052
     - 58%
   * - spine centre
     - at most both plane write buses toward the far crossbar inputs and one read bus into the read
       mux
     - 826
     - 48%
   * - over E0 or E1
     - plane 1 write bus 285, plane 1 control 155, E1's write bus and control 266, east read bus 256
     - 962
     - 53%

Note that M6 alone would carry the worst cut at 67%, so the plan depends on the band's M4. At two
planes a plane bus broadcast to every bank would give nearly the same worst cut (about 1,080 wires),
and the crossbar stays in the spine so that the count does not grow with the plane count. The trial
placement's congestion map checks these figures. If it shows overflow over the bank row, the M6 straps
there are thinned first.

Power grid
==========

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - layer
     - direction
     - use
   * - M1, M2
     - horizontal
     - rails along the standard-cell rows
   * - M5
     - vertical
     - straps 0.12 um wide, a VDD and VSS pair every 3.6 um, also across the macros' M4 supply pins
   * - M6
     - horizontal
     - straps 0.16 um wide, a pair every 5.4 um, and 0.288 um wide every 10.8 um over the cell
       banks, joining M5 to M7
   * - M7
     - vertical
     - straps 0.544 um wide, a pair every 10.8 um, which are the block's supply pins

M7 is the top layer of the block. The supply enters where the chip's M8 straps cross the M7 straps, at
the pitch stated in the Louny-RRU integration notes. The chip's M8 and M9 add their own drop above
those points, so the block's grid is designed for at most 2% static drop against the 3% limit. The IR
analysis uses 7.36 mW per 256x256, 2.11 mW per 256x32 and 1.06 mW per 32x46 macro, and adds each
macro's Liberty power to it. These are the requirements' 7, 2 and 1 mW at 678 ps, scaled by 678 / 645
for one access per 645 ps cycle and rounded up.

Release 1.x had an M5 pair every 5.4 um. At 645 ps the link macros, with one pair of each net over
them, passed all their current through one V5 array and 3.7 um of thin M6 to the nearest M7 strap,
and cells at row ends beside the macros were fed from one side along the rails. A pair every 3.6 um
puts two or three pairs over each link and reorder macro and a stack within 3.6 um of every row end
(run record "Power grid of the 1.55 GHz grade"). The straps stand clear of the 1 um gaps between the
banks, so that no strap outside the chip's pattern is added on M7.

A context macro took 9 mW in release 1.x's analysis at 678 ps on 6 x 17 um, mostly the Liberty power
of its two clock pins. It gets an M5 pair every 0.96 um and M7 pairs of its own every 2.16 um, which
the chip's M8 straps cross, and the 5.4 um M6 pitch joins them three times a net. Over the cell
banks M6 is the only horizontal layer for the plane buses (see Routing), so the straps there are
fewer.

Threshold voltages
==================

LVT is the main threshold voltage. SLVT is used only where timing needs it and stays at most 32% of
cells, mainly in the three loops and the ingress check stage.

Scan and test modes
===================

Scan uses mux-D flops (SDFH), swapped in after the floorplan and stitched by placement after global
placement. Each chain holds flops of one clock domain only. The chain lengths below divide the
synthesized flops of each clock (80 on ``mgmt_clk``, 10,128 on ``fab_clk`` and 16,818 on
``core_clk``) over its chains.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - chains
     - clock
     - contents, length
   * - 0
     - ``mgmt_clk``
     - register port, 80 flops
   * - 1 to 6
     - ``fab_clk``
     - input registers, FIFO storage and credit logic, about 1,690 flops each
   * - 7 to 15
     - ``core_clk``
     - everything on the core clock, about 1,870 flops each

The first two flops of every ``rru_reset_sync`` clear asynchronously and have no scan twin. Every other
flop is reset synchronously or not at all, so scan shift needs no reset control. Clock gates take
their test enable from ``scan_en``. The macros stay connected during shift.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - mode
     - settings
   * - ``func``
     - ``scan_en`` low, ``core_clk`` 645 ps, ``fab_clk`` 1000 ps, ``mgmt_clk`` 4000 ps
   * - ``shift``
     - ``scan_en`` held high, all three clocks at 5 ns, resets inactive
