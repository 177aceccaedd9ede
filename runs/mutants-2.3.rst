Mutant score of release 2.3
===========================

The mutant check drew its mutants on release 2.3's RTL as of 30717cf, with the hold storage and its
arrival stamps, the discard queue and ``HOLD_FULL``, and caught 23 of 30 over all modules with the
testbench of the release, against a bar of 26. Two survivors sat in logic that no listed run drove to
a visible outcome: plane 0's path flag, which no run read while the plane's report queue held an
older cell with its FIFO empty, and the egress reader's count of the discards it holds, which no run
filled behind a stalled release. The check failed::

  FAIL  mutants      1 of 2 items passed, 681 s
          fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent, 1 set aside)
  note: survivor 0 (all): rtl/rru_ingress_context.sv:272: 'kill_sequence == kill_held_sequence' stuck at 1
  note: survivor 7 (all): rtl/rru_pkg.sv:50: u_reorder.gen_hold[1].u_hold.pending_report[7] stuck at 0 in 'a - b', in the logic of u_reorder.hold_older
  note: survivor 9 (all): rtl/rru_reorder.sv:619: u_reorder.hold_head[102] stuck at 1 in 'hold_head[p].sequence_number - source_expected[hold_head[p].source]'
  note: survivor 12 (all): rtl/rru_ingress_queue.sv:74: gen_plane[1].u_ingress.u_queue.free[3] stuck at 0 in 'free | written'
  note: survivor 19 (all): rtl/rru_plane_ingress.sv:170: 'reports_busy || stage_busy' stuck at 0 in 'reports_busy || stage_busy || cells_busy'
  note: survivor 27 (all): rtl/rru_clock_gate.sv:8: ... clk inverted at pin CLK of gen_plane[1].u_ingress.u_fifo.gen_entry[11].u_gate.u_cell
  note: survivor 30 (all): rtl/rru_egress.sv:87: u_egress.u_queue.discards_queued stuck at 0 in 'discards_queued || discard_busy'
  note: survivor 96 (control): rtl/rru_reorder_source.sv:153: '!hold_report' stuck at 1 in 'own && report_complete && !report_in_window && !hold_report'
  note: survivor 98 (control): rtl/rru_reorder.sv:790: bit 0 of 'store_shut[b] + 2'd1' stuck at 1
  note: survivor 99 (control): rtl/rru_reorder.sv:788: '!store_waiting[b] || store_room[b]' stuck at 0

Two phases were added to the stall run, whose list entry is unchanged, so the list keeps its twelve
runs. Each starts from a restart with seed 1 and holds ``eg_ready`` low while a 20-cell packet's beats
stall at the egress:

* ``stall_behind_discards_s1`` sends four discarded packets of 40 cells on plane 1 and then a one-cell
  packet that is released behind them. The egress reader follows one discarded packet at a time, so
  that packet must leave within 20 + 40 + 24 core cycles after ``eg_ready`` rises: the long packet's
  beats, one chase and the read pipeline.
* ``stall_lag_discard_s1`` sends discarded packets on plane 0 until the next one's report waits at
  the plane's head for discard-queue room, then packet E of another source behind it, while E + 1 to
  E + 28 go on plane 1. The 13 packets beyond the window must be held until E has been judged, with
  ``HOLD_FULL`` at zero (the interface's hold covers 13), and every packet of the source must leave.

On the unchanged RTL both phases pass at 645 and 678 ps. The released packet leaves 61 core cycles
after ``eg_ready`` rises at both periods, and ``HOLD_FULL`` reads 0. With ``+lag_beyond=16`` it reads
208 at 645 ps and 204 at 678 ps, and every packet still leaves. The stall run takes 64 us of simulated
time instead of 60 us. ``make sim`` passes its twelve runs from the zero and the random start,
``make sim-beyond`` passes 90 of 90 and the three-plane discard run passes, at ``TB_PERIOD_NS=0.645``
and at ``0.678``. The check with the new testbench gave::

  FAIL  mutants      1 of 2 items passed, 595 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)

.. list-table::
   :header-rows: 1

   * - group
     - caught or hung
     - survived
     - bar
   * - all, before
     - 23 of 30
     - 0, 7, 9, 12, 19, 27, 30
     - 26
   * - all, after
     - 25 of 30
     - 0, 7, 9, 12, 27
     - 26
   * - control, before and after
     - 17 of 20
     - 96, 98, 99
     - 14

The bar is missed by one mutant, and the miss stands in ``signoff/pending``. The command was
``signoff run signoff/rru-1g55.toml --only lock,design,bench,mutants -j 4 --out build/signoff/mut``.
It took 682 s before the change and 596 s after it, of which the bench check took 34 and 51 s.

Caught by the new phases
------------------------

The lines below come from the testbench built against the check's mutated RTL and run from the
all-ones start that the check uses. Both mutants are caught at 678 ps as well.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - phase and failing line
   * - 19
     - plane 0's path flag without its report queue and context stage
     - ``stall_lag_discard_s1``: source 0x02 sequence 0x79e7 never left (E + 16, judged at once and
       dropped while E waited on plane 0), with the rest of the run behind it
   * - 30
     - the egress reader counts a discard as held only while it chases one, so discards fill its
       queue behind a stalled release
     - ``stall_behind_discards_s1``: the packet released behind discarded ones left 181 core cycles
       after eg_ready rose, limit 84

Survivors
---------

With survivors 7, 9 and 96 the small, stall and ready runs give the same worst credits as without a
mutant at 645 ps: 39 and 36 fab cycles where the windows saturate in the small and stall runs, 6 in
the ready run.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no test at the ports reaches it
   * - 0
     - plane 1's context, the sequence compare of the kill capture held true
     - As in releases 2.1 and 2.2: the compare is redundant, because the held copy equals the kill
       from the cycle after the kill changes, and the context cannot take the kill in that cycle.
   * - 7
     - plane 0's hold reads the stamp of plane 1's pending push with bit 7 cleared
     - A report pushed into plane 1's hold that is younger by less than 128 ``fab_clk`` cycles, with
       bit 7 of its stamp set, counts as older than plane 0's head in the one cycle that it is
       pending, so plane 0's next injection waits a cycle. Plane 1's own head waits for plane 0's
       older one, so plane 1's hold fills after at most 13 such pushes and the wait ends. Only the
       time of a held report's judgement moves, by a few cycles.
   * - 9
     - plane 1's hold, bit 9 of its head's sequence held at 1 in the window test
     - A held report that its window has reached, while the expected entry is complete and releases
       go on, waits until that entry empties or releases stop for 7 cycles, where it would enter the
       window at once. The entries ahead of it are released in order either way, and the report then
       goes straight out, so only the hold drains later. A test would need plane 1's hold kept at
       such a head while the source's window stays still and releases go on for other sources, with
       reports of other sources far beyond their windows behind it, which this release did not build.
   * - 12
     - plane 1's write queue, entry 3 never offered while free (seven entries instead of eight)
     - As in release 2.2: only timing changes. The small run's worst saturating credit is 41 fab
       cycles against 39 without the mutant, within the 45 of the 1.55 GHz grade, and the stall
       run's is 36 in both.
   * - 27
     - plane 1's FIFO entry 11, its clock gate on the inverted ``fab_clk``
     - As in releases 2.1 and 2.2: the entry takes the same word half a cycle early, from flops, and
       is read only after the write pointer has crossed.
   * - 96
     - source 27 counts a held report as one discarded beyond its window when its flag is checked
     - The flag falls only after a whole ``TIMEOUT`` period in which the source's reports were all
       held and none stored. A lag that long lets the release timeout pass E first, and a report
       beyond a complete entry is held only while releases go on and is judged once they stop for 7
       cycles. On 317252c, whose hold kept such reports with ``eg_ready`` low, a phase with a
       ``TIMEOUT`` of 1024 caught it: the source drained behind the held egress and plane 1's credit
       came back after 125 fab cycles against 47.
   * - 98
     - the flop-queue hold starts after 2 cycles of a shut queue instead of 3
     - As in release 2.2 (its mutant 95): the releases held a cycle sooner are served again once the
       queue opens. The stall run's worst saturating credit is 33 fab cycles against 36.
   * - 99
     - a queue once shut for 3 cycles holds the releases whenever it is shut again
     - As in release 2.2 (its mutant 96): it costs release cycles and loses no packet. The small
       run's worst saturating credit rises to 43 fab cycles against 39, within 45.

Earlier draws
-------------

The RTL changed three times while this work went on, and each draw followed its text. On 952dc1f the
check caught 23 of 30 (793 s). On 317252c it caught 22 of 30, and 26 of 30 with the two phases above
and a third that held 30 reports on plane 1 with ``eg_ready`` low, which also caught a hold whose room
fell one entry early and the window test of survivor 9. From 0a35718 on, a report beyond a complete
entry is held only while releases go on, so that phase no longer held its reports and was removed. On
0a35718 the release's testbench caught 23 of 30. A version of the lag phase sent 16 packets beyond
the window, which 0a35718 held without a wait (a 17th gave ``HOLD_FULL`` 206). On 30717cf, whose hold
takes a plane's reports only while three entries are free, it failed with ``HOLD_FULL`` 208, and the
phase now sends 13, as the interface states.

Not run or open
---------------

The bar of 26 is missed by one. Survivors 7, 9, 12, 96, 98 and 99 have no test, and 0 and 27 cannot
have one. The survivors' figures were taken at 645 ps only, from the listed runs at one seed each. The
check of the 1.475 GHz bin, whose bench runs at 678 ps, was not run. The new phases run at two planes
only, since the three-plane build runs the discard phases alone.

After the defect mends
----------------------

The mends of release 2.3's defects (run record "Release 2.3 defects") change the RTL that the check
draws from, so it was run again on main (RTL of 1ddf364, the RTL of the layouts that followed, with
its testbench) with ``signoff run signoff/rru-1g55.toml --only lock,design,bench,mutants -j 4``::

  OPEN  mutants      1 of 2 items passed, 862 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
          note: survivor 0 (all): rtl/rru_reorder.sv:473: 'hold_valid == '0' stuck at 1, in the logic of u_reorder.gen_source[0].u_source.holds_empty
          note: survivor 1 (all): rtl/rru_ingress_context.sv:275: 'kill_sequence == kill_held_sequence' stuck at 1 in 'assign kill_taken_next = ...'
          note: survivor 8 (all): rtl/rru_pkg.sv:74: gen_plane[1].u_ingress.path_stale stuck at 0 in 'a_stale || stamp_before(a, b)', in the logic of u_reorder.inject_older_elsewhere
          note: survivor 12 (all): rtl/rru_ingress_queue.sv:87: gen_plane[1].u_ingress.u_queue.free[3] stuck at 0 in 'free | written'
          note: survivor 13 (all): rtl/rru_reorder_arbiter.sv:24: u_reorder.u_plane_arbiter.first_masked[1] inverted

The control draw caught 16 of 20 (survivors 97, 99, 100, 104). Each survivor was built by hand on a
copy of the RTL and run in the bench at 645 and 678 ps, with traffic aimed at it:

* 0 sets a source's unheld flag while a hold is not empty. A report then passes older reports held
  from its own plane. That changes an outcome only while the source's expected packet is itself among
  them, which happens when the window moves onto packets that the hold took while they were beyond it.
  The stall run's phase ``stall_unheld_s1`` builds that case for source 0. With ``eg_ready`` low,
  plane 1 waits behind a discarded packet's report, and source 0 sends E - 16 to E - 1 on plane 1,
  E to E + 12 on plane 0 (held, since older cells wait on plane 1) and E + 13 and E + 14 on plane 1.
  Once ``eg_ready`` rises, the window moves on to E while E is still held, and the hold hands back E,
  E + 1 and so on, one every four core cycles. From 12 fab cycles after the rise, plane 0 sends
  E + 17, E + 15, E + 16 and E + 18 to E + 21 back to back, all within the sender's rule. The RTL
  holds each report beyond the window behind the held ones and delivers every packet, with credits
  within 6 fab cycles at 645 ps and 7 at 678 ps. The mutant judges some of them at once, in the cycles
  between two of the hold's hand-backs, and drops them, so the stall run fails at both periods, from
  the zero and the all-ones start, with ``stall_unheld_s1: source 0x00 sequence 0xd6dd never left, E
  0xd6cb held on plane 0 while its window moved to it`` and ``DROP_WINDOW is 3, expected 0`` at 645 ps
  (0xd6d9 of E 0xd6c7 at 678 ps). With ``+unheld_offset=N`` the late packets start N fab cycles after
  the rise: every even N from 0 to 28 at 645 ps and from 0 to 30 at 678 ps catches the mutant, and
  the RTL passes at every even N from 0 to 40 at both periods. A single late packet caught it at only
  one or two offsets.
* 1 is equivalent: the reorder manager starts a new kill only after ``kill_valid`` has been low for two
  cycles, which clears the taken flag, so the stale sequence compare is never reached.
* 8 leaves plane 1's stale path out of the injected report's answer for other planes. It needs a stale
  path, a held report and a source whose flag is set at once, which no phase builds. A hold's head is
  injected only after it was found ready a cycle before, from the same stamp compare without the
  mutant, so the answer differs only in a cycle in which plane 1's path turns busy at once with a stale
  stamp, as a kill's report on an idle plane does, and that kill's sequence is then behind the window.
  A monitor of that answer on a copy of the mutant saw no such injection in the release's twelve
  listed runs at 645 ps. It has no test.
* 12 leaves plane 1 with seven write-queue entries. Under full-rate traffic of 1 to 64 cells an entry
  lives 3.6 to 5.1 core cycles, so seven suffice, and the slot phases moved to plane 1 gave the same
  credits (6 and 7 fab cycles). The eighth entry matters only in the lockstep of a plane's writes with
  the egress chase below, where the RTL itself misses. Packets of 3 to 7 cells at the full rate of
  both planes, at seeds 1 to 3, gave the mutant a worst credit of 8 fab cycles at 645 ps. At 678 ps
  they gave it up to 17, but the RTL itself gave up to 16 at some lengths and seeds (and 16, 16 and 13
  at 8, 16 and 64 cells and seed 1), so no phase was drawn from them. It has no test.
* 13 costs plane 1 the turn for a cycle after a lone plane-0 grant: the plane arbiter grants nothing
  in that cycle. In about 700 saturating runs its worst credit was 43 fab cycles against the unmutated
  44 and the bound of 47. Same-source ties show it within the window limit, and the stall run's phase
  ``stall_tie_rate_s1`` now catches it. One source sends E on plane 0 and E + 1 on plane 1 in the same
  fab cycle, in two fab cycles of every three for 240 fab cycles, all one-cell packets in order (at most
  28 cells in 32 core cycles at 645 ps and 30 at 678 ps, none ahead of its sequence at the ports). The
  RTL grants one of the source's reports every core cycle and returns every credit within 6 fab cycles
  at 645 ps and 7 at 678 ps. The mutant takes two ties in three core cycles, so the report queues fill,
  and the phase fails at both periods, from the zero and the all-ones start, with ``plane 0 credit
  returned 11 fab cycles after its cell, limit 10`` and a worst credit of 31 and 32 fab cycles.

The two phases take the stall run from 86 to 90 us of simulated time at 645 ps and from 85 to 88 us
at 678 ps, and its run time from about 3.5 to 4 s.

With them the 1.475 GHz bin's check at 678 ps (``signoff run signoff/rru-1g475.toml --only
lock,design,bench,mutants -j 3``, RTL 1ddf364, bench 91cb828) catches 27 of 30, and both new phases
catch their mutants inside the stall run::

  PASS  all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
  PASS  control: 80 % (at least 70), 16 of 20 caught (1 others proved equivalent)
  0,all,caught,"test=stall,phases,period_ns=0.678",... u_reorder.gen_source[0].u_source.holds_empty

The 1.55 GHz bin's check at 645 ps (``signoff run signoff/rru-1g55.toml --only
lock,design,bench,mutants -j 3``, the same RTL and bench) gives the same score::

  PASS  all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
  PASS  control: 80 % (at least 70), 16 of 20 caught (1 others proved equivalent)

Survivors 1, 8 and 12 remain at both periods, and control survivors 97, 99, 100 and 104. The same
check before the two phases, on the same RTL, caught 25 of 30 at each period with survivors 0, 1, 8,
12 and 13.

The same probing found a miss of the unmutated RTL. In-order one-cell packets with each source on one
plane, one plane at full rate and the other at a third to a fifth of it, stay within the window limit
(26 to 32 cells in any 32 core cycles, ``FREE_SLOTS`` 931 or more), yet plane credits came back after
11 to 21 fab cycles, against the interface's 10. The late plane's write queue stays full for 9 to 15
cycles while its writes go to the bank that the egress chase reads in the same cycle, eight cycles
running, and each is cancelled. No listed run sends this traffic, and it is listed as open.

The tie-rate traffic shows a second miss of the unmutated RTL. Its seed sets the clock phases, and at
seeds 1 to 40 the phase failed at 9 seeds at 678 ps (credits 15 to 43 fab cycles) and at 1 seed at
645 ps (25 fab cycles), against the same 10. The reorder trace of the source shows the same picture at
seed 1, which passes, and at seed 3, which fails at 678 ps: the report of E + 1 often reaches the
reorder manager ahead of E's, and from then on nearly every report of the source is stored and
released through its window (about nine in ten of them at seed 1 and 645 ps), one report granted a
core cycle. What makes seed 3 fall behind was not traced. The phase uses seed 1, at which it passes at both periods,
while the mutant fails at every one of seeds 1 to 12 at both periods, with worst credits of 30 to 32
fab cycles. A change of the RTL that moves either plane's crossing by a core cycle can therefore make
the phase fail without the mutant, and it then has to move to another seed. The miss is listed as
open (design review M7), and ``make sim-tie-rate`` runs the phase alone at seeds 1 to 40, failing on
the seeds above::

  31 of 40 tie-rate seeds passed at 0.678 ns
  39 of 40 tie-rate seeds passed at 0.645 ns

The cause was traced at seeds 1, 3 and 14 at 678 ps with ``make trace-reorder`` and ``make
credit-probe`` at ``+test=stall +tie_rate_seed=N``, and with a probe of the write queues and the
buffer arbiter in a bench build of its own. Until the source is first crowded, about one plane-0 write
grant in four falls in a cycle in which the egress chase reads its bank, and the write is cancelled as
in M6 (51 of 191 at seed 1, 30 of 131 at seed 3, 18 of 72 at seed 14, against 17 to 20 % on plane 1).
At seed 14 plane 0's entry in bank 2 was granted at 924.693, 927.405 and 930.117 ns, each time with
the chase on bank 2, and written at 931.473 ns, while its report and those behind it waited. The tie
turn alternates the planes whatever their distance from E, so plane 0's lag shrinks only in cycles in
which plane 1's head is empty. Once a stored report of plane 1 lies 9 or more ahead of a complete E,
the source is crowded and both heads wait while its window releases E. The manager then repeats a
round of three cycles, the crowded wait, plane 0's report released at the head and plane 1's report
stored 12 ahead, and both planes move on by two sequences a round, so the lag stays. Two reports in
three core cycles (0.67 a cycle against 0.90 offered) fill plane 0's report queue, and its crossing
FIFO backs up. Seed 3 in ``make trace-reorder TB_PERIOD_NS=0.678 TRACE_ARGS="+test=stall
+tie_rate_seed=3 +trace_source=19"`` (each report one cycle after its grant) and ``make credit-probe
PROBE_ARGS="+test=stall +tie_rate_seed=3 +credit_probe=14 +period_ns=0.678"``::

  868357 TRACE c1269 report lane 0 plane 1 kind 0 seq 34c3: release 0 store 1 discard 0 | expected 34b7 map 0000010101010101
  868357 TRACE c1269 release grant: head complete 1, timeout 0, expected 34b7
  869035 TRACE c1270 state expected 34b8 map 0000101010101010
  869713 TRACE c1271 report lane 0 plane 0 kind 0 seq 34b8: release 1 store 0 discard 0 | expected 34b8 map 0000101010101010
  870391 TRACE c1272 report lane 0 plane 1 kind 0 seq 34c5: release 0 store 1 discard 0 | expected 34b9 map 0000010101010101
  870391 TRACE c1272 release grant: head complete 1, timeout 0, expected 34b9
  PROBE 925212 plane 0 credit 16 fab cycles, cell at 909.212 ns, 23 core cycles
  PROBE   plane 0: first 8 second 0 empty 0 unwritten 0 holding 0 tie 8 crowd_own 7 crowd_other 0 ...

At seed 14 the lag passes the window, plane 1's reports go to its hold, and each one's return keeps
plane 0's head waiting for a cycle, so a round takes four cycles and both planes' credits reach 43.
Seed 22 at 645 ps shows the three-cycle round. A crowded spell still ends if plane 1's head empties
for a few cycles, as at seeds 12 and 16 about 100 and 120 core cycles in, but plane 1 is then served
one cycle in three too, and its queue soon fills behind the round and holds it. The seed sets when the
lag reaches 9. The first crowded cycle came 38 to 232 core cycles into the phase at the nine failing
seeds, and 318 at seed 1, whose traffic ends about 354 cycles in with plane 0's report queue holding
12 of 16 reports. A copy of the bench with 720 fab cycles of the same traffic failed at 19 of seeds 1
to 20 at 678 ps (seed 1 among them) and at 3 at 645 ps, so the listed phase passes at seed 1 only
because its traffic ends first. Why plane 0 is cancelled more often than plane 1 was not derived.

Three changes were tried on copies of the RTL, none of them in the tree. Giving a same-source tie to
the report nearer E passed seeds 1 to 40 at 678 ps and the 720-cycle traffic at seeds 1 to 20 at both
periods, but fires ``tie_turn_first`` and ``tie_turn_to_waiting`` as written, and a tie by sequence
lost cells to the buffer reserve above the window limit in release 2.3's trials (design review L1).
A write grant that avoids the bank that the chase reads in the same cycle passed the same runs, but
takes the chase's late bank select into the write arbiter. Leaving out the crowded wait passed the 40
seeds, but 3 of 20 of the longer runs at 678 ps still failed, with credits of 58 to 94 fab cycles.
