Release 2.1 sign-off
====================

The release run started from a clean clone of commit cdc4b53 in the folder beside the locked files,
so that the sign-off's lock check ran too, with ``build/`` linked to an empty folder under
/var/cache and the environment emptied but for the tool paths. One command,
``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=3``, ran synthesis at 645 ps, the flow with its
ECO round, the GDS and the hand-off views, release 2.0's database from its commit (``make
release-2.0``), the whole sign-off of ``signoff/rru-1g55-eco1.toml`` at three jobs and then ``make
checks``. Its verdict is added below when the run ends.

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

The other checks (size, placement, structure, crossings, frozen, macros, grid, routing, drc, lvs,
equiv and rtl) read only the layout and the RTL, which are the 1.55 GHz run's, and passed there. The
bin is therefore **not signed off**: no single run gave SIGNOFF PASS for ``rru-1g475-eco1``.
