Power grid for the IR limit
===========================

The sign-off run at RTL freeze failed its static IR check at 16.7% on VDD and 19.9% on VSS against
3%. Its feed points also stopped at 425 um along and 102.6 um up, while the outline had grown to
469 x 120 um, so the east end and the top row of M8 crossings were not fed.

Causes
------

Feed points.
  The points were typed in for an earlier outline. ``scripts/power_sources.py`` now writes every
  crossing of the chip's M8 straps (one per supply every 21.6 um, VDD from 5.4 um and VSS from
  16.2 um) with the M7 straps of the final DEF into the sign-off configuration, and the check
  ``check-power-sources`` fails when the two differ. With all 258 VDD points the old grid still
  dropped 16.4% on VDD (``signoff run --only power,ir``), so the feed was not the main cause.

Context macros.
  The analysis gives each fakeregfile_32x46 9.1 mW: 8.1 mW of Liberty power on its two clock pins
  and the 1 mW that the limits add. The macro is 6 x 17 um. The core grid put one M5 pair over its
  M4 bars and no M6 strap across it, since the M6 pitch was 21.6 um, so all its current ran along a
  0.12 um M5 strap to the nearest M6 strap below or above it.

Cells.
  Away from the context macros cells dropped 1.0% to 2.5%, with 3% to 5.5% beside those macros and
  at the link macros in the spine.

Fix
---

Trial grids were built in place on the routed database of the freeze run and solved with the same
per-instance power, layer resistances and feed points as the sign-off check. Core M6 at 10.8 um
alone brought the worst drop to 9.4% and 10.9%. A macro grid over each context macro with an M5 pair
every 0.96 um and M7 pairs of its own every 2.16 um, which the chip's M8 straps cross, took the
context macros under 2%, but only where the core M6 straps cross the macro often enough to join
those M7 straps to the macro's M5 on both sides of each feed: at a 10.8 um M6 pitch VSS stayed at
8.3%. Core M6 every 5.4 um crosses each context macro three times a net.

The first full run with 0.288 um M6 straps every 5.4 um, and dense M5 over the link macros, overflowed
the global router by 87 tracks and missed core_clk by 127 ps at global route. The grid that was kept
uses 0.16 um M6 straps every 5.4 um in the core, 0.288 um straps every 10.8 um over the cell banks,
where M6 carries the plane buses, and no extra straps over the link macros.

.. list-table:: Global route, one run a grid
   :header-rows: 1

   * - grid
     - core_clk WNS (ps)
     - overflow (tracks)
   * - before, M6 0.288 um every 21.6 um
     - -17.3
     - 8
   * - M6 0.288 um every 5.4 um, M6 every 10.8 um over banks, M5 over link macros
     - -127.0
     - 87
   * - M6 0.16 um every 5.4 um, M5 every 1.92 um over link macros
     - -90.9
     - 26
   * - M6 every 10.8 um, M7 every 5.4 um, M5 and M6 over context macros
     - -77.9
     - 19
   * - kept: M6 0.16 um every 5.4 um, context macro grid
     - +5.7
     - 32

Runs of the same flow differ by tens of picoseconds at global route with small changes of the grid,
so the table shows which grids route, not which is faster.

Results
-------

The kept grid routes with every path met before the ECO round, which then finds nothing to repair
(``make eco``)::

  setup slow core_clk: wns 16.9 ps, tns 0.0 ps, 0 failing of 48352
  setup slow fab_clk: wns 114.6 ps, tns 0.0 ps, 0 failing of 20286
  hold fast core_clk: wns 9.3 ps, tns 0.0 ps, 0 failing of 48352
  hold fast fab_clk: wns 6.1 ps, tns 0.0 ps, 0 failing of 20286
  cells 140261: LVT 18821, RVT 106855, SLVT 14585 (10.4%)
  hold buffers 15165, 1046.1 um2 of 22776.3 um2 (4.59%)
  utilization 67.2%
  clock core_clk slow: 23354 pins, insertion 299.9 ps, mean 271.3 ps, spread 49.0 ps
  clock fab_clk slow: 10132 pins, insertion 333.9 ps, mean 314.5 ps, spread 44.6 ps

The router reports no violation after detailed routing or after the ECO round.
``signoff run signoff/rru.toml --only power,ir``::

  PASS  power        5 of 5 items passed, 586 s
  FAIL  ir           2 of 3 items passed, 927 s
          fail pending/*: nothing fails under the pending row rru:ir: remove the row
  figures: power_mw=189.72

.. list-table:: Worst static drop
   :header-rows: 1

   * - where
     - before
     - now
   * - VDD
     - 16.7%
     - 2.55% (link macro)
   * - VSS
     - 19.9%
     - 2.74% (link macro)
   * - context macros
     - 16.7% VDD, 19.9% VSS
     - 2.30% VDD, 2.34% VSS
   * - standard cells
     - 1.4% to 5.3%
     - up to 1.69% VDD, 2.65% VSS

The block's own target of 2% (design review R12) is missed by up to 0.74 points. The worst drop is
at the four link macros and two reorder macros in the spine, 6.1 mW each, and at cells near the
bottom edge of the spine, where the first VSS feed row lies 16.2 um up. Denser M5 over the link
macros brought them to 1.3% in a trial grid, but that grid missed core_clk by 91 ps at global route
in its one run. The integration notes give the measured figure.

The project's own checks on this database all pass: clock insertion 333.9 ps (fab, SS), core_clk
skew 49.0 ps at SS and 41.8 ps at FF over every register and macro clock pin, no scheduled offset,
hold buffers 4.59%, SLVT 10.40%, scan shift through all 16 chains, the four-state run on the RTL and
on the routed netlist, and the feed-point list. The equivalence checker proves the routed netlist
equal to the RTL (exit 0).

.. image:: pictures/routed_5.png
   :width: 900

Sign-off run
------------

``signoff run signoff/rru.toml -j 4 --record`` on this database took 95 minutes, peaked at about
35 GB, and rewrote ``runs/signoff.csv``::

  SIGNOFF OPEN rru (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; not
  applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS  slack        42 of 42 items passed
  PASS  ir           2 of 2 items passed
  PASS  clocks       22 of 22 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  OPEN  gatesim      22 of 24 items passed
          fail synth/test=small: fails from seed1, seed2, seed3, ones
          fail final/test=small: fails from seed1, seed2, seed3, ones

.. list-table:: Slack in the sign-off run (ps)
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func
     - +20.7
     - +118.8
     - +153.7
     - +20.7
     - +14.1
     - +3.1
   * - shift
     - +2217.5
     - +2435.9
     - +2551.6
     - +20.7
     - +14.1
     - +3.1

No endpoint fails, so every TNS is 0. Clock latency is 298.5 ps, skew 47.4 ps, clock slew 26.2 ps and
port skew 25.4 ps. Power is 189.7 mW, 100.0 mW of it in the macros. The drop is 2.55% on VDD and
2.74% on VSS (19.2 mV). drc judged 56,566 markers in rules that stock blocks break too as not failing.

Everything open comes from the small run, as before. The all-ones reset_min failure of the previous
run is gone: the testbench had counted a clock edge in the same time step as the reset assertion as
the first edge after it, and a reset swept onto a fab_clk edge (3.000 ns after it) was checked one
edge early. A copy of the design that clears ``pl_credit`` one cycle later is still caught. RTL
reset_min with seeds 4 and 5, which the sign-off does not run, returns credits 13 to 18 fab cycles
late while one-cell packets prime the sources, the cause of the small run.
