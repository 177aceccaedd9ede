Trial placement
===============

The trial placement judged the floorplan and the RTL's long paths before the clock tree. Each
run used the same scripts and floorplan rules, with scan flops swapped in after the floorplan and
stitched by location after global placement.

.. image:: pictures/trial_placement.png
   :width: 900

Four planes (trial-1) missed core_clk by 302 ps over 4,827 endpoints and overflowed the global
router by 25,739, 17,932 of it on M6 over the bank row, where six banks took most of the length.
The four-plane layout is kept as ``pictures/trial_placement_four_planes.png``.

At two planes (trial-2) the bank row takes 60% of the length with two banks on each side of the
spine. The worst overflow sat at the egress pins, so the central channel was widened over them
and the egress handshake pins were drawn together (trial-4), which halved the overflow.

::

  group              wns_ps       tns_ps  failing     ends
  core_clk            -92.7    -14012.6      539    35317
  fab_clk             134.0          0.0        0    20286
  mgmt_clk           1509.4          0.0        0      195

  Layer   Resource   Demand   Usage (%)   Total Congestion
  M6        830910   449453      54.09%               1133
  Total    5715502  1813811      31.73%               1294

.. list-table::
   :header-rows: 1

   * - figure
     - trial-1
     - trial-2
     - trial-4
   * - core_clk WNS (ps)
     - -302.4
     - -102.1
     - -92.7
   * - core_clk TNS (ps)
     - -258,697
     - -4,636
     - -14,013
   * - failing endpoints
     - 4,827
     - 195
     - 539
   * - overflow
     - 25,739
     - 2,717
     - 1,294

The worst paths of trial-4 were all in logic of the RTL: the egress queue's count into the
reorder manager's room signal (-92.7 ps), the reorder window's expected sequence into the store
queues (-78.2 ps), the plane's context count and write-queue state into the FIFO read register
(-75.6 and -73.3 ps), and the header CRC (-52.9 ps). The single-cycle loops through the link and
context memories met (+28.6 ps at worst). These paths went back to the RTL, where the room and
store decisions were moved onto registers. A trial repair on the placed database (not saved)
closed every endpoint at +15.8 ps, so the remaining misses were judged repairable.

The early sign-off run (``--early`` on the placed DEF) passed lock, placement taps, sdc,
constrained and exceptions in both modes.

Not checked in these runs: the clock tree, routing, IR drop and the shift mode's timing.
