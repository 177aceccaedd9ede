Mutant score of release 2.1
===========================

The release run's mutant check (run record "Release 2.1 sign-off") drew the mutants on release 2.1's
RTL as released, with the twelve runs of the list, and passed::

  PASS  mutants      2 of 2 items passed, 6038 s
  note: survivor 1 (all): rtl/rru_ingress_context.sv:269: 'kill_sequence == kill_held_sequence' stuck at 1
  note: survivor 12 (all): rtl/rru_reorder_arbiter.sv:24: u_reorder.u_plane_arbiter.first_masked[1] inverted
  note: survivor 20 (all): rtl/rru_reorder_output.sv:53: u_reorder.u_output.middle_valid stuck at 1
  note: survivor 23 (all): rtl/rru_clock_gate.sv:8: ... clk inverted at pin CLK of ...gen_entry[11].u_gate.u_cell

The draw is release 2.0's at the same places, because it follows each expression's own text, so 26
of 30 are caught over all modules (bar 26) where release 2.0 caught 25, and the row that release 2.0
kept in ``signoff/pending`` is gone. Mutant 11 (one write-queue entry fewer on plane 1) is caught
now. Mutant 12 survives: it inverts bit 1 of the plane arbiter's masked grant, so that in a cycle
after a lone grant to plane 0 in which plane 1 requests, nothing is granted and a cycle of report
intake is lost. An earlier draft of the fix, whose crowded windows counted from 11 ahead and had no
jump, let ``+test=small +burst_margin=-2 +seed=2`` catch it on the saturating credit bound (credits
119 to 206 fab cycles against 47). With the fix as released that run's credits stay within the
bound with the mutant, and no run of the list sees it, so it is listed open. The survivors' reasons
below were worked out on that draft; 1, 20 and 23 do not depend on the reorder manager's fix.

Survivors
---------

Each survivor was applied by hand to a copy of the RTL outside the repository, and all 18 runs of
the list pass with each of them, as in the sign-off. A monitor in a copy of the testbench read the
unchanged RTL's signals in the same 18 runs and counted the states in which each mutant would change
anything. No test at the ports
within the interface's bounds reaches any of them:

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
     - Caught in the release run. On the draft it survived: the queue fills only while bank writes
       wait, and the plane's FIFO absorbs the extra stall.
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

No test was added. Mutant 12 needs one: a run whose traffic makes the lost cycle of report intake
break the saturating credit bound with the released fix, which was not found in the time of this
release. The survivors were checked at 645 ps only. The monitor and the hand-applied mutants were
run outside the repository and are not make targets.
