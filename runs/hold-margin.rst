Hold at FF in the flow and in sign-off
======================================

On the database of the power grid run the flow's final figures gave a worst hold slack of +6.1 ps at
FF, and the sign-off run gave +3.1 ps in both modes. The ECO round, which aimed at 5 ps on the flow's
own timing, had found nothing to repair, so the 5 ps kept for flat timing at the chip was not there in
sign-off.

Cause
-----

The worst sign-off endpoint is a scan path between two entries of plane 0's crossing FIFO, both on
``fab_clk`` behind their own clock gates. The flow reads the same path at +6.8 ps::

  gen_plane[0].u_ingress.u_fifo.gen_entry[0].word[236] -> gen_entry[7].word[236]/SI, FF

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - flow
     - sign-off
   * - launch clock at entry 0
     - 157.6
     - 159.4
   * - capture clock at entry 7
     - 197.0
     - 202.1
   * - data path (QN and one hold buffer)
     - 58.0
     - 57.4
   * - slack
     - +6.8
     - +3.1

Nearly all of the difference is in the capture branch below the clock gate of entry 7. Its trunk nets
read 3 to 14% more capacitance in the sign-off's parasitics (36.7 against 39.4 fF on the gate's first
net), and two buffer stages there are 2.9 and 1.2 ps slower. Over the whole block the sign-off's
extraction gives 7% less capacitance (218.3 against 235.2 pF), but more on the upper-layer clock
trunks.

The difference is the extraction alone. Each timer was run with each set of parasitics on the same
layout, and the slack followed the parasitics:

.. list-table::
   :header-rows: 1

   * - timer
     - parasitics
     - slack at the endpoint (ps)
   * - layout tool, SS and FF with ``read_spef -corner`` each, or FF alone
     - the flow's
     - +6.8
   * - OpenROAD, SS and FF, or FF alone
     - the flow's
     - +6.8
   * - layout tool, FF alone
     - sign-off's
     - +3.2
   * - OpenROAD, SS and FF, or FF alone
     - sign-off's
     - +3.1

Reading the parasitics once for both corners gave the same slack as reading them per corner, and so
did one corner against two, since the block has no generated clock. Over all 68,833 hold endpoints at
FF the flow reads a median of 0.5 ps above sign-off, with a 99th percentile of 8.1 ps. The largest
excess is 6.3 ps at endpoints whose flow slack is under 20 ps and 10.8 ps under 30 ps, and 84 of the
92 endpoints over 5 ps lie in plane 0's FIFO. The shift mode gives the same endpoints and figures.

Fix
---

The ECO round now aims at 12 ps: 7 ps for the extraction (6.3 ps, rounded up) and the 5 ps kept for
flat timing at the chip. Flow hold at or above 12 ps then means sign-off hold at or above 5 ps at every
endpoint whose difference is no larger than that seen near the margin. An endpoint with the largest
difference seen anywhere under 30 ps (10.8 ps) would still keep +1.2 ps.

The round also reads the sign-off run's parasitics per corner when the sign-off report names the
final DEF by its checksum. The old setting looked in a folder that no sign-off run writes. These
parasitics set only the figures before the round, because the layout tool's repair extracts again on
its own.

Results
-------

``make eco`` on a copy of the power grid run's build, then ``signoff run signoff/rru.toml --only slack
-j 2``::

  Found 124 endpoints with hold violations.
  Inserted 3845 hold buffers.
  Round 1 kept: setup slack 16.917, total 0.000, hold slack 13.736, pins at or over limits 0.
  PASS  slack        42 of 42 items passed, 3423 s
  figures: period_ns=0.678 setup_slack_ns=0.020658 hold_slack_ns=0.013496

.. list-table::
   :header-rows: 1

   * - figure
     - before (margin 5)
     - after (margin 12)
   * - flow setup, ``core_clk`` at SS
     - +16.9 ps
     - +16.9 ps
   * - flow hold at FF (core, fab, mgmt)
     - +9.3, +6.1, +11.2 ps
     - +13.7, +14.5, +14.8 ps
   * - sign-off setup, func at SS
     - +20.7 ps
     - +20.7 ps
   * - sign-off hold at FF, func and shift
     - +3.1 ps
     - +13.5 ps
   * - sign-off hold at SS and TT
     - +20.7, +14.1 ps
     - +27.2, +21.7 ps
   * - hold buffers (flow report)
     - 15,165, 4.59%
     - 19,010, 5.51%
   * - cells, utilization
     - 140,261, 67.2%
     - 144,106, 67.6%
   * - router violations after the round
     - 0
     - 0

The 3,845 new buffers feed 3,546 scan inputs (2,900 of them in the crossing FIFOs) and 90 data
inputs. That is many buffers for 124 endpoints, because the repair pads every input near the margin,
but the share stays well inside the 7% budget. A margin near 9 ps would cost less area and leave
about 2.7 ps for the chip. One buffer sits in the chase loop ahead of a link macro address, and the
loop's worst path went from +44.6 to +43.7 ps on the sign-off's parasitics.

Not run
-------

The round ran on a copy of the build, not from a clean checkout, and only the slack group of the
sign-off was run (at two jobs). The release run of the run record "Release 1.0 sign-off" repeats it
from a clean checkout with every check.
