Speed grade 1.55 GHz
====================

Release 2.0 is release 1.1's function laid out anew with ``core_clk`` at 645 ps, in release 1.x's
slot. The die and core are set to release 1.x's (468.99 x 120.42 um, 8605 sites by 430 rows), and
synthesis at 645 ps fills the core to 62.0% at the floorplan (19,974 um2 of cells at their scan
twins' size and 13,483 um2 of macros, flow log of the floorplan).

Starting point
--------------

Release 1.1's routed database (rebuilt from ``v1.1``, ECO DEF sha256 3825bdf6...) was timed at
645 ps on the sign-off run's own SS parasitics of that database, with the functional constraints of
this grade, in every path group (``make endpoints ENDPOINT_DATABASE=... ENDPOINT_SPEF=.../SS.spef``).
188 setup endpoints lie within 10 ps, 49 of them failing. All are in the core_clk group but one:
fab_clk and mgmt_clk have none, and the path-delay group has one, the held register access word
into ``u_regs.read_data[0]`` at +1.1 ps (the sign-off read +34.1 ps against the 678 ps bound).
The classes with a failing endpoint:

.. list-table::
   :header-rows: 1

   * - class (start -> end)
     - within 10 ps
     - failing
     - worst (ps)
   * - egress output registers -> ``eg_data``, ``eg_valid``
     - 12
     - 4
     - -14.1
   * - reorder sources' expected sequence, increment
     - 25
     - 9
     - -13.0
   * - reorder window macro 1 read -> release queue entries
     - 54
     - 18
     - -10.3
   * - arbiter candidates -> free pool level, candidate entries
     - 13
     - 5
     - -6.4
   * - FIFO reads -> context stages (``s2_crc_ok``, ``s3_slot``, ``s2_stored_full``)
     - 4
     - 3
     - -6.1
   * - context stages and age table -> service choice and stored state
     - 4
     - 3
     - -3.6
   * - allocator offers -> free pool level
     - 5
     - 2
     - -3.0
   * - reorder reports and timer -> drop, room, release and output flags
     - 4
     - 4
     - -2.4
   * - arbiter bank pointer -> candidate entry
     - 1
     - 1
     - -0.3

The other 67 endpoints within 10 ps have 0.3 ps and more, ``eg_ready`` into the egress registers
among them at +1.1 ps (``classes.txt`` of that run). On the same parasitics the three loops have
+10.7 ps (chase, link read to link address), +25.5 ps (free-list pop, pool to link address) and
+90.2 ps (context, read to write data).

Fixes
-----

Synthesis aimed at 645 ps.
  The first layout of the grade (run A), with release 1.x's flow settings, ended its ECO round at
  -4.5 ps with 7 endpoints failing, all of them from the buffer arbiter's candidates into the link
  macros' address and the next candidate entry. Every class of the starting list closed, the held
  register read at +67 ps in the flow, so no RTL change was made: the RTL stays release 1.1's.

The buffer arbiter and the chase into the link macros.
  What remained ends at the link macros' address and write data, which take paths from the buffer
  arbiter's candidate registers, the chase's ``link_pending`` and ``read_bank`` and the free pools
  behind the macro's 50 ps setup time, and at the arbiter's next candidate entry. The candidate,
  plane and bank-pointer registers of the arbiter had +46 ps and more on every path into them and
  +42 ps of hold out of them, and the chase's two registers +42 ps and +82 ps. Both groups are
  clocked 20 ps early (``flow/cts_prepare.tcl``): their clock pins are held off the tree like the
  SRAM clock pins and hung on a buffer of their own, chosen for its arrival at both corners.

  A common late offset of +10 ps on the four link macros was tried as well (run D below). The macro
  pins came within 10 ps of their target only, and the chase then missed by 19.8 ps, so it was
  dropped.

Repair aimed over the period.
  Setup repair in the flow and in the ECO round aims 10 ps over, the router's repairs may spend more
  area for period than by default, long late nets get free tracks beside them, and the ECO round
  may take more rounds (``tools/README.rst``).

Synchronizers.
  In the first layout the plane 1 overrun flag's first stage sat 224 um from its flop. Each
  synchronizer's two stages are now placed beside the flop that launches the crossing after global
  placement (``flow/place_sync.tcl``), and every first stage lies within 5 um of it
  (``make sync-report``).

.. list-table:: Runs of the grade, SS, flow parasitics
   :header-rows: 1

   * - run
     - change
     - core_clk WNS at global route (ps)
     - after the ECO round (ps)
     - failing endpoints
   * - A
     - release 1.x's settings, synthesis at 645 ps
     - -59.3
     - -4.5
     - 7
   * - B
     - repair aimed 10 ps over, link macros +10 ps
     - -47.6
     - -8.0
     - 36
   * - C
     - synchronizers placed, arbiter -20 ps, link macros nominal
     - -40.4
     - -4.4
     - 5
   * - D
     - C with link macros +10 ps
     - -46.7
     - -19.8
     - 93
   * - E
     - C with the chase -20 ps, repair pricing and free tracks
     - -17.9
     - +10.4
     - 0

Run E's settings with the grid below, built once more from a clean clone as the release run, read
-9.4 ps at global route (within 5% of the period, and within the routing tracks with 17 over the
reserve, the gate before detailed routing) and ended its ECO round at +10.3 ps with no failing
endpoint (run record "Release 2.0 sign-off").

Power grid
----------

The run record "Power grid of the 1.55 GHz grade" gives the drop per rail and layer, the grids tried
and their price at global route. On release 1.1's grid the grade's first layout read 2.69% VDD and
2.89% VSS in the sign-off's ir check, worst at link macro 1, where one M5 pair of each net over the
macro fed one V5 array and 3.7 um of thin M6 (V5 and M6 took 1.5 of the 2.89 points). The share
(``make ir-share``) read 2.23% and 2.47%, at clock buffers at row ends beside the macros, fed from
one side along the rails (1.1 to 1.3 points on M1 and M2). The bottom rows' VSS feed, which release
1.1's share record named, no longer decides either figure. The core M5 pairs now stand every 3.6 um
at an offset of 2.17 um, clear of the gaps between the banks, with M6, M7 and the 263 VDD and 220 VSS
feed points unchanged. Denser M5 (2.7 um) and wider M6 over the spine's macros cost more than 15 ns
of TNS at global route. With release 1.x's flow settings the kept grid read -39.6 ps at global route
against -59.3 ps on release 1.1's grid, a difference inside the 30 ps by which single global-route
runs scatter, and its chase loop read -25.2 ps there against -8.4 ps. Routed, that chase came to
+8.0 ps on the flow's parasitics, so the grid was kept and the loop is counted at the release run.

Scan and synchronizers
----------------------

The eight flops that release 1.1's ECO added are on the scan chains: the overrun flags on fab_clk
chain 3, the error bits on core_clk chain 10 and the overrun synchronizers on core_clk chain 14. The
16 chains hold 80 mgmt_clk flops, 1688 or 1689 fab_clk flops each on chains 1 to 6, and 2593 or
2594 core_clk flops each on chains 7 to 15, 33,552 in all (``scan_chains.csv`` of the release run).
No chain ends on a synchronizer's first stage.
In the release run every first stage lies within 3.1 um of the flop that launches its crossing but
plane 0's ready synchronizer, whose first stage ended 64.2 um away after legalization and repair
(D slew 35.7 ps). The overrun synchronizers' first stages lie 0.6 and 2.2 um from their flops, with
26.9 and 21.4 ps of slew at D against 248 ps in release 1.1; the others range from 21.4 to 82.8 ps
(``make sync-report`` on the release database).

Loops
-----

On the release run's sign-off parasitics at SS (``make paths``) the chase has +21.3 ps from link read
to link address and +29.6 ps to the cell address, the free-list pop +39.3 ps (link read to the next
head) and +52.2 ps (pool to link address), and the context loop +86.1 ps (read to write data). At
678 ps release 1.0 had +43.7, +79.8 and +123.2 ps.

Offsets and the skew table
--------------------------

19 register clock pins have a scheduled offset of -20 ps and no SRAM clock pin has one. In the
release run the arbiter's 14 registers came 12.0 to 12.7 ps ahead of nominal at SS (13.6 to 14.4 ps
at FF), since their buffer's arrival was picked within a few ps of its target on placement
parasitics, and the chase's 5 registers 20.4 to 20.6 ps ahead (18.4 to 18.6 ps at FF). Each row of
``runs/skew-table.csv`` gives the pin's measured offset and its worst setup and hold slack on the
launch and capture side at SS and FF. The smallest are +10.3 ps setup on the launch side
(``candidate_valid[0]``, SS) and +23.7 ps hold on the launch side at FF (``candidate_plane[6]``).
Nominal insertion is 260.7 ps at SS, and the latest sink 283.4 ps. Skew among the 23,343 core_clk
pins without an offset is 35.4 ps at SS and 26.9 ps at FF (limit 60).

.. image:: pictures/release_2_0.png
   :width: 900

The picture keeps the macros and marks the 19 registers with an offset (``make offset-picture``).
They lie together above the spine's link macros.

Against release 1.1
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (678 ps)
     - release 2.0 (645 ps)
   * - verdict
     - PASS, 29 passed (``rru-eco1``)
     - OPEN on mutants, 26 passed (``rru-1g55``)
   * - setup, func at SS, TT, FF (ps)
     - +20.7, +118.7, +153.9
     - +9.9, +90.6, +126.5
   * - setup, shift at SS, TT, FF (ps)
     - +2203.4, +2427.4, +2545.3
     - +2406.9, +2545.8, +2626.2
   * - hold, both modes, at SS, TT, FF (ps)
     - +27.8, +21.7, +13.5
     - +18.3, +12.7, +9.6
   * - clock latency, skew, clock slew, port skew (ps)
     - 298.5, 47.4, 26.2, 25.4
     - 292.9, 39.4, 26.8, 13.7
   * - offsets
     - none
     - 19 registers, -12.0 to -20.6 ps at SS
   * - static IR drop, VDD and VSS (sign-off)
     - 2.55%, 2.74%
     - 2.39%, 2.42%
   * - power at TT (macros)
     - 188.2 mW (100.0)
     - 196.8 mW (105.4)
   * - cells, die, utilization
     - 144,189, 56,475.8 um2, 68.0%
     - 145,227, 56,475.8 um2, 68.0%
   * - synthesized cells, registers (sign-off count)
     - 104,869, 33,566
     - 106,744, 33,566
   * - hold-buffer share, SLVT share
     - 5.51%, 10.12%
     - 5.47%, 12.04%
   * - scan chains
     - 16, the eight ECO flops on none
     - 16, 33,552 flops, every flop but the reset synchronizers' on a chain
   * - bench egress, one-cell backlog (Gb/s)
     - 377.3, 375.3
     - 396.2, 393.7

Not done
--------

No RTL change was made, so the held register read is closed by synthesis (+65.1 ps on the flow's
path-delay group in the release run), not by a core-side register of the decode. The views check
fails on the SS timing model's ``eg_ready`` input, whose setup arc leaves -2.2 ps of the 340 ps
budget at 645 ps, while the layout itself has +18.5 ps on that port. The mutant score stays at 25 of
30 with the locked testbench.
