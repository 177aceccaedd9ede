Mutant score of release 2.1
===========================

The sign-off's mutant check was run on release 2.1's RTL (commit 026ed65, the crowded-window hold,
crowded-first release, the flop queue's pair count and the plane arbiter's kept turn) with the
bench of the sign-off run list, 18 runs at 645 ps. The draw is release 2.0's at the same places,
because it follows each expression's own text. The score meets both bars (the check's line, then
its two scored items in ``report.json``)::

  signoff run signoff/rru-1g55-eco1.toml --only mutants -j 4 --out build/signoff/mutants
  FAIL  mutants      2 of 3 items passed, 525 s
          fail pending/*: nothing fails under the pending row rru-1g55-eco1:mutants: remove the row
  all      86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent, 1 set aside)
  control  95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

The check failed only on its pending row, which listed release 2.0's score of 25, so the row was
removed from ``signoff/pending``. The whole check took 8 min 47 s at four jobs. Run again after the
removal, it passed (``PASS  mutants  2 of 2 items passed, 498 s``, 8 min 21 s) with the same five
survivors. ``make sim-zero-start`` passes all 18 runs of the list in 43 s, the bench's build
included.

.. list-table::
   :header-rows: 1

   * - draw
     - release 2.0 (locked bench)
     - release 2.1 (bench with the runs above the window limit)
   * - all modules, at least 26 of 30
     - 25 (survivors 1, 11, 12, 20, 23)
     - 26 (survivors 1, 11, 20, 23)
   * - control logic, at least 14 of 20
     - 20 (101 proved equivalent)
     - 19 (survivor 98, 101 proved equivalent)

Mutant 12 inverts bit 1 of the plane arbiter's masked grant, so that in a cycle after a lone grant
to plane 0 in which plane 1 requests, nothing is granted and a cycle of report intake is lost. It
survived release 2.0 and is now caught by ``+test=small +burst_margin=-2 +seed=2``, whose one-cell
bursts above the window limit are held to the saturating regime's credit bound. Applied by hand to a
copy of the RTL, it fails that run with plane 1 credits 119 to 206 fab cycles after their cells
against 47 (the unchanged RTL gives 29). The other 17 runs pass with it, so only one run of the list
catches it.

Survivors
---------

Each survivor was applied by hand to a copy of the RTL outside the repository, and all 18 runs of
the list pass with each of them, as in the sign-off. A monitor in a copy of the testbench read the
unchanged RTL's signals in the same 18 runs and counted the states in which each mutant would change
anything. No test at the ports
within the interface's bounds reaches any of the five:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no test at the ports reaches it
   * - 1
     - plane 1's context, the sequence compare of the kill capture held true
     - The reorder manager changes the kill's source and sequence only in the cycle in which
       ``kill_valid`` rises after at least two cycles low, which clears the taken flag, and the
       context cannot take the kill in that cycle. The held copy equals the kill from the next cycle
       on, so the compare is true whenever the rest of the term is. The monitor found no cycle in
       which it differs.
   * - 11
     - plane 1's write queue, entry 3 never offered while free (seven entries instead of eight)
     - The queue fills only while bank writes wait, and the plane's FIFO absorbs the extra stall.
       Over seeds 1 to 10 of the workload, small, burst, random and full runs, credits within the
       window limit come back by fab cycle 6 with and without the mutant (bound 10), the standing
       backlog's worst credit is 27 fab cycles with the mutant and 25 without (bound 47), and the
       workload delivers 396.0 Gb/s in both (bar 395.6). Over seeds 1 to 30 of
       ``+burst_margin=-1`` the worst credit is 32 with it and 31 without. The interface bounds
       these figures, and the mutant moves them by less than their spread between seeds.
   * - 20
     - output queue, an entry written with the second lane's item in every cycle without it
     - The extra write goes to the entry just past the live ones, which becomes live only in a cycle
       that writes it again with a valid item. The monitor counted 371,685 such writes and none to
       an entry live in the next cycle.
   * - 23
     - plane 1's FIFO entry 11, its clock gate on the inverted ``fab_clk``
     - The entry is written at the falling edge with the word that the rising edge would write,
       because its data and write select come from flops. The core reads the entry only after the
       write pointer has crossed, and its old word was read before its credit came back, so a
       simulation without delays cannot show the earlier write.
   * - 98
     - window macro 0's flop queue, entry 11 never written from the first lane
     - The room flag now closes the queue after a pair of stores, so the first lane stores into a
       queue of at most 10 entries (a fill of 9 counted, plus one store granted in the cycle before)
       and always finds a lower entry free. Entry 11 is taken only by the second lane of a pair.
       In every run the first lane met at most 10 entries held, while 12 were reached. Release
       2.0's small run caught it in a queue that could then take more stores than it held.

Not run or open
---------------

No test was added, because none of the five is visible at the ports. The survivors were checked at
645 ps only. The monitor and the hand-applied mutants were run outside the repository and are not
make targets.

Two failures of the unchanged release 2.1 RTL were seen in the seed sweeps. ``+test=ready`` fails
at seeds 2, 4 and 10 at 645 ps and at seeds 5 and 10 at 678 ps, in its reorder model case with
``eg_ready`` held low in bursts, where the worst credits come back 24 to 152 fab cycles after their
cells against the bench's 10. Release 2.0's RTL passes seeds 1 to 10 of that run at 645 ps, and
seed 1, the run in the sign-off list, passes. ``+test=small +burst_margin=-2`` fails at 8 of seeds
1 to 30 at 645 ps on the saturating credit bound (worst credits of 70 to 86 fab cycles against 47),
as ``make sim-beyond`` reports too. Seeds 1 to 3, the runs in the sign-off list, pass.

``make sim-zero-start TB_PERIOD_NS=0.678`` runs the list at 645 ps, because every run of the list
carries ``+period_ns=0.645`` and the bench reads the first one (the workload gives 396.2 Gb/s). The
list at 678 ps was therefore run with that argument taken out, and all 18 runs pass (workload
377.3 Gb/s).
