Mutant score of release 2.2
===========================

The mutant check drew its mutants on release 2.2's RTL, which adds the hold of a shut window flop
queue, and caught 25 of 30 over all modules against a bar of 26. Survivor 26 removed that hold for
window macro 1, and 95 and 96 in the control draw changed when the hold starts and ends.

A second seed of the stall run's overtaking sender now catches survivor 26. At seed 21 the bursts
keep both planes' head reports waiting on macro 1's flop queue while the release stage reads that
macro, and without the hold a packet of plane 0's run (source 0x12, sequence 0x7c1c) is dropped as
out of window. The phase passes on the unchanged RTL at 645 and 678 ps, with plane 0 credits of 36
and 30 fab cycles (bound 47), and the stall run takes 2.2 s instead of 1.5 s. The check run with
the new testbench (``--only lock,design,bench,mutants -j 4``) passed::

  PASS  mutants      2 of 2 items passed, 626 s
  note: survivor 1 (all): rtl/rru_ingress_context.sv:269: 'kill_sequence == kill_held_sequence' stuck at 1
  note: survivor 11 (all): rtl/rru_ingress_queue.sv:72: gen_plane[1].u_ingress.u_queue.free[3] stuck at 0 in 'free | written'
  note: survivor 20 (all): rtl/rru_reorder_output.sv:53: u_reorder.u_output.middle_valid stuck at 1
  note: survivor 23 (all): rtl/rru_clock_gate.sv:8: ... clk inverted at pin CLK of ...gen_entry[11].u_gate.u_cell
  note: survivor 95 (control): rtl/rru_reorder.sv:552: bit 0 of 'store_shut[b] + 2'd1' stuck at 1
  note: survivor 96 (control): rtl/rru_reorder.sv:550: '!store_waiting[b] || store_room[b]' stuck at 0

.. list-table::
   :header-rows: 1

   * - group
     - caught or hung
     - survived
     - bar
   * - all, before
     - 25 of 30
     - 1, 11, 20, 23, 26
     - 26
   * - all, after
     - 26 of 30
     - 1, 11, 20, 23
     - 26
   * - control
     - 18 of 20
     - 95, 96
     - 14

Survivors
---------

The figures below come from the testbench built against the check's mutated RTL and run from the
all-ones start that the check uses, at 645 ps.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no test at the ports reaches it
   * - 1
     - plane 1's context, the sequence compare of the kill capture held true
     - As in release 2.1: the compare is redundant, because the held copy equals the kill from the
       cycle after the kill changes, and the context cannot take the kill in the cycle it changes.
   * - 11
     - plane 1's write queue, entry 3 never offered while free (seven entries instead of eight)
     - The arbiter may take any entry, so only timing changes. A monitor in a copy of the RTL saw
       plane 1's queue hold eight entries only in the full run's overload, in the small run's bursts
       of two-cell packets beyond the egress rate and in the errors run, where the interface bounds
       no credit return. The mutant moves the stall run's overtaking phase at seed 6 from 11 to 36
       fab cycles of plane 0 credit, but over overtaking seeds 1 to 80 its worst is 44 against 40
       for the unchanged RTL over seeds 1 to 40 (bound 47), and every run passes.
   * - 20
     - output queue, an entry written with the second lane's item in every cycle without it
     - As in release 2.1: the extra write goes to the entry past the live ones, which becomes live
       only when it is written again with a valid item.
   * - 23
     - plane 1's FIFO entry 11, its clock gate on the inverted ``fab_clk``
     - As in release 2.1: the entry takes the same word half a cycle early, from flops, and is read
       only after the write pointer has crossed.
   * - 95
     - the hold starts after 2 cycles of a shut queue instead of 3
     - The releases held one cycle sooner are served again as soon as the queue opens. All runs pass,
       the overtaking phase passes at seeds 1 to 80 (worst credit 39) and the small run's bursts at
       ``+burst_margin=-1 +seed=30`` give 22 fab cycles.
   * - 96
     - a queue once shut for 3 cycles holds the releases whenever it is shut again
     - The hold then starts at once on every later shut, which costs release cycles but loses no
       packet. All runs pass, and the overtaking phase passes at seeds 1 to 80. The listed runs'
       worst credit rises to 43 fab cycles (small run, beyond phase at ``-2``, seed 2) against 38.

Not run or open
---------------

Survivors 11, 95 and 96 have no test. Over seeds 1 to 200 at ``+burst_margin=-1`` and ``-2``, and
at margins of -3 to -8 over seeds 1 to 50, survivor 26 stayed within the saturating bound in the
small run's bursts (worst 44 fab cycles), so only the overtaking phase catches it. Removing the
hold of both macros gives 49 fab cycles at ``+burst_margin=-1 +seed=30``, and of either alone 38 or
39. No case was tried for macro 0 alone, and the survivors were checked at 645 ps only.
