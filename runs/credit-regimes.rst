Credit regimes, test quality and release latency
================================================

The sign-off run of the run record "Power grid for the IR limit" was open only on the small run, whose
credits came back up to 23 fab cycles after their cells against the interface's 10, and on coverage,
mutants and gate-level simulation, which need every run to pass. This record covers the testbench and
specification work that followed. The RTL stayed at cd9ec1f throughout.

Two regimes of credit return
----------------------------

The requirements fix the reorder window at two single-port 256x32 macros. A stored packet takes one
write and one read of its macro, and nothing balances the two macros, so the windows are certain to
pass one stored packet every two core cycles, and two at most. One-cell packets held at the egress
rate store nearly every packet, so no design within those macros holds the 10-cycle bound there. The
interface now states credit return in two regimes, derived in the plan (Sizes, Credit return) from the
16-entry FIFO, the crossing latency and the lane round-robin, and not fitted to the measurements:

.. list-table::
   :header-rows: 1

   * - regime
     - traffic, over any 32 core cycles
     - credit bound
     - delivered
   * - within the window limit
     - at most 16 stored packets and, for one-cell packets, 32 cells
     - 10 fab cycles
     - every packet
   * - saturating the windows
     - one-cell packets beyond that, up to the full rate of both planes
     - 47 fab cycles
     - at least 188.8 Gb/s

The small run now has three phases. Steady pairs at 0.4 stored packets a core cycle, all in one macro,
and bursts at the limit (both planes at full rate for 16 fab cycles, 16 stores in one macro, one burst
every 23 fab cycles) are held to 10 cycles. The standing backlog of the old run is held to 47 cycles
and 188.8 Gb/s, and keeps its ``small_egress_gbps`` figure. Order, loss, slot and credit counts are
checked in every phase.

.. list-table::
   :header-rows: 1

   * - figure (``+test=small``, seed 1)
     - before
     - after
   * - worst credit, steady pairs below the limit
     - not tested
     - 7 fab cycles
   * - worst credit, bursts at the limit (32 cells, 16 stored)
     - not tested
     - 7 fab cycles
   * - worst credit, standing backlog
     - 23 fab cycles (fails against 10)
     - 22 fab cycles (bound 47)
   * - delivered, standing backlog
     - 375.1 Gb/s
     - 375.3 Gb/s (at least 188.8)

Over seeds 1 to 240 the saturated phase gave at most 39 cycles and at least 373.7 Gb/s, and every
burst credit was back by cycle 7. The new checks were seen to fail on three altered copies of the RTL,
run outside the repository: a credit delayed by 4 fab cycles fails the steady phase at 11 cycles, a
single-lane report arbiter with fixed priority fails the saturated phase at 49 to 62 cycles, and a
release queue throttled to one item in three cycles fails the delivered rate at 125.9 Gb/s. A burst
period one fab cycle shorter than the limit allows (``+burst_margin=-1``, a self-test) gives 34 cells
and 18 stores in 32 core cycles and fails the window check.

The one-cell priming traffic that starts most runs went at the full rate of both planes, which is the
saturating regime, and ``+test=reset_min`` with seeds 4 and 5 returned its credits 13 to 18 cycles
late. Priming now sends one cell every 8 fab cycles on each plane, within the window limit, so its
credits stay under the 10-cycle bound, and seeds 1 to 16 of reset_min return every credit by cycle 7.

Release latency
---------------

``make check-release-latency`` builds the bench with a monitor bound into the RTL and runs
``+test=latency``. It counts from the cycle in which the reorder manager accepts the completion of
the expected sequence of a source with an empty window, to the first beat on ``eg_valid``. All 16
packets took 7 core cycles, against the specification's 8: the window compare, the release valid with
the link read, the cell address at the bank, the cell macro read, its register, the output FIFO and
``eg_valid``. The check fails with a limit of one cycle and without its monitor.

Coverage
--------

Lines 99.14% (1,270 of 1,281) and branches 98.95% (472 of 477), against 90%. The stall run gained
cases in which every source stalls, times out and renumbers at once, a packet ended by a new sequence,
and a window queue filled while lookups hold off its drain. No exclusion is used. What stays
uncovered is the failing arm of the allocator's and pools' assertion helpers:

.. list-table::
   :header-rows: 1

   * - module
     - lines or branch
     - why it is not reached
   * - ``rru_alloc_pool``
     - 198 to 199, the ``if`` in ``pool_holds``
     - only a design fault reaches the failing arm of the assertion
   * - ``rru_allocator``
     - 207 to 208, ``candidates_apart``
     - same
   * - ``rru_allocator``
     - 211, banks of two planes overlapping
     - same
   * - ``rru_allocator``
     - 223, ``offers_apart``
     - same
   * - ``rru_allocator``
     - 236, ``offered``
     - same

Mutants
-------

.. list-table::
   :header-rows: 1

   * - bench
     - all modules (at least 26 of 30)
     - control logic (at least 14 of 20)
   * - before this work, without the small run
     - 24
     - 13
   * - stall cases added, without the small run
     - 27
     - 20
   * - every run, priming held to the saturating bound
     - 25
     - 19
   * - priming within the window limit, register reads swept by resets
     - 25
     - 20
   * - bursts at the window limit added
     - 25
     - 20

Three attempts were made at the survivors of the whole draw. The stall cases caught eight mutants
(sources that never lose their flag, release timers that never fire, window flags, a stuck bit of an
expected sequence, window queue entries). A core and a mgmt reset swept over a register read caught
an acknowledge that does not wait for the core. The bursts at the window limit were aimed at mutants 11
and 12 and caught neither. Five survive, and none is reached by a test within the interface's bounds:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no test reaches it
   * - 1
     - sequence compare in the kill handshake held true
     - the reorder manager drops its kill request for a cycle between kills, which clears the taken
       flag, so the compare is redundant in every reachable state
   * - 11
     - one write-queue entry of plane 1 never freed
     - within the window limit every credit still returns by cycle 7, and saturated credits grow from
       22 to 25 cycles against 47
   * - 12
     - report arbiter grants nothing in the cycle after a lone grant to plane 0
     - intake falls to one report a cycle, which the report queues absorb within the window limit,
       and saturated credits grow to 27 cycles against 47
   * - 19
     - an output-queue entry beyond the live ones written
     - an entry becomes live only in a cycle that writes it
   * - 22
     - clock of one FIFO entry's clock gate inverted
     - the entry is written half a fab cycle early with the same data, which a simulation without
       delays cannot show

Mutants 11 and 12 were caught before only because the priming traffic was held to 10 cycles in the
saturating regime, where the unchanged design itself returned credits 18 cycles late. The mutant
check stays open in ``signoff/pending``.

Testbench faults found by seed sweeps
-------------------------------------

Sweeps of the random run over seeds 1 to 400 found two faults of the bench, both fixed in the bench
alone. A discarded packet's cells were taken off the bench's slot budget at the discard, while the
slice frees them only as the egress reader follows the discard behind the packets released before it,
so the bench sent first cells that the reserve rule rightly refused (seeds 25, 70, 72 and 76). The
interface text that said that a discarded packet's cells are freed at once now says when they return.
The run's own 257-cell error packets also held a generated packet back on its plane for longer than
the release timeout, which rightly passed it (seeds 204 and 334). After both fixes seeds 1 to 400
pass.

The errors run failed at 13 of seeds 1 to 300 for the same reason: a generated packet held behind the
run's 257-cell error packet and the 256-cell packet after it for longer than the run's fixed timeout
of 800 cycles. After release 1.0 the run's timeout follows the random run's rule (2,662 cycles), and
each long packet waits for its plane's queue to empty. Seeds 1 to 300 pass, and the twelve sign-off
runs give the same figures. The mutant check on that bench gave the same score and survivors
(``signoff run --only lock,design,bench,coverage,mutants``).

Not run or open
---------------

The sweeps and the rate probes were run by hand and are not make targets. The 10-cycle regime is
tested with steady pairs and with bursts into one macro, not with every traffic shape that the
averaged condition allows. Its derivation assumes that each plane's head report is eligible about as
often as the other's. Packets of two cells beyond the egress rate fall in neither regime, and their
credit return is not bounded. The bench built with random initial values of mode 2
(``+verilator+rand+reset+2``) stops at time 0 on the ``bank_of_tail`` assertion of the ingress
context, which is evaluated before reset. The sign-off's starts (three random seeds and all ones)
pass.
