Release 2.3 defects
===================

Directed runs on release 2.3's RTL (cba33d9) showed four defects. Each is mended at its cause, and each
has a phase of a listed run that fails on that RTL and passes on the mended one. The lines below come
from the bench on the commit before each mend, at the periods named.

Planes stopped after a long egress stall
----------------------------------------

Arrival stamps were 10 bits and compared modulo 1,024. Nothing bounds a wait while ``eg_ready`` holds
the egress back, so once two compared stamps lay 512 or more fab cycles apart the older one looked
younger, and two holds' heads each waited for the other's plane. A report made without a cell (a kill
or a context timeout) carries its plane's last cell's stamp, which on a long-idle plane compared
wrongly in the same way.

The stall run's phases ``stall_old_held_s1`` and ``stall_old_kill_s1`` stop plane 0 behind a discard
while ``eg_ready`` is low, put an old report in plane 1's hold (in the second phase a kill on a plane
idle since its last cell), and send packets beyond the window on plane 0 100 and 540 fab cycles after
the old stamp. On release 2.3 (d088a66)::

  56874.893 ns ERROR stall_old_held_s1: 70 packets never left, plane 0 returned no credit for 2465 fab cycles with 16 cells out, HOLD_FULL 4945
  62123.370 ns ERROR stall_old_kill_s1: 69 packets never left, plane 0 returned no credit for 2432 fab cycles with 16 cells out, HOLD_FULL 4955

and at 678 ps the same two phases stop with 64 packets each, HOLD_FULL 4917 and 4956.

The mend ages stamps. The stamp count's upper five bits cross into ``core_clk`` Gray coded, every
part that holds stamps in arrival order counts its stale entries from the oldest, and single registers
keep a stale bit. A stale stamp is older than every fresh one and two stale ones are not ordered, so
the order has no cycle however long cells wait, and it is exact while either of two cells has waited
at most 384 fab cycles. After a longer wait of both, a report beyond its window can be judged, and
discarded, ahead of an older report of its source (design plan, Arrival order). The assertion
``holds_wait_one_way`` fires when the stale test is switched off. Both phases now pass at 645 and
678 ps with the plane stopped 6 fab cycles and ``HOLD_FULL`` 0. The mend adds about 1,700 cells by a
generic synthesis of the changed modules.

In-window packets discarded after an early report
-------------------------------------------------

A report 16 to 31 ahead of an empty E with no older cell anywhere marked its source missing, and the
source's later reports beyond the window were then judged at once. E's cell can be younger than that
report and still be on another path, so E + 17 and E + 18, which complete after E within the limit,
were discarded and their source waited at each hole for the release timeout.

The stall run's phases ``stall_lag_early_report_645_s5``, ``_s10`` and ``_678_s7``, ``_s12`` send
E + 1 to E + 15 on plane B, 6 to 14 other packets and then E on plane A, and E + 16, E + 17 and E + 18
on plane B one cycle before, one after and two after E, in 18 rounds each. On release 2.3 all four
fail, 3 to 5 rounds of 18 each::

  stall_lag_early_report_645_s5: source 0x37 sequence 0x7c6a never left, E 0x7c58 on plane 0 after 10 packets of other sources, E + 16 one cycle ahead of it

The mark and both of its bypasses are gone. Each source keeps a flag instead, set in a cycle in which
every hold and pending push is empty and cleared when E moves. While it is set and entry E is empty,
a report beyond its window waits only for older cells on the other planes' paths, in their holds and
in the report stage from them. Removing the mark alone let a lost packet's later reports follow the
first held one into the hold and fill it, which a variant of the lost-cell phase with the sender going
on to E + 200 measured:

.. list-table::
   :header-rows: 1

   * - RTL
     - ``HOLD_FULL``
     - longest wait of a report before its discard
   * - release 2.3, with the mark
     - 0
     - 6 core cycles
   * - mark removed alone
     - 108 to 194
     - 56 to 81 core cycles
   * - mark replaced by the flag
     - 0
     - 4 core cycles (plane 1 at a third of full rate), 15 (full rate)

The four phases pass at both periods with ``HOLD_FULL`` 0, and ``stall_lag_lost_s1`` is unchanged
(reports dropped 44 to 52 fab cycles after their cells). The flag needs every hold empty once since E
became expected. At three and four planes, under load that keeps the holds occupied, a lost packet's
reports fall back to full order, which no run measures.

The tie turn at three and four planes
-------------------------------------

The tie turn named one plane and moved only when that plane was granted in a tie. When it named a
plane with no report of the tied source, the first tied plane after it won every tie. The stall run's
tie phases (one source's consecutive one-cell packets on two to four planes in the same fab cycle, 8
cycles at a time, then 20 to 60 cycles of pause, seeds 1 to 4) run in the three-plane build and in a
four-plane build that ``make sim`` now runs. On release 2.3::

  planes=3 645: [804000] %Error: rru_reorder.sv:1026: Assertion failed in rru_tb.dut.u_reorder.gen_turn_check[2].tie_turn_to_waiting
  planes=4 678: [780000] ... gen_turn_check[3].tie_turn_to_waiting

The assertion fired in 7 of 8 phases at three planes and in 9 and 10 of 12 at four planes (645 and
678 ps). The turn is now one flop for each pair of planes, and a plane taken in a tie goes behind
every other one, so each other plane passes a waiting report at most once. Two planes keep one flop
with the same update, and the two-plane logs of ``make sim`` were the same line for line. Every tie
phase passes at both periods in both builds.

Slot waits in the first credit regime
-------------------------------------

A cell waited a core cycle whenever its plane's only valid slot offer lay in its own bank, because an
offer taken in one cycle was refilled only in the next. Six sources interleaved cell by cell on one
plane left the spare offer in the next cell's bank every other cell, so the decide stage took about
two cells in three core cycles, below a full-rate plane at 678 ps. The full run's slot phases (six
101-cell packets interleaved on plane 0, short packets at 40% on plane 1, seed 5, once at 645 and once
at 678 ps) hold every credit to 10 fab cycles. On release 2.3::

  17678.935 ns ERROR plane 0 credit returned 11 fab cycles after its cell, limit 10

with the 678 ps phase's worst credit at 14 and 217 errors in the run. Each plane now holds a spare
slot in a third bank, loaded only while both offers are held and first from a pool one slot short of
full, which replaces a taken offer at the same edge. The stage then waited for no slot in that phase
(286 waits for 609 cells before), and the worst credits are 6 and 7 fab cycles. Without the preference
for a nearly full pool the faster stage left more pools full, and the two-cell runs of ``make
sim-beyond`` lost packets at seeds 11 and 22. The allocator grows from 2,875 to 3,159 cells by a
synthesis of that module alone.

.. list-table::
   :header-rows: 1

   * - figure of ``make sim``
     - 645 ps, before
     - 645 ps, after
     - 678 ps, before
     - 678 ps, after
   * - ``egress_gbps``
     - 396.2
     - 396.2
     - 377.5
     - 377.3
   * - ``overload_egress_gbps``
     - 396.2
     - 396.2
     - 377.6
     - 377.5
   * - ``small_egress_gbps``
     - 392.6
     - 393.5
     - 374.4
     - 375.4
   * - ``small_saturated_credit_cycles``
     - 36
     - 34
     - 34
     - 37

What stays open
---------------

The order between two stamps that both waited more than 384 fab cycles is not kept, as above. The
two-cell runs above the egress rate sit at ``RESERVE`` already (256 free slots at seed 21), so a faster
admission can make them lose packets again. A mutant that removed the nearly-full preference would
change only figures, and no test holds those figures to a bound.
