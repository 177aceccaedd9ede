=========================
Clock tree of release 2.2
=========================

Release 2.1's layout failed the project's own clock check on core_clk at SS: 61.5 ps of skew among
the registers and macros without an offset, against 60 ps, from 251.4 ps at plane 0's context macro
(``rclk``) to 312.9 ps at the egress output registers. Its setup also moved from +12 to -59 ps with
small netlist changes. This record gives the cause read from that tree, the fix in the clock tree
scripts, the same scripts run on release 2.1's netlist, and the slew at plane 0's ready
synchronizer.

Cause
=====

The tree of release 2.1 was read from its release run's routed database and parasitics at SS
(``6_final.odb`` and ``6_final.spef``). The root buffer (BUFx24 at 241.5, 60.1 um) drives 318 um of
trunk to three second-level buffers, one for the west, one for the middle and one for the east of the
block. The two pins at either end of the skew lie on different second-level branches:

.. code-block:: text

   context macro rclk, 251.4 ps                    in ps    slew   net
   clkbuf_0_core_clk         BUFx24   (241.5, 60.1)   60.1            318 um
   clkbuf_2_0_0_core_clk     BUFx12f  ( 92.0, 65.7)  124.7    85.7   129 um, 4 pins
   clkbuf_3_1_0_core_clk     BUFx12f  ( 68.7, 48.5)  166.1    38.6   147 um, 7 pins
   clkbuf_macro_0            BUFx4    ( 54.1, 18.0)  248.8    51.6     3 um
   u_macro/rclk                                      251.4    64.0

   eg_data[214] CLK, 312.9 ps
   clkbuf_0_core_clk         BUFx24   (241.5, 60.1)   60.1            318 um
   clkbuf_2_1_0_core_clk     BUFx8    (232.0, 56.0)  129.2    48.4   338 um, 6 pins
   clkbuf_3_4_0_core_clk     BUFx12f  (246.9, 14.4)  199.7   118.8   149 um, 7 pins
   clkbuf_6_26__f_core_clk   BUFx12f  (260.5, 21.5)  250.5    59.1   119 um, 20 pins
   clkbuf_leaf_560_core_clk  BUFx8    (292.6,  6.9)  311.2    58.6    25 um, 28 pins
   eg_data[214]$_DFFE_PP_/CLK                        312.9    36.8

The middle branch is late. Its second-level buffer is a BUFx8 that drives 338 um of wire, against
129 um under the west's BUFx12f, so its third-level buffers see 102 to 119 ps of slew and take the
clock at 141.0 to 153.0 ps, where the west's see 36 to 41 ps and take it at 129.5 to 133.0 ps. The
east branch (BUFx8, 312 um, 86 to 94 ps) is late too. By branch the sinks averaged 267.9 ps in the
west (8,412 pins), 288.4 ps in the east and 296.1 ps in the middle (8,974 pins).

The extra wire on the two trunks is the SRAM taps. The tree is built without the SRAM clock pins, and
the clock tree hook then hangs each pin on a buffer of its own, fed from the tree net whose arrival
lands nearest the nominal. It chose by arrival alone, and the second-level nets arrive early enough
for a BUFx4 and a long wire. Plane 1's context macro was hung on the middle trunk from 220 um away
and the link macro of bank 1 on the east trunk from about 200 um away, five taps in all on the two trunks.
The tree builder had balanced and sized the trunks without them, so their loads came after it. The
west trunk carried no tap, and its branch, with the context macro hung under it, is the early one.
In the hook's own log the taps were within 13 ps of their targets, since the tap itself was timed but
not what it did to the trunk's other loads.

Against a nominal pulled late by the middle and east branches, the two register groups with an early
offset came out at -38 and -34 ps at SS where -20 ps was planned, and release 2.1's setup rested on
that. It moved with every change of the trees.

Fix
===

The clock tree hook (``flow/cts.tcl``) now judges a tap by what it does to the tree as well as to the
pin:

- the wire that a tap adds, from the buffer to the nearest pin of the net, is priced beyond 40 um;
- each try measures the delay that the net's own loads take on (three loads, against the tree before
  any tap), and that delay counts as skew like the pin's own error;
- the buffer's size and threshold (BUFx2 to BUFx12f, RVT for the three smallest) give steps finer
  than a level of the tree, and each cell's guess of its delay is corrected by what it measured.

In the run below the taps hang on third- and fourth-level nets (those of ``clkbuf_3_*`` and
``clkbuf_5_*``), land within 7 ps of their targets at the worse corner, and delay their nets' loads
by 1.0 to 5.2 ps. No second-level trunk carries a tap, and the three trunks were routed at 108, 150
and 107 um, against 129, 338 and 312 um in release 2.1.

With a balanced tree and the planned 20 ps (a run at commit 2c9b2d3), the groups came out at -13.5
and -15.3 ps at SS, the skew was 31.9 ps, and the flow ended at -12.4 ps of core_clk setup after its
ECO round, with 40 ends failing, 15 of them from the arbiter group. The register groups are therefore
planned at about what release 2.1 gave them by accident, 40 ps early for the buffer arbiter and 35 ps
for the chase (``flow/cts_prepare.tcl``), and the skew table lists them.

Release 2.1's netlist through the new scripts
=============================================

The branch's tree of the repository is release 2.1's (tag v2.1, commit efc0f60) with only the flow
scripts changed, so its build is release 2.1's netlist. Synthesis was not run again: the netlist of
the release run was taken, and the synthesis stamp, which holds the checksums of the RTL, the
constraints and the synthesis script, matched. The flow ran with four threads.

One run went through detailed routing and the ECO round at commit 1cf39b5 (``make final``,
``eco-round``, ``final``, ``check-clocks`` and ``sync-report``). Release 2.1's figures are those of its
release run.

.. list-table:: core_clk tree and timing, release 2.1's netlist
   :header-rows: 1

   * - figure
     - release 2.1 (release run)
     - new scripts (1cf39b5)
   * - skew without offsets at SS, check-clocks
     - 61.5 ps (251.4 to 312.9)
     - 33.7 ps (249.2 to 282.9)
   * - skew without offsets at FF
     - 46.0 ps
     - 29.3 ps
   * - insertion at SS, FF
     - 312.9, 198.0 ps
     - 282.9, 176.5 ps
   * - nominal at SS, FF
     - 284.0, 170.0 ps
     - 266.4, 159.6 ps
   * - skew at the tree, placement parasitics at SS
     - 51.3 ps
     - 23.6 ps
   * - arbiter group offset, planned, at SS, at FF
     - -20, -38.1 to -38.4, -29.0 to -29.3 ps
     - -40, -47.6 to -48.5, -33.0 to -34.1 ps
   * - chase group offset, planned, at SS, at FF
     - -20, -33.9, -25.0 to -25.1 ps
     - -35, -38.8 to -38.9, -32.1 to -32.2 ps
   * - setup WNS at SS, global route
     - -45.8 ps (49 ends)
     - -39.1 ps (126 ends)
   * - setup WNS at SS, before and after the ECO round
     - -13.1, +11.5 ps
     - -17.8, -4.9 ps (3 ends, TNS -6.0 ps)
   * - hold WNS at FF, before and after the ECO round
     - +1.6, +13.5 ps
     - +4.9, +13.7 ps
   * - cells, hold buffers after the ECO round
     - 140,191, 18,207
     - 138,082, 16,340
   * - router violations
     - 0
     - 0

The other trees at SS and FF, skew and insertion: fab_clk 33.3 and 314.6 ps, 37.4 and 202.3 ps;
mgmt_clk 3.4 and 112.0 ps, 2.4 and 68.9 ps. Every rule of the clock check passed (28).

The setup that remains is a reorder path, ``u_reorder.r_report[1][25]`` to
``u_reorder.gen_bank[0].u_bank.offered_kept[0]``, launched from the west branch at 262.7 ps and
captured on the middle one at 227.0 ps early, so that the clock derates cost it more than the skew.
The flow's setup moves by about 20 ps between runs whose trees differ by a few picoseconds: the run
before this one, with the chase tapped by an LVT buffer 10.8 ps early, ended at +3.3 ps before its ECO
round and -19.9 ps at global route. A single run therefore does not settle setup, and this one misses
by 4.9 ps at three ends.

Synchronizer slew
=================

``make sync-report`` on release 2.1's routed database showed plane 0's ready synchronizer at
117.9 ps at the first stage's data pin, 3.4 um from its launching flop. The wire to the flop was not
the cause: the flop (``u_context.ready``) has only an inverted output, and synthesis shared the
inverter that restores it between the first stage and a gate 28 um away that combines both planes'
ready. That INVx1 drove 29.8 um of wire and took its input through a delay cell (HB1xp67, 94 ps of
slew) that the repair had put ahead of it and of a scan input. Plane 1's inverter (INVx2)
drove 16 um, and its first stage saw 38.1 ps. The gray-code pointers' first stages share their
inverters too, with gates a few microns away, and saw up to 93.2 ps behind inverters that the repair
had sized down to INVxp33.

The synchronizer placement (``flow/place_sync.tcl``) now gives a first stage whose data net has other
loads a copy of the net's driver for itself, placed beside it and kept from the repairs. 23 of the 26
first stages got one.

.. list-table:: Slew at the first stages' data pins at SS
   :header-rows: 1

   * - first stage
     - release 2.1
     - new scripts (1cf39b5)
   * - plane 0 ready
     - 117.9 ps
     - 34.1 ps
   * - plane 1 ready
     - 38.1 ps
     - 21.6 ps
   * - pointers and overrun flags, both planes
     - 21.0 to 93.2 ps
     - 21.2 to 50.1 ps
   * - configuration port
     - 21.0, 50.5 ps
     - 21.0, 32.9 ps

Every first stage stays within 2.5 um of its launching flop, and the crossings keep 369.9 ps of
slack or more.

Release 2.2's netlist through the same scripts
==============================================

The same clock tree scripts ran on release 2.2's netlist twice. The first layout (commit 69be2d1) met
the skew limit with less margin than release 2.1's netlist did, and left plane 0's ready synchronizer
29.3 um from its flop at 104.2 ps of slew: the floorplan's repair had put four buffers between the
ready flop and the first stage, deeper than the placement script's walk of four cells, which then left
the stage where the placer had put it. The walk now goes eight cells deep and feeds the first stage's
own driver from the flop's output net, an inverter or a buffer as the chain inverts or not. The second
layout (commit db87670) is release 2.2's.

.. list-table:: core_clk tree and timing after the ECO round, flow's parasitics
   :header-rows: 1

   * - figure
     - release 2.1's netlist (1cf39b5)
     - release 2.2, first layout (69be2d1)
     - release 2.2 (db87670)
   * - skew without offsets at SS, FF, check-clocks
     - 33.7, 29.3 ps
     - 48.0, 34.4 ps
     - 25.6, 20.9 ps
   * - insertion at SS, FF
     - 282.9, 176.5 ps
     - 293.0, 181.8 ps
     - 271.5, 166.1 ps
   * - setup WNS at SS
     - -4.9 ps
     - +10.7 ps
     - +10.7 ps
   * - hold WNS at FF
     - +13.7 ps
     - +14.1 ps
     - +13.3 ps
   * - plane 0 ready synchronizer, slew and distance
     - 34.1 ps
     - 104.2 ps, 29.3 um
     - 21.9 ps, 1.5 um

Small netlist changes still move the tree: the two layouts of release 2.2 differ by one synchronizer
driver and its placement, and their core_clk skew differs by 22 ps. Setup after the ECO round came out
at +10.7 ps in both, and at -4.9 ps on release 2.1's netlist, so setup still moves by about 15 ps
between netlists, against 71 ps (+12 to -59) before. The first stages' slew on release 2.2 is 15.7 to
53.7 ps, every first stage within 4.8 um of its launching flop.

Not checked
===========

No whole sign-off run was made on the layout of release 2.1's netlist. The sign-off's crossings check
alone passed on it (``signoff run signoff/rru-1g55-eco1.toml --only crossings``, 10 of 10), so the
copied drivers keep the synchronizers' structure. The sign-off of release 2.2's layout is in the record
"Release 2.2 sign-off".
