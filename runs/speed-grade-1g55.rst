Speed grade 1.55 GHz
====================

Release 2.0 is release 1.1's function laid out anew with ``core_clk`` at 645 ps, in release 1.x's
slot. The die and core are set to release 1.x's (468.99 x 120.42 um, 8605 sites by 430 rows), and
synthesis at 645 ps fills the core to 62.0% at the floorplan (19,974 um2 of cells at their scan
twins' size and 13,483 um2 of macros, flow log of the floorplan).

Starting point
--------------

Release 1.1's routed database (rebuilt from ``v1.1``, ECO DEF sha256 3825bdf6...) was timed at
645 ps on the sign-off run's own SS parasitics of that database, with the functional constraints of
this grade, in every path group (``make endpoints ENDPOINT_DATABASE=... ENDPOINT_SPEF=.../SS.spef``).
188 setup endpoints lie within 10 ps, 49 of them failing. All are in the core_clk group but one:
fab_clk and mgmt_clk have none, and the path-delay group has one, the held register access word
into ``u_regs.read_data[0]`` at +1.1 ps (the sign-off read +34.1 ps against the 678 ps bound).
The classes with a failing endpoint:

.. list-table::
   :header-rows: 1

   * - class (start -> end)
     - within 10 ps
     - failing
     - worst (ps)
   * - egress output registers -> ``eg_data``, ``eg_valid``
     - 12
     - 4
     - -14.1
   * - reorder sources' expected sequence, increment
     - 25
     - 9
     - -13.0
   * - reorder window macro 1 read -> release queue entries
     - 54
     - 18
     - -10.3
   * - arbiter candidates -> free pool level, candidate entries
     - 13
     - 5
     - -6.4
   * - FIFO reads -> context stages (``s2_crc_ok``, ``s3_slot``, ``s2_stored_full``)
     - 4
     - 3
     - -6.1
   * - context stages and age table -> service choice and stored state
     - 4
     - 3
     - -3.6
   * - allocator offers -> free pool level
     - 5
     - 2
     - -3.0
   * - reorder reports and timer -> drop, room, release and output flags
     - 4
     - 4
     - -2.4
   * - arbiter bank pointer -> candidate entry
     - 1
     - 1
     - -0.3

The other 67 endpoints within 10 ps have 0.3 ps and more, ``eg_ready`` into the egress registers
among them at +1.1 ps (``classes.txt`` of that run). On the same parasitics the three loops have
+10.7 ps (chase, link read to link address), +25.5 ps (free-list pop, pool to link address) and
+90.2 ps (context, read to write data).

Fixes
-----

Synthesis aimed at 645 ps.
  The first layout of the grade (run A), with release 1.x's flow settings, ended its ECO round at
  -4.5 ps with 7 endpoints failing, all of them from the buffer arbiter's candidates into the link
  macros' address and the next candidate entry. Every class of the starting list closed, the held
  register read at +67 ps in the flow, so no RTL change was made: the RTL stays release 1.1's.

The buffer arbiter and the chase into the link macros.
  What remained ends at the link macros' address and write data, which take paths from the buffer
  arbiter's candidate registers, the chase's ``link_pending`` and ``read_bank`` and the free pools
  behind the macro's 50 ps setup time, and at the arbiter's next candidate entry. The candidate,
  plane and bank-pointer registers of the arbiter had +46 ps and more on every path into them and
  +42 ps of hold out of them, and the chase's two registers +42 ps and +82 ps. Both groups are
  clocked 20 ps early (``flow/cts_prepare.tcl``): their clock pins are held off the tree like the
  SRAM clock pins and hung on a buffer of their own, chosen for its arrival at both corners.

  A common late offset of +10 ps on the four link macros was tried as well (run D below). The macro
  pins came within 10 ps of their target only, and the chase then missed by 19.8 ps, so it was
  dropped.

Repair aimed over the period.
  Setup repair in the flow and in the ECO round aims 10 ps over, the router's repairs may spend more
  area for period than by default, long late nets get free tracks beside them, and the ECO round
  may take more rounds (``tools/README.rst``).

Synchronizers.
  In the first layout the plane 1 overrun flag's first stage sat 224 um from its flop. Each
  synchronizer's two stages are now placed beside the flop that launches the crossing after global
  placement (``flow/place_sync.tcl``), and every first stage lies within 5 um of it
  (``make sync-report``).

.. list-table:: Runs of the grade, SS, flow parasitics
   :header-rows: 1

   * - run
     - change
     - core_clk WNS at global route (ps)
     - after the ECO round (ps)
     - failing endpoints
   * - A
     - release 1.x's settings, synthesis at 645 ps
     - -59.3
     - -4.5
     - 7
   * - B
     - repair aimed 10 ps over, link macros +10 ps
     - -47.6
     - -8.0
     - 36
   * - C
     - synchronizers placed, arbiter -20 ps, link macros nominal
     - -40.4
     - -4.4
     - 5
   * - D
     - C with link macros +10 ps
     - -46.7
     - -19.8
     - 93
   * - E
     - C with the chase -20 ps, repair pricing and free tracks
     - -17.9
     - +10.4
     - 0
