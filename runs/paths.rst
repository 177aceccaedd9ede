Loops, worst paths and macro clock offsets
==========================================

``make paths`` (``flow/report_paths.tcl``) reports the worst path of each of the three one-cycle loops,
the 20 worst ``core_clk`` paths and the slack on both sides of every macro clock pin at SS. It runs on
the flow's own parasitics and, where the last sign-off report names the same final DEF by its
checksum, on the sign-off's. The figures below are from the release run's database (run record
"Release 1.0 sign-off", commit 5a124f2, after the ECO round with its 12 ps hold margin), on the
sign-off's parasitics, with the flow's own beside them from the power grid run's database, which
differs only by that round's hold buffers. With two planes there are four banks, so the chase loop's
bank select is four-way.

The three loops
---------------

.. list-table::
   :header-rows: 1

   * - loop (start to end)
     - sign-off parasitics (ps)
     - flow's parasitics (ps)
   * - chase, link read to link address (bank 3 ``rd_out[8]`` to bank 0 ``addr_in[1]``)
     - +43.7
     - +38.2
   * - chase, link read to cell address register
     - +60.7
     - +61.4
   * - free-list pop, link read to pool registers (bank 1 ``rd_out[10]`` to ``gen_pool[1].slots[26]``)
     - +79.8
     - +79.5
   * - free-list pop, pool registers to link address
     - +58.5
     - +51.1
   * - context read-modify-write, ``rdata_out`` to its own ``wdata_in`` (plane 1)
     - +123.2
     - +120.4
   * - context, read to forwarding registers
     - +131.4
     - +131.0
   * - context, forwarding registers to ``wdata_in``
     - +231.5
     - +223.4

The chase loop's worst path carries a hold buffer of about 33 ps at SS in front of the link macro
address, because those macro pins need 50 ps of hold. Before the ECO round of the run record "Hold
at FF in the flow and in sign-off" it read +44.6 ps.

The 20 worst core_clk paths
---------------------------

On the sign-off's parasitics the worst paths are the reorder manager's expected-sequence increments
(+20.0 to +25.4 ps), the egress output registers to their ports (``eg_data[165]`` +22.4, ``eg_valid``
+23.6), reads of reorder window macro 1 into the release queue entries (+22.7 to +29.2), and the
arbiter's candidate registers into the allocator (+26.6 and +27.7).

.. list-table::
   :header-rows: 1

   * - rank
     - start
     - end
     - slack (ps)
   * - 1
     - ``u_reorder.gen_source[21].u_source.expected[1]``
     - ``u_reorder.gen_source[21].u_source.expected[13]``
     - +20.0
   * - 2
     - ``u_reorder.gen_source[9].u_source.expected[1]``
     - ``u_reorder.gen_source[9].u_source.expected[14]``
     - +21.7
   * - 3
     - ``u_reorder.gen_source[31].u_source.expected[0]``
     - ``u_reorder.gen_source[31].u_source.expected[14]``
     - +21.9
   * - 4
     - ``u_egress.u_output.eg_data[165]``
     - port ``eg_data[165]``
     - +22.4
   * - 5
     - reorder window macro 1 ``rd_out[22]``
     - ``u_reorder.u_output.entry[1][22]``
     - +22.7
   * - 6
     - ``u_reorder.gen_source[0].u_source.expected[0]``
     - ``u_reorder.gen_source[0].u_source.expected[13]``
     - +23.0
   * - 7
     - reorder window macro 1 ``rd_out[22]``
     - ``u_reorder.u_output.entry[4][22]``
     - +23.0
   * - 8
     - ``u_egress.u_output.eg_valid``
     - port ``eg_valid``
     - +23.6
   * - 9
     - reorder window macro 1 ``rd_out[4]``
     - ``u_reorder.u_output.entry[8][4]``
     - +24.7
   * - 10
     - reorder window macro 1 ``rd_out[4]``
     - ``u_reorder.u_output.entry[11][4]``
     - +25.2
   * - 11
     - reorder window macro 1 ``rd_out[22]``
     - ``u_reorder.u_output.entry[9][22]``
     - +25.3
   * - 12
     - ``u_reorder.gen_source[16].u_source.expected[0]``
     - ``u_reorder.gen_source[16].u_source.expected[13]``
     - +25.4
   * - 13
     - reorder window macro 1 ``rd_out[4]``
     - ``u_reorder.u_output.entry[10][4]``
     - +25.8
   * - 14
     - ``u_buffer.u_arbiter.candidate_valid[0]``
     - ``u_allocator.gen_pool[0].u_pool.level[3]``
     - +26.6
   * - 15
     - ``gen_plane[1].u_ingress.u_fifo.read_cell_next[21]``
     - ``gen_plane[1].u_ingress.u_context.s2_crc_ok``
     - +26.9
   * - 16
     - ``gen_plane[0].u_ingress.u_fifo.read_cell_next[28]``
     - ``gen_plane[0].u_ingress.u_context.s3_slot[3]``
     - +26.9
   * - 17
     - ``u_buffer.u_arbiter.candidate_valid[2]``
     - ``u_buffer.u_arbiter.candidate_entry[3]``
     - +27.7
   * - 18
     - reorder window macro 1 ``rd_out[22]``
     - ``u_reorder.u_output.entry[11][22]``
     - +29.2
   * - 19
     - ``gen_plane[0].u_ingress.u_context.s2_follow[0]``
     - ``gen_plane[0].u_ingress.u_context.s2_stored_state[1]``
     - +29.4
   * - 20
     - ``gen_plane[1].u_ingress.u_context.age_table[29][1]``
     - ``gen_plane[1].u_ingress.u_context.service_source[0]``
     - +29.5

On the flow's own parasitics the worst is +16.9 ps on the same expected-sequence paths, then
``eg_valid`` +18.0 and ``eg_data[165]`` +18.6. No macro path is among its 20 worst. On the same
parasitics the layout tool reads 0.5 to 0.7 ps below the sign-off's timer.

Macro clock offsets
-------------------

Only one macro clock pin starts one of the worst paths with slack on its other side, the clock of
reorder window macro 1:

.. list-table::
   :header-rows: 1

   * - ``u_reorder.gen_bank[1].u_bank.u_sram.u_macro/clk``
     - launch side (ps)
     - capture side (ps)
   * - setup at SS
     - +22.7
     - +76.6 (``s2_onehot[9]`` to ``addr_in[2]``)
   * - hold at SS
     - +301.0
     - +150.1
   * - hold at FF
     - +259.9
     - +63.8

Clocking that macro about 25 ps early would balance its two sides to about +48 and +52 ps at no cost
in hold buffers, but the block's worst setup slack would stay at +20.7 ps on the flop-to-flop
expected-sequence paths, and the change would need the clock tree and routing again. The link macros
are balanced (launch +44 to +61 ps, capture +36 to +41 ps), and the chase loop runs from one link macro
to another, so an offset moves both of its ends. A late offset would also take from capture hold of
about 20 ps at FF on link macro pins that need 50 ps of hold. No offset is scheduled, and the skew
table says so. The hook for one is the ``offsets`` list in ``flow/cts.tcl``, which feeds a macro's own
clock buffer from the tree net whose arrival gives the offset and writes the skew schedule.
