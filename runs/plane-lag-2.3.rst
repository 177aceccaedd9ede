Release 2.3 plane lag and discards
==================================

Release 2.2 left two faults open that its bench could show at full size. A legal sender lost a packet
when one plane's report path lagged another's, and discarded packets on one plane stopped another
plane for as long as they lasted. Release 2.3 removes both at their cause. The runs below are
``make sim`` and single runs of the bench binary (``build/tb/verilator/rru_tb``) on main, and the same
bench built on release 2.2's RTL (``BENCH_RTL=build/rtl-v2.2/rtl``).

Plane lag
---------

Case. A sender keeps the interface's rule at the ports (each packet completes at most two sequences
ahead of its source's oldest packet not yet complete). Its packet E goes down plane 1 behind a full
path, while E+1 to E+16 go down plane 0. E+16's report reaches the window before E's, is 16 ahead and
is discarded.

Cause. The window judged reports in the order in which they reached the reorder manager, while the
rule is kept at the ports, and the paths differ by up to 36 reports (15 cells in the crossing FIFO, 4
in the read registers, 1 in the context stage, 16 in the report queue).

Fix. Every cell is stamped at its plane's input register with a 10-bit count of ``fab_clk`` cycles
shared by the planes, every report carries its last cell's stamp, and each plane registers the stamp
of the oldest cell on its path. A report outside its window is set aside into its plane's hold (16
entries at two planes) while an older cell is on another plane's path or in a hold, or while it is 16
to 31 ahead of a complete or lost entry E and releases go on. The hold's head is injected into the second lane once it
can be judged. A report 16 to 31 ahead of an empty E with nothing older anywhere marks its source
missing, and later reports outside the window are then judged at once. The tie turn stays: a tie by
the nearer sequence was tried first and lost one to three cells to the buffer's ``RESERVE`` (``source
0x30 sequence 0x09a2 was passed over``) in 4 of 180 runs of ``make sim-beyond``, all of them two-cell
bursts, which the turn passes. A head report whose plane's hold is full gives way in a tie, which
breaks the cycle that the reorder model's lost run found: a full hold waiting for the other plane's
head, and that head waiting for the full plane's head through the tie.

The lag phases of the stall run (``+test=stall +phases``) are the overtaking sender with
``+overtake_wait=0 +overtake_later=9`` at seeds where release 2.2 fails, each at its own period. Seeds
1 to 12 all pass at 645 ps on release 2.2, so seeds 13 to 100 were searched:

.. list-table::
   :header-rows: 1

   * - phase
     - period
     - release 2.2
     - release 2.3
   * - ``stall_lag_s14``
     - 645 ps
     - ``source 0x5d sequence 0xe734 never left``, ``DROP_WINDOW is 2, expected 0``
     - pass, credits 23 fab cycles, ``DROP_WINDOW`` 0, ``HOLD_FULL`` 0
   * - ``stall_lag_s33``
     - 645 ps
     - ``source 0x3b sequence 0x2528 never left``, ``DROP_WINDOW is 1, expected 0``
     - pass, credits 30
   * - ``stall_lag_s1``
     - 678 ps
     - ``source 0x12 sequence 0x6a1a never left``, ``DROP_WINDOW`` 1
     - pass, credits 16
   * - ``stall_lag_s4``
     - 678 ps
     - ``source 0x53 sequence 0x0098 never left``, ``DROP_WINDOW`` 1
     - pass, credits 33
   * - ``stall_lag_lost_s1``
     - the run's
     - pass (drops at once, 44 and 52 fab cycles after the cells)
     - pass, E+16 to E+40 dropped 44 to 52 fab cycles after their cells, E+1 to E+15 delivered

Release 2.2 also failed at 645 ps at seeds 35, 42, 59, 62, 84, 94 and 99, and at 678 ps at 9, 11, 29,
34, 36, 42, 44, 49, 55, 64 and 69. Seed 67 at 678 ps misses the saturating credit bound on both
releases (50 fab cycles against 47) without losing a packet, the open margin of the credit derivation,
and is not a phase. In the lost-cell phase E's last cell has a bad CRC and the sender goes on in order
on plane 0 up to E+40 with a release timeout of 2,048 cycles. A copy of release 2.2 that held a report
16 to 31 ahead at its plane's head while E was empty passed the four lag phases but failed this one
with credits of 1,284 fab cycles, so the phase tells a hold at the head from the hold by arrival
order.

Discards
--------

Case. Plane 1 sends packets cut after K cells at its full rate, so every one is discarded at ingress,
while plane 0 sends in-order packets of four sources with ``eg_ready`` high. On release 2.2 a crowded
source's report stopped plane 0 for as long as the backlog of chase items lasted.

Cause. A discarded packet entered the release queue as a chase item, and its hand-off to the egress
reader restarted the 7-cycle release gap, so discards that kept the release queue without room held
the crowded report while the gap never lapsed.

Fix. Discard items have a 12-entry queue of their own, so window releases always find room. The
egress reader holds one discard at most, and while releases wait it takes a discard only after three
releases. A report that is a discard needs two spare entries of the discard queue after the reports in
flight, so a plane whose discards outrun the chase waits for its own chases. The design plan derives
the wait behind other planes' discards (Sizes, Waits behind discards): 54 core cycles at two planes,
74 at three and 94 at four for K of 7 or more.

The discard phases of the stall run (``stall_discard_k3``, ``_k7``, ``_k8``, options ``+discard_cells``
and ``+discard_only``) fail when plane 0 stops longer than 64 fab cycles. At two planes plane 0 also
discards during a 600 ns lead, as the probe build of release 2.2 did, because plane 1's discards alone
come slower than the chase and build no backlog (plane 0 stopped 6 fab cycles on release 2.2 without
the lead). Plane 0's in-order senders start once it has every credit back.

.. list-table:: plane 0's longest stop, fab cycles, seed 1
   :header-rows: 1

   * - phase
     - release 2.2, 645 ps
     - release 2.2, 678 ps
     - release 2.3, 645 ps
     - release 2.3, 678 ps
   * - ``stall_discard_k3``
     - 95 (credit 106)
     - 103 (credit 133)
     - 11 (credit 71)
     - 12
   * - ``stall_discard_k7``
     - 198 (credit 269)
     - 274 (credit 389)
     - 22 (credit 131)
     - 23
   * - ``stall_discard_k8``
     - 110, 172 of 408 in-order packets lost
     - 203, 172 lost
     - 24, none lost
     - 26

Release 2.2's failing line at K = 3 and 645 ps is ``ERROR stall_discard_k3: plane 0 stopped 95 fab
cycles beside the discards of plane 1, limit 64``. Seeds 1 to 8 of release 2.2 stop plane 0 for 80 to
119 fab cycles at K = 3 and 176 to 284 at K = 7. K = 8 is the boundary: its chases hand nothing over
for longer than the gap, so in-order packets may be dropped as Overload allows, and the phase accepts
that but still bounds the stop. On release 2.2 it fails on the stop as well (110 and 203 fab cycles),
because the gap lapses for only one cycle in eight.

Three planes. ``make sim-three-planes`` (part of ``make sim``) builds the bench with ``PLANES`` = 3 and
runs the discard phases, where planes 1 and 2 discard at their full rate and exceed the chase. Release
2.2 stopped plane 0 for 1,405, 1,505 and 1,501 fab cycles at K = 3, 7 and 8 (645 ps), for as long as
the discards lasted. Release 2.3 stops it for 6 at each K, loses no packet, and the turn assertions
hold at three planes.

Rate and credits
----------------

``make sim`` on release 2.3 passes the twelve listed runs from zero and from a random start, with
egress 396.2 Gb/s in the workload run and the one-cell backlog at 392.6 Gb/s in the small run. The
four-state runs (``make sim-four-state``) pass 12 of 12. ``make sim-beyond`` passes 90 of 90 at 645
and 678 ps against t + 45 (worst 43 and 46 fab cycles). The listed runs fill at most one entry of a
hold, and ``HOLD_FULL`` stays 0 in every phase.

Not covered
-----------

The hold of 16 entries per plane keeps its plane moving with 13 reports of the lagging source held. The largest lag at full depth, 93 to 98
``fab_clk`` cycles at two planes, lets one source send up to 98 one-cell packets beyond its window,
which would need a hold six times as large, and no run reaches it. A hold of 32 was tried first and
missed setup by 120 ps at global route. The saturating credit margin of 2 fab cycles at 678 ps stays unmet by the
derivation, as in release 2.2.
