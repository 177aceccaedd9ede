Trial synthesis and the number of planes
========================================

The first synthesis of the full RTL at four planes gave 126,873 cells with 46,009 registers and
41,481 um2 (SRAMs included), 1.59 times the planned 80,000 cells. The crossing FIFOs alone hold
4,736 flops a plane, and the per-source state of the reorder manager adds about 22,000 cells.
At that size the sign-off run does not fit one machine (about 110,000 cells on ASAP7), and the
count is far from the plan, so the sizing parameter was reduced.

The same RTL was synthesized at each accepted number of planes, with registers kept and the slow
corner's libraries.

.. list-table::
   :header-rows: 1

   * - PLANES
     - cells
     - registers
     - area (um2, SRAMs included)
   * - 4
     - 126,873
     - 46,009
     - 41,481
   * - 3
     - 103,142
     - 36,523
     - 33,959
   * - 2
     - 79,511
     - 27,040
     - 26,587

Two planes come nearest the planned 80,000 cells, so the slice is built with ``PLANES`` = 2:
four cell banks, four link memories, two context memories and two reorder memories (12 SRAM
macros). Egress stays at one cell per core cycle, and ingress peaks at 2 x 256 Gb/s. The RTL
stays parameterized from two to four planes.

Not checked: timing of the three- and four-plane builds beyond the synthesis estimate.
