===========================
Release 2.1 saturation fix
===========================

Release 2.0 stalled sources when one-cell packets came in bursts above the window limit. This record
gives the cause, the fix, why it became a new layout rather than an ECO, and the runs above the limit
before and after it. The sign-off of the result is in the record "Release 2.1 sign-off".

Cause
=====

Above the window limit the reorder manager takes reports faster than it releases packets. The two
window macros give their reads priority, so a macro that carries both reads and stores still takes
stores whenever a release reads the other one, and the reports in both lanes keep coming as long as the
flop queues have room. The release queue empties at the egress rate, just under one packet a cycle,
while the reports run a few percent faster, and nothing holds them back. The backlog spreads evenly
over the sources' windows until a window holds 15 complete entries. The next completion of that source
is then 16 ahead of its expected sequence and is discarded as out of the window (``DROP_WINDOW``),
although the sender was legal, and the source waits on it until the release timeout passes it.

``make trace-reorder TRACE_RTL=build/release-2.0/rtl`` (seed 1, ``+burst_margin=-1``, 645 ps, local
source 0, which is source 0x40 of slice 2) shows it. The reports taken outrun the packets released by
about 40 in every 1,000 cycles of the bursts:

.. code-block:: text

   5813799 TRACE c9000 reports taken 1038, packets released 995
   6459799 TRACE c10000 reports taken 1024, packets released 995
   9689799 TRACE c15000 reports taken 1029, packets released 991

Source 0's window is then full and its sequence 0x7261, the later packet of a pair, arrives first and
16 ahead. It is discarded, and the release timeout passes it 16,384 cycles after the window reached it:

.. code-block:: text

    9989543 TRACE c15464 report lane 1 plane 0 kind 0 seq 7261: release 0 store 0 discard 1 | expected 7251 map 0111111111111111
   10317711 TRACE c15972 release grant: head complete 1, timeout 0, expected 7260
   10318357 TRACE c15973 state expected 7261 map 0000000000101010
   20903067 TRACE c32358 release grant: head complete 0, timeout 1, expected 7261

The first state that departs from the specification is the discard at cycle 15464: the bitmap, the
flop queues, the bypass, the macro writes and the release queue all behave as designed up to it. The
packets of odd sequence suffer most because the later packet of each pair is odd and arrives first.

The flop queue's overflow (design review H1) is a second, separate hazard. The trace's check of every
store found no store into a full queue at this seed (``store_has_space`` never fired).

Fix
===

Five changes in the reorder manager (``rtl/rru_reorder*.sv``, about 70 lines):

* A source is crowded while its expected packet is complete and its window holds a complete entry 9 or
  more ahead. A report of a crowded source waits at the head of its plane.
* It waits only while packets are being released. After 7 cycles without a release, as when
  ``eg_ready`` holds the egress back, reports flow again and a full window drops them, as before.
  With the wait held, the ready run's bursty ``eg_ready`` returned credits after up to 516 cycles at
  seeds 2, 4, 5, 8 and 10, where release 2.0 returned them within 7.
* A crowded source whose report waits at a plane's head is released next: the release round robin's
  turn jumps to it. Without this the report waited for a whole turn over the sources, up to 32 cycles
  with every window crowded, and bursts two cycles above the limit returned credits up to 86 cycles
  late in 8 of 30 seeds.
* A cycle that grants both planes leaves the plane arbiter's turn where it was. Each double grant is
  followed by a single one, and the turn had always handed the single grants to plane 0, so plane 1
  got a third of the reports and its credits came back up to 55 cycles late.
* The flop queue is closed for the cycle after both lanes are granted stores for it, so at most three
  stores arrive on a fill of 9 (H1).

Two simpler holds were tried first and dropped. Holding every report while any window was crowded kept
the bursts' credits within 35 cycles, but in the stall run's window-fill case, where half the sources
release full windows while the other half store theirs, it held all reports for about 128 cycles and
returned credits 95 cycles late. It also stopped both planes for as long as ``eg_ready`` was low.
Holding every report once a crowded source had taken one still returned credits up to 61 cycles late.

New layout, not an ECO
======================

The fix changes the report grant and the release grant, which feed the report stage, the ingress report
queues and every source's window state. ``make eco-size`` measures it against release 2.0's database:
404 register inputs change, and copying their new fan-in cones from the synthesized RTL adds 1,117
cells and leaves 833 of the start's cells without load, all in the reorder manager's area. That is more
logic than can be placed without moving its neighbours, so release 2.1 is a new layout of the design
with release 2.0's outline, pins and pin order (the sign-off's frozen table). An ECO of the first fix
(global hold and a stricter room flag, 170 cells added and 36 removed) was placed and routed on
release 2.0's database first, and its copied cones missed setup by up to 417 ps at SS, on the flop
queue's room flag.

Layouts of the fixed RTL scattered widely with small changes of the netlist, through the clock tree.
The fix without the release gap closed at +12.1 ps setup at SS. With the gap counted from the late
release grant, global route read -72.9 ps: the tree builder had put a BUFx4 on a trunk (35 fF at
122 ps slew) and core_clk spread 88 ps at SS against release 2.0's 54 ps, so the launch of a bank's
read-valid flag came 96 ps after the capture of the egress data it selects. Taking BUFx4 out of the
tree's buffers still left an 81 ps spread and -58.6 ps after the flow's ECO round, so the tree's
list was kept. Counting the gap from ``s2_valid``, a register one cycle later, closed at +11.5 ps
setup at SS and +13.5 ps hold at FF on the flow's parasitics (``final_figures.txt``, 141 thousand
cells, core_clk spread 67 ps), and the release run rebuilt that layout. A gap of 3 cycles, tried
beside it, closed too but let the two-cell bursts pass sequences again (0 of 30), since those
release a packet every two cycles with longer gaps at times.

Runs above the window limit
===========================

``make sim-beyond`` runs thirty seeds of each run above the limit. The two-cell bursts go 4 fab cycles
above it, where they fill the cell buffer.

.. list-table::
   :header-rows: 1

   * - run, seeds 1 to 30
     - release 2.0, 645 ps
     - release 2.0, 678 ps
     - release 2.1, 645 ps
     - release 2.1, 678 ps
   * - ``+burst_margin=-2``
     - 0
     - 0
     - 30, worst credit 46
     - 28, worst credit 50
   * - ``+burst_margin=-1``
     - 29 (seed 1 fails)
     - 29 (seed 26 fails)
     - 30, worst credit 43
     - 29, worst credit 56
   * - ``+burst_margin=-4 +burst_packet_cells=2``
     - 0
     - 0
     - 30, worst credit 178
     - 30, worst credit 190

Release 2.0 was run with its own RTL (commit 97aed6e) and release 2.1's testbench. Its failures are
the stall: sequences passed by the release timeout and the run's watchdog.

Release 2.1 delivers every packet in every run, in order and with no timeout pass. Three runs at
678 ps miss the saturating regime's credit bound of 47 cycles (48, 50 and 56), and seed 1 two cycles
above the limit comes within one cycle of it (46). They are listed as open. The sign-off's run list
holds ``+burst_margin=-2`` at seeds 1 to 3, ``+burst_margin=-1`` at seeds 1 and 26 and the two-cell
bursts at seed 1, as phases of one run (``+test=small +beyond``), since the sign-off takes at most
twelve runs. Each phase restarts the clocks and replays its standalone run's traffic, and prints the
same lines; the run passes at both periods and fails on release 2.0's RTL and on an injected loss. The credits of the two-cell bursts are not bounded
by the interface, and came back after up to 190 cycles.

Not run or not checked
======================

The four-state simulation was not run on the runs above the limit. Single runs move by many cycles of
credit return with small changes of event order: a build of the testbench with the trace bound in gave
22 cycles at the seed where the plain build gave 56.

Model and weaknesses
====================

The reorder pipeline model (``model/murphi/rru_reorder.m``, make model) checks the window and the flop
queues cycle by cycle at a window of 8 (model README, Reorder model). With the crowd wait switched off
it gives release 2.0's overflow in 9 cycles (DROP_WINDOW), and with the pair count switched off the
flop queue's overflow of design review H1 in 6 cycles, so H1 is real in principle although no run
reached it. With every fix on and the release gap off it finds no error in 10,910,002 states.

It also found three weaknesses of release 2.1, which stay open:

* The release gap counts releases from the windows only. With the egress ready but the release queue
  kept without room by the reports in flight for 7 cycles, a crowded source's report is taken and the
  model discards a packet 8 ahead. No full-size run showed it.
* A source's report waiting at plane 1 can be passed in every cycle by its later reports on plane 0,
  which go first, until the window fills behind the empty head, which is never crowded. The
  interface's rule of at most two ahead allows that sender.
* When both planes' heads are crowded, the jump always takes plane 0's source: the turn that should
  alternate them has no effect. Plane 1's source is still served by the round robin.
