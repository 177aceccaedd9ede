Synthesis size of release 2.3
=============================

Release 2.3 synthesizes to 122,788 cells, against 104,787 for release 2.2, the sign-off's bar of
120,000 (1.5 x the planned 80,000) and the 110,000 cells that one sign-off run fits. Both runs below
used ``tools/synth.tcl`` unchanged but for three threads (the netlist is the same at any thread
count), with ``constraints/rru_func.sdc``. The first ran on d088a66, the second on the clock-gated
queues and the narrower discard queue described below.

.. code-block:: text

   d088a66   cells 122788  registers 37244  area 33108.545
             FLOW-040 the clock of 645 ps is missed by 48 ps, by an estimate of the layout
   after     cells 103701  registers 36869  area 31129.267
             FLOW-040 the clock of 645 ps is missed by 78 ps, by an estimate of the layout

Where the cells are
-------------------

The netlist is flat, so each cell was given to the module of the registers, macros and ports that it
feeds, and a cell that feeds several modules was shared out evenly between them. Register names
carry their module. Inverters and buffers count with their readers. ASAP7 has no mux cell, so muxes
are the AND-OR and OR-AND cells (AO*, OA*, AOI22, OAI22), and the adder column holds full adders,
majority gates and XOR/XNOR.

.. list-table:: cells by module at d088a66, and the total after the change
   :header-rows: 1

   * - module
     - flops
     - muxes
     - other logic
     - adders
     - inverters
     - buffers
     - total
     - after
   * - crossing FIFOs (2, 32 clock gates)
     - 13,094
     - 7,142
     - 823
     - 45
     - 885
     - 101
     - 22,122
     - 19,793
   * - write and report queues (2)
     - 6,850
     - 7,668
     - 716
     - 11
     - 6,729
     - 27
     - 22,002
     - 9,826
   * - reorder sources (32)
     - 2,496
     - 6,797
     - 2,437
     - 235
     - 2,243
     - 41
     - 14,249
     - 14,262
   * - context stages (2, 2 macros)
     - 3,174
     - 4,973
     - 1,181
     - 320
     - 2,273
     - 10
     - 11,933
     - 11,907
   * - cell buffer and arbiter (8 macros)
     - 2,696
     - 3,570
     - 1,069
     - 6
     - 1,950
     - 60
     - 9,359
     - 8,786
   * - holds (2)
     - 2,122
     - 3,173
     - 474
     - 379
     - 2,363
     - 14
     - 8,525
     - 8,479
   * - egress output FIFO
     - 2,359
     - 3,712
     - 71
     - 4
     - 1,195
     - 31
     - 7,373
     - 5,488
   * - window banks (2, 2 macros)
     - 942
     - 2,040
     - 1,465
     - 314
     - 1,253
     - 21
     - 6,037
     - 6,166
   * - reorder manager, other
     - 602
     - 2,331
     - 1,459
     - 376
     - 1,048
     - 16
     - 5,832
     - 5,699
   * - release queue
     - 740
     - 1,793
     - 318
     - 59
     - 1,038
     - 18
     - 3,966
     - 3,868
   * - discard queue
     - 593
     - 1,543
     - 498
     - 209
     - 591
     - 16
     - 3,450
     - 2,110
   * - allocator and pools
     - 479
     - 1,328
     - 457
     - 52
     - 665
     - 5
     - 2,986
     - 2,924
   * - registers
     - 576
     - 633
     - 1,145
     - 43
     - 442
     - 9
     - 2,849
     - 2,815
   * - egress descriptor queue
     - 287
     - 300
     - 36
     - 6
     - 256
     - 1
     - 886
     - 395
   * - egress chase
     - 92
     - 188
     - 49
     - 3
     - 70
     - 2
     - 405
     - 410
   * - register port, resets, path stamps, ports
     - 142
     - 169
     - 115
     - 4
     - 364
     - 19
     - 815
     - 774
   * - total
     - 37,244
     - 47,359
     - 12,315
     - 2,068
     - 23,365
     - 391
     - 122,788
     - 103,701

The totals include 32 clock gates, 2 tie cells and 12 macros. Shares are rounded, so a column can
differ from its total by two cells. After the change the netlist holds
36,869 flops, 98 clock gates, 35,256 muxes, 12,319 other gates, 2,114 adder cells, 16,627
inverters and 404 buffers.

Release 2.3's additions account for these cells at d088a66:

* The two holds take 8,525 cells, 5,748 of them in the 16 entries of 58 bits each and their hold
  muxes, and the rest in the head and pending registers, the 16-way read mux and the pointers.
* The 10-bit stamps take about 4,400 cells: 690 in the crossing FIFOs, 1,140 in the report queues,
  1,250 in the holds, 240 in the plane path registers, 70 in the report stage and the rest in the
  arrival-order comparisons (``r_older`` 330, and part of the 1,125 cells before ``hold_ready``,
  which also hold the window test). Each stamp bit costs about 440 cells.
* The discard queue takes 3,450 cells.

Cause
-----

Every flop maps to DFFHQN, which has no enable and an inverted output, and synthesis keeps the
registers' polarity. A register with an enable therefore costs a mux and an inverter on its own
output beside the flop. At d088a66, 19,618 of the 37,244 flops had an enable, and 17,897 inverters
sat directly on flop outputs. The write queues' entries alone took 13,597 cells for 4,512 flops.

Fix
---

Storage that is written one entry at a time now sits behind one ``rru_clock_gate`` per entry, with
``scan_en`` as test enable, as the crossing FIFO's entries already did: the write queues (8 entries of
282 bits per plane), the report queues (16 words of 58 bits per plane), the FIFO read registers (4 of
306 bits per plane), the egress output FIFO (6 of 306 bits) and the descriptor queue (4 of 69 bits).
The gates save 1.9 cells a bit in the write queues, 2.0 in the report queues, 1.8 in the
descriptor queue, 1.1 in the output FIFO and 0.9 in the FIFO read registers, whose 16-way read mux
stays. The discard queue keeps only the head slot and cell count of each item, the
only fields that a discarded packet's chase reads, so its flops fell from 593 to 229.

The crossing constraint into the read registers now names ``gen_read_cell`` and ``read_cell_next``,
which the old pattern matched together.

Timing
------

The gate enables come from registers through a few gates. On the second netlist, timed with ideal
clocks and no wires in OpenSTA, the least setup slack at a gate enable is +227.6 ps (FIFO read
register 3 of plane 1), more than a gated subtree's clock advance. The same timing of the worst
core_clk endpoints reads WNS -106.5 ps and TNS -16,008 ps at d088a66 and -115.3 ps and -11,852 ps
after. Synthesis now builds the write-queue read mux from the entries' inverted outputs, and each
entry's select drives 212 pins through one inverter that it leaves to layout. The buffer arbiter's
candidate path passes that net, which makes it the estimate's worst path (-78.1 ps, against -47.4 ps
before). Layout must split that net so that the arbiter's branch stays short. The egress port paths read
-62 ps in the estimate against -33 ps, because the estimate deepens the whole tree behind clock
gates. In layout the port budgets are taken from the tree's mean arrival.

The fab_clk tree, whose FIFO storage sat behind clock gates already, had 314 to 339 ps of insertion
at SS in the layouts of releases 2.0 to 2.2, against 271 to 300 ps for core_clk, and its skew stayed
under 40 ps. core_clk's insertion can therefore grow by about one gate delay, with 380 ps allowed.

All runs of ``make sim`` passed on both commits (12 bench runs from zero and from a random start,
90 runs above the window limit and the three-plane stall run), with the same figures. The four-state
check and the release-latency check passed after the change. No layout, equivalence proof, mutant
run or sign-off was run on it.

Further candidates
------------------

The reorder manager's top, its sources and the context stage were not changed. These reductions
remain there, with estimates at the measured 1 to 1.9 cells a gated bit:

.. list-table::
   :header-rows: 1

   * - change
     - bits
     - estimate (cells)
   * - clock gates on the holds' entries, with ``scan_en`` passed into the reorder manager
     - 1,856
     - 3,500
   * - clock gates on the context stage's sequence, count and bank rows, enabled by the registered
       update and source
     - 1,728
     - 3,300
   * - clock gates on the source deadlines, loaded from registers
     - 768
     - 1,400
   * - clock gates on the window banks' entries, whose lane choice stays
     - 840
     - 800 to 1,500
   * - clock gates on the release and discard queues' entries, whose shift and place choices stay
     - 948
     - 900
   * - the injected report's arrival order taken from the per-plane hold comparisons
     - -
     - 200

Together they come to about 10,000 cells. Narrower stamps are not among them. Stamps compare
exactly while they lie under 512 fab cycles apart. The plane lag bounds two paths' heads to 98 fab
cycles at 678 ps, but a hold's head may wait on its window while releases go on, and no bound below
512 has been shown for that wait.

Synthesis settings were left as they are. Synthesis already leaves 729 wide nets to layout and keeps
404 buffers. ``synthesize -effort high``, which FLOW-044 suggests for the missed estimate, was not
tried.

Layout
------

The layouts of the defect mends (run record "Release 2.3 trial layouts", Layouts of the defect mends)
kept only part of the gates. The FIFO read registers' gates take their enables through the pointer
compare, and with the gate about 265 ps early in the tree their enables missed by up to 91.7 ps at
global route, so those registers, the egress output FIFO and the descriptor queue (4,700 cells
together) went back to hold muxes. A write-queue entry's 285 flops lie across the whole die beside
the banks, and its gated branches were the latest of core_clk's tree (349.3 ps against a nominal
306.4 ps at SS, 60.0 ps of skew without offsets) even with the gates copied near their sinks, so the
write queue went back to hold muxes too. The crossing FIFO's entries, gated since release 1.0, and
the report queue keep their gates. With the stamps' ageing, the spare slot and the new tie turn,
synthesis gives 115,860 cells, against the bar of 120,000 and the 110,000 that the sign-off run is
sized for.
