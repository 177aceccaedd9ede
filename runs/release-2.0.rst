Release 2.0 sign-off
====================

The release run started from a clean clone of commit 72bad5a, with ``build/`` linked to an empty
folder under /var/cache and the environment emptied but for the tool paths. One command,
``make signoff SIGNOFF_FLAGS=--record``, ran synthesis at 645 ps, the flow with its ECO round, the
GDS and the hand-off views, the whole sign-off of ``signoff/rru-1g55.toml`` at four jobs and then
``make checks``. It took 123 minutes and exited with 2, because one of the project's own checks
failed (below). The clone lay outside the folder that holds the locked files, so the sign-off's
lock check was not applicable there; ``signoff run --only lock`` on the same locked files in the
working checkout of bccb7ee passed 3 of 3.

The flow ended its ECO round at +10.3 ps on core_clk at SS with no failing endpoint, hold +14.1 ps at
FF, 145,227 cells, router violations 0::

  setup slow core_clk: wns 10.3 ps, tns 0.0 ps, 0 failing of 48362
  setup slow path_delay: wns 65.1 ps, tns 0.0 ps, 0 failing of 2589
  hold fast core_clk: wns 14.1 ps, tns 0.0 ps, 0 failing of 48362
  hold buffers 18901, 1260.1 um2 of 23050.3 um2 (5.47%)

Sign-off
--------

::

  SIGNOFF OPEN rru-1g55 (not signed off): 26 passed; open: mutants; not applicable: lock, frozen,
  antenna, rebuilt, levels, faults, record
  PASS  equiv        6 of 6 items passed, 1154 s
  PASS  bench        17 of 17 items passed, 1564 s
  PASS  slack        42 of 42 items passed, 2626 s
  PASS  ir           2 of 2 items passed, 3089 s
  PASS  gatesim      24 of 24 items passed, 3093 s
  PASS  drc          3 of 3 items passed, 4702 s
  OPEN  mutants      1 of 2 items passed, 5137 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
  PASS  clocks       22 of 22 items passed, 6896 s

Passed: size, placement, structure, design, grid, lvs, equiv, coverage (99.16% lines, 98.78%
branches), crossings 10 of 10, rtl, bench 17 of 17, macros, power, electrical, parasitics, slack 42
of 42, corners, ir, gatesim 24 of 24, routing, drc, exceptions, clocks, constrained, sdc and goals.
The mutant score is open under its row in ``signoff/pending``. The run wrote the grade's figures into
``runs/signoff.csv``.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - value
   * - setup, func at SS, TT, FF
     - +9.9, +90.6, +126.5 ps, TNS 0
   * - setup, shift at SS, TT, FF
     - +2406.9, +2545.8, +2626.2 ps
   * - hold, both modes, at SS, TT, FF
     - +18.3, +12.7, +9.6 ps
   * - clock latency, skew, clock slew, port skew
     - 292.9, 39.4, 26.8, 13.7 ps
   * - static IR drop
     - 2.39% VDD (16.7 mV), 2.42% VSS (16.9 mV)
   * - power at TT
     - 196.8 mW: 119.0 internal, 31.8 switching, 1.8 leakage, and 105.4 in the macros with the
       grade's added figures
   * - bench
     - egress 396.2 Gb/s, one-cell backlog 393.7 Gb/s, ingress 256 Gb/s a plane, credits within 6
       fab cycles, 29 when the windows saturate, port latency 17.6 core cycles
   * - synthesized cells, registers, placed cells
     - 106,744, 33,566, 145,227
   * - die, core, utilization
     - 468.99 x 120.42 um (56,475.8 um2), 464.67 x 116.10 um, 68.0%

Own checks
----------

``make checks`` on the release database:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clocks and skew table
     - pass: core_clk insertion 283.4 ps, skew 35.4 ps at SS and 26.9 ps at FF; fab_clk 338.9 ps,
       43.9 ps; mgmt_clk 101.4 ps, 4.4 ps; 19 offsets within 120 ps, widest -20.6 ps; 19 rows
   * - hold-buffer share
     - pass: 5.47% (1,260.1 of 23,050.3 um2)
   * - SLVT share
     - pass: 12.04% (17,483 of 145,227 cells)
   * - floorplan
     - pass: 469.0 x 120.4 um, placed utilization 64.0%, 12 macros
   * - scan shift
     - pass: 16 chains shifted through
   * - four-state reset, RTL and netlist
     - pass
   * - feed points of the IR analysis
     - pass: 263 VDD, 220 VSS, unchanged
   * - release latency
     - pass: 7 core cycles over 16 packets, limit 8
   * - views read back
     - **fail**: 16 of 17 liberty rules pass; the SS model's ``eg_ready`` setup arc leaves -2.2 ps of
       the 340 ps input budget, where the layout has +18.5 ps on that port

``make ir-share`` on the release database, with the sign-off run's per-instance power and the
grade's macro figures alone, reads 1.15% on VDD and 1.29% on VSS against the 2% share, 0 pins over
it::

  PASS  ir share VDD: worst drop 1.15% of 0.7 V (8.0 mV) against 2.0%, at (376.245, 86.130) um on M1
  PASS  ir share VSS: worst drop 1.29% of 0.7 V (9.0 mV) against 2.0%, at (376.164, 4.860) um on M1

Landing check and views
-----------------------

``.ci/run`` on a fresh clone of bccb7ee with an empty HOME, after the release run, ended
``ci: 10 passed, 0 failed, 14 minutes``; the commits after it change documents and run records only.
The hand-off views were built by ``make signoff`` and read back by ``make check-views``;
none is committed.
