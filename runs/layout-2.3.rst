Release 2.3 trial layouts
=========================

Release 2.3 adds the holds, the stamps on every cell and report, and the discard queue. ``make
eco-size`` against release 2.2's database, rebuilt from db87670 in a clean clone (final DEF sha256
e229a4ba..., the 1.475 GHz release run of release 2.2), stops on the patch's registers::

  eco cones: the patch removes 740 and adds 4407 of the release's 33609 registers

The 740 are the release queue's entries, which move into the release and discard queues, so the
change is not a functional ECO on release 2.2's routed database, and release 2.3 is a new layout of
main in release 2.2's outline, with its pins and pin order held by the frozen table.

The layouts below ran on main with ``make eco`` at 8 threads, each from the stage that its change
reached. The first three stopped at the route gate or missed setup:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - cells (synthesis)
     - setup at global route
     - setup after the ECO round
   * - a
     - holds of 32 entries a plane
     - 128,932
     - -119.9 ps, gate failed (reach -68)
     - not routed
   * - b
     - holds of 16 entries a plane
     - 120,226
     - -32.5 ps
     - -19.1 ps, 22 endpoints
   * - c
     - arrival order judged at the grant, hold room and hand-off choice off the late outcomes
     - 122,788
     - -77.7 ps, gate failed
     - not routed
   * - d
     - a second slew and load repair after the global route's timing repair
     - 122,788
     - -27.8 ps
     - +11.7 ps

Run a's and c's worst paths were the cell buffer's wide buses (``u_buffer.write_bus`` to a bank's cell
write data, a bank's read buffer to the egress output registers), whose drivers the global route's
timing repair and power recovery had resized down after the stage's own slew repair: an INVx1 drove
30 fF with 341 ps of slew, and 16 pins were over the 320 ps limit, the worst at 469 ps. Run b's worst
paths ran from a plane's oldest stamp through the report stage's hold decision into the hold's room
flag (-19.1 ps) and the output's discard choice (-14.0 ps), which run c's RTL takes off the late path.
Run d's slew repair inserted 24 buffers on 15 violations.

Run d (commit with the second slew repair)::

  setup slow core_clk: wns 11.7 ps, tns 0.0 ps, 0 failing of 55017
  hold fast core_clk: wns 13.2 ps, tns 0.0 ps, 0 failing of 55017
  cells 161487: LVT 23991, RVT 117573, SLVT 19923 (12.3%)
  hold buffers 16527, 1067.4 um2 of 25691.6 um2 (4.15%)
  utilization 72.6%

Run d's final DEF has sha256 f7d29602ee3192648e850a33256966c73904ec17d0be2107af6b46123edac4c9, and the
landing check (``.ci/run`` on a clean clone of main with an empty HOME, 14 minutes, 10 of 10 steps)
rebuilt the same DEF. The own checks on run d's layout passed: floorplan (25 rules, placed utilization 69.0% of 59 to 72),
clocks (28 rules, core_clk skew without offsets 39.8 ps at SS and 38.6 ps at FF against 60,
insertion 288.0 and 186.5 ps), hold share (4.15%, 4.73% with other delay cells) and SLVT share
(12.34%). The sign-off did not run on it, and the two bins' release runs of release 2.3 are still to
come. Release 2.2's layout had 139,857 cells and 67.7% utilization.

.. image:: pictures/trial_2_3.png

Layouts of the defect mends
===========================

The mends of release 2.3's four defects (run record "Release 2.3 defects") add aged stamps, a spare
slot per plane and a new tie turn, and the clock-gated storage of the run record "Release 2.3 size"
takes synthesis under its bar. All runs below are ``make eco`` on main at 8 threads, each a new
layout in release 2.2's outline, pins and pin order.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - cells (synthesis)
     - setup at global route
     - setup after the ECO round
   * - 1
     - gated write, report and output queues, FIFO read registers and descriptor queue
     - 103,701
     - -91.7 ps, gate failed
     - not routed
   * - 2
     - FIFO read registers, output FIFO and descriptor queue ungated again
     - 108,721
     - -42.3 ps
     - +10.4 ps, core_clk skew without offsets 60.0 ps (own check fails)
   * - 3
     - the tree builder copies clock gates near their sinks
     - 107,981
     - -41.8 ps
     - +9.9 ps, skew 49.0 ps
   * - 4
     - the four mends merged
     - about 110,000
     - -73.1 ps, gate failed
     - not routed
   * - 5
     - a second setup repair on the final global routes
     - about 110,000
     - -32.8 ps
     - -13.8 ps, 12 endpoints
   * - 6
     - area allowance 20 and repair of every end within reach
     - about 110,000
     - -49.0 ps
     - -19.5 ps, 45 endpoints (taken back)
   * - 8
     - the FIFO's stale-scan hit registered
     - about 110,000
     - -114.4 ps, gate failed
     - not routed
   * - 9
     - the write queue ungated again
     - 115,860
     - -45.6 ps
     - -10.0 ps, 46 endpoints
   * - 10
     - a taken report leaves the report queue's stale count a cycle later
     - about 116,000
     - -40.1 ps
     - -16.1 ps, 45 endpoints
   * - 11
     - the tree's skew bounded at 30 ps, ECO rounds for any gain
     - about 116,000
     - -60.4 ps
     - -13.5 ps, 5 endpoints
   * - 13
     - the FIFO's scan index registered, the second-lane offer flag clocked 25 ps early
     - about 116,000
     - -78.2 ps, gate failed
     - not routed

Run 1's worst paths ended at the FIFO read registers' clock gates, whose enables come through the
pointer compare while the gates sit about 265 ps early in the tree. Run 2's latest clock pins were
a write-queue entry's flops, which lie across the whole die beside the banks, at 349.3 ps against a
nominal 306.4 ps. Copying the gates (run 3) took that to 339.0 ps, but the branches stayed the
latest of the tree. From run 4 on, the worst paths were the report stage into the window banks'
offer flag, the FIFO's and the report queue's stale counts, and the cell buffer's buses, and most of
them had 33 to 59 ps of clock skew against them, the capture register early. The write queue's
gates came off in run 9. Runs 7 and 12 timed the stale scan's new registers as core_clk paths from
fab_clk storage until the crossing bound named them, and run 13's registered index took the late
``read_done`` into the stamp read's path, which the probe register of the next run takes off.

The layout on main (run 18) is run 11's again: the crossing FIFO's registered hit, the tree's skew
bounded at 30 ps and ECO rounds for any gain, with no register offsets beyond release 2.2's two
groups. The flow repeats it exactly (run 16 and run 18 gave the same figures). Runs 14 and 15, with
the probe, and run 17, with the offer flag and the FIFO scan on buffers of their own, missed by
-94.6, -113.0 and -40.2 ps. Run 18's figures::

  setup slow core_clk: wns -13.5 ps, tns -41.1 ps, 5 failing of 54462
  hold fast core_clk: wns 13.4 ps, tns 0.0 ps, 0 failing of 54462
  clock core_clk slow: 26397 pins, insertion 365.3 ps
  synthesis: 119,805 cells
  starting utilization 66.3% (floorplan check, listed miss), placed 68.3%
  core_clk skew without offsets 36.7 ps at SS, 23.6 ps at FF (clock check passes)
  hold share 5.38% with delay cells, SLVT 12.67%

Its final DEF has sha256 baba5c9177040a88ede9c814d51ab5ae691e191ce3ac9fb70f1186427f0362cc, and the
routed netlist is proved equal to the RTL (``make equiv-gate``). The setup miss at 645 ps is listed in
``signoff/pending``. Both bins' release runs rebuilt this DEF and signed it off in the 1.475 GHz bin
(run record "Release 2.3 sign-off"). Before them, a part of the 1.55 GHz bin's sign-off on it
(``signoff run signoff/rru-1g55.toml --only slack,clocks,electrical,size -j 4``, 32 minutes) gave::

  PASS  size         2 of 2 items passed, 30 s
  PASS  electrical   13 of 13 items passed, 1924 s
  FAIL  slack        41 of 42 items passed, 1927 s
          fail setup/func/SS: -0.011134 ns (at least 0), u_reorder.r_report[0][35]$_DFF_P_/QN to
          u_reorder.gen_bank[1].u_bank.offered_kept[1]$_DFF_P_/D; 4 of 75330 endpoints miss, by 0.02786 ns in all

Its clocks check had not ended when that work was landed, and was stopped.

.. image:: pictures/layout_2_3_mends.png
