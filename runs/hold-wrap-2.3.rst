Release 2.3 hold indices at three planes
========================================

Each plane's hold in the reorder manager has 8 x ``PLANES`` entries, 24 at three planes. Its read and
write indices are ``$clog2(DEPTH)`` = 5 bits wide and ran on to 31, so once 24 reports had passed
through a hold it wrote and read entries that do not exist. At two and four planes the depth is a power
of two and the fault cannot occur. The runs below are ``make sim-three-planes`` and ``make sim`` at
``TB_PERIOD_NS=0.645``, on main before the fix and on the fixed RTL.

Case. The three-plane discard run (``+test=stall +discard_only``) ends with the lag rounds
(``stall_lag_rounds_s1``). In each of three rounds after one power-up, ``eg_ready`` is low, plane 0
waits behind a discarded packet's report with packet E of one source behind it, and E + 1 to E + 28 go
down plane 1, so E + 16 to E + 28 are held there until ``eg_ready`` rises. Plane 1's hold takes 39
reports in all. A last round holds 13 packets far beyond their window on plane 1 until their stamps are
stale, so that the hold's count of stale entries runs past its last entry.

Before. On main the run stops in the second round at::

  [12734000] %Error: rru_reorder.sv:1123: Assertion failed in rru_tb.dut.u_reorder.gen_stamp_check[1].fresh_hold_recent: 'assert' failed.

With errors not stopping the simulator (``+verilator+error+limit+1000``), the allocator's pool assertion
(a returned slot already in the pool) fires five times, 15 packets of rounds 1 and 2 never leave and
``DROP_WINDOW`` rises by 8::

  [12740000] %Error: rru_alloc_pool.sv:190: Assertion failed in rru_tb.dut.u_allocator.gen_pool[4].u_pool: 'assert' failed.
  14624.437 ns ERROR stall_lag_rounds_s1: source 0x43 sequence 0xf7f5 never left in round 1, sent on plane 1 while E 0xf7da waited on plane 0
  17137.909 ns ERROR stall_lag_rounds_s1: DROP_WINDOW rose by 8, expected 0

Cause. Both indices stepped by a plain increment in 5 bits, and the stale scan read the entry at the
read index plus the stale count in 5 bits as well.

Fix. The read and write indices step back to 0 after entry ``DEPTH`` - 1, and the scan's position
subtracts ``DEPTH`` once it reaches it. Count, room and the registered head already work on the count
and on the indices that the storage uses, so they are right at any depth. At a power-of-two depth the
new logic computes the same values as before. The assertion ``hold_index_in_range`` checks that all
three indices stay below the depth. On main's RTL it fires at 12564000 in the second round, and with
only the read and write indices wrapped it fires at 14008000 in the last round.

.. list-table:: ``stall_lag_rounds_s1`` at three planes, 645 ps
   :header-rows: 1

   * - RTL
     - outcome
   * - main
     - stops at ``fresh_hold_recent`` (12734 ns), 15 packets lost and ``DROP_WINDOW`` 8 with errors
       not stopping
   * - read and write indices wrapped
     - stops at ``hold_index_in_range`` (14008 ns)
   * - all three indices wrapped
     - passes, ``DROP_WINDOW`` 0 in the rounds and 13 for the far packets, ``HOLD_FULL`` 0, no packet
       lost

After the fix ``make sim`` passes every line: the twelve listed runs from zero and from a random start,
90 of 90 runs of ``make sim-beyond``, and the three- and four-plane builds. The logs of the two-plane
runs, of ``make sim-beyond`` and of the four-plane build match main's except for the line number of
the testbench's ``$finish``.

Not run. Synthesis, equivalence and the mutant draw were not run on the change, the four-state runs
were not run, and the lag rounds were not run at 678 ps or in the four-plane build, which runs the tie
phases alone.
