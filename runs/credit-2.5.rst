Release 2.5 credit return
=========================

Release 2.4 returned credits later than the 10th ``fab_clk`` cycle in two shapes of traffic within
the window limit (design review, Release 2.5 credit return, M9 and M10). No packet was lost or
reordered in either. The stall run gained a phase of each shape, and ``make sim-credit`` runs both at
many seeds in the two-plane build and in the three- and four-plane builds. Both fail on release
2.4's RTL and pass on release 2.5's.

Causes
------

In the pairs traffic one source sends consecutive one-cell packets on two planes in the same fab
cycle, two cycles of every three, 0.90 reports a core cycle at 678 ps. The reorder manager takes one
report of a source a cycle, so it has 0.1 report a cycle to spare. Once one plane's report queue fell
a few reports behind the other's, the tie turn took the planes alternately and kept the lag. The
source's window then held completes 9 or more ahead of E, the crowded wait held both heads in every
fourth or fifth cycle, and both report queues filled until a decide stage waited for report room.

In the long-interleave traffic at four planes one plane carries six interleaved 176-cell packets at
its full rate. A plane's two ways over a turn of eight steps, two of them empty with six banks, gave
it the banks {0, 4}, {1, 5}, {2} and {3} in turn. The plane's draw emptied banks 2 to 4 first, and
from then on its ways reached a bank with free slots in about half of its cycles, against the 0.68
slots a core cycle that it takes at 646 ps. Its offers stood empty and the decide stage waited for a
slot.

Fixes
-----

* Among head reports of one source the older stamp goes first. The stamps of the heads are compared
  a cycle ahead into a flop for each ordered pair of planes, so the compare stays off the grant path.
  The tie turn orders only reports of the same fab cycle and two stale ones. A lagging plane then
  catches up at the source's spare rate, and the window is not left crowded. With the compare on the
  grant path, synthesis estimated the clock of 645 ps missed by 119 ps (release 2.4's RTL: 81 ps);
  with the registered compare by 89 ps.
* A plane that holds both offers and its spare lends its ways for the cycle to the next plane, after
  a turning step, that holds no offer at all, and banks whose free lists hold fewer than 8 nodes are
  refilled from after the others. Lent to any plane short of a slot, the ways let a plane that still
  held an offer draw ahead of its turn, and the long phase at four planes returned credits after 11
  and 12 fab cycles at seeds 53 and 56 of 192 at 678 ps, where release 2.4 stays within 10. Without
  lending at all those seeds pass, and without the short-list rank they still fail, so the lending
  is restricted to a plane with both offers empty.

Results
-------

.. list-table:: ``make sim-credit`` runs of the new phases, worst credit in fab cycles (late runs)
   :header-rows: 1

   * - shape, planes, seeds
     - release 2.4, 678 ps
     - release 2.4, 646 ps
     - release 2.5, 678 ps
     - release 2.5, 646 ps
   * - pairs rounds, 2, 29
     - 33 (seeds 30, 47, 95, 158, 234)
     - 6
     - 7
     - 6
   * - pairs rounds, 3, 6
     - 33 (seeds 141, 282)
     - 6
     - 7
     - 6
   * - long interleave, 2 and 3, 4 each
     - 7
     - 6
     - 7
     - 6
   * - long interleave, 4, 16
     - 7
     - 21 (15 late)
     - 7
     - 6

The first late credit of each failing pairs run comes 11 or 12 fab cycles after its cell, and every
later credit of the run is late too, up to 31 to 33. The three release 2.4 shapes of ``make
sim-credit`` keep their figures: 195 of 195 runs pass at 678 ps (worst 7) and at 646 ps (worst 6).
Wider loops over the bench binary, each run with every credit held to t + 10, ran on the RTL of
commit 7a7b5e3, before the compare was limited to valid heads. The pairs rounds at two and three
planes and the long phase at 678 ps and the long-interleave phase at 645 ps, at four planes, ran again
on release 2.5's RTL with the same counts and worst credits.

.. list-table:: Seed loops on release 2.5's RTL
   :header-rows: 1

   * - phase, planes
     - 678 ps
     - 646 ps
   * - pairs rounds, 2
     - 600 of 600, worst 7
     - 300 of 300, worst 6
   * - pairs rounds, 3 and 4
     - 300 of 300 and 100 of 100, worst 7
     - 100 of 100 at four planes, worst 6
   * - pairs (one round), 2
     - 400 of 400, worst 7 (release 2.4: 796 of 800)
     -
   * - long interleave, 4
     - 100 of 100, worst 7
     - 200 of 200, worst 8
   * - long interleave, 3
     -
     - 100 of 100, worst 6
   * - long, 3 and 4
     - 128 of 128 and 192 of 192, worst 7 and 10
     - 128 of 128 and 192 of 192, worst 6 and 7
   * - uneven planes, 2 and 3
     - 200 of 200 and 100 of 100, worst 7
     - 200 of 200 at two planes, worst 6

Seed 53 of the long phase at four planes reads 10 at 678 ps on both releases.
