Power grid of the 1.55 GHz grade
================================

The grade's first layout kept release 1.1's grid. On it the sign-off's ir check, with the macros at
their views' power plus the scaled figures of 7.36, 2.11 and 1.06 mW, read 2.69% on VDD and 2.89% on
VSS, above release 1.x's published 2.55% and 2.74%. The block's share (``make ir-share``, figures
alone) read 2.23% on VDD and 2.47% on VSS against 2%. Both rails now meet both targets with the core
M5 straps every 3.6 um instead of 5.4 um. M6, M7 and the feed points are unchanged.

Causes
------

``make ir-layers`` follows the largest current from the worst pins to a feed point and sums the drop
on each layer and via. The sign-off's figure was split with the same solver as the check
(OpenROAD, ``IR_FLAGS=--add-view-power`` on the final DEF), which joins each macro's supply bars at
one point, and the share with the layout tool. Drops are in percent of 0.7 V. V4 to V6 are the cuts
above M4 to M6, and the stack is the M2 to M5 vias of a rail.

.. list-table:: Drop by layer on release 1.1's grid
   :header-rows: 1

   * - where
     - total
     - M1, M2
     - stack
     - M4
     - V4
     - M5
     - V5
     - M6
     - V6
     - M7
   * - link macro 1, VSS, sign-off
     - 2.89
     -
     -
     - 0.27
     - 0.30
     -
     - 0.56
     - 0.99
     - 0.35
     - 0.44
   * - link macro 1, VDD, sign-off
     - 2.69
     -
     -
     - 0.32
     - 0.30
     - 0.09
     - 0.50
     - 0.84
     - 0.33
     - 0.30
   * - clock buffer at (261.0, 10.3) um, VSS, share
     - 2.47
     - 1.31
     - 0.21
     -
     -
     - 0.29
     - 0.11
     - 0.19
     - 0.12
     - 0.25
   * - clock buffer at (303.8, 16.5) um, VDD, share
     - 2.23
     - 1.09
     - 0.20
     -
     -
     - 0.18
     - 0.09
     - 0.19
     - 0.10
     - 0.39
   * - bottom row at (185.4, 2.7) um, VSS, share
     - 2.16
     - 0.76
     - 0.24
     -
     -
     -
     - 0.12
     - 0.17
     - 0.08
     - 0.79

Link and reorder macros.
  Each 8.36 um wide macro had one core M5 strap of each net over it. Its 6.4 mW left through that
  strap into the M6 crossings above it, one V5 cut array each, and then along 3.7 um of 0.16 um M6
  to the nearest M7 strap. V5 and M6 take 1.5 of the 2.89 points. The east inner link macro has no
  M7 strap over it at all.

Cells at row ends.
  Nearly every spot over 2% in the share lies at the end of a row beside a macro, where clock
  buffers and their loads gather. The rails stop at the macro's halo, and the M5 strap beyond the row end stands
  over the halo, so these cells are fed from one side, along M1 and M2 from a stack 4 to 5 um away.
  The rails alone take 1.1 to 1.3 points.

Bottom rows.
  The first VSS feed row lies 16.2 um up, and M7 carries the bottom rows' current down to them
  (0.6 to 0.8 points). This is the cause that release 1.1's share record found. At 645 ps it no
  longer decides either figure.

Grids tried
-----------

Each grid was first rebuilt in place on the routed database of the first layout, with its signal
wires removed and the same per-instance power, and solved both ways. The grids that fixed a cause
were then priced by a run of the flow from the floorplan to global route at eight threads, with
``make paths-grt`` for the loops on the global routes.

.. list-table:: In-place IR trials, percent of 0.7 V
   :header-rows: 1

   * - grid
     - share VDD
     - share VSS
     - sign-off solver VDD
     - sign-off solver VSS
   * - release 1.1's
     - 2.23
     - 2.47
     - 2.69
     - 2.89
   * - A: core M5 every 2.7 um
     - 1.34
     - 1.51
     - 2.37
     - 2.42
   * - B: M5 every 2.7 um and M6 0.288 um wide over link and reorder macros
     - 2.21
     - 2.48
     - 2.41
     - 2.47
   * - wider M6 over link and reorder macros alone
     - 2.21
     - 2.49
     - 2.41
     - 2.71
   * - C: core M5 every 3.6 um, offset 0.3 um
     - 1.64
     - 1.83
     - 2.38
     - 2.44
   * - C2: core M5 every 3.6 um, offset 2.17 um
     - 1.56
     - 1.43
     - 2.39
     - 2.44

.. list-table:: Global route, one run a grid
   :header-rows: 1

   * - grid
     - core_clk WNS (ps)
     - core_clk TNS (ps)
     - overflow (tracks)
     - chase, link to link address (ps)
     - chase, link to cell address (ps)
   * - release 1.1's
     - -59.3
     - -3,342.5
     - 24
     - -8.4
     - +8.6
   * - A
     - -56.7
     - -19,249.2
     - 22
     - -29.4
     - -6.5
   * - B
     - -66.3
     - -21,334.9
     - 58
     - -3.3
     - -3.6
   * - C
     - -35.8
     - -5,500.0
     - 15
     - +5.0
     - +20.5
   * - C2, kept
     - -39.6
     - -6,003.5
     - 13
     - -25.2
     - -5.3

Dense M5 everywhere (A) and extra straps over the spine's macros (B) both cost more than 15 ns of
TNS, and B, which leaves the share unmet, doubles the overflow. C and C2 differ only in the straps'
offset, yet their chase differs by 30 ps, so the chase at global route is priced within that much.
With C, pdngen added a 0.16 um M7 strap of each net in the 1 um gap between cell banks 0 and 1, from
2.2 to 89.2 um up, which ``make power-sources`` then listed as four more feed points of each net for
the chip's M8 straps to join. C2 moves the M5 pairs 0.6 um clear of the gaps between the banks and
between the spine's columns, and keeps release 1.x's 263 VDD and 220 VSS feed points.

Results
-------

C2 was routed with its ECO round (``make eco``)::

  setup slow core_clk: wns -11.6 ps, tns -53.8 ps, 23 failing of 48362
  hold fast core_clk: wns 13.9 ps, tns 0.0 ps, 0 failing of 48362
  hold buffers 20053, 1376.2 um2 of 23100.6 um2 (5.96%)

The router reports no violation after the round. Two more runs of ``make eco`` from the floorplan,
after the grid's comment was written, gave the same figures and final DEFs that differ from the
measured one (sha256 4d1b407f...) only in the order of the pins listed for one to four nets, and the
same share figures. The first layout ended its round at -4.5 ps and
-13.8 ps with 7 failing endpoints, and C, routed once, at -3.0 ps. The failing paths run from the
arbiter's candidates into the link macros' addresses and the write bus. On the flow's parasitics the
chase ends at +8.0 ps (link read to link address) and +13.5 ps (to the cell address), against +12.8
and +27.1 ps on the first layout.

``signoff run signoff/rru-1g55.toml --only power,ir -j 4`` ran on each layout, into
``build/signoff/ir0`` for the first (196.02 mW) and ``build/signoff/ir1`` for C2::

  PASS  power        5 of 5 items passed, 729 s
  PASS  ir           2 of 2 items passed, 1100 s
  figures: power_mw=196.26

.. list-table:: Worst static drop, percent of 0.7 V
   :header-rows: 1

   * - figure
     - release 1.x
     - first layout
     - C2
   * - sign-off ir check, VDD
     - 2.55
     - 2.69 (link macro 1)
     - 2.39 (west context macro)
   * - sign-off ir check, VSS
     - 2.74
     - 2.89 (link macro 1)
     - 2.42 (west context macro)
   * - link and reorder macros, VDD / VSS
     - 2.55 / 2.74
     - 2.69 / 2.89
     - 1.63 / 2.24
   * - share, VDD (``make ir-share``)
     - 1.81
     - 2.23 (24 pins over 2%)
     - 1.77 (cells at (376.5, 74.3) um)
   * - share, VSS
     - 2.37
     - 2.47 (76 pins over 2%)
     - 1.71 (cells at (376.5, 74.5) um)

The release 1.x share figures are release 1.0's, at 678 ps with the unscaled macro figures. The
sign-off's figure stays under release 1.x's, so the allowance that the integration notes give
the chip's M8 and M9 grid holds. The worst spot is now the west context macro, whose drop is mostly
its own M4 bars (1.08 points on VSS) and did not change with the grid. The east inner link macro
remains the worst spine macro (2.24% VSS), with 1.04 points in the M6 run to the M7 strap at its west
edge. In the share the worst cells are again a clock buffer's group at a row start, east of cell bank
3, with 0.69 to 0.76 points in the rails.

Not checked
-----------

The grid was not run through the sign-off's drc, lvs, slack or routing checks, and the timing above
is the flow's. Electromigration was not run. The chase was not timed on sign-off parasitics, and C
was not timed with ``make paths`` after routing. Each grid was routed once, so the differences in
the global-route table are within the spread of single runs.
