Release 2.1 sign-off
====================

The release run started from a clean clone of commit cdc4b53 in the folder beside the locked files,
so that the sign-off's lock check ran too, with ``build/`` linked to an empty folder under
/var/cache and the environment emptied but for the tool paths. One command,
``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=3``, ran synthesis at 645 ps, the flow with its
ECO round, the GDS and the hand-off views, release 2.0's database from its commit (``make
release-2.0``), the whole sign-off of ``signoff/rru-1g55-eco1.toml`` at three jobs and then ``make
checks``. It took 182 minutes, the sign-off gave **SIGNOFF PASS** with 29 checks passed, and the
command exited with 2 because one of the project's own checks failed (below).

Release 2.0's final DEF rebuilt from commit 97aed6e with sha256 e0743df0...9923736, the same in two
fresh checkouts built beforehand and in the release run, so the frozen table compares with release
2.0 as released.

The flow ended its ECO round at +11.5 ps on core_clk at SS with no failing endpoint, hold +13.5 ps at
FF, 140,191 cells, router violations 0::

  setup slow core_clk: wns 11.5 ps, tns 0.0 ps, 0 failing of 48368
  setup slow path_delay: wns 80.9 ps, tns 0.0 ps, 0 failing of 2589
  hold fast core_clk: wns 13.5 ps, tns 0.0 ps, 0 failing of 48368
  hold buffers 18207, 1201.7 um2 of 22868.8 um2 (5.25%)
  clock core_clk slow: 23363 pins, insertion 312.9 ps, mean 284.0 ps, spread 67.3 ps

1.55 GHz bin
------------

::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  frozen       4 of 4 items passed, 531 s
  PASS  equiv        6 of 6 items passed, 1304 s
  PASS  bench        17 of 17 items passed, 2654 s
  PASS  slack        42 of 42 items passed, 3072 s
  PASS  ir           2 of 2 items passed, 3599 s
  PASS  gatesim      24 of 24 items passed, 4322 s
  PASS  drc          3 of 3 items passed, 5593 s
  PASS  mutants      2 of 2 items passed, 6038 s
  PASS  clocks       22 of 22 items passed, 9872 s
  SIGNOFF PASS rru-1g55-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Passed: lock, design, bench 17 of 17, coverage (99.17% lines, 98.80% branches), mutants (26 of 30,
survivors 1, 12, 20 and 23, run record "Mutant score of release 2.1"), gatesim 24 of 24, size,
equiv 6 of 6, rtl, structure, crossings 10 of 10, frozen 4 of 4 (ports, pins, pin order and outline
against release 2.0), placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics,
slack 42 of 42, clocks, electrical, sdc, constrained, exceptions and goals. The run wrote its figures
into ``runs/signoff.csv``.

.. list-table:: Sign-off figures, 1.55 GHz bin
   :header-rows: 1

   * - figure
     - value
   * - setup, func at SS, TT, FF
     - +10.0, +85.3, +121.3 ps, TNS 0
   * - setup, shift at SS, TT, FF
     - +2236.7, +2440.3, +2549.1 ps
   * - hold, both modes, at SS, TT, FF
     - +32.8, +20.7, +12.6 ps
   * - clock latency, skew, clock slew, port skew
     - 276.6, 60.3, 25.7, 20.7 ps
   * - static IR drop
     - 2.39% VDD (16.7 mV), 2.42% VSS (16.9 mV), at plane 0's context macro
   * - power at TT
     - 196.7 mW: 119.0 internal, 31.6 switching, 1.8 leakage, 105.0 in the macros
   * - cells
     - 102,097 synthesized, 140,191 placed, 33,569 registers, 67.7% utilization
   * - bench
     - egress 396.2 Gb/s, ingress 256.0 Gb/s per plane, one-cell backlog 393.1 Gb/s with credits
       within 32 fab cycles, port latency 17.6 cycles
   * - runs above the window limit (phases of ``+test=small +beyond``)
     - credits 25, 35 and 37 fab cycles at margin -2 (seeds 1 to 3), 40 and 22 at margin -1 (seeds
       1 and 26), 122 for the two-cell bursts; 0.967 to 0.995 cells per core cycle; no timeout pass

The project's own checks (``make checks``) passed but one: floorplan, hold share (5.25%), SLVT share
(13.40%), scan shift through 16 chains (33,555 flops), the four-state checks, the views (the SS
model's ``eg_ready`` setup margin +22.0 ps) and the release latency (7 cycles). The clock check
fails on core_clk skew among the registers without an offset at SS::

  FAIL  SS core_clk skew: 61.5 ps over 23346 pins without an offset, 251.4 ps at
        gen_plane[0].u_ingress.u_context.u_context.u_macro/rclk to 312.9 ps at
        u_egress.u_output.eg_data[214]$_DFFE_PP_/CLK, nominal 284.0 ps (limit 60)

It is open in ``signoff/pending``. The layout's clock tree spreads more than release 2.0's (run record
"Release 2.1 saturation fix"), and the setup and hold that the sign-off reads are met with it.


1.475 GHz bin
-------------

The 1.475 GHz bin reads the same layout with ``signoff/rru-1g475-eco1.toml``: release 1.x's limits,
the func constraints at 678 ps and the list's twelve runs at 678 ps. One sign-off run needs about
18 GB, and two side by side left 2.1 GB free within 25 minutes, so the whole run of this bin waited
for the other. It could not finish within this release's time after it, and was not run as one
command. Instead the checks that depend on the bin (its limits, constraints or bench period) ran
in a run of their own beside the 1.55 GHz run, at two jobs::

  signoff run signoff/rru-1g475-eco1.toml -j 2 --only design,bench,coverage,mutants,gatesim,power,ir,
    corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,goals,lock
  PASS  design       14 of 14 items passed, 64 s
  PASS  slack        42 of 42 items passed, 3351 s
  PASS  power        5 of 5 items passed, 3641 s
  PASS  coverage     3 of 3 items passed, 3777 s
  PASS  ir           2 of 2 items passed, 4084 s
  PASS  bench        17 of 17 items passed, 4084 s
  PASS  gatesim      24 of 24 items passed, 4774 s
  PASS  mutants      2 of 2 items passed, 5936 s

Lock, electrical, parasitics and corners passed too. Clocks, sdc, constrained, exceptions and goals
were still running when this release closed, so their results are not known. The bench ran the
twelve runs at 678 ps, the runs above the limit among them.

The other checks (size, placement, structure, crossings, frozen, macros, grid, routing, drc, lvs,
equiv and rtl) read only the layout and the RTL, which are the 1.55 GHz run's, and passed there. The
bin is therefore **not signed off**: no single run gave SIGNOFF PASS for ``rru-1g475-eco1``.
