Routed slice and first sign-off run
===================================

The RTL at two planes, with the allocator's two candidate banks per plane and the reorder
manager's shortened report stage, went through the whole flow: synthesis, floorplan, scan swap
and stitch, placement, clock tree, global and detailed routing, fill and the GDS merge. The layout
tool's own timing met setup and hold at both corners, and the router left no violation.

.. image:: pictures/routed.png
   :width: 900

Figures of the final database (layout tool, SS with 5% OCV and 10% on the SRAMs, FF for hold)::

  setup slow core_clk: wns 31.1 ps, tns 0.0 ps, 0 failing of 41706
  setup slow fab_clk: wns 194.6 ps, tns 0.0 ps, 0 failing of 20286
  setup slow mgmt_clk: wns 1534.6 ps, tns 0.0 ps, 0 failing of 195
  hold fast core_clk: wns 10.2 ps, tns 0.0 ps, 0 failing of 41706
  hold slow fab_clk: wns 4.1 ps, tns 0.0 ps, 0 failing of 20286
  cells 115553: LVT 16412, RVT 89713, SLVT 9428 (8.2%)
  hold buffers 12239, 828.9 um2 of 19583.1 um2 (4.23%)
  utilization 66.5%
  clock core_clk slow: 20031 pins, insertion 269.1 ps, mean 253.6 ps, spread 30.7 ps
  clock fab_clk slow: 10132 pins, insertion 319.5 ps, mean 296.1 ps, spread 40.9 ps
  clock mgmt_clk slow: 84 pins, insertion 138.7 ps, mean 136.7 ps, spread 5.8 ps
  unconstrained endpoints 0, illegal macros 0, unconnected supply pins 0, unrouted nets 0

The clock trees are built from a central root with the tree builder's skew bounded at 40 ps, and
the SRAMs' clock pins hang on the register tree. No offset was scheduled: with every path met at
nominal arrival, no offset was needed, so the skew table has no rows.

Compared with the trial placement (trial-4), the RTL changes moved the room and store decisions of
the reorder manager onto registers, read the crossing FIFO through four held registers, and took
the plane's stall and queue state from flops.

.. list-table::
   :header-rows: 1

   * - figure
     - trial-4, placed
     - routed
   * - core_clk WNS (ps)
     - -92.7
     - +31.1
   * - core_clk TNS (ps)
     - -14,013
     - 0
   * - worst hold (ps)
     - -9.1
     - +4.1
   * - router violations
     - not routed
     - 0

The sign-off run on this layout (``signoff run signoff/rru.toml``) passed lock, size, placement,
structure, grid, design, equivalence with synthesis, comparison with the RTL, electrical,
parasitics, slack (42 of 42 items: setup and hold in both modes at both corners), corners, macros
and routing::

  PASS  equiv        6 of 6 items passed, 852 s
  PASS  rtl          6 of 6 items passed, 1128 s
  PASS  slack        42 of 42 items passed, 1641 s
  PASS  routing      6 of 6 items passed, 1782 s

It failed on these, each listed in ``signoff/pending``:

* bench, gatesim, coverage, mutants, power and ir: six testbench runs fail on credits that return
  later than 10 fab cycles while both planes run at full rate, and the checks that need the workload
  run stop on it. The cause is the plane's core side waiting on write-queue room, with about a
  quarter of buffer writes cancelled by the egress chase at the link memories.
* lvs: the GDS lacks wires and filler cells of the final database, because it was streamed before
  the database's last fill.
* crossings: 40,490 crossings had no entry. The entries were written after this run and are not
  judged yet.

It also passed exceptions, constrained, clocks (clock latency 278 ps, skew 36.6 ps, clock-pin slew
26.5 ps at TT, port skew 14.0 ps) and sdc, with a setup slack of +37.1 ps and a hold slack of +9.8 ps
over both modes and corners. Antenna was not applicable (the kit has no antenna rules). The goals
check could not judge ``bench_egress_gbps``, which the failing workload run does not record, and the
record check found no ``runs/signoff.csv``::

  SIGNOFF FAIL rru (not signed off): 18 passed; failed: bench, coverage, mutants, gatesim,
  crossings, power, ir, drc, lvs, goals, record; not applicable: frozen, antenna, rebuilt, levels, faults

Not checked in this run: static IR drop and power (no workload activity), DRC rules (the deck's
comparison of GDS and database failed first), and the crossing entries written afterwards.
