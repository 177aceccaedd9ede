============================
Release 2.2 reorder hazards
============================

Release 2.1's reorder model passed only with the release gap abstracted. With the RTL's own gap and a
sender that the interface allows, three hazards of the reorder manager remained, and two of them lose
a legal packet. This record gives each hazard's case, cause and fix, the model's results, the credit
return above the window limit at 678 ps, and the layout that the changes led to. The sign-off of the
result is in the record "Release 2.2 sign-off".

Each hazard is a directed phase of a listed run, so the run list stays at twelve. The bench was built
against release 2.1's RTL with ``BENCH_RTL`` (tag v2.1) and against release 2.2's.

Release gap
===========

Release 2.1 counted the 7-cycle release gap from window releases only. With ``eg_ready`` high the
reports in flight can keep the release queue without room, so the windows cannot release, while the
egress still drains the queue. After 7 cycles the reports of crowded sources were taken again, their
windows filled, and a packet 16 ahead was discarded as out of window although the sender was legal.

The gap now restarts on every packet that the release queue hands to the egress reader, as well as on
every window release (``rtl/rru_reorder.sv``, ``release_gap``). Both handshake signals come from
registers. The 7-cycle lapse stays, so a held ``eg_ready`` still never stops a plane beyond it.

The phase ``stall_release_gap_s1`` of ``+test=stall +phases`` sends six-cell packets of 28 sources at
the full rate of both planes, which keep the release queue without room, and four senders of one-cell
packets in order on plane 0, with ``eg_ready`` high throughout. Release 2.1 fails it at both periods:

.. code-block:: text

   645 ps  ERROR stall_release_gap_s1: source 0x1e sequence 0x6d92 never left ... DROP_WINDOW is 1
   678 ps  ERROR stall_release_gap_s1: ... DROP_WINDOW is 96

Release 2.1 failed 11 of 12 seed and period runs of this phase, release 2.2 none. The ready run gained
seeds 2, 4, 5, 8 and 10 as phases (``+test=ready +phases``). Release 2.1 as released passes them with
credits of 6 and 7 fab cycles: the 516 cycles of its record came from a trial that held the wait with
no lapse. With ``releasing`` tied high in a copy of the RTL, phases s2, s4 and s10 fail at 80, 233 and
147 cycles, so the phases can fail.

Plane overtaking
================

Release 2.1 took the lowest plane first among reports of one source. A source's report waiting at
plane 1 could then be passed in every cycle by its later reports on plane 0, until the window filled
behind the empty head, which is never crowded, and the next report fell out of the window. The
interface's rule of at most two sequences ahead allows that sender.

A tie turn now names the plane that goes first in a same-source tie, and passes to the other plane
once the named plane's report is taken. A waiting report is therefore passed by at most one report of
its own source. The assertions ``tie_turn_to_waiting`` and ``tie_turn_first`` check the bound in every
run.

The phase ``stall_overtake_s6`` puts a sender's expected packet on plane 1 and its next 16 on plane 0,
inside one-cell bursts two fab cycles above the window limit. Release 2.1 fails it at both periods
(645 ps: source 0x71 sequence 0xf36e never left, ``DROP_WINDOW`` 1; 678 ps: sequence 0xf370). In a
probe build, the expected packet waited 16 cycles at plane 1's head and E+16 was discarded. Release
2.1 lost a packet at seeds 4, 6 and 8 of 1 to 12, so the phase is pinned to seed 6.

Crowded jump
============

With both planes' heads crowded, release 2.1's jump took plane 0's source whatever the turn (the
``p == 0`` term of its choice), and the turn flipped every cycle without effect. Plane 1's crowded head
then waited through plane 0's crowded sources one after another.

With both heads crowded the jump now takes the plane named by the jump turn, which then passes to the
other plane. With one crowded it takes that one. The assertion ``crowded_head_served`` states the
bound: while a plane's head stays crowded, at most one jump goes to the other plane's source before a
jump to its own. It fired on release 2.1's logic in the margin -2, margin -1 and two-cell runs at
seed 1.

The phase ``stall_crowded_jump_s1`` holds ``eg_ready`` low until 25 windows hold 15 complete packets,
then sends 22 reports of crowded sources on plane 0 and 3 on plane 1 with 42 one-cell packets behind
them. Release 2.2 serves plane 1's source at least every second jump, about 15 core cycles a report,
and returns plane 1's credits within 11 and 13 fab cycles. Release 2.1 fails at both periods:

.. code-block:: text

   678 ps  32631.073 ns ERROR plane 1 credit returned 67 fab cycles after its cell, limit 47

Seeds 1 to 8 of the phase (``+crowded_seed``) gave 59 to 72 cycles on release 2.1 and 9 to 15 on
release 2.2. With the jump turn frozen in a copy of release 2.2's RTL, the phase fails with the same 62
and 67 cycles and no other phase fails.

Model
=====

The reorder model (``model/murphi/rru_reorder.m``) now carries the RTL's 3-bit release gap, restarted
by window releases and, in release 2.2's logic, by hand-offs to the egress reader; the 15-entry
release queue with the RTL's room relation, in which the room closes only while an item is held
(an assertion checks it); a sender that may overtake within the two-ahead rule; the tie turn and the
jump turn; and the overtaking and jump bounds as errors. The egress may hold a waiting packet for up
to 6 cycles in a row, so that the 2.2 gap lapses only with the queue empty and the interface's drops
after a 7-cycle hold are not errors. The full two-source workload (9 and 2 packets) reached 73.4
million states in 1,598 s without an error and did not end, so ``make model`` proves release 2.2's
logic in four runs that each end within five minutes (3 threads):

.. list-table:: ``make model``
   :header-rows: 1

   * - run
     - workload
     - states
     - time
     - result
   * - window
     - 9 packets of one source, egress holds up to 6 cycles: every tie and overtaking case, the crowd
       wait, the gap and the room as one source fills them
     - 4,593,075
     - 73 s
     - pass
   * - pair
     - 4 and 4 packets, egress always ready: both sources crowded at once, the jump turn and its bound
     - 9,758,708
     - 106 s
     - pass
   * - held
     - 3 and 3 packets, egress holds up to 6 cycles: the room closing while both sources store
     - 2,315,389
     - 34 s
     - pass
   * - discard
     - 9 packets of one source on plane 0, beside a source on each plane whose every packet is
       discarded at ingress, egress always ready: the room held closed by discarded packets while the
       egress takes an item in every cycle
     - 2,559,546
     - 26 s
     - pass

``make model-switches`` puts release 2.1's logic back, one fix at a time. The jump's run is narrowed
to two sources of 7 packets in order, each on its own plane, and the same narrowed run is also
checked with the jump turn in:

.. list-table:: ``make model-switches``
   :header-rows: 1

   * - switch
     - run
     - states, time
     - error
   * - ``TIE_TURN=false``
     - window
     - 378, 0 s
     - overtaking bound, 4 cycles
   * - ``TIE_TURN=false,BOUNDS=false``
     - window
     - 275,524, 3 s
     - ``DROP_WINDOW``, 8 cycles: source 0's packet 0 waits at plane 1's head while plane 0 shows 3, 5,
       4 and 8, and 8 is dropped
   * - ``GAP_ON_HANDOFF=false``
     - discard
     - 4,655,172, 47 s
     - ``DROP_WINDOW``, 16 cycles: the room is closed in cycles 10 to 15 by discarded packets while the
       egress takes an item in every cycle, the gap stands at 7, and packets 5, 3, 4 and 8 of the
       crowded source are taken while its window still expects 0
   * - ``JUMP_TURN=false``, narrowed
     - held
     - 293,119, 4 s
     - jump bound, 11 cycles: egress holds in cycles 3 to 8 close the room at 7 or 8 items held, both
       sources store packets 4 and 5, and the jump takes plane 0's source in cycles 10 and 11
   * - none, narrowed
     - held
     - 528,430, 8 s
     - no error

The jump's counterexample is now found at the RTL's 15-entry release queue, with the room closed by
egress holds, as the bench's ``stall_crowded_jump_s1`` closes it by holding ``eg_ready`` low. With 5 or
6 packets of each source in order it does not show, and with a sender up to one sequence ahead it
took 17 million states and 229 s, so the sender is narrowed. The release gap's hazard does not show
with the two checked sources alone, whose completions join the release queue only with the room
open. Discarded reports join it with the report room alone, as in the RTL, and a source on each plane
whose every packet is discarded holds the room closed while the egress is ready in every cycle. The
bench shows the hazard at full size with 28 sources of six-cell packets instead. Release 2.2's logic
passes the same discard run, but a crowded report can then wait for as long as discarded packets keep
the room closed, and the model has no check on that wait. The model leaves out lost reports, the
synchronized flag and drains, the kill, resets, the descriptor, the egress reader, holds of 7 cycles
or more, plane queues beyond their heads and checked sources beyond two (the models' document,
section Reorder model).

Credits above the window limit
==============================

At 678 ps release 2.1 returned credits after 48, 50 and 56 fab cycles in 3 of 90 runs of
``make sim-beyond``. The plain build reproduces them. The bench now reports each plane's worst credit,
and a probe build (``make credit-probe``, which binds ``tb/rru_credit_probe.sv`` into a bench build
of its own, on the RTL in ``BENCH_RTL``) counts per core cycle what kept each plane's head report from
its grant. The probe left every credit figure of the 90 runs unchanged. On release 2.1's RTL
(``make credit-probe BENCH_RTL=build/rtl-v2.1/rtl``, margin -1, seed 21, 678 ps) it prints:

.. code-block:: text

   PROBE 9758350 plane 0 credit 56 fab cycles, cell at 9702.350 ns, 83 core cycles
   PROBE   plane 0: first 8 second 13 ... tie 0 crowd_own 0 crowd_other 0 report_room 0 store_room 61 ...
   PROBE   plane 1: first 18 second 5 ... tie 0 crowd_own 0 crowd_other 0 report_room 0 store_room 57 ...
   PROBE   shared: read_even 42 write_even 16 read_odd 41 write_odd 26 window_release 83 straight_release 2 jump 0

On release 2.2's RTL the same case returns every credit within 34 fab cycles.

Two causes were found. At margin -1, seed 21 (plane 0, 56 cycles), both planes' head reports waited on
the same window macro's flop queue for 61 and 57 of the cell's 83 core cycles, while the release stage
read that macro every cycle for 9 to 13 cycles in a row. A store is written only in a cycle without a
read, so the queue stayed at 10 to 11 entries, shut to both planes, and the other macro stayed idle.
Plane 0 took its 16 reports in 75 core cycles. No tie, crowded wait or report-room wait took part. At
margin -2, seeds 14 and 24 (plane 1, 48 and 50 cycles), plane 1's head waited on a crowded source for
49 to 53 of 71 to 74 cycles, and in 16 to 24 of them the jump served plane 0's crowded head: the
crowded jump above.

A flop queue shut for 3 cycles to a report that is not crowded now holds the releases that would read
its macro, except a crowded source's, until it opens (``write_first`` in ``rtl/rru_reorder.sv``, and the
release request in ``rtl/rru_reorder_source.sv``). With the tie and jump turns alone, margin -1 seed 30
still took 49 cycles at 645 ps for this reason.

.. list-table:: ``make sim-beyond``, 30 seeds of each run, worst credit in fab cycles
   :header-rows: 1

   * - run
     - release 2.1, 645 ps
     - release 2.2, 645 ps
     - release 2.1, 678 ps
     - release 2.2, 678 ps
   * - margin -2
     - 30 of 30, 46
     - 30 of 30, 41
     - 28 of 30, 48 and 50
     - 30 of 30, 44
   * - margin -1
     - 30 of 30, 43
     - 30 of 30, 40
     - 29 of 30, 56
     - 30 of 30, 42
   * - two-cell, margin -4 (no bound)
     - 178
     - 30 of 30, 43
     - 190
     - 30 of 30, 46

Release 2.1's counts are against t + 47, release 2.2's against t + 45, the bound less 2 fab cycles.

The derivation was redone with every wait that the design allows (design plan, Credit return). Two
limits each give one report of a plane every 4 core cycles when both planes' heads meet them at once:
the window macro that both heads need, and the crowded loop. Sixteen reports at 4 cycles give t + 47
at 678 ps with a quarter of a fab cycle to spare and t + 45 at 645 ps. Every other wait (lane turn,
same-source tie, second jump, shut flop queue, full release queue) adds to the report that it meets,
and nothing in the design limits how many of the 16 reports ahead of a cell meet them. A return by
t + 45 at 678 ps needs 3.81 cycles a report, below each limit alone. Raising the macro limit needs
fewer than two accesses per stored packet, which two single-port window macros do not allow. Two
shorter crowd loops were tried on release 2.1 and dropped: a jump to the report behind the head
brought one-cell credits to 45 but lost two-cell packets for want of slots in 2 of 30 seeds, and taking
a crowded report in the cycle its source's release is granted lost them in 24 of 30 and reached 57
cycles. The margin of 2 fab cycles at 678 ps is therefore not met by the derivation, only by the runs.

Findings that stay open
=======================

Two bench findings on release 2.2 lie outside the twelve runs:

- Plane lag. ``+test=stall +phases +overtake_seed=1 +overtake_wait=0 +overtake_later=9`` at 678 ps
  loses E+16 at seeds 1 and 4 (``source 0x12 sequence 0x6a1a never left``, ``DROP_WINDOW is 1``).
  Every cell keeps the rule of at most two sequences ahead at the ports, but plane 1's report path lags
  plane 0's, so E's report reaches the head after E+16 was discarded. The tie turn does not bound the
  lag between the planes' report paths, and the interface's window limit, stated at the ports,
  promises more than the design keeps in this case.
- Long packets beyond the egress rate. ``+test=stall +phases +release_gap_cells=16`` loses 311 of 408
  in-order one-cell packets at 678 ps with ``eg_ready`` high: hand-offs of 16-cell packets come more
  than 7 cycles apart, so the gap lapses. Packets of 6 to 12 cells pass, 14 cells or more fail. The
  interface's Overload section now says that such traffic lets crowded reports through.

A third case was found by reading the RTL and then measured with a probe build of the bench (stall run,
traffic of the release gap phase replaced by packets cut after K cells and discarded at ingress on both
planes at their full rate, plane 1 cutting on for 2000 ns, ``eg_ready`` high; the probe's plusargs are
not part of this release's bench). Discarded packets enter the release queue as chase items without
the room that window releases need, and each hand-off to the egress reader restarts the gap, so the
room stays closed, the gap never lapses and a crowded source's report holds plane 0:

.. list-table:: plane 0 stopped by plane 1's discards, seeds 1 to 5
   :header-rows: 1

   * - period
     - K
     - plane 0 stopped
     - worst credit, plane 0
     - packets lost
   * - 645 ps
     - 7
     - 306 to 307 fab cycles
     - 434 to 435 fab cycles
     - 0
   * - 678 ps
     - 7
     - 354 to 356 fab cycles
     - 489 to 490 fab cycles
     - 0

The stop grows with K (138 fab cycles at K = 3 and 645 ps) and ends when the backlog of about 24 items
left by the two planes' fill has drained, since one plane's discards come slower than the egress
chases them. At K = 8 the gap lapses between hand-offs and 216 of 408 in-order packets are dropped,
as the Overload section allows. No stated credit bound covers this traffic, but the stop conflicts
with the interface's statement that a plane never stops for an error beyond short waits, and with
three or four planes the discards could exceed the chase rate and hold a plane for as long as they
last (by reading; the bench is built with two planes). The model has no liveness check. This stays
open for a later release.

The saturating credit margin of 2 fab cycles at 678 ps is met by the runs but not by the derivation
(Credits above the window limit).

New layout
==========

``make eco-size`` measured the changes against release 2.1's database, rebuilt from its commit: 2,083
register inputs change, since the report grants feed the ingress report queues of both planes, and
eight registers are added (``tie_turn``, ``jump_turn``, ``store_shut`` and ``write_first``). Copying
their cones would add 4,928 cells, 3,685 of the 4,382 nets they read being computed by release 2.1's
logic already, and would leave 4,985 cells without load. Release 2.2 is therefore a new layout of the
design, held to release 2.1's outline, pins and pin order by the frozen table of both configurations.

Release 2.1's database rebuilds unchanged from its commit: ``make release-2.1`` gave the final DEF
sha256 ``94debb2b24cda90c8dd8aa9c71a3eae33a3ee5f5f2d7a69aeb834637e7d26bf2``, the sha256 that release
2.1's sign-off run recorded for its DEF. The release runs of release 2.2 rebuilt it again (record
"Release 2.2 sign-off").

The clock tree's cause and fix, and the figures of both netlists through the same scripts, are in the
record "Clock tree of release 2.2". The layout of release 2.2 came out at +10.7 ps of core_clk setup
and +13.3 ps of hold in the flow, with 25.6 ps of core_clk skew without offsets at SS.
