=======================
Louny-RRU design review
=======================

The plan was worked through case by case against the requirements, and each fault below was shown
with a concrete failing case. Every fault was fixed in the plan without easing a requirement. Rows
R1 to R23 belong to release 1.0, rows R24 and E1 to E3 to release 1.1 (section Release 1.1 change),
and rows G1 to G5 to release 2.0, the 1.55 GHz speed grade (section Release 2.0 speed grade). The
release 1.0 plan then had four planes. Rows R11 and R15 give their figures for the two planes that
the slice is built with, R9 adds the two-plane count to its four-plane case, and the other rows keep
the figures of the four-plane plan. Rows R21 to R23 were found later by the testbench on the RTL.
The last two columns name the testbench run (by its plusarg) or the physical run that covers the
fix, and its result in the release run (run record "Release 1.0 sign-off").

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 15 15

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - result
   * - R1
     - One-cell packets of sources 0 to 15 arrive out of order across planes. Each stored completion
       is written and later read in one single-port reorder macro, so release falls to 0.5 to 0.67
       packets per cycle.
     - serious
     - In-order completions bypass the macros. The two macros are interleaved by sequence bit 0,
       each with a flop queue and read bypass.
     - ``+test=small`` (one-cell packets of 16 sources, egress rate), ``+test=workload``
     - partly met. The workload gives 377.3 Gb/s, but one-cell packets behind a standing backlog
       give 375.3 Gb/s, because the two single-port window macros pass one stored packet a cycle.
   * - R2
     - After a core reset the unreset context of source 5 still names a tail slot that the counter
       hands to another packet, so one slot has two owners.
     - serious
     - The planes rewrite all 32 contexts with fresh head slots before ``READY`` and before credits.
     - ``+test=resets``, the allocator's slot assertions
     - passes
   * - R3
     - A packet discarded part-way reaches the egress reader while some of its cells are still
       queued, so the chase follows an unwritten link word into the free list.
     - serious
     - A discarded packet is handed on only after all its queued cells are written.
     - ``+test=full``, the allocator's slot assertions
     - passes
   * - R4
     - After a core reset the expected sequence is 0, so a source at sequence 41,000, or one that
       restarts its numbering, has every packet discarded until its sequence wraps.
     - serious
     - A synchronized flag per source, cleared by core reset and by a timeout period of only
       out-of-window arrivals. An unsynchronized source adopts its next completed packet.
     - ``+test=resets``, ``+test=stall`` (sequence jump)
     - passes
   * - R5
     - The reorder entry of head, length, cell count and plane needs 36 bits in a 32-bit word.
     - minor
     - The entry keeps cell count minus one and last-cell bytes (27 bits), and the length is rebuilt
       at release.
     - descriptor checks in ``+test=workload``
     - passes
   * - R6
     - A first cell fails its CRC while its source is idle, and the next cells form a headless packet
       that is released as good. A reset alone leaves the same holes.
     - serious
     - A CRC error marks every source of its plane for resynchronization, and either reset marks every
       context. A sequence change ends the packet in progress as lost.
     - ``+test=errors``, ``+test=resets``
     - passes
   * - R7
     - A fab reset alone at FIFO pointers 9 and 9 makes the core side see 23 entries, replay stale
       cells and return 23 credits on top of 16.
     - serious
     - The core side clears its read pointer on a synchronized fab reset, and credits wait until the
       fab side sees it at zero. A core reset keeps the pointer and discards entries.
     - ``+test=reset_min``, ``+test=resets``, sender credit check
     - passes
   * - R8
     - A source stops in mid-packet on every plane. The timeout passes its sequence, but the partial
       packets keep 600 slots, and a second such source starves the buffer.
     - serious
     - Passing a sequence by timeout kills any packet of it still in progress.
     - ``+test=stall`` (kill), free count back to full
     - passes
   * - R9
     - At four planes the plane stages of planes 1 and 2 fill the band above the banks, and passing
       buses need about 1,600 of about 1,000 usable tracks at one cut.
     - serious
     - One write grant per plane per cycle, one read bus per side, the bank row at 60% of the length,
       middle planes' core-side stages beside the spine, the write crossbar in the spine, and a
       counted cut table. At two planes both plane stages sit at the free ends, and the worst cut
       carries 1,052 wires, 56% of about 1,870 usable tracks.
     - cut count in the design plan, the trial placement's congestion map
     - routed with no global-route overflow and 0 router violations
   * - R10
     - A pipeline register added on a far bank's path makes a write meet a read on one single-port
       macro, or two reads reach the read mux together.
     - serious
     - A fixed two-cycle lag between link and cell access for every bank and operation, with every
       cell macro's ports registered once at the bank.
     - one-operation-per-macro assertions in every run
     - passes in every run
   * - R11
     - A bank clocked 120 ps late on a 300 ps tree passes the 380 ps insertion limit. A late offset
       of 60 ps on the four cell banks adds about 4 hold buffers to each of their 1,064 input pins,
       which takes the estimated hold-buffer share from 5.0% to 6.6% against the 7% limit.
     - serious
     - Offsets early by preference, late ones kept within 380 ps of insertion, a 300 ps tree from a
       central root, and a hold-buffer budget made before the tree.
     - the routed database's clock scripts (insertion, skew, offsets, hold-buffer share)
     - insertion 299.9 ps (core, SS), no offset scheduled, hold buffers 5.51%
   * - R12
     - The block's own grid would use all of the 3% IR limit while the chip's M8 and M9 add drop
       above the feed points.
     - minor
     - The block's grid is designed for 2% from stated feed points. The limit stays 3%.
     - sign-off IR analysis with the stated sources, and ``make ir-share`` at the requirements'
       macro figures
     - open: with the macros at the requirements' 42 mW, 1.81% VDD and 2.37% VSS against the 2%
       share, at cells along the bottom edge; 2.55% VDD and 2.74% VSS in the sign-off, within 3%
   * - R13
     - The three one-cycle loops start and end at one macro's clock pin within a bank, so no offset
       helps them.
     - minor
     - The loops close by logic and placement, with 346 ps for the chase loop's logic and wire.
     - placed and routed timing of the loops at SS
     - met at SS: chase +43.7 ps, pop +79.8 ps, context +123.2 ps
   * - R14
     - The bank model left out free-list pops, which a four-plane burst with empty pools needs, and
       the link macros then need about 5.4 operations per cycle of 6.
     - serious
     - A free-list node carries two spare free addresses, so one pop yields three slots. The bank
       model was rerun with pops and kept every plane at full rate.
     - ``+test=burst`` (``ingress_plane_gbps``), the bank model
     - passes, 256.0 Gb/s a plane
   * - R15
     - Two sources are pulled with 240 cells received on each of the two planes. Their partial
       packets hold all 960 free slots, no later packet completes to start a timeout, and the other
       30 sources lose every packet until a core reset.
     - serious
     - A packet in progress that receives no cell for a timeout period is ended as lost and its cells
       are freed.
     - ``+test=stall`` (stalled sources), free count back to full
     - passes
   * - R16
     - A reset asserted asynchronously just before a core edge changes the FIFO read pointer inside
       its setup window. Core reset keeps that pointer, so the error stays and the sender overruns
       the FIFO.
     - serious
     - Each reset synchronizer adds two flops without asynchronous clear, and logic uses only their
       output, so assertion is synchronous too.
     - recovery and removal timing of the synchronizers, ``+test=reset_min``
     - passes, recovery and removal met
   * - R17
     - Six sources interleaved on one plane put each 200-cell packet in one bank. Egress then reads
       that bank for 200 cycles, no push can run and the pool overflows, or a plane's write queue
       blocks.
     - serious
     - A cell's next slot comes from a different bank, and the chase pauses a cycle when a pool is
       full so that a push can run.
     - ``+test=full``, the bank model (six-source runs)
     - passes
   * - R18
     - A source loses its synchronized flag with packet 19 still held behind a missing 18, then
       adopts 80. Entry 3 either releases old 19 as 83 or leaks its cells.
     - serious
     - When the flag is cleared, the window's complete packets are released in order and the window
       is emptied before a new sequence is adopted.
     - ``+test=stall`` (window drain)
     - passes
   * - R19
     - A fab reset alone while the sender holds 10 unused credits leaves it with 26 after the slice
       grants 16, and a later core stall lets it overwrite unread cells.
     - serious
     - The fab reset also resets the link layer's sender, which clears its credits and keeps
       ``pl_valid`` low until new credits arrive. The integration notes require it.
     - ``+test=resets``, sender credit check
     - passes
   * - R20
     - All planes at peak with interleaved 47-cell packets fill the buffer, only 9% of packets
       complete, and discard chases leave about 92 Gb/s of delivered output.
     - serious
     - First cells are refused while free slots are below ``RESERVE``, so admitted packets complete.
       The delivered egress rate in overload is measured.
     - ``+test=full`` (delivered rate in overload)
     - passes, 377.5 Gb/s delivered in overload
   * - R21
     - Both planes at full rate while the egress reads one cell per cycle. A quarter of the buffer
       writes are cancelled by the egress, each write holds its queue entry for three cycles, and the
       4-entry write queues stay full, so credits return up to 25 fab cycles after their cells.
     - serious
     - The write queue holds 8 entries. The arbiter registers a candidate per bank, and each plane
       writes the bank that the egress reads now where it holds one, which the egress cannot take in
       the next cycle.
     - ``+test=workload``, ``+test=regs``
     - passes, credits within 7 cycles
   * - R22
     - One-cell packets at full rate on both planes offer 1.36 reports per core cycle against one
       accepted, and while ``eg_ready`` is low every report waits for room in the release queue, so
       the planes stop and credits return up to 35 fab cycles late.
     - serious
     - The reorder manager accepts two reports a cycle, each window queue takes two stores, releases
       leave room for the reports in flight, and a first completion without room is stored at the
       head of its new window. The window macros still pass at most one stored packet per cycle, so
       one-cell packets held at the egress rate keep the planes waiting. The interface specification
       therefore gives two regimes of credit return: 10 cycles below the window limit, and 47 cycles
       with at least 188.8 Gb/s delivered once one-cell packets saturate the windows.
     - ``+test=ready``; ``+test=small`` (both regimes)
     - passes: 7 cycles below the window limit and at its bursts, 22 cycles and 375.3 Gb/s
       saturated
   * - R23
     - The 16 credits granted after a fab reset hold ``pl_credit`` for 16 cycles, so a cell sent with
       the first of them cannot have its credit back within 10 cycles.
     - minor
     - The interface specification starts the 10-cycle bound after the grant backlog has cleared.
     - ``+test=resets``, ``+test=reset_min``
     - passes

Release 1.1 change
==================

Row R24 was found by reading the released RTL of the plane FIFO. It led to the release 1.1 change,
which adds the plane overrun drop and ``ERROR`` as a functional change on the release 1.0 database.
That change was reviewed in one round against the requirements, the interface, the plan and the
released RTL of the FIFO and the register block, which gave rows E1 to E3. No requirement was eased.
The runs that cover these rows belong to the change and have not run yet. The RTL patch alone was
checked: it lints clean, and all twelve runs pass on it with senders that keep within their credits.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 15 15

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - result
   * - R24
     - Release 1.0: a sender sends a cell with no credit while its plane's FIFO holds 16 unread
       entries. The cell overwrites the oldest unread entry, the read side reads that entry twice and
       returns 17 credits, and a read that meets the write can capture a torn word. The released
       interface says only that the slice may lose that cell or an unread one.
     - serious
     - Release 1.1 drops the cell at the port by the slice's own count of the sender's credits and
       flags it in ``ERROR.OVERRUN``. The integration notes correct the text for release 1.0.
     - overrun phase of the errors run
     - fixed in release 1.1: the errors run passes in the release 1.1 sign-off run (bench 17 of 17)
   * - E1
     - The netlist change is taken as the difference between a fresh synthesis of the patched RTL and
       the released database. Synthesis renames combinational cells and optimizes afresh (104,881
       cells for the patched RTL against 106,851 for the frozen one, for 8 added registers), and the
       routed database also holds scan flops, the clock tree and repair cells, so no bounded
       difference comes out.
     - serious
     - The RTL patch reads only existing registers and ports and changes existing logic at named
       points (the D input of the registered ``pl_valid``, the read data and the clear of the register
       block). The netlist change is an edit script that finds those pins by register and port names.
     - ECO equivalence proof, ECO sign-off run
     - met: the edit adds 83 cells and moves none, the routed netlist proves equal to the
       resynthesized patched RTL (sign-off equiv 6 of 6, and the project's own proof), and the frozen
       check passes (release 1.1 sign-off run)
   * - E2
     - In the saturating regime a plane's FIFO holds 16 unread entries by the fab side's pointers
       while credits take up to 47 cycles, so a real sender error meets a full FIFO. The extra cell
       overwrites the oldest unread entry and the FIFO's ``no_overflow`` assertion stops the run.
       Without the assertion the read side pops 17 entries, delivers one cell twice, returns 17
       credits and can capture a torn word.
     - serious
     - The cell is dropped at the port, before the FIFO, when the sender's credit count is zero, so
       the FIFO, the credit count and all other traffic stay exact with no reset. The patched FIFO
       asserts that it never writes a full entry and that every written cell had a credit.
     - overrun phase of the errors run, with the egress, the counters and every later credit checked
     - met: the phase passes on the RTL and on both netlists in the release 1.1 sign-off run (bench
       17 of 17, gatesim 24 of 24), and fails on the release 1.0 RTL
   * - E3
     - A clearing write and an overrun are ordered by core cycle. The testbench sees neither the core
       cycle of the clear nor the one in which the overrun reaches the flag, so the order is uncertain
       by about two core cycles, and a test either passes a wrong RTL or fails at random.
     - minor
     - The interface states the read bound and the meeting window in port edges (the overrun's
       ``fab_clk`` edge against the access's ``cfg_req`` and ``cfg_ack``), with a fixed outcome outside
       the window and either outcome inside it.
     - overrun phase of the errors run (clears outside and inside the window)
     - met: 58 reads and clears swept over the window pass (release 1.1 sign-off run). A clear and a
       set in the same core cycle cannot be told apart at the ports and stay untested

Release 2.0 speed grade
=======================

Release 2.0 runs ``core_clk`` at 645 ps (1.55 GHz) in place of 678 ps, with release 1.1's function
and testbench, and keeps the slot, outline, pins and interface so that the chip can take either grade.
Its plan was reviewed in one round against the budgets, by reading the requirements, the design plan,
the grade's limits, and release 1.1's paths, constraints, testbench and run records. Rows G1 to G5 came
of it, and the plan and the grade's limits were fixed as stated. No requirement was eased. The checks
that need the grade's layout give the release run's results (run record "Release 2.0 sign-off").

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 15 15

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - result
   * - G1
     - The flow sizes the outline from the netlist area at 62% utilization. Release 1.x's die is 8,605
       sites by 430 rows, 56,475.8 um\ :sup:`2` against the 56,500 um\ :sup:`2` goal, so three more site
       columns pass and a fourth fails (56,501.8 um\ :sup:`2`). A synthesis aimed at 645 ps adds far
       more than the 23 to 31 um\ :sup:`2` of cell area that this leaves, so the die and the pins would
       move and the grade could no longer replace release 1.x in the chip.
     - serious
     - The grade takes release 1.x's die and core outline as set values instead of deriving them from
       the netlist, and states the starting utilization that results.
     - the sign-off's placement check and die-area goal, and the project's floorplan check
     - passes in the release run (run record "Release 2.0 sign-off"): die 468.99 x 120.42 um
       (56,475.8 um\ :sup:`2`), 62.0% at the floorplan, 68.0% routed
   * - G2
     - The testbench steps time in 1 ps, so ``+period_ns=0.645`` gives a 323 ps half period and a
       646 ps core clock. One cell per cycle is then 396.3 Gb/s, and a bar of 396.0 Gb/s fails after
       about five idle cycles in the workload's 6,000 beats.
     - serious
     - The bar is 395.6 Gb/s, the 1.475 GHz grade's allowance of about 0.15% (377.0 of 377.6 Gb/s)
       below the 646 ps ceiling. The interface (Egress port, Handshake) and the design plan state the
       646 ps clock.
     - ``+test=workload`` (``egress_gbps``) against the grade's goal
     - passes: 396.2 Gb/s in ``make sim`` at 646 ps from a zero and from a random start, and in the
       release run's bench check (17 of 17)
   * - G3
     - The grid was aimed at the worst spot of the 2% share (VSS 2.37% in the bottom rows, with the
       requirements' macro figures alone). The figure that the integration notes publish is the
       sign-off's, which adds the views' power: 2.74% VSS at the spine's link macros at 678 ps, and
       about 2.88% at 645 ps with the grid unchanged. That would shrink the chip's allowance of 0.26%
       and break the swap of grades.
     - serious
     - The grid is designed for both figures: the sign-off's at or below release 1.x's, and the 2%
       share on both rails. Each candidate grid is priced at global route against the chase loop
       before the chase's slack is counted on.
     - the sign-off ir check, ``make ir-share`` on both rails, and the grid's global-route timing in
       the run record "Speed grade 1.55 GHz"
     - passes: sign-off 2.39% VDD and 2.42% VSS in the release run, share 1.15% VDD and 1.29% VSS
       (``make ir-share`` on the release database), core M5 every 3.6 um
   * - G4
     - The known failing paths came from release 1.0's 20 worst at SS (down to +29.5 ps), which are
       not every endpoint within the 33 ps that the period loses, and left out the path-delay group.
       The held register access ``u_cfg_port.access_word`` to ``u_regs.read_data[0]`` has +24.1 ps
       against its 678 ps bound, about -8.9 ps at 645 ps, and the bound ignores clock latency, so no
       clock offset reaches it.
     - serious
     - The grade starts by timing release 1.1's routed database at 645 ps on the sign-off's parasitics
       in every path group, ports and path delays included, and chooses its means by class from that
       count. The held read is closed by logic.
     - the grade's starting path count by class in the run record "Speed grade 1.55 GHz", and the
       sign-off slack check
     - passes: 188 endpoints within 10 ps, 49 failing, counted by class; slack 42 of 42 in the
       release run, +9.9 ps at SS. The held read closed by synthesis at 645 ps (+65.1 ps in the flow),
       not by an RTL change
   * - G5
     - Files outside the plan still carried 678 ps: the simulation makefile's default period (used by
       the zero-start, random-start and four-state runs), the four-state testbench's clock, the design
       description, the functional constraints, and figures derived from the period in the interface
       and the integration notes.
     - minor
     - Each moves to 645 ps for the grade. The figures that follow from the period are derived again
       at 645 ps in the interface, the integration notes, the design plan and the bank model. Figures
       measured at 678 ps keep that label, and the grade's own come from its runs at 646 ps.
     - the grade's simulation runs and its SDC check
     - the simulation runs pass: all twelve in ``make sim`` from a zero and from a random start, all
       twelve four-state runs (``make sim-four-state``) and the four-state reset check (``make
       check-xprop``), each at a 645 ps period, and the release run's sdc check passes (22 of 22).

Release 2.1 saturation fix
==========================

Release 2.1 fixes bursts of one-cell packets above the window limit, which stalled sources of release
2.0 until the release timeout (run record "Release 2.1 saturation fix"). Its plan was reviewed in one
round for failures at limits, errors and mode changes, by reading the requirements, the plan's section
on the fix, the design plan and the interface, and the reorder manager's RTL. Rows H1 to H3 came of it.
The review did not find the cause of the stall. No requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 15 15

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - result
   * - H1
     - A window macro's flop queue can take more stores than its 12 entries. Its room flag is
       registered from the entries held and the stores offered in one cycle, so the stores granted in
       the cycle that reads the flag and in the one before are not counted: four stores on a fill of 9.
       The second lane's store is then written nowhere while its bitmap bit is set, and the release
       reads a stale macro word.
     - serious
     - The case is real, though no run hit it (``store_has_space`` never fired at the failing seed).
       The flag now also closes the queue for the cycle after both lanes are granted stores for it,
       so at most three stores arrive on a fill of 9. The design plan's "refusal at 10" says so.
     - the reorder pipeline model (switch ``STORE_PAIR``) and ``store_has_space`` in every run
     - met: the model overflows the queue in 6 cycles without the pair count and finds no error with
       it; the release run's bench passed (17 of 17)
   * - H2
     - The self-test of bursts above the limit checked only the peak figure, the window-limit message
       and the failing verdict. It failed only because the stall outlasted the run's deadline, and a
       partial fix with one timeout pass per stalled source would have passed with packets lost.
     - serious
     - A run above the limit passes only if the window-limit message is its only error and it shows no
       timeout pass, no lost or duplicated packet, every source in order, at least 0.5 cells per core
       cycle and every credit within the saturating regime's bound.
     - ``test_bench.py`` (seeds 1 and 2, two-cell bursts, and ``+burst_lose_packet`` to see it fail),
       and the bench's checks of every run above the limit
     - the self-tests pass on release 2.1 and fail on release 2.0's RTL and on a lost packet
   * - H3
     - No run above the limit was in the sign-off's run list, so both bins could pass with the defect.
       ``+burst_margin=-1`` stalled at one seed in 30 (1 at 645 ps, 26 at 678 ps), and a fix moves the
       cycle alignment.
     - serious
     - Six runs join the run list of both bins: ``+burst_margin=-2`` at seeds 1 to 3,
       ``+burst_margin=-1`` at seeds 1 and 26, and two-cell bursts four cycles above the limit, as
       phases of ``+test=small +beyond`` that each replay its run exactly. ``make sim`` runs thirty
       seeds of each.
     - the bench checks of ``rru-1g55-eco1`` and ``rru-1g475-eco1``, and ``make sim-beyond``
     - met in the 1.55 GHz release run (bench 17 of 17) and in the 1.475 GHz bin's own bench run (17
       of 17); ``make sim-beyond`` passes 90 of 90 at 645 ps and 87 of 90 at 678 ps, where three runs
       miss the credit bound (listed)

Release 2.2 reorder hazards
===========================

Release 2.2 removes three hazards of the reorder manager that release 2.1's model showed once it
carried the RTL's own release gap and a sender that the interface allows, and signs the new layout
off in both bins (run records "Release 2.2 reorder hazards" and "Release 2.2 sign-off"). Its plan was
reviewed in one round for failures at limits, errors and mode changes, by reading the reorder RTL,
the model's documents, the testbench's credit bounds and the make targets. Rows K1 to K5 came of it.
No requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 15 15

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - result
   * - K1
     - A wait held for as long as the release queue has no room stops a plane for every low stretch of
       ``eg_ready``, against the interface's 7-cycle clause, and a gap that counts window releases only
       lets a crowded source's report through while the egress still drains a queue kept full by the
       reports in flight. The listed ready run is seed 1, which passes either way.
     - serious
     - The 7-cycle lapse stays and restarts on every packet handed to the egress reader as well as on
       window releases. The model keeps the RTL's room relation. Ready-run seeds 2, 4, 5, 8 and 10
       are phases of the listed run, and the release queue kept without room with ``eg_ready`` high
       is a phase of the stall run.
     - ``+test=ready +phases``, ``+test=stall +phases`` (``stall_release_gap_s1``), the reorder model
     - met: the phase fails on release 2.1 (``DROP_WINDOW``) and passes on release 2.2, the model's
       discard run drops a packet in 16 cycles with release 2.1's gap and ends without an error with
       release 2.2's, and the release run's bench passed (17 of 17). Open: discarded packets' chases
       count as hand-offs and held plane 0 for up to 356 fab cycles in a probe build
   * - K2
     - With both planes' heads crowded the jump took plane 0 whatever the turn, so plane 1's crowded
       head waited through plane 0's crowded sources one after another. The model left the turn out.
     - serious
     - The jump alternates between the planes' crowded heads, so a crowded head waits through at most
       one jump to the other plane; the RTL assertion ``crowded_head_served`` holds it in every run,
       and the model carries the turn with the bound as an error.
     - the assertion in every listed run, ``stall_crowded_jump_s1``, the reorder model
     - met: the phase returns plane 1's credits after 62 and 67 fab cycles on release 2.1 and within
       11 and 13 on release 2.2, the model raises the jump bound in 11 cycles with release 2.1's turn
       (narrowed sender) and none with release 2.2's, and the assertion held in the release run's
       bench (17 of 17)
   * - K3
     - At 678 ps the saturating credit derivation lands on t + 47 with a quarter of a fab cycle to
       spare, each turn that plane 1 loses costs 2.7 fab cycles, and three of 90 runs took 48, 50 and
       56 cycles. The trace build gave 22 where the plain build gave 56.
     - serious
     - The cause was found in the plain build with the bench's per-plane credit figures and a probe
       build. A shut flop queue now holds the releases that would read its macro. The derivation was
       redone with every wait; it cannot close with 2 fab cycles of margin at 678 ps while two
       single-port window macros carry every stored packet, and stays open.
     - ``make sim-beyond`` at both periods against t + 45, and the derivation in the design plan
     - partly met: ``make sim-beyond`` passes 90 of 90 at both periods against t + 45 (worst 41 and
       44 fab cycles for one-cell bursts at 645 and 678 ps); the derivation closes at t + 47 with a
       quarter of a fab cycle at 678 ps, not with 2 (open)
   * - K4
     - ``make signoff-1g475`` built the final database without the ECO round and the frozen table's
       start database, and a rerun of the ECO round after sign-off rewrote a signed DEF with the
       sign-off's parasitics.
     - serious
     - Each bin's target builds the same chain from a fresh clone: synthesis, the flow, one ECO round
       behind a stamp of the DEF it wrote, release 2.1's database, the bin's views, the whole sign-off
       and the own checks. ``EXPECT_DEF`` stops a second bin's run whose DEF differs.
     - the two release runs' DEF sha256
     - met: the 1.55 GHz release run's DEF (sha256 e229a4ba...) equals the working build's, release
       2.1's DEF rebuilt with its released sha256 (94debb2b...) twice, and the 1.475 GHz bin's run
       from a third clean clone, with ``EXPECT_DEF``, rebuilt the same DEF and passed the comparison
       before its sign-off (its verdict failed on mutants, run record "Release 2.2 sign-off")
   * - K5
     - The run list already held the sign-off's twelve runs, release 2.1's mutant 12 was no longer
       seen by the released fix, and release 2.2 edits the arbiter and the jump, so the draw changes.
     - serious
     - Every new test is a phase of a listed run. The mutants were drawn again on release 2.2's RTL
       before tests were chosen, and each survivor has a test or a written reason.
     - the sign-off's design and mutants checks
     - met: 25 of 30 on the first draw, 26 of 30 with the overtaking phase at seed 21 (mutant 26),
       survivors 1, 11, 20 and 23 and control 95 and 96 with written reasons (run record "Mutant score
       of release 2.2"); the release run's mutants check passed

Release 2.3 plane lag and discards
==================================

Release 2.3 removes two faults that release 2.2's bench found: a legal sender lost a packet when one
plane's report path lagged another's, and discarded packets held a plane for as long as they lasted.
The plan of the change was reviewed in one round by reading the reorder and ingress RTL, the
interface, the model, the testbench and release 2.2's records. Rows L1 to L5 came of it. No
requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 15 15

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - result
   * - L1
     - With a fix that holds a report at its plane's head, the held report E+16 and a same-source E
       at the other head block each other through the tie turn until E+16 is dropped.
     - serious
     - A report set aside for arrival order leaves its plane's queue at the report stage and waits in
       the plane's hold, so it never sits at a head and neither blocks nor keeps the tie turn. The
       turn stays as in release 2.2 (a tie by sequence lost cells to the buffer reserve in 4 of 180
       runs above the window limit); ``tie_turn_first`` and ``tie_turn_to_waiting`` hold at any plane
       count, with a waiting report passed by at most ``PLANES`` - 1 reports of its source.
     - ``+test=stall +phases`` (``stall_lag_s14``, ``stall_lag_s33``, ``stall_lag_s1``,
       ``stall_lag_s4``), the assertions in every listed run, the reorder model's lag run
     - the lag phases fail on release 2.2 (``DROP_WINDOW`` 1 or 2) and pass on release 2.3 at 645
       and 678 ps
   * - L2
     - A lagging path holds up to 36 reports, so a wait at a plane's head for the lagging report
       puts that plane's credits near t + 74 to t + 101 against t + 47.
     - serious
     - The held report and the reports behind it leave the plane's queue for a hold of 16 x
       ``PLANES`` entries, so the plane's other reports keep moving. A plane whose hold is full waits
       at its head for the rest of the lag, counted in ``HOLD_FULL``. The plan derives the lag (36
       reports, 144 core cycles at two planes) and the hold of 16 keeps its plane moving with 13 of the
       lagging source's reports held.
     - the derivation in the design plan (Plane lag), ``make sim-beyond``, the lag phases' credit and
       ``HOLD_FULL`` figures
     - partly met: the lag phases keep every credit within t + 47 with ``HOLD_FULL`` at 0, and the
       listed runs fill one hold entry at most; a lag in which one source sends more than 13 one-cell
       packets beyond its window on one plane (up to 98 at 678 ps) is not covered by the hold (open)
   * - L3
     - A packet lost at ingress looks like a lagging one, so a wait for "an older report may still
       come" holds the source's later packets until the release timeout.
     - serious
     - The wait ends by arrival order: stamps of ``fab_clk`` cycles taken at the ports, the oldest
       cell of each path registered, held reports judged once no older cell is on another path or in
       a hold. Each source keeps a flag, set once every hold is empty, under which its later reports
       outside the window wait only for older cells on the other planes (row M2 replaced the missing
       mark that first stood here). The stamp count restarts only with the core, so a reset of
       ``fab_clk`` alone keeps the order.
     - ``stall_lag_lost_s1``, the reorder model's lag run with a report that never comes
     - the phase drops E+16 to E+40 within 44 to 52 ``fab_clk`` cycles of their cells and delivers
       E+1 to E+15
   * - L4
     - At three planes with 7-cell discards the release queue stays full of chase items and a plane
       waits for as long as the discards last, and the turn assertions compiled only at two planes.
     - serious
     - Discard items have a queue of their own, the egress reader follows one at a time and only
       after three releases while releases wait, and a plane whose discards outrun the chases waits
       for its own. The plan derives the wait behind discards at two to four planes. The turn
       assertions hold at any plane count.
     - ``stall_discard_k3``, ``stall_discard_k7`` at two planes, the three-plane build in ``make
       sim``, the reorder model's discard run with a bounded-wait error
     - at two planes plane 0 stops for 11 and 22 ``fab_clk`` cycles at 645 ps (95 and 198 on release
       2.2); at three planes 6 (1,405 and 1,505 on release 2.2)
   * - L5
     - At K = 8 release 2.2's gap lapses between hand-offs, so a K = 8 phase could pass by the plan's
       own criteria, and the lag loss was recorded only at 678 ps.
     - serious
     - K = 8 is a boundary phase that accepts the drops that Overload allows and still bounds plane
       0's stop. The lag seeds were run at both periods on release 2.2 and the phases pinned where it
       fails at each.
     - the phases' failing lines on release 2.2 in the run record "Release 2.3 plane lag and
       discards"
     - ``stall_discard_k8`` stops plane 0 for 24 ``fab_clk`` cycles at 645 ps on release 2.3 (110,
       with 172 of 408 in-order packets dropped, on release 2.2); lag seeds 14 and 33 fail at 645 ps
       and 1 and 4 at 678 ps on release 2.2

Release 2.3 defects
===================

Directed runs on release 2.3's RTL found four defects, a probe of the three-plane build a fifth,
probes of the mutant survivors a sixth and a seventh, and runs of long packets at three and four
planes an eighth. Release 2.3 mends the first five and release 2.4 the other three.
Release 2.3's mends change the reorder manager or the allocator, and each was reviewed against the
interface, the plan and the model before it went in. Release 2.4's change the buffer arbiter and the
allocator, which the model leaves out, and rest on the bench runs named below. No requirement was
eased.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 15 15

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - result
   * - M1
     - ``eg_ready`` held low long enough that two compared stamps lie 512 or more fab cycles apart
       makes the modulo order cyclic, and two holds' heads wait for each other's plane for good. A
       report made without a cell on a long-idle plane compares wrongly too.
     - serious
     - Stamps age: stale entries are counted in every queue that holds stamps, single registers keep
       a stale bit, a stale stamp is older than any fresh one and two stale ones are not ordered. The
       order has no cycle for any wait and is exact while either cell waited at most 384 fab cycles.
     - ``stall_old_held_s1``, ``stall_old_kill_s1``, assertion ``holds_wait_one_way``
     - both phases stop a plane for good on release 2.3 and pass with a 6-cycle stop; after longer
       waits of both cells a report beyond its window can be judged early (stated, open)
   * - M2
     - A report 16 to 31 ahead of an empty E with nothing older anywhere marked E missing, but E's
       cell can be younger than that report, so E + 17 and E + 18 were discarded.
     - serious
     - The mark is gone. A source's flag, set in a cycle with every hold empty and cleared when E
       moves, lets its reports beyond the window pass only the older reports held from their own
       plane while entry E is empty.
     - ``stall_lag_early_report_*`` (four phases), the reorder model's early run and its switch
     - the phases fail in 3 to 5 of 18 rounds each on release 2.3 and pass; ``HOLD_FULL`` stays 0 in
       the lost-cell phase
   * - M3
     - At three and four planes the tie turn named a plane without a report of the tied source and
       never moved, and ``tie_turn_to_waiting`` fired.
     - serious
     - One order flop for each pair of planes; a plane taken in a tie goes behind every other one.
       Two planes keep one flop with the same update.
     - the tie phases in the three- and four-plane builds of ``make sim``
     - the assertion fired in 7 of 8 and 9 of 12 phases at 645 ps on release 2.3; every phase passes
   * - M4
     - Six sources interleaved on one plane left the only spare slot offer in the next cell's bank
       every other cell, and credits came 11 to 14 fab cycles after their cells at 678 ps.
     - moderate
     - A spare slot per plane in a third bank replaces a taken offer at the same edge, loaded first
       from a pool one slot short of full.
     - the full run's slot phases at 645 and 678 ps
     - worst credit 14 on release 2.3, 7 after
   * - M5
     - At three planes the 24-entry hold's indices ran on to 31 and wrote and read entries that do
       not exist.
     - serious at three planes
     - The indices and the stale scan wrap at the hold's depth; an assertion holds them below it.
     - the lag rounds of ``make sim-three-planes``
     - 15 packets lost and 8 dropped before, none after
   * - M6
     - In-order one-cell packets within the window limit, one plane at full rate and the other at a
       third to a fifth of it, put a plane's writes in lockstep with the egress chase's reads of the
       same bank, and every such write is cancelled for up to eight cycles running.
     - moderate
     - Each plane offers two entries in different banks, both decided from flops and both words read
       ahead, and the chase's head read only switches the plane to its second entry, so no write is
       granted into the bank that the chase reads in that cycle.
     - the stall run's uneven phase and ``make sim-credit`` (uneven traffic at two and three planes)
     - credits after up to 21 fab cycles on release 2.3 (13 of 24 seeds late at 678 ps), within 7 after
   * - M7
     - One source sends one-cell packets in order on both planes in the same fab cycles, two cycles
       of every three, within the window limit. Writes cancelled by the chase put one plane's reports
       behind the other's, the tie turn keeps the lag, and once a stored report lies 9 or more ahead of
       a complete E the crowded wait leaves the reorder manager 0.67 reports a cycle against 0.90
       offered at 678 ps.
     - moderate
     - The mend of M6, which removes the cancelled writes that start the lag. A lag from another
       cause is mended under M9.
     - the stall run's tie-rate and pairs phases, ``make sim-tie-rate`` and ``make sim-credit``
       (pairs at two, three and four planes)
     - credits after up to 56 fab cycles on release 2.3 (24 of 24 seeds late at 678 ps), within 7 after
   * - M8
     - At three and four planes, packets of 3 to 64 cells of 32 sources on every plane at the rate
       of its credits pile each plane's cells into a few banks, because a plane refills its offers
       from one rotating bank a cycle. Those banks' writes fall behind, the write queue fills and the
       decide stage waits for it.
     - moderate at three and four planes
     - Every bank is a candidate of exactly one plane in each cycle, over two ways a plane in turn,
       and banks with four or more queued writes are refilled from last.
     - the long phase at three and four planes in ``make sim-credit``
     - credits after up to 20 fab cycles on release 2.3; within 10 at 384 seeds at four planes and
       128 at three at 678 ps, and 192 and 128 at 645 ps

Release 2.5 credit return
=========================

Directed runs on release 2.4's RTL found two shapes of traffic within the window limit whose credits
return after the 10th fab cycle. No packet is lost or reordered in either. Release 2.5 mends both at
their cause and rests on the bench runs named below. Its own runs found a third, in the saturating
regime, which stays open (M11).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 15 15

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - result
   * - M9
     - One source's consecutive one-cell packets go on two planes in the same fab cycle, two cycles of
       every three, in three rounds of 4,500 fab cycles. Once one plane's reports fall a few behind
       the other's, the tie turn takes the planes alternately and keeps the lag, the source turns
       crowded and the crowded wait leaves the reorder manager less than the 0.90 reports a core
       cycle offered at 678 ps, so both report queues fill.
     - moderate
     - Among head reports of one source the older stamp goes first, compared a cycle ahead off the
       grant path, and the tie turn orders only reports of the same fab cycle. A lagging plane then
       catches up at the source's spare rate.
     - the stall run's pairs-rounds phase in ``make sim-credit`` at two and three planes
     - credits after 31 to 33 fab cycles on release 2.4 (seeds 30, 47, 95, 158 and 234 of 300 at two
       planes, 141 and 282 at three, 678 ps); within 7 after at 600 seeds
   * - M10
     - At four planes one plane carries six interleaved 176-cell packets at its full rate while the
       others are idle or light. A plane's two ways over a turn of eight steps, two of them empty,
       reach the banks that still have free slots in only about half of its cycles once its draw
       has emptied the others, and its offers stand empty.
     - moderate at four planes
     - A plane that holds both offers and its spare lends its ways for the cycle to a plane that holds
       no offer, and banks whose free lists hold fewer than 8 nodes are drawn after the others.
     - the stall run's long-interleave phase in ``make sim-credit`` at two to four planes
     - credits after 20 to 21 fab cycles on release 2.4 (15 of 16 seeds at four planes, 646 ps);
       within 8 after at 200 seeds
   * - M11
     - One-cell packets saturating the windows at 678 ps, in the small run at seed 13 and in
       ``make sim-beyond``'s two-cell run at seed 11, return one credit after 48 fab cycles against
       the bound of t + 47. Release 2.4 returns them within 36 and 47. The older-first order of M9
       changes which of two same-source heads goes first and shifts the tail of the saturated
       credits over seeds 1 to 400 from 46 to 48.
     - minor, open
     - None yet. Updating the tie turn only in ties that it decides brings the small run's tail
       back to 46 over 400 seeds but leaves ``make sim-beyond`` with a 48 at seed 28 (a trial, not
       in the RTL). The cause is not traced.
     - ``+test=small`` at 678 ps, ``make sim-beyond`` at 678 ps
     - two failing runs (listed)
