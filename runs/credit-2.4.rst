Release 2.4 credit return
=========================

Release 2.3 returned credits later than the 10th ``fab_clk`` cycle in three traffic shapes within
the window limit (design review, Release 2.3 defects, M6 to M8). No packet was lost or reordered in
any of them. The stall run gained a phase of each of the first two shapes, and ``make sim-credit``
runs all three at many seeds, in the two-plane build and in the three- and four-plane builds. Both
fail on release 2.3's RTL and pass on release 2.4's.

Causes
------

In the first two shapes the decide stage waited for report room and for room in the write queue.
A plane's write was granted from flops, and the egress chase's head read, decided late in the same
cycle, took the bank and cancelled the write. The entry was offered again two cycles later, and with
one-cell packets in order the chase read the banks in the order in which they were written, so the
retry met the chase again for up to eight cycles running. One plane's writes then fell behind, its
reports with them, and under one source's same-cycle pairs the tie turn and the crowded wait kept
that lag (M7's account in the design review).

In the third shape, at three and four planes, the decide stage waited for the write queue again and
again. Each plane refilled its offers from one bank a cycle, turning, so a plane's cells piled into
a few banks that the other planes wrote too, whose writes then fell behind. A trace of seed 14 at
four planes and 678 ps showed plane 0's write queue holding seven cells of bank 4 of its eight.

Fixes
-----

* Each plane offers the buffer arbiter two entries in different banks, both decided from flops,
  with both link words read ahead. The chase's head read (its bank, without the late slot-return
  handshake) only switches the plane to its second entry, so no write is granted into the bank that
  the chase reads in that cycle.
* The cell data of a granted entry is read in the cycle after the grant through a registered entry
  index. In the first trial layout the late switch reached every bit of the 256-bit data mux, and 352
  endpoints failed from the egress front into the write bus.
* Every bank is a candidate of exactly one plane in each cycle, over ceil(BANKS / PLANES) ways a
  plane in turn. At three and four planes banks with four or more queued writes are refilled from
  last. Trial versions that skipped such banks while the other offer was held left planes waiting
  for slots at seeds 20, 53 and 63 of 64 to 256, and with a threshold of five, or with one way a
  plane and the skip on the spare alone, one run each lost four and one packets of a source to
  ``DROP_WINDOW`` at four planes (seeds 30 and 61 at 678 ps). At two planes these parts are constant
  and the netlist is the same as without them.

Results
-------

.. list-table:: Runs within the window limit, worst credit in fab cycles (late runs)
   :header-rows: 1

   * - shape, planes, seeds
     - release 2.3, 678 ps
     - release 2.3, 646 ps
     - release 2.4, 678 ps
     - release 2.4, 646 ps
   * - uneven planes, 2, 24
     - 21 (13 late)
     - 10
     - 7
     - 6
   * - uneven planes, 3, 8
     - 12 (1 late)
     - 10
     - 7
     - 6
   * - same-cycle pairs, 2, 24
     - 56 (24 late)
     - 31 (12 late)
     - 7
     - 6
   * - same-cycle pairs, 3, 4
     - 33 (3 late)
     - 25 (1 late)
     - 7
     - 6
   * - same-cycle pairs, 4, 4
     - 7
     - 31 (1 late)
     - 7
     - 6
   * - long packets, 2, 8
     - 7
     - 6
     - 7
     - 6
   * - long packets, 3, 48
     - 11 (3 late)
     - 20 (1 late)
     - 7
     - 6
   * - long packets, 4, 16
     - 13 (2 late)
     - 12 (1 late)
     - 7
     - 7

The release 2.3 columns are ``make sim-credit`` on commit 59c79b0's RTL with the new testbench, the
release 2.4 columns the same on commit 8ea24d5 (136 of 136 at each period). The bench at
``+period_ns=0.645`` steps its clock at 646 ps. Wider runs of the long-packet phase on 8ea24d5 (shell
loops over ``+test=stall +long_seed=N`` in the plane builds) passed 384 seeds at four planes and 128
at three at 678 ps, and 192 and 128 at 646 ps. ``make sim-tie-rate`` passes 40 of 40 at 678 and 646
ps (31 and 39 on release 2.3). ``make sim-zero-start`` passes 12 of 12 at both periods, with the stall run's new
phases at worst 7 fab cycles at 678 ps.

``make sim-beyond`` passes 89 of 90 at 646 ps and 88 of 90 at 678 ps, where release 2.3 passed 90 of
90: two-cell bursts beyond the egress rate (``+burst_margin=-4 +burst_packet_cells=2``) have 1 to 3
packets refused at ``RESERVE`` at seeds 8 (646 ps), 23 and 25 (678 ps). These bursts bring
``FREE_SLOTS`` to within 0 to 30 slots of ``RESERVE`` at every seed: over seeds 1 to 90 at 678 ps
release 2.3's RTL refuses at seeds 39 and 45 and release 2.4's at 23, 25, 63 and 81. Release 2.4
returns credits sooner, so the bench sends the bursts closer to their schedule. The runs stay in
``make sim`` as a listed miss.

One-cell packets behind a standing backlog
------------------------------------------

The figures for the one-cell target come from ``+test=small`` with ``+backlog_planes=random`` or
``fixed`` at seeds 1 to 40, on 8ea24d5, in a shell loop over the bench binary of ``make sim``:

.. list-table:: Delivered rate, Gb/s, seeds 1 to 40
   :header-rows: 1

   * - traffic
     - 678 ps, lowest (seed)
     - 678 ps, highest
     - 646 ps, lowest (seed)
     - 646 ps, highest
   * - standing backlog, each packet on a random plane, worst of three windows
     - 375.1 (7)
     - 375.6
     - 393.6 (31)
     - 394.2
   * - standing backlog, each source on one plane, worst of three windows
     - 375.7 (5)
     - 376.1
     - 394.2 (14)
     - 394.8
   * - small run's standing backlog (the targets table's bench figure)
     - 374.6
     - 376.2
     - 393.2
     - 394.6

The standing backlog is in-order one-cell packets of all 32 sources, each at most two sequences ahead
of its source's oldest incomplete packet, every plane at full rate, turnarounds of 0 to 6 fab
cycles, ``eg_ready`` high and TIMEOUT 16,384, measured in three windows of 20,000 core cycles after
4,000 of warm-up. The small run's backlog is one-cell packets of 16 sources, every plane at the rate
of its credits, each source at most 11 sequences ahead of its oldest undelivered packet, measured over
5,000 beats after the first 1,000. One cell per core cycle is 377.6 Gb/s at 678 ps and 396.3 Gb/s at
646 ps.

Trial layouts
-------------

.. list-table::
   :header-rows: 1

   * - RTL
     - global route WNS / TNS (ps), failing
     - after the ECO round, 645 ps
     - 678 ps
   * - release 2.3 (its release run)
     - -60.4 / -1,356.3, 170
     - -13.5 ps
     - +21.9 ps (sign-off)
   * - fd844d7, two entries with the data mux switched late
     - -65.8 / -49,389.1, 1,839
     - -36.0 ps, 1,007 endpoints
     - -0.6 ps at SS in func mode (``signoff run --only slack``, the SS timing only; the run was
       stopped before its other corners ended)
   * - 8ea24d5, data read a cycle later
     - -56.2 / -976.9, 122
     - -0.7 ps, 2 endpoints
     - no failing endpoint on the flow's parasitics

Each trial is ``make eco`` at 8 threads in a work tree of its own. The second gives the final DEF
sha256 697a82c9..., which the release run rebuilt (run record "Release 2.4 sign-off").

Not checked
-----------

The reorder model leaves out the buffer arbiter and the allocator, so the mends rest on the bench
runs above. The tie turn and the crowded wait are unchanged: a lag between the planes' report paths
from a cause other than cancelled writes would still be kept by the turn, and no such case was
found or searched for beyond the shapes above. The packets that the trial versions of the offers
lost to ``DROP_WINDOW`` at four planes show that a plane whose writes lag can still push a legal
report beyond its window there; release 2.4's RTL lost none in the 832 runs of the long-packet phase
at three and four planes, but that path was not traced. The saturating regime at three and four
planes was not run on release 2.4.
